==============================================================
top-signoff-11: top sign-off of release 1.1, both corners
==============================================================

``SIGNOFF_FROM=top SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a
fresh clone of commit e777c4d beside the project's checkout, so that the
lock check is judged, from 04:02. The clone first rebuilt both levels
from an empty build folder; the tile's whole run and own checks were then
those of the make signoff of commit 92ab8f7 (record tile-signoff-12),
whose tile files are the same (the tile's flow is untouched since
0edb181). ``scripts/signoff_kept.sh`` found that run a SIGNOFF PASS with
all 17 of its listed inputs unchanged by SHA-256, after the kept run's
GDS was copied in (the rebuilt one differed in its time stamps alone).
The top's final DEF is byte for byte that of trial R2 of record
hold-budget-1 (``md5sum`` d70693c8...).

1 Result
========

The top's whole run took 6,425 seconds and said SIGNOFF PASS (29 passed;
not applicable: frozen, antenna, rebuilt, faults, record). drc ended at
5,920 s and the constraint audits at 6,400 to 6,425 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 807 s
   PASS  lvs          7 of 7 items passed, 1216 s
   PASS  ir           2 of 2 items passed, 2661 s
   PASS  drc          3 of 3 items passed, 5920 s
   PASS  clocks       16 of 16 items passed, 6401 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS biak_idw: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

==============================  ===============  ===============
Figure                          top-signoff-10   top-signoff-11
==============================  ===============  ===============
Setup WNS at SS                 +22.7 ps         +40.4 ps
Hold WNS at FF                  +8.2 ps          +10.9 ps
Block power, workload           304.74 mW        304.70 mW
Top's cell area                 6,125.1 um2      6,061.4 um2
Top's placed cells              39,944           39,031
Hold cells (make hold-cells)    1,597            1,646
Wire length                     487,644 um       489,464 um
IR drop, virus power            not recorded     0.39%
Timed endpoints                 54,864           54,864
==============================  ===============  ===============

2 The project's own steps
=========================

All ten steps of the make signoff passed (``failed: none``): tile_kept,
build_top, bumps_top, the top's scan flush, four-state, SLVT share, flow
gate and equivalence (16 s), flat timing (setup +16.35 ps at SS, hold
+9.43 ps at FF), clock arrival (FF +3.8 to +9.3 ps, spread 5.5 ps; SS +1.3
to +14.9 ps, spread 13.6 ps), the drop of every tile instance (worst
u_tile0 VSS 0.76% at 1.25 times the power) and its maps, and make
hold-cells. Record final-timing-4 gives the tables.

3 Not run
=========

``signoff run signoff/biak_idw.toml --release`` was not run on this
layout in this clone: the whole run ended at 05:58 and a release run takes
about as long. It passed later in a clean-clone make signoff of commit
45d99f5, which rebuilt this layout byte for byte (record release-2).
``make handoff`` ran in the same clone on these layouts (record release-2).
