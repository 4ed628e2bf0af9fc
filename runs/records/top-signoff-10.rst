==============================================================
top-signoff-10: top sign-off of release 1.1 (second make signoff)
==============================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a fresh clone of
commit 0edb181 beside the project's checkout, with an empty build folder,
from 21:04 (tile: record tile-signoff-11). The top's final DEF is byte for
byte that of trial P of record hold-budget-1.

1 Result
========

The top's whole run took 6,632 seconds and said SIGNOFF PASS (29 passed;
not applicable: frozen, antenna, rebuilt, faults, record). drc ended at
6,331 s and the constraint audits at 6,616 s.

.. code-block:: text

   figures: power_mw=304.74 cell_area_um2=6125.1 wire_length_um=4.8764e+05
   setup_slack_ns=0.022655 hold_slack_ns=0.008161 timed_endpoints=54864
   SIGNOFF PASS biak_idw: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Setup +22.7 ps at SS, hold +8.2 ps at FF; the block's workload power
304.74 mW against 320.63 mW in release 1.0; 1,597 hold cells (make
hold-cells) and 39,944 placed cells of the top's own.

2 The project's own steps of the same make signoff
==================================================

Passed: the top's scan flush, four-state, SLVT share, flow gate and
equivalence; flat timing on both sign-off extractions (setup +16.35 ps at
SS, hold +3.12 ps at FF, in both modes); the drop of every tile instance
(worst u_tile0 VSS, 0.76% at 1.25 times the power, limit 3%) and its maps;
make hold-cells.

Failed: ``make clock-arrival``. FF offsets +0.7 (tile 1) to +10.7 ps
(tile 6) against +6 +/- 4 ps, spread 10.0 ps against 8 ps; SS offsets down
to -15.2 ps (tile 7), spread 32.8 ps against 16 ps (design review CP-1 and
CP-8). The make signoff therefore ended with one failed step.

Flat timing's hold of +3.12 ps at FF meets the sign-off bar but misses the
release goal of +5 ps; the path was not read before this record was
written.

3 Not run
=========

``signoff run signoff/NAME.toml --release`` was not run at either level
on these layouts: each whole run takes 76 to 110 minutes, and the session
ended first. ``make handoff`` was not run on them either.
