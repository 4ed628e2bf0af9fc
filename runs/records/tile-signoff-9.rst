============================================================
tile-signoff-9: tile sign-off on the hot-spot grid (release)
============================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a fresh clone of
commit 8a1ddd7, beside the project's checkout so that the lock check is
judged, with an empty build folder, from 07:03. The tile's layout changed
from tile-signoff-8 in two ways (record ir-hotspots-2): 21 M6 strap pairs
span the core at a pitch of 5.275 um in place of 20 at 5.4 um, and every
clock buffer and clock gate stands centred under an M5 strap pair, fixed,
with the other cells legalised around it. The RTL, the netlist and the
constraints are those of tile-signoff-8. Each whole sign-off run of this
``make signoff`` used 8 cores in place of 4.

1 Result
========

The run took 2,601 seconds and ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 664 s
           note: the deck ran on 36 of the die's 154 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 758 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idw_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The tile's final DEF is byte for byte the one that the trial build of the
same change had made in a checkout of its own (trial B of record
ir-hotspots-2), so the flow repeats exactly at its fixed thread count.

2 Figures
=========

==============================  ===============  ===============
Figure                          tile-signoff-8   tile-signoff-9
==============================  ===============  ===============
Setup WNS at SS, TNS            +31.4 ps, 0      +29.1 ps, 0
Hold WNS at FF                  +9.1 ps          +8.6 ps
Clock latency at SS, skew       257.1, 20.0 ps   255.7, 22.3 ps
Port skew                       11.6 ps          9.8 ps
IR drop, virus power            0.29% (2.01 mV)  0.26% (1.81 mV)
Power, workload                 36.47 mW         36.58 mW
Cell area, placed cells         9,903.8 um2,     9,906.9 um2,
                                52,230           52,557
Wire length, vias               431,406 um,      428,788 um,
                                705,796          701,201
DRC markers                     0                0
Mutants, all and control        100%, 100%       100%, 100%
==============================  ===============  ===============

The worst drop is now on VDD (1.81 mV) and not on VSS, where it fell from
2.01 to 1.64 mV. Of the 327 more placed cells, 119 are hold buffers (5,063
against 4,944 in the final DEF) and 31 clock buffers (1,038 against 1,007);
the rest were not broken down.

3 Not checked
=============

- The run used 8 cores, and tile-signoff-8 used 4. The figures of both runs
  come from the same kind of analysis, and the core count sets only how many
  checks and windows run side by side.
