.. ------------------------------------------------------------------
.. specification.rst
.. Biak-IDW specification, floorplan and clocking
.. ------------------------------------------------------------------

======================================
Biak-IDW specification
======================================

Biak-IDW is the primitive-ID surface writer of the render backend. Every
render clock cycle it can take a beat of eight 2x2 quads from pixel export,
each with a 24-bit primitive ID, an 8-sample coverage mask per pixel and a
quad position. Each quad goes to one of eight identical tiles by screen
position. A tile reads the 128-bit records of the quad's four pixels from its
own surface-cache port, merges the ID into each record and writes the records
back. An AHB-Lite slave on the fabric clock holds the configuration and reads
the counters.

The block is built in ASAP7 as two levels: the tile ``idw_tile``, hardened
once and placed eight times, and the top ``biak_idw``. The requirement is the
block owner's hand-off (Biak-IDW requirements), and the structure follows the
Biak-IDW architecture. Where this specification fixes a behaviour that those
leave open, this document and the interface description (Biak-IDW interface)
are the reference for the RTL, the reference model and the testbenches.

The main figures of the block are listed below.

=============================  ====================================
Figure                         Value
=============================  ====================================
Render clock                   1.40 GHz (0.714 ns)
Fabric clock                   800 MHz (1.250 ns), asynchronous
ID fill rate                   44.8 Gpixel/s (8 tiles x 4 pixels x 1.40 GHz)
Export to read request         7 cycles, the specification's limit 8
Record return to write         5 cycles, the specification's limit 7
Tiles, lanes a tile            8, 4
Cells, tile and top            41,189 (first synthesis) and about 21,000 (estimate)
Die                            about 1,063 x 134 um (from the first tile synthesis)
=============================  ====================================


1 Records and merge rule
========================

Every pixel of the surface has a 128-bit record. Its fields are placed as
the next table shows. Bits 127:114 are written as 0 and ignored when read.

===========  ===========================================================
Bits         Field
===========  ===========================================================
23:0         primitive ID of entry 0
47:24        primitive ID of entry 1
71:48        primitive ID of entry 2
95:72        primitive ID of entry 3
97+2s:96+2s  palette index of sample s (s = 0 to 7), the entry it belongs to
113:112      number of entries in use (n), minus one
===========  ===========================================================

The all-zero record is one entry with ID 0 that owns all eight samples, and
it is the cleared surface. ID 0 merges like any other ID. Only entries below
n take part in a merge.

A pixel with ID f and a nonzero coverage mask c is merged into record R as
follows, where left[e] is the number of samples outside c whose index is e.

1. If an entry e < n holds f, the lowest such e is chosen.
2. Otherwise, if an entry e < n has left[e] = 0, the lowest such e is chosen
   and takes ID f.
3. Otherwise, if n < 4, entry n is chosen, takes ID f, and n grows by one.
4. Otherwise the record overflows. The entry with the smallest left[e] (the
   lowest index on a tie) is chosen and takes ID f. Its remaining samples
   stay with it, so they now belong to f.

Every sample in c then gets the chosen entry as its index. A record whose
indices are not all below n gives an unspecified result. A pixel with zero
coverage is neither read nor written and is not counted.

As an example of step 4, a record with four entries of two samples each
(indices 0,0,1,1,2,2,3,3 for samples 0 to 7) merged with c = 0x55 keeps one
sample on every entry. Entry 0 is chosen, takes f, and samples 0, 2, 4 and 6
move to it, so the indices become 0,0,0,1,0,2,0,3.


2 Interleave, addressing and drops
==================================

A quad at quad coordinates (qx, qy) goes to tile t = {qx[2] ^ qy[0],
qx[1:0]}. Any eight consecutive quads of one row, and any 4x2 block of quads
whether aligned or not, reach eight different tiles. Within its tile the quad
has the local position lx = qx >> 3 (9 bits) and ly = qy (12 bits). Every
tile holds exactly one quad of each group of eight in a row, so (t, lx, ly)
names one quad of the screen.

Pixel k of a quad (k = 2 dy + dx) is handled by lane k and has the 20-bit
record address ((ly x P + lx) << 2) | k, where P is the surface pitch in
tile-local quads. A 3840-pixel surface has 1920 quads a row and P = 240. The
address is local to the tile's own cache port.

A quad is dropped when lx >= P or when ly x P + lx >= 2^18, so P = 0 drops
every quad. A dropped quad issues no read or write and is counted in DROPPED.
A 3840 x 2160 surface reaches at most 1079 x 240 + 239 = 259,199, which is
below 2^18 = 262,144.


