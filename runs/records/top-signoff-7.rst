==============================================================
top-signoff-7: both levels signed off in one make signoff
==============================================================

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit 0734c1f,
beside the project's checkout so that the lock check is judged, with an
empty build folder, from 02:37 to 04:55. It rebuilt both levels to GDS,
ran both whole sign-off runs and every own script. The top carries the
tile abstract cut back by the end-of-line distances (commit 9dd1b8a), and
flat timing now runs after the top's whole run (commit 0734c1f).

1 Result
========

.. code-block:: text

   SIGNOFF PASS idw_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record                          (tile-signoff-8)
   PASS  routing      6 of 6 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 5099 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS biak_idw: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   PASS  flat timing biak_idw: every mode and corner meets setup and hold (70 s)
   PASS  ir instances: worst u_tile0 VSS 0.87% at 1.25 times the power, limit 3.0%
   failed: none

Every own script passed inside the run: scan flush, four-state, SLVT,
floorplan, flow gates, equivalence, flat timing, the drop of every tile
instance and the drop maps. ``signoff/pending`` holds no row.

2 Figures
=========

==============================  ===============  ===============
Figure                          top-signoff-6    top-signoff-7
==============================  ===============  ===============
Router markers (sign-off)       160              0
DRC markers                     0                0
Ports without a buffer          0                0
Setup WNS, TNS                  +21.7 ps, 0      +10.2 ps, 0
Hold WNS                        +0.8 ps          +3.4 ps
Flat setup, hold                +1.10, +7.42 ps  +0.67, +6.97 ps
IR drop of the top              0.41%            0.41%
Worst instance, 1.25x           0.87%            0.87%
Cell area (top's own)           6,203 um2        6,278 um2
Die area                        159,338 um2      159,338 um2
Mutants, all                    93.3%            93.3%
==============================  ===============  ===============

3 Weaknesses
============

- Margins are thin: hold +3.4 ps at the top, flat setup +0.67 ps. The
  layout repeats exactly at the pinned thread count, but any change to
  either level rebuilds the top's tree, and record top-signoff-6 shows the
  cache ports' hold cells moving from 8 to 1,088 between two builds.
- The hot spots of record ir-hotspots-1 are not cleared.
- Mutant survivors 13 and 26 are argued equivalent by reading the RTL, not
  by a proof (record top-signoff-5).
