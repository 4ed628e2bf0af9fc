================================================================
tile-signoff-10: tile sign-off with the derived hold budget (1.1)
================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a fresh clone of
commit 7fb7058, beside the project's checkout so that the lock check is
judged, with an empty build folder, from 15:18. The tile changed from
tile-signoff-9 in four ways (record hold-budget-1): its port hold margin is
28 ps, derived from the top's clock plan, in place of 30 ps; the kit's
delay cells serve hold repair; the scan chains link their clock leaves
from the latest arrival at FF to the earliest; and its ECO repairs on the
extracted wires, read back through a parasitics file. The RTL and the
setup budgets are those of release 1.0. The clone was moved to commit
1710d3d while this run was in its constraint audits and before the top's
run began. The two commits differ only in the top's sign-off
configuration and in documents.

1 Result
========

The run took 4,490 seconds and ended as follows. The constraint audits of
both modes at SS took 75 minutes, against about 53 in tile-signoff-6,
within the configuration's patience.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 574 s
   PASS  ir           2 of 2 items passed, 1779 s
   PASS  exceptions   3 of 3 items passed, 4484 s
   PASS  clocks       10 of 10 items passed, 4485 s
   PASS  sdc          20 of 20 items passed, 4488 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idw_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The tile's final DEF is byte for byte the one of trial C of record
hold-budget-1, built in a folder of its own.

2 Figures
=========

The figures compare with release 1.0 as follows.

==============================  ===============  ===============
Figure                          tile-signoff-9   tile-signoff-10
==============================  ===============  ===============
Setup WNS at SS, TNS            +29.1 ps, 0      +16.4 ps, 0
Hold WNS at FF                  +8.6 ps          +8.9 ps
Clock latency at SS, skew       255.7, 22.3 ps   261.5, 19.2 ps
Port skew                       9.8 ps           9.5 ps
IR drop, virus power            0.26% (1.81 mV)  0.23% (1.60 mV)
Power, workload                 36.58 mW         34.81 mW
Cell area, placed cells         9,906.9 um2,     9,718.8 um2,
                                52,557           49,935
Hold cells (make hold-cells)    5,063            2,186
Wire length, vias               428,788 um,      444,702 um,
                                701,201          695,537
DRC markers                     0                0
Mutants, all and control        100%, 100%       100%, 100%
==============================  ===============  ===============

The hold cells fell by 2,877 and the placed cells by 2,622, cell area by
188 um2 and workload power by 1.77 mW (4.8%). Setup slack fell by 12.7 ps;
the worst path was not read for this record.

3 Not checked
=============

The drop maps of the tile instances and the hot-spot count of record
ir-hotspots-2 were renewed only as far as ``make ir-maps`` in the same
``make signoff`` gives them (record final-timing-3).