3 Tile
======

3.1 Pipeline
------------

The four lanes of a tile move in lockstep. A quad enters all four together,
and ``qd_ready`` is high only when every lane can take it. The tile's units
are listed below in data-flow order.

============================  ===============================================================
Unit                          Contents
============================  ===============================================================
Input stage                   skid buffer, two-stage address multiply shared by the lanes
Window, a lane                20 entries of address, ID, coverage and state, with an address CAM
Return buffer, a lane         15 record slots, reserved in entry order
Merge lane                    two stages with the forward loop of rule 6
Write-back queue, a lane      8 entries of address and record, then the write request register
============================  ===============================================================

One read beat is issued for each quad whose read mask is nonzero,
and one write beat for each quad whose write mask is nonzero, in quad order.
Bit k of the write mask is set when pixel k has nonzero coverage and the quad
is not dropped. Bit k of the read mask is set when, in addition, pixel k
matched no live window entry.

3.2 Ordering rules
------------------

The window, the return buffer and the write-back queue follow six rules,
which are the block's main hazard.

1. In each lane, pixels merge in the order in which they entered the tile,
   and their writes leave in that order.
2. Every pixel that passes the CAM, whether it reads or not, takes a window
   entry and reserves the next return-buffer slot. The entry stays live until
   its own write has been accepted at the port. No read is therefore issued
   for an address while an older write to it is unaccepted.
3. A pixel whose address matches a live entry issues no read. Its return
   slot is filled with the merged record of the youngest match, by that
   match's merge if it has not merged yet, or from the match's write-back
   entry if it has.
4. A CAM hit on an entry whose write is accepted in the same cycle counts as
   a miss. The new read then reaches the port at least two edges after the
   write was accepted.
5. Reads leave in entry order, and returns fill the read slots in that
   order.
6. A back-to-back repeat in one lane (a pixel matching the pixel just before
   it in that lane) waits one cycle, and the whole quad waits with it. The
   merge loop (compare against four IDs, hit or victim choice, index and
   count update, forward) spans two cycles.

Every slot and entry is taken in entry order and given back in entry order or
by the port. No younger pixel can hold what an older one needs, and an
entry's life does not grow with repeats. Two slots of one beat at the same
quad position reach the same tile in slot order, so the second is an ordinary
repeat of the first.

3.3 Window, return buffer and write-back queue
----------------------------------------------

Let L be the cache latency, from the edge that accepts a read to the edge
that samples its return (1 to 10). Without back-pressure a pixel takes its
window entry at tile edge 6 (section 6.1), its read is accepted at edge 8,
the return is sampled at 8 + L and the write is accepted at 14 + L, which
frees the entry. The CAM stage decides from the counts at the start of its
cycle, so an entry or slot freed on an edge is taken again one edge later,
at 15 + L. Each entry therefore serves one pixel every 9 + L cycles, 19 at
L = 10. One quad a cycle needs 19 entries a lane, and the window has 20, a
margin of one.

A return slot is reserved at edge 6 and freed when merge stage 1 takes the
record at 10 + L, so it is reserved again at 11 + L. Its credit loop is
5 + L cycles, 15 at L = 10, and the return buffer has 15 slots. It runs the
full rate at the 10-cycle latency with no margin, so a longer latency or an
added stage between the return register and merge stage 1 lowers the rate.
Reads are issued only into reserved slots, so the return channel needs no
ready.

Each cycle that a record waits in the write-back queue beyond its normal
passage also holds its window entry. At the full rate the window therefore
allows 20 - (9 + L) cycles of waiting, which is 1 at L = 10 and 8 at L = 3.
The write-back queue cannot run full at the full rate and the 10-cycle
latency, because eight waiting records would hold each entry for 27 cycles,
beyond the window's 20. Its depth of 8 serves write stalls at latencies up to
3, where the window can cover a full queue. In the power-virus workload the
FIFOs, the window and the return buffer run full, and the write-back queue
holds at most two records.

4 Top
=====

4.1 Input and distributor
-------------------------

A beat enters through a skid buffer, so ``px_ready`` comes from a register.
The distributor holds the beat at the centre of the north band and decodes
each slot's tile. Each cycle, for every tile, it dispatches the lowest
pending slot of the beat whose tile FIFO has a credit. A beat leaves when all
its slots are dispatched, and slots with ``px_slot_valid`` at 0 are ignored.
Quads for one tile thus keep beat order, then slot order. Order between tiles
is free.

