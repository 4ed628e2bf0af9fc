=====================================================
ir-hotspots-1: drop maps and hot spots at virus power
=====================================================

``make ir-maps`` read the drop analyses of the third make signoff (records
tile-signoff-7 and top-signoff-6, commit ce8bab2) and the bump file of that
floorplan, and wrote one map for each rail of every tile instance and of
the top's own cells, with the tables below. The maps were written into a
scratch folder from that run's outputs after it ended; the pictures in
``doc/images/ir`` are made only by ``make images-ir`` from a signed-off run
and are not yet committed.

1 Worst drop per instance
=========================

An instance's figure is the top's drop at its node plus the tile's own map.
The worst figures of each rail are listed below, in mV and percent of 0.70
V, at the workload's power and at 1.25 times it, against 3% per rail.

========  ====  =====  ====  ========  =======  ========  ========  =======
Instance  Rail  mV 1x  % 1x  mV 1.25x  % 1.25x  x um      y um      Bump um
========  ====  =====  ====  ========  =======  ========  ========  =======
u_tile7   VDD   4.37   0.62  5.46      0.78     1,025.6   112.1     14.9
u_tile0   VSS   4.85   0.69  6.06      0.87     33.3      111.2     22.5
biak_idw  VDD   1.55   0.22  1.94      0.28     551.6     134.7     24.1
biak_idw  VSS   2.72   0.39  3.40      0.49     559.0     129.1     31.8
========  ====  =====  ====  ========  =======  ========  ========  =======

Every instance draws the same 36.47 mW and carries the same tile map (1.97
mV on VDD, 2.01 mV on VSS), so only the top's drop at its node sets them
apart. u_tile0 is worst on VSS: its node sees 2.84 mV against 2.23 to 2.40
mV at the others, with 6 VSS bumps within one tile width against 8 to 11,
as it stands at the die's west end with no bump beyond it. u_tile7 is
worst on VDD for the same reason at the east end (2.40 mV at its node, 12
bumps near). The worst point of every instance lies at the same place in
the tile, on its north edge over the input stage.

2 Hot spots
===========

By the rule of the specification (section 10), a spot is hot when it stands
more than half the map's spread above its median and reaches half of the
level's share (1.75 mV in the tile, 6.65 mV at the top). The rule finds 85
hot spots in 16 of the 18 maps, none in the top's own cells.

================================  =========  =========  ======================================
Spot (tile coordinates)           Worst, mV  Median     Cells under it
================================  =========  =========  ======================================
x 27.8 to 38.5, y 106.1 to 107.7  4.26 VDD   2.75 VDD   44 hold buffers, 38 cells of u_input
x 26.4 to 37.7, y 105.8 to 107.5  4.85 VSS   3.27 VSS   42 cells of u_input, 27 hold buffers
single clock leaf buffers         4.06-4.15  2.75 VDD   BUFx12 and BUFx8 leaves of the tree
================================  =========  =========  ======================================

The main spot is the tile's input stage on its north edge, where the
quads' skid and address registers stand with the hold buffers on the
paths from the tile's north pins, and a column of clock leaf buffers
beside it. The figures are those of u_tile0, and every instance shows the
same spot raised by its node's drop.

3 What was done
===============

No spot was cleared in this round. Every instance stays at or under
0.87% at 1.25 times the virus power, against 3%, and the tile's own part
is 0.29% against its 0.5% share, so the spots cost no target. Clearing
them by the rule needs a change to the tile's grid over its north edge
(M5 straps at a closer pitch there, or more V5 and V6 cuts) or spread hold
buffers and clock leaves there (placement padding), judged at the tile's
global route and followed by a new whole run of the tile. The top's grid
pitch stays as it is.

4 Not checked
=============

- The top's analysis loads each tile at one node, so an instance's map is
  the tile's map raised by one number and does not show how the top's drop
  varies under the tile.
- The maps come from the layouts of commit ce8bab2. The fourth make
  signoff rebuilds the top on a changed tile abstract, and its maps were
  not read here.
