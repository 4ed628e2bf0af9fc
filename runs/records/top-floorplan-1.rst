==============================================
top-floorplan-1: top floorplan and placement
==============================================

The top ``biak_idw`` was floorplanned and placed by the flow library's
floorplan and place stages with the block scripts of commit b93c1d3, timed at
SS with 5% derates on cells and nets, 21 ps of setup uncertainty and an ideal
clock. Its netlist was synthesized from the top RTL alone (commit 34f8fef),
with the tile as a cell of its timing view. The tile was first a stand-in
abstract of the planned size and then the views that the tile flow wrote from
its routed database (123.93 x 115.56 um).

1 Floorplan
===========

The outline is derived in the floorplan script from the tile's LEF. The tile
step is the tile width plus a 10 um channel, rounded up to 0.432 um so that
every tile meets the same sites and M3 and M5 tracks. The tiles stand flush
with the core's south edge, all in R0, and every cache pin of the top is placed
on the die edge under its tile pin, on the same layer.

==================  ==============================
Figure              Value
==================  ==============================
Die                 1,067.42 x 144.72 um (7.4:1)
Core margin         1.30 um across, 1.08 um up
Tile step           134.35 um
Channel             10.42 um
North band          27.00 um (100 rows)
==================  ==============================

The band holds the top's logic in three kinds of region. Each FIFO takes the
band's lower 8.1 um over its own tile. The distributor, input buffer, reset,
idle and configuration logic take the band's whole height over the two middle
tiles (404 to 662 um), together with those tiles' FIFOs and the trunk stages
whose halfway point lies there (tiles 2 to 5). The counters, snapshot
registers and register slave take the upper part of the band's east end
(130 um), with the AHB-Lite pins above them. Channels are hard blockages with
their taps removed.

2 Cause and fix
===============

The first placements left each FIFO and trunk stage wherever the equal pull
of its two neighbours put them. FIFO 7 sat 600 um from its tile and the trunk
paths took 900 ps through chains of slew buffers:

.. code-block:: text

   u_distributor.g_dispatch[7].quad_q -> g_feed[7].u_trunk.quad_q   -262.8 ps  389 um
   u_distributor.slots_q -> u_distributor.g_dispatch[6].quad_q       -117.3 ps  552 um

Regions now hold the FIFOs and the distributor, and the 2,400 nets that join
a tile, a FIFO and the centre are given M6 and M7, whose lower resistance
takes about a third off their delay. A region keeps other cells out, so a
trunk stage whose best place lay inside the centre region was pushed to its
far side (part of trunk 5 at x = 330 um for a FIFO at 725), and the middle trunk
stages now join that region. The outer ones place between the centre and
their FIFO (trunk 7 at 689 um, trunk 0 at 391 um). Nets from a port straight
to a tile pin are kept unbuffered. Before that, the estimates took the tile as
closed on every layer and buffered the cache wires round through the band
(-676 ps on ``sc_rt_data``).

The first global route on a 17 um band did not close:

.. code-block:: text

   GRT-1285 2464 nets must cross the edge of the area from (433.8, 0.0) to (763.2, 134.2) um,
            but at these settings the router counts 1369 tracks across it
   GRT-0116 Global routing finished with congestion.

Over the tiles no horizontal layer is free, so the trunk, the distributor's
crossbar and every other east-west wire share the band's M2, M4 and M6, about
40 tracks per um of band height. The band was raised until the global route
closed with a 25% layer adjustment.

============  ===================================================
Band          First global route
============  ===================================================
17.0 um       fails, 2% of the die over capacity, up to 284%
25.1 um       closes, 1,238 gcell edges over the adjusted capacity
27.0 um       closes, 218 gcell edges over the adjusted capacity
31.1 um       closes, 273 to 406 gcell edges over the adjusted capacity
============  ===================================================

3 Result
========

With the tile's own views the placed top has 21,948 synthesized cells and
reads as follows.

==========================================  ===========  ============
Placed at SS, ideal clock                   WNS (ps)     TNS (ns)
==========================================  ===========  ============
All endpoints                               -205.9       -304.3
Without scan enable and scan-in endpoints   -205.9       -37.6
==========================================  ===========  ============

The worst endpoints by kind, with their share of TNS:

.. code-block:: text

   px_qx, px_valid -> u_distributor.any_q / several_q   -205.9 ps   -3.1 ns  (input budget 250 ps, skid-buffer bypass)
   u_reset_ctrl.render_copy_q -> u_idle_detect          -183.6 ps   -1.7 ns  (reset copy's fanout tree)
   scan_en -> SE of 4,909 flops                         -139.4 ps   -266.6 ns
   u_tile0 -> u_counters.pixels_q                       -111.5 ps   -0.7 ns  (ev_pixels across the die to the east end)
   u_tile* -> sc_wr_addr, sc_rd_addr                     -83.0 ps   -31.2 ns (tile's clock-to-output, 8 tiles)
   u_input_buffer.px_ready_q -> px_ready                 -73.3 ps
   g_feed -> qd_valid, qd_lx, scan_out                   -58.2 ps and less

The scan enable is timed at the functional period in layout only, since
sign-off holds it in both modes. The tile's cache outputs leave its clock pin
690 to 729 ps late by its timing view, which counts its own tree of about
250 ps while the top's clock is still ideal. The other misses are the RTL's
logic depth and fanout, and all stand against the phase goal of -36 ps. The
global route of these placements closed every time at 27 um, with 218 to
2,696 gcell edges over the adjusted capacity and all with free tracks. The
clock tree, routing and shift mode were not run.
