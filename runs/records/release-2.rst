====================================================
release-2: release runs of release 1.1, and hand-off
====================================================

Release 1.1 is not yet tagged: the tile's release run passed, the top's
has not been run on the top that now stands (commit e777c4d, record
top-signoff-11).

1 Tile
======

In a fresh clone of commit 6ac4ce0 beside the project's checkout, with an
empty build folder, ``make gds-tile views-tile`` rebuilt the tile byte
for byte as release 1.1 has it (final DEF ``md5sum`` 54c5193a..., the
layout of tile-signoff-11 and tile-signoff-12), and the tile's release
run followed on it, alone on the machine's sign-off slot, with 8 cores:

.. code-block:: text

   signoff run signoff/idw_tile.toml -j 8 --release

It took 4,774 seconds (01:25 to 02:45) and ended as follows. Its record
check compared its figures with the committed ``runs/signoff.csv`` of
tile-signoff-11.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 703 s
   PASS  drc          3 of 3 items passed, 1602 s
   PASS  ir           2 of 2 items passed, 1915 s
   PASS  sdc          20 of 20 items passed, 4763 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS idw_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The report's ``release`` field is true and its list of checks not run is
empty. Its figures: setup +16.4 ps at SS, hold +8.9 ps at FF, 34.81 mW,
9,718.8 um2 of cells, drop 0.23%. The tile files of commits 6ac4ce0,
92ab8f7 and e777c4d are the same, so this run judged the tile of the
release as it stands, up to the GDS's time stamps.

2 Top
=====

``signoff run signoff/biak_idw.toml --release`` was not run on the top of
commit e777c4d. Its whole run (top-signoff-11) ended at 05:58 and took
6,425 seconds; a release run of the same length would have ended after
the time set for this work. The top of commit 0edb181, which the first
plan was to release, was not given its release run either, since its
``make clock-arrival`` failed (top-signoff-10).

3 Hand-off
==========

``make handoff`` ran in the clone of e777c4d on the layouts of its make
signoff, and ``make check-handoff`` passed again after the whole runs:

.. code-block:: text

           97,666,680  build/handoff/idw_tile/idw_tile.gds
              980,475  build/handoff/idw_tile/idw_tile.lef
            3,347,436  build/handoff/idw_tile/idw_tile_slow.lib
            3,315,086  build/handoff/idw_tile/idw_tile_typical.lib
            3,267,242  build/handoff/idw_tile/idw_tile_fast.lib
           11,294,167  build/handoff/idw_tile/idw_tile.v
           97,217,011  build/handoff/idw_tile/idw_tile.spef
          180,569,394  build/handoff/biak_idw/biak_idw.gds
            9,516,742  build/handoff/biak_idw/biak_idw.lef
           24,907,124  build/handoff/biak_idw/biak_idw_slow.lib
           25,574,278  build/handoff/biak_idw/biak_idw_typical.lib
           25,432,146  build/handoff/biak_idw/biak_idw_fast.lib
            6,336,503  build/handoff/biak_idw/biak_idw.v
           65,722,393  build/handoff/biak_idw/biak_idw.spef
   PASS  handoff: 22 files of idw_tile and biak_idw in build/handoff

The views and SPEF are the finish stage's, from the router's extraction
(integration notes, section 8).

4 Next
======

``signoff run signoff/biak_idw.toml --release`` on the layouts of commit
e777c4d closes the release; it compares its figures with the top's row
of ``runs/signoff.csv`` that top-signoff-11 wrote.
