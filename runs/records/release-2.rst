====================================================
release-2: release runs of release 1.1, and hand-off
====================================================

Release 1.1 is signed off at both levels with the release bars. A fresh
clone of commit 45d99f5 (the design files of commit e777c4d) beside the
project's checkout, with an empty build folder, ran

.. code-block:: text

   SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff

from 07:42 to 10:41. It rebuilt both levels to GDS, ran
``signoff run signoff/NAME.toml -j 8 --release`` at each level, the tile's
first, and every own step, and ended ``failed: none``. Both release runs
compared their figures with the committed ``runs/signoff.csv`` (rows of
tile-signoff-11 and top-signoff-11) and passed; both reports hold
``release: true`` and an empty list of checks not run. The rebuilt
layouts are the signed-off ones byte for byte: final DEF ``md5sum``
54c5193a... (tile) and d70693c8... (top). Section 3 gives this run;
sections 1 and 2 keep the earlier release run of the tile alone.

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

``signoff run signoff/biak_idw.toml --release`` was not run on its own on
the top of commit e777c4d after its whole run (top-signoff-11), which ended
at 05:58 and took 6,425 seconds: it would have ended after the time set for
that work. It ran inside the ``make signoff`` of section 3. The top of
commit 0edb181, which the first plan was to release, was not given its
release run, since its ``make clock-arrival`` failed (top-signoff-10).

3 Both levels in one make signoff
=================================

The steps of ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` in the
fresh clone of 45d99f5, from the closing lines of its log:

.. code-block:: text

   PASS  build_tile  (317 s)
   PASS  signoff_tile  (4533 s)
   PASS  lane_tile_top  (592 s)
   PASS  signoff_top  (5689 s)
   PASS  lane_top  (75 s)
   PASS  flat_timing  (110 s)
   PASS  clock_arrival  (66 s)
   PASS  ir_instances  (6 s)
   PASS  ir_maps  (7 s)
   PASS  hold_cells  (7 s)
   failed: none
   10 passed, 0 failed

The lanes held the tile's scan flush, four-state, SLVT, floorplan, flow
gate and equivalence checks, the top's build and bump check, and the same
checks of the top; each passed. The closing lines of both release runs:

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 4522 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS idw_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 5587 s
   PASS  sdc          21 of 21 items passed, 5676 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS biak_idw: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Figures, the same as the recorded runs': the tile setup +16.4 ps, hold
+8.9 ps, 34.81 mW, 9,718.8 um2 of cells; the top setup +40.4 ps, hold
+10.9 ps, 304.70 mW for the block, 6,061.4 um2 of its own cells. Flat
timing: setup +16.35 ps (func, SS), hold +9.43 ps (FF), "505 of 450630
drivers unannotated", of which 0 with loads on constrained paths. Clock
arrival: tile offsets at FF +2.70 to +8.11 ps early and +4.81 to +10.56 ps
late (spread 5.42 and 5.76 ps), at SS -0.33 to +11.91 ps early and +2.88
to +17.81 ps late (spread 12.24 and 14.93 ps); midway between early and
late, as the plan counts them, +3.8 to +9.3 ps at FF and +1.3 to +14.9 ps
at SS, every instance within its tolerance. Worst instance drop 0.76% at
1.25 times the workload's power (u_tile0, VSS); no hot spot in the 18
maps. Hold cells 2,186 in the tile and 1,646 at the top.

The checkout moved on after 45d99f5 in the equivalence script's second
search, the verification cases and ``make hold-cells``, whose new bound on
top hold cells into tile pins this run did not apply; the script with that
bound, run afterwards on the same top layout, counts 0 such cells and
passes. No design, constraint, layout script or sign-off configuration
file changed.

4 Hand-off
==========

``make handoff`` and ``make check-handoff`` ran in the clone of 45d99f5
after its make signoff, on the layouts of that run (11 s). The file sizes
are the same as in the earlier hand-off of commit e777c4d's layouts, as the
layouts are byte for byte the same:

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

