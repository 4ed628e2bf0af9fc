====================================================================
release-3: release runs of release 1.1 at its final commit
====================================================================

Record release-2 signed off release 1.1 in a clean-clone make signoff of
commit 45d99f5. The project then changed, without touching the design or
the layout scripts:

- the tile's shift constraints take the functional port hold margin of 28
  ps in place of 30 ps (design review CP-6; specification, section 13),
  which the layout never reads, so no cell changes;
- the GDS is streamed with zero time fields, so one layout always gives
  the same bytes;
- ``make clock-arrival`` also judges the top's skid and beat registers
  (record boundary-groups-1);
- ``make handoff`` takes the SPEF and Liberty views from sign-off's
  extraction and refuses a layout that its sign-off run did not pass
  (record handoff-signoff-1).

The first two are inputs of the tile's sign-off run and of both GDS files,
so release 1.1 was signed off again at commit d7ec07c. A fresh clone of
that commit beside the project's checkout, with an empty build folder, ran

.. code-block:: text

   SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff

from 15:32 to 18:55, with CI running beside it for the first 68
minutes. It rebuilt both levels to GDS, ran ``signoff run
signoff/NAME.toml -j 8 --release`` at each level, the tile's first, and
every own step. Both release runs compared their figures with the
committed ``runs/signoff.csv`` (rows of tile-signoff-11 and
top-signoff-11).

1 Steps
=======

The steps, from the closing lines of its log (the lanes ran beside the
whole runs):

.. code-block:: text

   PASS  build_tile  (335 s)
   PASS  signoff_tile  (4992 s)
   PASS  lane_tile_top  (595 s)
   PASS  signoff_top  (6542 s)
   PASS  lane_top  (78 s)
   PASS  flat_timing  (153 s)
   PASS  clock_arrival  (92 s)
   PASS  ir_instances  (11 s)
   PASS  ir_maps  (9 s)
   PASS  hold_cells  (9 s)
   failed: none
   10 passed, 0 failed

The lanes held the top's build (507 s) and bump check, and the scan
flush, four-state, SLVT, floorplan, flow gate and equivalence checks of
both levels; each passed.

2 Release runs
==============

The closing lines of both runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1824 s
   PASS  sdc          20 of 20 items passed, 4977 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS idw_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 6084 s
   PASS  sdc          21 of 21 items passed, 6526 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS biak_idw: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The top's mutant check again left survivors 13 and 26 and passed its bars
(28 of 30 and 20 of 20 caught), as in every run since top-signoff-5.

Both reports hold ``release: true`` and an empty list of checks not run.

3 Layouts and figures
=====================

The rebuilt layouts are those of release-2 byte for byte: final DEF
``md5sum`` 54c5193a... (tile) and d70693c8... (top). The tile's GDS of this
build and one streamed from release-2's tile DEF by the new script in
another folder are the same file (``cmp``); release-2's GDS differs from
both in its time fields alone.

The figures are those of release-2: the tile setup +16.4 ps at SS, hold
+8.9 ps at FF, 34.81 mW, 9,718.8 um2 of cells, drop 0.23%; the top setup
+40.4 ps, hold +10.9 ps, 304.70 mW for the block, 6,061.4 um2 of its own
cells, drop 0.39%, 22,037 synthesized cells. The one figure that moved is
the tile's shift hold at FF, +9.43 ps against +9.24 ps with the margin of
30 ps; the tile's hold slack over both modes stays that of func at FF,
+8.9 ps, so the record check compared it unchanged.

Flat timing on both sign-off extractions: setup +16.35 ps (func, SS),
hold +9.43 ps (func and shift, FF), "505 of 450630 drivers unannotated"
(tie 456, unloaded 26, unread port 23; 0 with loads on constrained
paths). Clock arrival: the tile offsets of release-2, and the skid and
beat registers at -30.8 and -16.9 ps midway at FF and -40.1 and -16.6 ps
at SS, within the new limits of the specification's section 11.2. Worst
instance drop 0.76% at 1.25 times the workload's power (u_tile0, VSS);
no hot spot in the 18 maps. Hold cells 2,186 in the tile and 1,646 at the
top, 0 of them on a path into a tile pin. The top's die is 1,126.224 by
141.48 um (7.96:1), and its tiles stand 141.696 um apart, 131.328 um wide,
so the channels are 10.368 um.

4 Hand-off
==========

``make handoff`` ran in the same clone after the make signoff (97 s) and
wrote the views from sign-off's extraction (record handoff-signoff-1):

.. code-block:: text

   PASS  handoff idw_tile: sign-off passed this layout; its extraction is the same at SS, TT, FF
   PASS  handoff biak_idw: sign-off passed this layout; its extraction is the same at SS, TT, FF
   PASS  handoff: 22 files of idw_tile and biak_idw in build/handoff

The files have the sizes given in handoff-signoff-1, but for
``idw_tile_shift.sdc`` (2,501 bytes, the new margin). ``make
handoff-cases`` then refused its three bad inputs as expected, and ``make
hier-cases`` passed all 18 of its cases on the same build.
