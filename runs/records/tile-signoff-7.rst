==========================================================
tile-signoff-7: tile sign-off inside the third make signoff
==========================================================

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit ce8bab2,
placed beside the project's checkout so that the lock check finds the
locked limits, with an empty build folder, from 23:55. It built the tile
from synthesis to GDS and views in 128 seconds, and then ran ``signoff run
signoff/idw_tile.toml -j 4 --record`` beside the top's layout (143
seconds) and the tile's own checks. The tile carries the edge pins of
record tile-pins-1, the outline for the cache band (record top-band-1) and
the cache budgets of 380 ps in and 410 ps out.

1 Result
========

The run took 2,494 seconds and ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 565 s
   PASS  routing      6 of 6 items passed, 997 s
   PASS  ir           2 of 2 items passed, 1155 s
   PASS  drc          3 of 3 items passed, 1522 s
   PASS  exceptions   3 of 3 items passed, 2494 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS idw_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The lock check is judged for the first time inside a ``make signoff`` and
passes, and the goal on the die area (at most 14,600 um2) passes at 14,325
um2.

2 Figures
=========

The record check wrote these figures to ``runs/signoff.csv``. Before are
those of tile-signoff-6.

================  ================  =================
Figure            tile-signoff-6    tile-signoff-7
================  ================  =================
Outline           130.03 x 110.16   131.33 x 109.08
Setup slack, SS   +13.4 ps          +31.4 ps
Hold slack, FF    +9.1 ps           +9.1 ps
Cell area         9,885 um2         9,904 um2
Synth cells       41,674            41,715
Power             36.43 mW          36.47 mW
IR drop           0.37%             0.29% (2.0 mV)
Router markers    0                 0
================  ================  =================

The worst setup path is now in the input stage (``u_input.product[0]`` to
``u_input.address_quad[16]``, +31.4 ps), and the cache inputs under their new
budget of 380 ps follow at +31.7 ps (``sc_rt_data[21]``) and +32.5 ps
(``sc_wr_ready``). The path that bound tile-signoff-6 (return-buffer head
select to merge compare, +13.4 ps) is no longer among the worst three. The
reason was not studied. Synthesis reads the tile's constraints, which
explains a changed cell count but was not traced to the 41 cells.

3 Notes that the run printed
============================

- The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- DRC ran on 36 of the die's 154 windows; 31,037 markers in 12 rules that
  stock blocks also break were not judged.
- The equiv and rtl checks compared with scan_en and scan_mode at 0 and
  left the scan outputs out.
- One set of RC rules serves the slow and the fast corner.
- Power leaves out glitch power, as its activity comes from a run without
  cell delays.