4.2 Trunk, FIFOs and credits
----------------------------

Dispatch reaches each tile over one trunk register stage. Each tile has a
FIFO of 8 entries of 77 bits (ID 24, coverage 32, lx 9, ly 12) placed over
the tile, whose output register is written through when the FIFO is empty.
The distributor holds 8 credits a tile. A credit is taken at dispatch and
returns over a pipelined path when the FIFO pops, so no ready crosses the
strip. The credit loop is about 6 cycles (dispatch, trunk, FIFO, pop into
the tile, two return registers, estimate), so 8 credits keep a tile fed every
cycle with two to spare.

4.3 Counters
------------

Six 48-bit counters in the render domain wrap at 2^48. A 32-bit pixel count
would wrap after 2^32 / 44.8e9 = 96 ms.

=========  =====================================================================
Counter    Counts
=========  =====================================================================
QUADS      quads taken by the tiles' address stage, dropped ones included
PIXELS     pixels of quads not dropped, with nonzero coverage
REPEATS    of those, pixels that matched a live window entry and issued no read
OVERFLOWS  merges that overflowed
DROPPED    dropped quads
STALLS     render cycles outside reset with px_valid at 1 and px_ready at 0
=========  =====================================================================

The tiles report events on registered ``ev_`` outputs, and the top sums them.
A snapshot requested after STATUS reports idle holds exact totals.

4.4 Configuration crossing
--------------------------

The fabric registers CTRL (enable) and PITCH reach the render domain through
a transfer register {enable, pitch} and a four-phase request and
acknowledge handshake. The transfer register loads only while no handshake
is in flight, and the fabric reset does not clear it. An update starts on a
write to CTRL or PITCH, on the fabric side leaving reset, or on a request
from the render side, which the render side raises as it leaves reset and
holds until an update is applied. If an update is in flight, a new one is
marked as wanted and starts when the first completes.

When the render side captures an update whose pitch equals its current
pitch, it applies the enable at once. Otherwise it sets its enable to 0 at
once, holds the new pair, and applies pitch and enable together when the
render side is idle (input, distributor, trunk and FIFOs empty, and every
tile reporting ``ev_idle``). The acknowledge is raised when the update is
applied. A pitch therefore never changes under queued quads, and ``cfg_pitch``
changes only while every tile is idle.

While the render-side enable is 0, ``px_ready`` is low. Beats already
accepted are never discarded and finish with the pitch in force.

The fabric-side request register of each handshake and the transfer
register keep running through a fabric reset. To give them a known value at
power-on, the request register is cleared when the fabric reset is asserted
while the render domain is in reset too, as seen through the synchronised
render status. The acknowledge synchronisers in the fabric domain are never
cleared, and a new handshake starts only when its request and its
synchronised acknowledge are both 0.

4.5 Snapshot crossing
---------------------

A write to SNAPSHOT starts a four-phase handshake. On capturing the request,
the render side copies the six counters into snapshot registers, which its
reset does not clear, and acknowledges. The fabric side copies them into its
read registers on the synchronised acknowledge. A counter read waits while a
snapshot is in flight, unless the render domain is in reset, in which case
it completes at once with the last copied values.

4.6 AHB-Lite slave
------------------

The slave samples an address phase into flops that no reset clears, when
``ahb_hready`` is 1 (valid = ``ahb_hsel`` and ``ahb_htrans[1]``). In the data
phase it holds ``ahb_hreadyout`` low while the fabric domain is in reset and
then performs the access. Writes take no wait state, reads take one, and an
unmapped address or a size other than a word gets a two-cycle ERROR response
without effect. The register map is given in the interface description.


5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks are asynchronous to each other. Both are also the shift
clocks of scan.

==========  ====================  ===========  ==========================================
Clock       Functional period     Shift        Logic
==========  ====================  ===========  ==========================================
render_clk  0.714 ns (1.40 GHz)   10 ns        tiles, distributor, trunk, FIFOs, counters
fabric_clk  1.250 ns (800 MHz)    10 ns        AHB-Lite slave, configuration registers
==========  ====================  ===========  ==========================================

Setup uncertainty is 21 ps and hold uncertainty 8 ps in both modes, with 5%
OCV on cells and nets. Every crossing goes through the two-flop synchroniser
``idw_sync``, and multi-bit data crosses only as a held bus qualified by a
synchronised handshake.

5.2 Resets
----------

Each domain has an active-low reset pin (``render_rst_n``,
``fabric_rst_n``) that passes through a two-flop synchroniser. Assertion and
release both act through it, and every flop resets synchronously, because no
ASAP7 scan flop has an asynchronous reset. The clocks must run during reset.

