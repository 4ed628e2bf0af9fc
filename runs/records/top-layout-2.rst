==================================================
top-layout-2: top rebuilt on the tile's new views
==================================================

The tile's flow wrote new views and a new GDS at 05:56. The top was rebuilt
on them from synthesis to GDS with the block scripts of record top-layout-1
and the constraints of top-signoff-1 (the tile's constant cache outputs held
by case analysis), by ``make finish-top gds-top views-top``.

1 Result
========

The outline is unchanged: 1,115.856 x 139.320 um (8.01:1), a 27 um band over
the tile row. Synthesis gives 22,061 cells, 9,043 of them flops. The stages
end as follows.

==========  =========  =========  =========  ========  ==========  ======  ========
Stage       Setup WNS  Setup TNS  Hold WNS   Overflow  Router DRC  Util.   Cells
==========  =========  =========  =========  ========  ==========  ======  ========
place       0.0 ps     0.0 ns     +10.4 ps   \-        \-          78%     27,460
cts         -8.4 ps    -0.018 ns  +9.8 ps    \-        \-          79%     30,467
route       -38.2 ps   -0.362 ns  +5.4 ps    565       62          79%     31,255
finish      0.0 ps     0.0 ns     +6.4 ps    920       91          79%     31,251
==========  =========  =========  =========  ========  ==========  ======  ========

Overflow counts gcell edges over the adjusted capacity, all with free
tracks, and cells leave out taps, fillers and the tiles (5,810 delay cells
at the finish stage). Hold now closes at the tiles' cache inputs, where it
missed by 15.8 ps at FF on the earlier views.

The render tree reaches the tile pins between 362.1 and 387.8 ps at SS, and
the band's 8,664 flops between 627.8 and 654.6 ps (mean 636.3 ps). The tile's
own insertion delay of 251 to 260 ps puts its registers inside the band's
spread. The fabric tree spans 177.2 to 179.8 ps.

The flow gate finds only what signoff/pending lists:

.. code-block:: text

   OPEN  biak_idw:slack:setup/func/SS  -4.4 ps at u_tile6/sc_rd_ready (pending)
   OPEN  biak_idw:routing:rules/router  91 router DRC violations (pending)
   8 passed, 0 failed

All 91 router markers lie at tile pins on the tiles' south edge (49
end-of-line keep-out and 32 spacing markers on M5, 10 spacing markers on M6).

2 On the tile's views of 06:53
==============================

The tile's flow wrote its views and GDS again at 06:53, and the top was
rebuilt on them with the same scripts. The outline did not change.

==========  =========  =========  =========  ========  ==========  ======  ========
Stage       Setup WNS  Setup TNS  Hold WNS   Overflow  Router DRC  Util.   Cells
==========  =========  =========  =========  ========  ==========  ======  ========
place       0.0 ps     0.0 ns     +8.9 ps    \-        \-          78%     27,806
cts         -5.9 ps    -0.022 ns  +3.2 ps    \-        \-          79%     30,524
route       -27.8 ps   -0.270 ns  -9.3 ps    675       46          79%     32,610
finish      0.0 ps     0.0 ns     +8.3 ps    1,120     42          79%     32,589
==========  =========  =========  =========  ========  ==========  ======  ========

The tree reaches the tile pins between 361.9 and 383.7 ps at SS (21.8 ps
apart) and the band's flops between 635.9 and 656.8 ps (mean 645.3 ps),
against the tile's insertion delay of 254 to 262 ps. The routed ECO took out
20 unloaded buffers. The flow gate again finds only the pending items:

.. code-block:: text

   OPEN  biak_idw:slack:setup/func/SS  -3.8 ps at u_tile6/sc_wr_ready (pending)
   OPEN  biak_idw:routing:rules/router  42 router DRC violations (pending)
   8 passed, 0 failed

3 Not checked
=============

Flat timing across the levels was not run. The global route's overflow rose
from 103 to 1,120 gcell edges against the views of 03:25, all within free
tracks; its cause was not looked into.
