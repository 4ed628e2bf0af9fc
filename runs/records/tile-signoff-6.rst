==========================================================
tile-signoff-6: tile sign-off inside one make signoff
==========================================================

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit 98eedd0
with an empty build folder, from 18:43. It built the tile from synthesis to
GDS and views in 159 seconds, and then ran
``signoff run signoff/idw_tile.toml -j 4 --record`` beside the top's layout
(8 threads, 690 seconds) and the tile's own checks. The tile's sign-off
configuration now sets ``patience = 3`` (commit 98eedd0): its constraint
audit had run past the 60 minutes of its time-out in tile-signoff-5.

1 Result
========

The run took 3,199 seconds and ended as follows.

.. code-block:: text

   SIGNOFF PASS idw_tile: 25 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, goals, faults, record
   PASS  slack        30 of 30 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  exceptions   3 of 3 items passed, 3197 s
   PASS  clocks       10 of 10 items passed, 3198 s
   PASS  constrained  19 of 19 items passed, 3198 s
   PASS  sdc          20 of 20 items passed, 3199 s

This is the tile's first whole run that says SIGNOFF PASS. Every check
that judges the layout passed as in tile-signoff-5, and the four checks
that read the constraint audit, which failed there on the time-out, passed
once the audit ended after about 53 minutes.

The lock check was not applicable in this run: the clone stood where the
locked limits are not beside it, so the command compared nothing. The
command's own comparison, run from the working copy at the same commit,
said LOCK PASS (0 of 2 locked files missing or changed).

2 Figures
=========

The record check wrote these figures to ``runs/signoff.csv``, not compared:

.. code-block:: text

   setup slack      +13.4 ps      (tile-signoff-5: +13.4 ps)
   hold slack        +9.1 ps      (+9.1 ps)
   cell area      9,885.2 um2     (9,885 um2)
   wire length    424,530 um
   power           36.43 mW       (36.43 mW)
   IR drop          0.37% on VDD and on VSS, limit 0.5%
   synth cells     41,674
   timed endpoints 62,889, 2 exceptions, 0 excepted endpoints

The figures match tile-signoff-5 within 0.1%, as the layout inputs did not
change between the two builds.

3 Notes that the run printed
============================

- The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The equiv and rtl checks compared with scan_en and scan_mode at 0 and
  left the scan outputs out; in rtl, 7 of 46,787 compare points rest on
  20,000 random cycles rather than a proof.
- DRC ran on 36 of the die's 168 windows; 28,106 markers in 13 rules that
  stock blocks also break were not judged.
- Power leaves out glitch power, as its activity comes from a run without
  cell delays.