After its synchroniser releases, the render domain stays in reset 16 more
cycles (``RESET_HOLD``). The top's logic uses a registered copy of this
extended reset. The tile gets the extended reset as ``rst_sync_n`` and
registers it once more for its own logic.

Every handshake output closes no later than the logic behind it enters reset
and opens no earlier than that logic leaves it. ``px_ready`` is low while
the synchroniser output, the 16-cycle extension or the top's registered copy
is asserted. The tile gates ``qd_ready``, ``sc_rd_valid`` and
``sc_wr_valid`` with ``rst_sync_n`` and with its own registered copy.

The hold is sized by the returns still in flight. With the pin first sampled
low at edge a, the tile's gates are closed from edge a + 3, so the last read
is accepted at a + 2 and its return is sampled by a + 12. With the pin
released at the next edge, the tile's logic is held in reset through edge
a + 19 (two synchroniser stages, 16 cycles of hold and the tile's copy).
Every stray return thus arrives while the tile is in reset and is discarded,
with 7 cycles to spare. The interface description gives these edges at the
ports.

5.3 Reset of one domain alone
-----------------------------

A render reset alone has the following effects.

- The tiles, the input buffer, the distributor, the trunk, the FIFOs, the
  credits and the counters are cleared. Quads not yet written are abandoned,
  with their pixels' updates. Records already written stay.
- A read or write offered on a cache port but not accepted is withdrawn.
  Returns for reads accepted before the reset arrive during the hold and are
  discarded.
- The snapshot registers and the transfer register keep their contents. The
  render-side enable and pitch reset to 0.
- On leaving reset, the render side requests an update. ``px_ready`` stays
  low until that update has applied the fabric's enable, and traffic then
  resumes with the register values. A snapshot in flight completes after the
  reset, with the counters counted from the reset.
- The fabric domain keeps running. Register writes are taken, counter reads
  complete at once with the last copied values, and STATUS shows the render
  domain in reset.

A fabric reset alone has the following effects.

- CTRL, PITCH and the counter read registers are cleared. An access whose
  data phase meets the reset is held with ``ahb_hreadyout`` low until the
  reset ends and is then performed.
- A configuration or snapshot handshake in flight keeps running to its end.
- On leaving reset, the fabric side sends an update with enable 0 and pitch
  0. The render side disables at once and loads pitch 0 only when it is
  idle, so queued quads finish with the old pitch. Traffic stops until
  software sets the enable again.
- The render domain keeps running and no quad is lost.

5.4 Modes
---------

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift``, both are 1 and both clocks run at 10 ns. Capture is broadside with
``scan_en`` at 0, so capture paths are the functional paths and are timed in
``func``. In ``scan_mode`` the reset pins replace the synchroniser outputs (a
multiplexer in ``idw_reset_ctrl``), and ``px_ready``, ``qd_ready``,
``sc_rd_valid`` and ``sc_wr_valid`` are held low, so neighbours see no
transfer while the chains shift.


6 Latency and throughput
========================

6.1 Latency budgets
-------------------

Latency counts clock edges. For export to read, k is the edge at which
``px_valid`` and ``px_ready`` are sampled high, j is the first edge at which
``sc_rd_valid`` of that quad is sampled, and the latency is j - k - 1, the
edges after the handshake up to the one that loads the read request
register. Return to write is counted alike, from the edge that samples
``sc_rt_valid`` to the first edge that samples the quad's ``sc_wr_valid``.
The figures hold for a quad that waits behind no other for its tile, FIFO or
lane, with no back-pressure and no back-to-back repeat. Latency behind a
conflict or a repeat is not bounded by them.

The planned stages are listed edge by edge, counted from the handshake.

=====  =====================================  =====================================
Edge   Pixel export to read request            Record return to write request
=====  =====================================  =====================================
0      beat in the input register              record in the return register
1      dispatch register at the centre         return buffer, or its bypass
2      trunk register                          merge stage 1
3      FIFO output register over the tile      merge stage 2
4      tile input register                     write-back queue
5      address multiply                        write request register
6      address, window CAM
7      read request register
=====  =====================================  =====================================

The budgets and their margins follow.

==================  ====  =====================  ======
Latency             Plan  Specification's limit  Margin
==================  ====  =====================  ======
Export to read      7     8                      1
Return to write     5     7                      2
==================  ====  =====================  ======

The spare cycle of export to read is kept for a second trunk register if the
strip's wires need one. A stage added on the return path lengthens both the
window entry's cycle and the return-buffer loop by one cycle. The window's
margin absorbs it, but the return buffer would need a sixteenth slot to keep
the full rate at the 10-cycle latency.

6.2 Rate of each beat shape
---------------------------

The distributor moves a beat in as many cycles as the most loaded tile has
quads in it. In steady state, with a cache that answers within 10 cycles and
never stalls writes, the shapes below give these rates.

=================================  =====  ===============  ==============  ============
Beat shape                         Tiles  Cycles a beat    Quads a cycle   Gpixel/s
=================================  =====  ===============  ==============  ============
Eight consecutive quads of a row   8      1                8               44.8
4x2 block, any alignment           8      1                8               44.8
Column of eight quads              2      4                2               11.2
Eight quads of one tile            1      8                1               5.6
=================================  =====  ===============  ==============  ============

The fill rate counts the pixels written, that is the mask bits of accepted
write beats, per nanosecond of render clock. The goal of 44.8 Gpixel/s is
the full rate itself, so it is measured in steady state, without fill and
drain.

The testbench run ``workload`` is the power virus and measures the fill
rate. Every lane merges a new ID every cycle, each pixel being the first
touch of a record preloaded with four entries of two samples, and the
coverage alternates between 0x55 and 0xAA, so every merge overflows. The
FIFOs are primed full and the cache answers at 10 cycles. The run prints only
``FIGURE id_fill_gpix_s``. The run ``latency`` uses conflict-free beats with
no back-pressure and prints ``FIGURE export_to_read_cycles`` and ``FIGURE
return_to_write_cycles``, each the maximum over its quads.


7 Lane count
============

A tile has exactly four lanes (``LANES`` = 4). A tile with fewer lanes takes
a quad in several cycles, and two lanes would halve the fill rate to 22.4
Gpixel/s against the required 44.8. The lane count is therefore not chosen by
closeness to the hand-off's size estimate. A four-lane tile only has to fit
the tile's ceiling of 76,000 cells. It synthesises to 41,189 cells (run
record tile-synth-1), 8% above the hand-off's 38,000, and the sizes in this
document follow the synthesis rather than padding or cutting the design.


