=========================================================
top-signoff-6: top sign-off inside the third make signoff
=========================================================

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit ce8bab2,
beside the project's checkout, with an empty build folder, from 23:55. It
is the first whole run of the top with the cache band (record top-band-1),
no rows in the channels (top-rows-1) and the tile's new edge pins
(tile-pins-1). The tile's whole run in the same make signoff is
tile-signoff-7 (SIGNOFF PASS). The top's run took 5,359 seconds.

1 Result
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1094 s
   PASS  slack        36 of 36 items passed, 1095 s
   PASS  ir           2 of 2 items passed, 1331 s
   FAIL  routing      5 of 6 items passed, 2398 s
         fail rules/Lef58EolKeepOut/M3: 160 in .../routing/violations.txt:
         _03924_ and inst:u_tile0 at 86.904 112.891 um, ...
   PASS  mutants      2 of 2 items passed, 4378 s
   PASS  drc          3 of 3 items passed, 5352 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL biak_idw (not signed off): 28 passed; failed: routing;
   not applicable: frozen, antenna, rebuilt, faults, record

Every check but routing passed, among them the lock check, judged for the
first time, the port buffers, DRC with no marker at a tile pin, and the
die-area goal (159,338 um2 against 161,000 um2). Every own script of the
make signoff passed too: flat timing (setup +1.10 ps at SS, hold +7.42 ps
at FF), scan flush, four-state, SLVT, floorplan, flow gates, equivalence,
the drop of every instance (worst 0.87% at 1.25 times the workload's
power, u_tile0 VSS) and the drop maps.

2 Cause of the routing markers
==============================

All 160 markers are end-of-line keep-outs on M3, 144 at y = 112.891 um and
16 at y = 4.829 um, the inner ends of the tiles' north and south M3 pins
(0.5 um from each tile edge). The top's router ran its wires down the whole
pin and ended them on its inner end. The abstract's obstruction was cut back
from each pin by the M3 spacing of 18 nm, while M3's end-of-line keep-out
reaches 25 nm ahead of a wire's end and its end-to-end spacing is 31 nm.
The router's own check found no violation at these ends. The merged GDS
holds no DRC marker there, since the deck has no end-of-line keep-out rule.

3 Fix
=====

``abstract_pins.py`` now cuts the obstruction back by the largest of the
layer's spacings, its end-of-line spacings and its keep-out included (31
nm on M3, 72 nm on M5) (commit 9dd1b8a). The tile's own layout does not
change. The top rebuilt on the new abstract passed ``signoff run --only
slack,routing,electrical``: routing 6 of 6, setup +10.2 ps, hold +3.4 ps.
The rebuilt top came out with a different clock tree, and its flow's
route-stage hold repair placed 1,088 delay cells on the tiles' cache
inputs, against 8 in this run. Flat timing on it with the flow's
parasitics missed setup by 0.37 ps at ``sc_rt_data[3667]`` into tile 7.
The fourth make signoff, on commit 9dd1b8a, judges that layout.

4 Figures
=========

The class figures before (top-signoff-5, commit 98eedd0) and after (this
run) compare as follows.

==============================  ==============  ===============
Figure                          top-signoff-5   top-signoff-6
==============================  ==============  ===============
Die                             1,115.9 x 139.3 1,126.2 x 141.5
Die area                        155,461 um2     159,338 um2
Ports without a buffer          9,576           0
Router markers (sign-off)       238             160
DRC markers                     4               0
Rows over 30 um from a tap      19.3%           0
Hold-repair cells               4,856           4,822
Setup WNS, TNS                  +2.2 ps, 0      +21.7 ps, 0
Hold WNS                        +8.0 ps         +0.8 ps
Cell area (top's own)           5,486 um2       6,203 um2
Utilization                     78.7%           77.2%
IR drop of the top              0.61%           0.41%
Flat setup, hold                +6.88, +5.72    +1.10, +7.42
==============================  ==============  ===============

The 9,000 band buffers and their delay cells account for most of the
top's added cell area. The overflow of the router's first global route is
not in the sign-off report and was not recorded for this run.

5 Notes that the run printed
============================

- DRC ran on 339 of the die's 1,695 windows; 816,378 markers in 14 rules
  that stock blocks also break were not judged.
- The kit has no LVS deck. LVS traced the GDS's metal and vias to the
  cells' pins, and the tiles' insides were traced to their pins only.
- Mutants: 93.3% of all (28 of 30), 100% of control. Survivors 13 and 26
  are the two argued equivalent in record top-signoff-5.
- Flat timing took the flow's parasitics for the tile, because the DEF that
  sign-off exported lists the tile's edge obstructions in another order.
  The comparison now ignores that order (commit d740cad), so the fourth
  make signoff times the tile with sign-off's extraction.
