=====================================================
release-1: release runs of both levels, and hand-off
=====================================================

Release 1.0 is commit c805b1e, tagged ``v1.0``. It holds the design of
commit 8a1ddd7 and the figures that the whole runs of that commit's
``make signoff`` wrote to ``runs/signoff.csv``; the two commits differ in
that file alone. The make signoff ran from 07:03 to 08:39 in a fresh clone
of 8a1ddd7 beside the project's checkout, with an empty build folder
(records tile-signoff-9 and top-signoff-8). In the same clone, moved to
c805b1e with a clean tree, each level's release run followed, one after
the other, on the layouts that the make signoff had built, each with its
own output folder and 8 cores:

.. code-block:: text

   signoff run signoff/idw_tile.toml --release -j 8 --out build/release/idw_tile
   signoff run signoff/biak_idw.toml --release -j 8 --out build/release/biak_idw

1 Tile
======

The tile's release run took about 44 minutes (08:39 to 09:23) and ended as
follows. Its figures equal those of tile-signoff-9, and its record check
compared them with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 605 s
           note: the deck ran on 36 of the die's 154 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.029119 hold_slack_ns=0.008592 ...
   SIGNOFF PASS idw_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The report's ``release`` field is true and its list of checks not run is
empty.

2 Top
=====

The top's release run took about 46 minutes (09:23 to 10:09) and ended as
follows. Its figures equal those of top-signoff-8, and its levels check
found the tile's whole run of tile-signoff-9 on the same GDS and RTL.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2507 s
           note: the deck ran on 339 of the die's 1695 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.032489 hold_slack_ns=0.005969 ...
   SIGNOFF PASS biak_idw: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The report's ``release`` field is true and its list of checks not run is
empty. ``signoff/pending`` holds no row, so no open item stood.

3 Hand-off
==========

``make handoff`` ran in the same clone on the signed-off layouts, between
the two release runs, and ended with its own check:

.. code-block:: text

           97,831,306  build/handoff/idw_tile/idw_tile.gds
              914,753  build/handoff/idw_tile/idw_tile.lef
            3,330,844  build/handoff/idw_tile/idw_tile_slow.lib
            3,315,123  build/handoff/idw_tile/idw_tile_typical.lib
            3,310,032  build/handoff/idw_tile/idw_tile_fast.lib
           11,477,766  build/handoff/idw_tile/idw_tile.v
           93,803,831  build/handoff/idw_tile/idw_tile.spef
                6,433  build/handoff/idw_tile/idw_tile_func.sdc
                2,327  build/handoff/idw_tile/idw_tile_shift.sdc
          131,033,216  build/handoff/idw_tile/idw_tile.odb
           82,566,935  build/handoff/idw_tile/idw_tile.def
          184,152,060  build/handoff/biak_idw/biak_idw.gds
            9,021,304  build/handoff/biak_idw/biak_idw.lef
           24,927,293  build/handoff/biak_idw/biak_idw_slow.lib
           25,592,806  build/handoff/biak_idw/biak_idw_typical.lib
           25,786,647  build/handoff/biak_idw/biak_idw_fast.lib
            6,745,647  build/handoff/biak_idw/biak_idw.v
           69,961,909  build/handoff/biak_idw/biak_idw.spef
                7,392  build/handoff/biak_idw/biak_idw_func.sdc
                5,818  build/handoff/biak_idw/biak_idw_shift.sdc
          123,238,567  build/handoff/biak_idw/biak_idw.odb
           78,722,780  build/handoff/biak_idw/biak_idw.def
   PASS  handoff: 22 files of idw_tile and biak_idw in build/handoff

The GDS, the netlist, the SPEF and the database of each level are those of
the finished layout that both sign-off runs judged. None of the files is
committed. ``make timing-tables`` ran in the same clone for record
final-timing-2, and the pictures and drop maps were drawn from that clone's
build (``make picture-tile picture-top images-ir``).

4 Not checked
=============

- The make signoff ran at commit 8a1ddd7, the release runs at c805b1e. The
  two differ only in ``runs/signoff.csv``, which that make signoff wrote;
  a make signoff at c805b1e itself was not run.
- CI ran on commit 8a1ddd7 (23 steps passed, 17 minutes), not on c805b1e;
  the difference is the same file, and CI runs no record check, the only
  check that compares it.
