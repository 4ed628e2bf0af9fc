===============================================
top-layout-1: top from synthesis to GDS
===============================================

The top ``biak_idw`` was taken from its RTL (commit 00871cd) to a routed,
filled and extracted database by ``make finish BLOCK=biak_idw``, with the
tile as a cell of the views that the tile's flow wrote from its routed
database (commit 110926f, tile ports buffered inside). All timing below is at
SS with 5% derates on cells and nets and 21 ps of setup uncertainty, and hold
at FF as well from the clock tree on.

1 Synthesis and floorplan
=========================

Synthesis reads the top RTL alone, with the tile's slow timing view as a
library cell. It gives 22,028 cells, 9,043 of them flops, 108 clock gates and
3,909.6 um2 of cell area, 1.2% of the cells SLVT.

The floorplan takes its outline from the tile's abstract.

==================  ==========================================
Figure              Value
==================  ==========================================
Tile                130.032 x 110.160 um
Tile step           140.400 um (channel 10.368 um)
North band          27.000 um (100 rows)
Die                 1,115.856 x 139.320 um
Aspect              8.01:1
==================  ==========================================

2 Causes and fixes
==================

**Scan enable.** The layout first timed ``scan_en`` at the functional period,
with its case analysis lifted. Its repair tree ran 21 buffers deep and
missed by 264 ps at every scan flop. Sign-off holds it in both modes, so the
layout now does the same. The load and slew repair still builds its tree,
and after the clock tree it frees both mode pins for that repair, since
sign-off judged a 1.2 ns slew on the unbuffered ``scan_mode`` net.

**Tile views.** With the tile's first views the top read 720 ps from the
tile's clock pin to ``sc_rd_addr[28]``, against 462 ps inside the tile. The
output's port net fed the buffers of three other address ports, and the
model gave those a second, longer arc. The tile now buffers every port, and
its longest clock-to-output arc is 485 ps.

**Fences and the tree.** The band's regions held every cell that was not a
member out of them, and the tree's buffers are members of none. Their
leaves stood up to 135 um from their flops:

.. code-block:: text

   CTS-0901  Latency 397.6 - 1005.5 ps, skew 608.0 ps, largest slew at a register 280.0 ps

The regions are now released after the first placement, as the tile's lane
guides are. The tree then reaches the eight tile pins within 18 ps and the
band's flops with 23 ps of skew, and the tile pins lead the band's flops by
the tile's own insertion delay of 254 ps.

**Long nets on M6 and M7.** The floorplan held 2,279 nets between the centre,
the trunk stages and the FIFOs to M6 and M7. The band's only horizontal
layer among them is M6, and detailed routing ended with 109,089 violations,
50,496 of them shorts on M6. Without the restriction the first detailed
route ended with 451.

**Port buffers.** The buffers at the pixel-export ports were held outside
the centre region, under whose north edge their pins stand. Global routing
then failed across the region's west edge:

.. code-block:: text

   GRT-1285 1798 nets must cross the edge of the area from (0.0, 0.0) to (454.9, 139.3) um,
            but at these settings the router counts 1303 tracks across it

Releasing the regions cured this too.

**Counters.** Moving the counters and the snapshot into the centre region
took 870 um off the event paths from tile 0, but put the snapshot's 288
bits across the centre's east edge, and the global route went from 985 to
2,125 gcell edges over the adjusted capacity. They stay at the east end.

**Cache port buffers.** A trial gave every cache port a buffer in rows under
the tiles (the south margin, half the north one and two band rows, so the
die kept its height). With 6 rows the buffers stood up to 5.4 um aside and
global routing overflowed there; with 8 they stood within 1 um and the
global route closed with 34 gcell edges over. But hold repair then added
7,997 and 5,837 buffers at the tree and routing stages, the detailed route
ended with 2,960 violations and extraction refused the shorts. The trial
was dropped, and the cache ports stay wired straight to the tile pins.

**Hold.** Port budgets count from a register's clock arrival, and the 5%
derates on a tree of about 400 ps at FF ask about 45 ps of hold delay on
every input that meets a flop (``px_id[44]`` to the skid buffer: -47.1 ps
before repair). Buffers gave about 10 ps each, and hold repair stopped at its
limit of 8,000 with -72.5 ps left. With the kit's delay cells (``HB1xp67``
to ``HB4xp67``) freed for the top, the same repair left -10.7 ps.

3 Result
========

The stages of the final run end as follows. Slack at the finish stage rests
on the router's own extraction.

==========  =========  =========  =========  ========  ==========  ======  ========
Stage       Setup WNS  Setup TNS  Hold WNS   Overflow  Router DRC  Util.   Cells
==========  =========  =========  =========  ========  ==========  ======  ========
place       0.0 ps     0.0 ns     +9.5 ps    \-        \-          78%     27,399
cts         -3.2 ps    -0.003 ns  -18.8 ps   \-        \-          79%     31,371
route       -28.6 ps   -0.239 ns  -39.9 ps   147       41          79%     33,024
finish      0.0 ps     0.0 ns     -15.8 ps   103       72          79%     33,129
==========  =========  =========  =========  ========  ==========  ======  ========

Overflow is the number of gcell edges over the adjusted capacity, all with
free tracks. Utilization counts the tiles with the band's cells over the
core, and cells leave out taps, fillers and the tiles. Of the cells at the
finish stage 7,382 are delay cells, most of them from hold repair.

The hold misses left after the finish stage are at the tiles' cache inputs,
whose nets run straight from the port to the tile pin and take no buffer:

.. code-block:: text

   hold/func/FF  -15.8 ps at u_tile0/sc_rt_data[2]
   hold/func/SS   -3.1 ps at u_tile3/sc_rt_data[426]

The tile's pin asks 110 ps of hold at FF, while its pin is clocked 98 ps
ahead of the top's mean arrival, from which the port's minimum delay of 0
counts. The remaining router violations are all at tile pins, between the
top's wire end and the tile's obstruction beyond its pin (end-of-line keep-out
on M5 and M6, the same pins in every tile).

4 Not checked
=============

Flat timing across the levels was not run here. Sign-off is in record
top-signoff-1.