8 Sizes and margins
===================

8.1 Queues
----------

The depths and their reasons are summarised below. Sections 3.3, 4.2 and 5.2
derive them.

=========================  =====  ===============================================
Queue                      Depth  Set by
=========================  =====  ===============================================
Window                     20     entry cycle 9 + L = 19 at L = 10, 1 spare
Return buffer              15     credit loop 5 + L = 15 at L = 10, none spare
Write-back queue           8      write stalls at L up to 3, within the window
Tile FIFO and credits      8      credit loop of about 6 cycles, 2 spare
Render reset hold          16     10-cycle returns inside the hold, 7 spare
=========================  =====  ===============================================

8.2 Arrays and flops
--------------------

All arrays are flops, and none exceeds 2,000 bits. Records are stored as
their 114 used bits.

==========================  ===============================  ========
Array                       Size                             Bits
==========================  ===============================  ========
Window, a lane              20 x (20 + 24 + 8 + about 8)     1,200
Return buffer, a lane       15 x 114                         1,710
Write-back queue, a lane    8 x (20 + 114), plus output 134  1,206
Tile FIFO                   8 x 77                           616
==========================  ===============================  ========

The flop counts below are estimates from these arrays.

=====================================================  ============
Part                                                   Flops
=====================================================  ============
Lane (window, return buffer, merge, write-back queue)  about 4,420
Tile shared (input, multiply, request, return)         about 800
Tile                                                   about 18,500
Top input and skid buffer (2 x 8 x 81)                 1,296
Top dispatch and trunk registers (2 x 8 x 78)          1,248
Top FIFOs (8 x 8 x 77)                                 4,928
Top counters, events, snapshot, fabric registers       about 1,200
Top                                                    about 8,700
=====================================================  ============

8.3 Cells and area
------------------

A lane's multiplexers, CAM and merge logic were planned at about 6,000 cells,
so a tile at about 18,500 + 4 x 6,000 = 42,500 cells, taken as 43,000. The
top's slot selection, FIFO read multiplexers and counters add about 12,000
cells to its flops, about 21,000 in all (estimate). Both lie well within the
ceilings of 76,000 and 50,000. Hold buffers add several thousand placed cells
a tile.

