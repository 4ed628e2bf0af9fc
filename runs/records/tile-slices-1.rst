==========================================
tile-slices-1: lanes as slices from W to E
==========================================

The tile's four lanes came out of placement as quadrants (tile-route-1):
lanes 0 and 3 to the north, 1 and 2 to the south, with the shared window and
return control in the middle. The specification's floorplan asks for slices
from west to east, each over its own cache pins. Three placements of the same
floorplan (commit 34f8fef, tile 121.8 x 113.4 um) were compared at placement
and at a global route of the placed cells.

1 Cause and fix
===============

Each lane holds about 7,900 cells and 1,771 um2 with scan, of which 1,710
flops are return-buffer records written from ``sc_rt_data`` and 912 are
write-back records read out to ``sc_wr_data``. The placer pulls each lane
into a compact blob between its pins and the shared units. A slice of 30 um
by 90 um is longer than such a blob, so without a guide the lanes fold into
quadrants.

A region for each lane over its quarter of the south edge, as high as the
lanes' share of the cell area (80.2%), now guides the first, wire-length
placement. The region is released right after the scan chains are stitched,
and the timing-driven placement starts from those places. Kept to the end of
placement, the regions shut the shared units and every repair buffer into the
north 20% of the core: the timing-driven repair put its 308 um2 of buffers
there (17.5% of that region's cell area), and slack after the global route
was worse than without any guide.

The placements compare as follows. Slack is at SS with the ideal clock, after
placement and on the global route's wires.

=============================  ===========  ==========  ============  ===============
Placement                      Lanes        Placed WNS  Routed WNS    Buffer area
=============================  ===========  ==========  ============  ===============
No guide                       quadrants    met         -4.6 ps       +3.5%
Regions through placement      slices       met         -2.7 ps       +17.5% (north)
Regions for the first pass     slices       met         met           +3.8%
=============================  ===========  ==========  ============  ===============

2 Result
========

With the guide released after the first pass, the lanes stay in their
slices through the tree, routing and the ECO. The 10th to 90th percentiles of
each lane's cells on the routed tile of 127.9 x 108.0 um (aspect 110:130)
are:

=====  ==============  ==============
Lane   x (um)          y (um)
=====  ==============  ==============
0      4 to 27         10 to 89
1      34 to 60        9 to 77
2      67 to 96        9 to 72
3      103 to 126      10 to 92
=====  ==============  ==============

The input stage, the window and the return control sit along the north
edge (y above about 86 um), over the four slices, and the write-back control
just under them. Global routing first overflowed
by one track at one gcell of M3 over lane 3's pins, where the lane's record
wires rise from the south edge. A reserve of 0.15 on M3 to M6, with 0.25
kept on M2 for the rails and pin access, clears it. The detailed router had
no violation either way.
