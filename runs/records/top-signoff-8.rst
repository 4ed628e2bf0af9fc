=================================================================
top-signoff-8: both levels signed off on the hot-spot grid
=================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a fresh clone of
commit 8a1ddd7, beside the project's checkout so that the lock check is
judged, with an empty build folder, from 07:03 to 08:39. It rebuilt both
levels to GDS, ran both whole sign-off runs (8 cores each) and every own
script. The top's sources are those of top-signoff-7. It was rebuilt on
the tile of tile-signoff-9, whose grid and clock cells changed (record
ir-hotspots-2), so its tree, repair and routing are new.

1 Result
========

.. code-block:: text

   PASS  build_tile  (168 s)
   PASS  signoff_tile  (2601 s)                            (tile-signoff-9)
   PASS  signoff_top  (2458 s)
   PASS  flat_timing  (64 s)
   PASS  ir_instances  (2 s)
   PASS  ir_maps  (3 s)
   failed: none

   PASS  routing      6 of 6 items passed, 872 s
   PASS  drc          3 of 3 items passed, 2452 s
           note: the deck ran on 339 of the die's 1695 windows; --seed draws others
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS biak_idw: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

   PASS  flat timing biak_idw: every mode and corner meets setup and hold (64 s)
   PASS  ir instances: worst u_tile0 VSS 0.80% at 1.25 times the power, limit 3.0%
   NOTE  ir maps: 8 hot spots in 8 of 18 maps by the rule

Every own script passed inside the run: scan flush, four-state, SLVT,
floorplan, flow gates, equivalence, flat timing, the drop of every tile
instance and the drop maps. ``signoff/pending`` holds no row. The top's
final DEF is byte for byte the one that the trial build of the same change
had made (trial B of record ir-hotspots-2).

2 Figures
=========

==============================  ===============  ===============
Figure                          top-signoff-7    top-signoff-8
==============================  ===============  ===============
Router markers (sign-off)       0                0
DRC markers                     0                0
Setup WNS at SS, TNS            +10.2 ps, 0      +32.5 ps, 0
Hold WNS at FF                  +3.4 ps          +6.0 ps
Flat setup, hold                +0.67, +6.97 ps  +19.75, +8.96 ps
Clock latency at SS, skew       598.7, 39.1 ps   625.2, 46.9 ps
IR drop of the top              0.41%            0.41%
Worst instance, 1.25x           0.87% (u_tile0   0.80% (u_tile0
                                VSS)             VSS)
Power, workload                 318.69 mW        320.63 mW
Cell area (top's own)           6,278 um2        6,286 um2
Synthesized cells (top)         22,060           22,051
Wire length                     493,836 um       498,553 um
Die area                        159,338 um2      159,338 um2
Mutants, all and control        93.3%, 100%      93.3%, 100%
==============================  ===============  ===============

The top's netlist counts 4,901 lines that name a hold buffer against 6,590
in top-signoff-7, so its new tree needed fewer hold cells. The synthesized
count moved by 9 cells because the top is synthesized against the tile's
slow timing view, which the tile's new layout changed.

3 Weaknesses
============

- The balance at the cache ports still moves with each rebuild of the
  top's tree. In trial C of record ir-hotspots-2 the same sources with a
  tile of wider M5 straps left flat setup 12.81 ps short on 110 cache
  inputs, where hold buffers of both levels stand on the same path.
- The script of ``make ir-instances`` and ``make ir-maps`` notes that the
  tile's drop was analysed on another layout than ``build/idw_tile/final.def``.
  The sign-off run's exported DEF and the flow's DEF differ only in the
  order of two lines of the BLOCKAGES section (4 bytes, read with cmp);
  the note's file comparison does not allow for that order.
- Mutant survivors 13 and 26 are argued equivalent by reading the RTL, not
  by a proof (record top-signoff-5).
- Each whole run used 8 cores, against 4 in top-signoff-7.