A scan flop (``SDFHx1_ASAP7_75t_L``) is 1.35 x 0.27 um = 0.3645 um2, and the
tile's other cells were taken to average about 0.105 um2. The planned tile
cell area with scan was therefore 18,500 x 0.3645 + 24,500 x 0.105 = 9,300
um2, and its core at the starting utilization of 64% about 14,500 um2.

The first synthesis of the tile (run record tile-synth-1) replaces these
figures, as the next table shows. The tile has fewer flops than planned, and
its logic is close to the plan.

=======================  ===========  =================
Tile figure              Plan         First synthesis
=======================  ===========  =================
Cells                    43,000       41,189
Flops                    18,500       15,227
Cell area with scan      9,300 um2    8,763 um2
Core at 64%              14,500 um2   121.34 x 112.86 um
Outline                  \-           123.50 x 115.02 um
=======================  ===========  =================

8.4 Die and north band
----------------------

The die is the tile row with channels of about 10.4 um (the tile pitch is
kept on a 0.432 um grid) and a 1.08 um margin at each end. With the
synthesised tile it is 8 x 123.50 + 7 x 10.42 + 2 x 1.08 = 1,063 um wide.
Its height is 115.02 um of tile, a 17.01 um north band (63 rows) and the two
margins, 134.2 um in all. The strip is therefore 7.9:1 and covers about
0.143 mm2. These figures hold until the top's floorplan is run and RTL
freeze declares the outline.

The band's height is set by the trunk rather than by the top's cells, which
fill about a quarter of it (4,500 um2, estimate). West of the centre it
carries four trunks of 78 bits, their credits, 48 event bits, the pitch and
the reset, about 380 wires, and east of it the same. The band's horizontal
layers M4 and M6 give 36.5 tracks an um, so 17 um holds them at about 60% of
those tracks. The first global route checks this, and a band of 20 um costs
2% of the die.

The channels are 10 um, within the specification's 12 um. They carry the
top's supply straps between the tiles.


9 Floorplan
===========

The die is an 8:1 strip. Pixel export abuts its north edge and the surface
cache its south edge. The eight tiles stand in one row along the south edge,
tile 0 at the west, all in orientation R0. The north band holds the input
register and distributor at its centre, each FIFO over its tile, and the AHB
slave, counters and crossings beside the distributor.

Inside a tile the four lanes are slices from west to east, lane 0 first,
each about 31 um wide. Each slice has its window at the north and its return
buffer, merge lane and write-back queue at the south, over its own
surface-cache pins. The input stage and the address multiply sit along the
north edge.

The pins are placed as the next table shows.

========================================  =====  ============  =======================================
Pins                                      Level  Edge          Count and placement
========================================  =====  ============  =======================================
``sc_`` (one port)                        tile   south         1,197, under their lane, on M3 and M5
``qd_``, ``cfg_``, ``ev_``, clock, reset  tile   north         103, over the input stage
``scan_en``, ``scan_mode``, ``scan_``     tile   north         98
``px_``                                   top    north centre  650, over the distributor
``ahb_``                                  top    north         86, beside the AHB slave
``scan_``                                 top    north         814, each tile's chains over that tile
clocks, resets                            top    north centre  4
``sc_`` (eight ports)                     top    south         9,576, each straight below its tile pin
========================================  =====  ============  =======================================

A tile's 1,197 cache pins need 9.6 pin positions an um along 125 um. Every
other track of M3 and M5 gives 24 an um, so they take about 40% of the
positions. Each top-level cache pin lies on the same layer as its tile pin,
about 1 um below it.

Tiles route signals on M1 to M6 and have their supply pins on M7. The top
routes signals on M1 to M7. M8 and M9 carry power only.


10 Power grid and IR drop
=========================

The drop limit is 3% per rail at 1.25 times the power-virus power. Static
drop scales with power, so this is 2.4% at the virus power that sign-off
simulates. The drops of the two levels add, and the limit is shared out as
follows.

=====  ======================  ==========================  ===============
Level  Share at virus power    At 0.70 V (typical corner)  Expected
=====  ======================  ==========================  ===============
Top    1.9%                    13.3 mV                     not yet known
Tile   0.5%                    3.5 mV                      about 0.2%
Sum    2.4%                    16.8 mV
=====  ======================  ==========================  ===============

The virus power is estimated at 2.5 W/mm2, mostly clocked flops, which is
about 0.36 W over the die (estimate). The split is checked against the first
power figures.

