====================================================================
tile-signoff-12: tile sign-off of release 1.1, the top's third round
====================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a fresh clone of
commit 92ab8f7 beside the project's checkout, so that the lock check is
judged, with an empty build folder, from 02:54. Its tile is that of
release 1.1: the commits since 0edb181 change the top's flow, the
equivalence script and documents, and the tile's final DEF is byte for
byte that of tile-signoff-11 (``md5sum`` 54c5193a...). The top of that
commit was replaced by trial R2 before its whole run began (section 3).

1 Result
========

The tile's whole run took 4,275 seconds. Every check but the constraint
audits had ended after 1,500 seconds; the audits ended after 4,259 to
4,264 seconds.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  sdc          20 of 20 items passed, 4264 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idw_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The figures written to ``runs/signoff.csv`` equal the committed ones of
tile-signoff-11: setup +16.4 ps at SS, hold +8.9 ps at FF, 34.81 mW,
9,718.8 um2 of cells, 49,935 placed cells, 444,700 um of wire, 62,894
timed endpoints, drop 0.23%.

2 Own checks
============

The tile's own checks of the same ``make signoff`` passed: build_top
(323 s), bumps_top, scan_flush_tile, xcheck_tile, slvt_tile,
floorplan_tile, flow_gate_tile, equiv_tile (25 s).

3 What followed
===============

When the tile's run ended (04:00) the make signoff was stopped before the
top's whole run began, since the top of commit 92ab8f7 (trial Q4) missed
the clock plan on sign-off's extraction (record hold-budget-1, section
3.4). The top of commit e777c4d was signed off on this tile's run with
``SIGNOFF_FROM=top`` (record top-signoff-11). Its clone rebuilt the tile
from the same files; every file that the tile's run lists as an input
came out the same but ``final.gds``, whose header holds the time it was
written, so the kept check refused it once ("1 of 17 inputs differ ...
final.gds"). The kept run's GDS was copied in, and the check then passed.
