==================================================================
handoff-signoff-1: hand-off views from sign-off's extraction
==================================================================

Until this record the hand-off's SPEF and Liberty views of both levels
were the finish stage's, made from the router's own extraction, while
sign-off timed both levels on its own extraction in OpenROAD with the
platform's via resistances (integration notes, section 8). ``make
handoff`` now takes sign-off's extraction:

- ``L.spef`` is sign-off's SPEF of the level. Its SS, TT and FF
  extractions are one file byte for byte, as the kit has one set of rules;
  the hand-off checks that and hands off one.
- ``L_slow.lib``, ``L_typical.lib`` and ``L_fast.lib`` are written by
  ``scripts/handoff_views.tcl``, one corner a session, from the finished
  database, that SPEF and the constraints without their driving cells. The
  top's session reads the tile's hand-off models and abstract, so both
  levels stand on sign-off's extraction.
- Before any view is made, ``scripts/handoff_source.py`` refuses a level
  whose sign-off report is missing, did not say PASS, names a finished DEF
  other than the one in the build folder, or whose extractions differ by
  corner.

The flow's own views, which the top's build reads, are unchanged, and so
are both layouts.

1 Run
=====

On the build of release-2's ``make signoff`` (fresh clone of commit
45d99f5), from the checkout of the commit that adds this record:
``make handoff BUILD=<that build> HANDOFF_DIR=<a new folder>`` took 103 s
and ended ``PASS  handoff: 22 files of idw_tile and biak_idw``. The lines
that changed against release-2's hand-off:

.. code-block:: text

   PASS  handoff idw_tile: sign-off passed this layout; its extraction is the same at SS, TT, FF
   PASS  handoff biak_idw: sign-off passed this layout; its extraction is the same at SS, TT, FF
            3,357,287  idw_tile/idw_tile_slow.lib
            3,325,486  idw_tile/idw_tile_typical.lib
            3,271,902  idw_tile/idw_tile_fast.lib
          122,656,493  idw_tile/idw_tile.spef
           24,821,959  biak_idw/biak_idw_slow.lib
           25,472,623  biak_idw/biak_idw_typical.lib
           25,299,840  biak_idw/biak_idw_fast.lib
           80,359,308  biak_idw/biak_idw.spef

The other 14 files are copies, the same as release-2's.

2 What the models change
========================

The clock insertion arcs of each model (``min_clock_tree_path`` and
``max_clock_tree_path``, every table entry), hand-off model less the
flow's view of the same layout and corner:

========  ======  ===========  ===============
Level     Corner  Tree arcs    Difference
========  ======  ===========  ===============
idw_tile  SS      2            -2.86 to -2.15 ps
idw_tile  TT      2            -1.80 to -1.54 ps
idw_tile  FF      2            -1.06 to -0.99 ps
biak_idw  SS      4            -1.43 to +5.80 ps
biak_idw  TT      4            -0.80 to +5.28 ps
biak_idw  FF      4            -0.57 to +4.88 ps
========  ======  ===========  ===============

The tile's clock reaches its registers 1 to 3 ps earlier on sign-off's
extraction than on the router's. The figures were read with a short
Python comparison of the two files' tables, not a committed script.

3 Drivers without parasitics
============================

Each model session reports the drivers that the SPEF does not annotate
(``report_parasitic_annotation -report_unannotated``, in the session's
log under ``build/handoff_work/``). By kind, the same at every corner:

- idw_tile, 115: 56 input ports that drive no net inside the tile
  (``sc_rt_data`` bits that the tile does not read, interface description,
  section 3), 57 tie cells and 2 buffers whose output is not loaded.
- biak_idw, 33: 23 input ports that the top does not read (22 of them
  ``ahb_hwdata`` bits) and 10 half-adder carry outputs that are not loaded.

None of them drives a load on a timed path; flat timing names the same
kinds over the whole block (record final-timing-4).

4 Cases
=======

``make handoff-cases BUILD=<that build>`` ran its three cases, each
refused as expected: a build folder with no layouts, a hand-off without
the tile's fast model, and the new ``handoff not judged``, a build whose
tile DEF has one line more than the one that sign-off judged:

.. code-block:: text

   FAIL  handoff idw_tile: .../not_judged/idw_tile/final.def is not the layout that sign-off judged
   PASS  case handoff not judged: refused as expected

CI runs only the first case, as the other two need a whole sign-off run.

5 Not done
==========

- The top's build still reads the flow's tile views from the router's
  extraction; only the hand-off moved.
- The hand-off of release 1.1 in record release-2 was made before this
  change, from the finish stage's extraction.