Each rail has bumps on its own 50 um grid over the whole outline. The VDD
grid starts 25 um in from the die's lower-left corner, and the VSS grid is
offset from it by a further 25 um in both directions.
Each bump is modelled at sign-off as source points on the M9 straps under a
25 um pad. The top owns M8 and M9 over the whole die and its own grid in the
band and channels. The tile's grid has rails on M1 and M2, straps on M5 and
M6, and M7 straps as its supply pins, which the top joins from M8. Hot spots
are cleared with added straps and vias and by spreading clock buffers, and
the top's grid pitch is never thinned.

Each tile instance sits at a different offset to the bumps, so its figure
differs. A script adds the top's worst drop at each tile's M7 pins to the
tile's own map and gives the sum for every instance. Each sum must stay
within 2.4% at the virus power and 3% at 1.25 times it.


11 Clock tree
=============

The render clock enters at the north centre. The top's tree is balanced to
the eight tile clock pins, counting each tile's insertion delay from its
timing view, and to the band's flops, so the FIFO output registers and the
tiles' input registers are clocked together. Each tile builds its own tree
under a skew bound, with clock wires on M5 and M6. The fabric clock has a
small local tree at the AHB slave. Flat timing across both levels, with every
tile's parasitics, is the final word on skew between the levels.


12 Test
=======

Every flop is a scan flop, swapped in and stitched by script after
placement. Chains are balanced, at most 500 flops long, and never cross a
clock domain or a level, so no lockup latch is needed. No chain ends on a
synchroniser's first stage. The chain counts are set in ``idw_pkg`` and can
change after the first synthesis.

===================  ======  ==================  =====================
Chains               Count   Flops               Flops a chain
===================  ======  ==================  =====================
Tile                 48      15,227              317 or 318
Top, render domain   20      about 8,300         about 415
Top, fabric domain   2       about 400           about 200
Block                406     about 130,500
===================  ======  ==================  =====================

The 48 chains were set for the planned 18,500 flops, which need at least 37,
and leave room for 24,000. The top's scan ports carry every tile's chains
and then its own, 406 inputs and 406 outputs. ``scan_out`` is tied to 0 in
the RTL, and the chains are stitched in layout.

Clock gates are the kit's ``ICGx1_ASAP7_75t_L`` behind the wrapper
``idw_clock_gate``, with the test enable on ``scan_en``. A clock-gated
register with a synchronous reset has the reset in its gate's enable. The
behaviour in ``scan_mode`` is given in section 5.4.


13 Tile partition budgets
=========================

The top's port budgets are the specification's. The tile's are derived from
them here and are not locked. The figures are for ``func`` at the render
clock of 714 ps unless marked, counted from the mean clock arrival at the
tile's registers, with 21 ps of setup uncertainty. ``scan_en`` and
``scan_mode`` are held by case analysis in each mode.

=========================================================  ======  ======  ======================================================================================
Tile port                                                  Input   Output  Outside the tile
=========================================================  ======  ======  ======================================================================================
``sc_`` (all)                                              350 ps  350 ps  the top's 320 ps, plus 30 ps for its port buffer, the wire and the skew between levels
``qd_valid``, ``qd_id``, ``qd_cov``, ``qd_lx``, ``qd_ly``  250 ps  \-      the FIFO output register just above the tile, its wire and a buffer
``qd_ready``                                               \-      320 ps  the FIFO pop and the choice of the next output-register entry in the top
``cfg_pitch``                                              300 ps  \-      the pitch register's copy over the tile, kept at a full budget
``rst_sync_n``                                             250 ps  \-      a copy of the reset register within about 500 um of wire
``ev_`` (all)                                              \-      400 ps  the wire to the counters at the centre and their first adder
``scan_in``, ``scan_out``                                  300 ps  340 ps  the top's 35% and 40%, less 50 ps of wire across the band
every port, in ``shift``                                   3.0 ns  3.0 ns  the tester's 3 ns at the top's ports
=========================================================  ======  ======  ======================================================================================

The tightest tile inputs are ``sc_rd_ready`` and ``sc_wr_ready``. They leave
714 - 350 - 21 = 343 ps to reach the request registers, the write-back queue
and, for ``sc_wr_ready``, the CAM qualification of rule 4. The gates from
``rst_sync_n`` to ``qd_ready``, ``sc_rd_valid`` and ``sc_wr_valid`` are
combinational paths through the tile and get 714 - 250 - 350 - 21 = 93 ps
to the cache outputs, which one gate meets. The top meets the 250 ps of
``rst_sync_n`` with a copy of its reset register near the tiles.

