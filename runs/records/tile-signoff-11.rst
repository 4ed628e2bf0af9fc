===============================================================
tile-signoff-11: tile sign-off of release 1.1 (second make signoff)
===============================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a fresh clone of
commit 0edb181, beside the project's checkout so that the lock check is
judged, with an empty build folder, from 21:04. The tile's flow is that of
tile-signoff-10; the commits since change the top's flow, the flat timing
script and documents, and one shared stage script only where the top sets
it (no hold repair at the tree for a block that asks for none). The final
DEF is byte for byte the one that this session's own build of the tile
gave (``md5sum`` of both), and its figures are those of tile-signoff-10.

1 Result
========

The run took 4,585 seconds. Every check but the constraint audits had
ended after 1,574 seconds; the audits of both modes ended after 4,565 to
4,571 seconds, inside the configuration's patience.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 471 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  ir           2 of 2 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1574 s
   PASS  sdc          20 of 20 items passed, 4571 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idw_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

2 Figures
=========

==============================  ===============
Figure                          tile-signoff-11
==============================  ===============
Setup WNS at SS                 +16.4 ps
Hold WNS at FF                  +8.9 ps
Power, workload                 34.81 mW
Cell area                       9,718.8 um2
Die and core area               14,325 and 13,811 um2
Wire length                     444,700 um
Timed endpoints                 62,894
Hold cells (make hold-cells)    2,186
==============================  ===============

The tile's own checks in the same ``make signoff`` (scan flush, four-state,
SLVT share, floorplan, flow gate, equivalence) passed.
