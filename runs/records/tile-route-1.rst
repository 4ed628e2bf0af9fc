===============================
tile-route-1: first routed tile
===============================

The tile was taken from its netlist to a routed, filled and extracted database
by ``make finish-tile`` on commit 8368b01, with the fillers of both flavours
that the first try lacked.

1 Cause and fix
===============

Routing went through at the first try with no router violations. The finish
stage stopped at the fillers:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

Rows that hold SLVT cells need SLVT fillers beside them, so the finish stage
now fills with the LVT and SLVT flavours of every filler and decap cell.

2 Result
========

The stages end as follows. Slack before the finish stage rests on the
global route's estimate, and at the finish stage on the router's own
extraction.

==========  ==========  ==========  =============  ======  ========
Stage       Setup WNS   Hold WNS    Hold buffers   Util.   Cells
==========  ==========  ==========  =============  ======  ========
place       +21.6 ps    not judged  \-             67%     44,750
cts         +14.6 ps    +10.1 ps    2,322          70%     47,767
route       +9.7 ps     +10.6 ps    626            70%     48,561
finish      +9.2 ps     +10.8 ps    107            70%     48,668
==========  ==========  ==========  =============  ======  ========

The worst setup path after extraction runs from the return buffer's head to
merge stage 1:

.. code-block:: text

   u_return.slot_state[39] -> g_lane[3].u_lane.u_merge.first_left[10]   9.2 slack (MET)
   DRT-0199  Number of violations = 0.

The lanes came out as quadrants rather than slices from west to east:
lanes 0 and 2 to the north, 1 and 3 to the south. A fence for each lane was
tried and dropped, since the placer closes a region with cells to every other
cell (GPL-9040), so four slices left no room for the shared units and the
repair buffers. Timing met without them.

3 Not checked
=============

No sign-off run was made on this database: extraction, timing, IR drop, DRC
and LVS at sign-off are open. Shift mode was not timed. The GDS and the tile's
views were not written.