The tile's share of the latencies is counted with the same definition as the
top's. For export to read, k is the edge that samples ``qd_valid`` and
``qd_ready``, and the tile's plan is 3 of the 7, with the spare cycle held by
the top. Return to write lies wholly in the tile, because the top adds no
register on cache paths, so the tile has the plan of 5 and the limit of 7.

The tile's share of the IR drop is 0.5% at the virus power (section 10).


14 Protocol model check
=======================

The window, return buffer, merge forwarding and write-back queue form a
read-modify-write ordering protocol against the surface cache, so they are
model-checked in Murphi by ``make model``, outside CI. A message model covers
one lane's cache port, where a message that a state does not expect is an
error. A pipeline model covers one lane cycle by cycle, with all its tables
and only the stalls and bypasses of section 3. The models, their sizes, their
properties and their runs are described in the Biak-IDW protocol model check.

14.1 Result
-----------

Both models pass. The pipeline model runs with a window of 5 entries, 4
return slots, a write-back queue of 2 and the write register, 3 addresses,
latencies of 1 to 3 and stalls on both ports, and reaches 123,244 states. It
proves ownership, order, data (every address ends with the in-order merge of
all its pixels) and that the lane can always drain. The sequences of
findings DR-1, DR-2 and DR-3 are reached and do not fail. Three fault
variants each end in their expected counterexample, so the checks are not
vacuous. Rules 1 to 6 hold as written at this size.

14.2 Findings
-------------

The models give the following rules, which the RTL must keep.

- Rule 4 is needed because a link is resolved one cycle after the CAM.
  Without it, a repeat whose CAM cycle ends with the acceptance of its
  match's write links to a freed entry and the lane hangs. A design that
  resolved links through a write-back position would instead merge a
  foreign record.
- At most one linked slot a cycle is filled from the write-back queue or
  the write register, and at most one entry links to a given entry. One read
  port on the write-back queue serves the link fills.
- A read and a write of one address are never in flight together on a port,
  which the interface description states as a promise to the cache.
- A back-to-back repeat waits exactly one cycle only if merge stage 2 forwards
  its result into stage 1 for a linked head. Without the forward it waits
  two. A repeat two pixels back does not wait while stage 1 is moving.
- An entry must stay live until its own write is accepted. Releasing it at
  its last merge lets a second read of the address reach the port while the
  write is queued, which is finding DR-3 at the message level.
- Every return finds its reserved slot and the oldest reading entry, so the
  return channel needs no ready.

14.3 Decisions taken for the models
-----------------------------------

The models fix the following points, which this specification adopts.

- A link is a window index, held in the younger entry and naming the
  youngest live match. It is made on the CAM edge.
- A linked slot is filled by merge stage 2 on the edge its match leaves it,
  or, if the match has already left, in the next cycle from the write-back
  queue or the write register.
- A write counts as accepted in the CAM's cycle when ``sc_wr_valid`` and
  ``sc_wr_ready`` are both 1 in the cycle whose closing edge registers the
  CAM result, so ``sc_wr_ready`` reaches the CAM hit logic (section 13).
- An entry or slot freed on an edge is taken again from the next cycle
  (section 3.3), and a return slot is freed when merge stage 1 takes its
  record.
- A miss needs the read request register empty or accepted in the same
  cycle. A hit needs no read register, so hits pass a stalled read.
- Merge stage 2 waits while the write-back queue has no room, and the write
  register is loaded only from the queue's head.

14.4 Tests from the counterexamples
-----------------------------------

Each counterexample is a directed test of the tile's testbench.

==============================  ========================================  ===============================
Counterexample                  Case                                      Tile testbench run
==============================  ========================================  ===============================
Link to a freed entry           repeat whose CAM cycle ends with the      ``repeat_sweep``, at a repeat
                                acceptance of its match's write           distance of 8 + L cycles
Lane hangs without rule 4       the same edge with a held read            ``repeat_sweep``
Entry released at last merge    second read while the write is queued     ``stalled_write``
==============================  ========================================  ===============================

The passing models' witnesses of findings DR-1 and DR-3 are the sequences of
the runs ``repeat_links`` and ``stalled_write``.

14.5 What the models leave out
------------------------------

The models leave out the other three lanes, the input stage and address
multiply, dropped quads and zero coverage, the record's contents and the
merge rule, the return register, reset, and the cache's own structure. Their
read request register loads on the CAM edge, one edge earlier than in the
RTL. The full sizes (20, 15 and 8 at the 10-cycle latency) and the
throughput are not model-checked. They are derived in section 3.3 and
measured by the testbench run ``workload``.
