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
Synthesized cells, tile, top   41,674 and 22,063
Placed cells, block            432,473 (8 x 49,540 in the tiles, 36,153 at the top)
Flops, block                   131,955 on 310 scan chains
Die                            1,126.2 x 141.5 um (7.96:1), from the floorplan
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

Every sample in c then gets the chosen entry as its index. A merge changes
only the chosen entry's ID, n and the indices of the samples in c, and
writes bits 113:0 back otherwise as read. A record whose indices are not all
below n gives an unspecified result. A pixel with zero coverage is neither
read nor written and is not counted.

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

The four lanes of a tile move in lockstep by quad. A quad enters all four
together, and ``qd_ready`` is high only when the input stage can take it. A
quad with at least one covered pixel takes one window row and one
return-buffer slot, which span all four lanes, and later one entry of the
write-back queue. A lane whose pixel has zero coverage leaves its part of
the row and slot unused. A dropped quad, or one with no covered pixel, takes
no row and no slot. The window therefore holds 20 quads, the return buffer 15
and the write-back queue 8. The tile's units are listed below in data-flow
order.

============================  =====================================================================
Unit                          Contents
============================  =====================================================================
Input stage                   skid buffer, input register, two-stage address multiply and drop check
Window                        20 rows of quad address and covered-lane mask, a CAM per lane, the read request register and a spare
Return buffer                 15 slots of ID and coverage, and in each lane a 114-bit record and its state
Merge lanes                   one a lane, two stages with the forward loop of rule 6
Write-back queue              8 entries of window row, and in each lane a 114-bit record, then the write request register
============================  =====================================================================

One read beat is issued for each quad whose read mask is nonzero,
and one write beat for each quad whose write mask is nonzero, in quad order.
Bit k of the write mask is set when pixel k has nonzero coverage and the quad
is not dropped. Bit k of the read mask is set when, in addition, pixel k
matched no live window entry of lane k.

The address multiply takes the pitch from a register of its own, so it holds
for one cycle after ``cfg_pitch`` changes. The pitch changes only while the
tile is idle (section 4.4), so this costs no rate. A read that finds the read
request register held by a stalled port waits in the spare register, and the
window takes no quad with a covered pixel while the spare is full. Allocation
thus depends on registered state alone, and ``sc_rd_ready`` reaches no
allocation enable.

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
   a miss. The new read loads the read request register on the edge that
   accepts the write, so the cache can take it one edge later at the
   earliest.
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
that samples its return (1 to 10). Edges are counted as in section 6.1.
Without back-pressure a quad takes its window row, its return slot and the
read request register at edge 7, its read is accepted at edge 8, the return
is sampled at 8 + L and the write is accepted at 14 + L, which frees the
row. The window decides from the counts at the start of its cycle, so a row
or slot freed on an edge is taken again one edge later. A row is therefore
taken again at 15 + L and serves one quad every 8 + L cycles, 18 at L = 10.
One quad a cycle needs 18 rows, and the window has 20, a margin of two. It
keeps the full rate up to L = 12.

A return slot is freed when merge stage 1 takes its record at 10 + L and is
reserved again at 11 + L. Its loop is 4 + L cycles, 14 at L = 10, against 15
slots, a margin of one. The full rate holds up to L = 11, and one stage
added between the return register and merge stage 1 would use the spare
slot. Reads are issued only into reserved slots, so the return channel needs
no ready.

A record normally spends two cycles in the write-back queue, from edge 12 + L
to the acceptance of its write at 14 + L, because an entry is kept until its
write is accepted. Each further cycle that writes wait holds every row for
that cycle too. At the full rate the window allows 20 - (8 + L) = 12 - L
cycles of such waiting, 2 at L = 10. The queue then holds 2 + 2 = 4 records,
and it can run full (eight records, six cycles of waiting) at the full rate
only for L up to 6. Longer write stalls slow the input and lose nothing. In
the power-virus workload the window holds 18 rows, the return buffer 14
slots and the write-back queue two records.

4 Top
=====

4.1 Input and distributor
-------------------------

A beat enters through a skid buffer, so ``px_ready`` comes from a register.
The beat goes straight into the distributor's beat register at the centre of
the north band on the edge that takes it, and the skid register holds a beat
only while the distributor keeps its own. The tile of each slot is decoded
at the pins. Each cycle, for every tile, the distributor dispatches the
lowest pending slot of the beat whose tile FIFO has a credit. A beat leaves
when all its slots are dispatched, which the distributor judges from the
registered beat's count of slots per tile. Slots with ``px_slot_valid`` at 0
are ignored. Quads for one tile thus keep beat order, then slot order. Order
between tiles is free.

4.2 Trunk, FIFOs and credits
----------------------------

Dispatch reaches each tile over one trunk register stage. Each tile has a
feed in the band over it, which holds the tile's FIFO and the registers that
meet the tile's pins. The FIFO has 8 entries of 77 bits (ID 24, coverage 32,
lx 9, ly 12), which are 7 storage entries and the output register. The
output register is written through when the FIFO is empty. The distributor
holds 8 credits a tile. A credit is taken at dispatch and returns over two
registers when the FIFO pops, so no ready crosses the strip. A quad
dispatched at edge d pops at d + 3 at the earliest, and its credit can be
spent again for a dispatch at d + 6. The loop is 6 cycles, so 8 credits keep
a tile fed every cycle with two to spare.

Besides the FIFO, each feed holds the tile's copy of the held render reset
(section 5.2), its copy of the pitch, its event registers and its idle
term. These copies keep every wire between a tile's pins and the centre of
the band between two registers.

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

The tiles report events on registered ``ev_`` outputs. Each feed registers
them over its tile, the counters register them again at the end of the
strip's wires, and the sum of the eight tiles is registered before it is
added. The counters therefore lag the tiles' events by 4 edges, and STALLS
lags its cycles by the same 4. Each counter adds in four 12-bit segments with
registered carries, so its value is whole only while no carry is pending,
and a snapshot waits until no counter has one. A counter adds at most 32 a
cycle, so its low segment wraps at most once in 128 cycles, and its carries
are then pending for at most 3 cycles. A snapshot requested after STATUS
reports idle holds exact totals.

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

The render side captures the transfer register on an edge C and acts at
C + 1. If the captured pitch equals its current pitch, it applies the enable
and raises the acknowledge at C + 1. Otherwise it sets its enable to 0 at
C + 1, holds the new pair, and applies pitch and enable together, with the
acknowledge, when the render side is idle. That is at C + 3 at the earliest.
The tiles' pitch copies in the feeds load one edge after the pitch is
applied, while ``px_ready`` still keeps every new quad at least four edges
from a tile. A pitch therefore never changes under queued quads, and
``cfg_pitch`` changes only while every tile is idle.

The render side is idle when the input buffer, the distributor, the trunk
and every FIFO are empty, no quad was handed to a tile in the last two
cycles, and every tile reports ``ev_idle``. The hand-offs are counted
because a tile reports a quad in ``ev_idle`` two edges after taking it.
STATUS shows the idle flag one edge later than the render side uses it, so
that the events of a dropped quad have reached the counters when STATUS
reports idle.

While the render-side enable is 0, ``px_ready`` is low. Beats already
accepted are never discarded and finish with the pitch in force.

The fabric-side request register of each handshake and the transfer
register keep running through a fabric reset. To give them a known value at
power-on, the request register is cleared when the fabric reset is asserted
while the render domain is in reset too, as seen through the synchronised
render status (STATUS bit 2). The acknowledge synchronisers in the fabric
domain are never cleared, and a new handshake starts only when its request
and its synchronised acknowledge are both 0. A configuration update that is
wanted but not yet started survives a fabric reset, because the reset itself
marks one as wanted. A snapshot that is wanted but not yet started is
cleared by the fabric reset.

4.5 Snapshot crossing
---------------------

A write to SNAPSHOT starts a four-phase handshake. On capturing the request,
and once no counter carry is pending, the render side copies the six
counters into snapshot registers, which its reset does not clear, and
acknowledges. The fabric side copies them into its read registers on the
synchronised acknowledge. A SNAPSHOT write while a snapshot is in flight
marks one more, taken when the first completes. A counter read waits while a
snapshot is wanted or in flight, unless the render domain is in reset, in
which case it completes at once with the last copied values.

The wait is bounded by the crossing. A read can find one snapshot just
started and one more marked by a SNAPSHOT write ahead of it on the bus, so
it waits for two. At the worst phase of the clocks, a synchroniser's first
stage samples a change up to one period of its own clock after it, and the
second stage and the register that it feeds add one edge each. The longest
data phase of such a read starts at the edge that sets the first request
and is made up of the cycles of each clock listed below.

=========================================================  ======  ======
Step                                                       Render  Fabric
=========================================================  ======  ======
First request synchronised, counters copied, acknowledge   3       \-
Acknowledge synchronised, read registers loaded            \-      3
Request fall synchronised, acknowledge falls               3       \-
Acknowledge fall synchronised, second request set          \-      3
Second request synchronised, counters copied, acknowledge  3       \-
Acknowledge synchronised, read registers loaded            \-      3
Carries pending, both copies together                      18      \-
Read data register loaded, transfer completes              \-      2
Total                                                      27      11
=========================================================  ======  ======

Each of the six counters keeps its carries pending for at most 3 cycles
after a wrap (section 4.3). The wait lasts fewer than 128 render cycles, so
no counter wraps twice in it, and the carries hold the two copies for at
most 18 cycles together. At the rated clocks the total is 27 x 0.714 ns +
11 x 1.25 ns = 33.0 ns, or 26.4 fabric cycles, so the data phase lasts at
most 27 fabric cycles. A read that starts as STATUS bit 2 falls, while the
render logic is still held (section 5.2), waits longer for the first copy,
but the counters then start from 0 with no carry, and its data phase lasts
at most 25 fabric cycles. At lower frequencies the steps are the same, and
with up to 18 carry cycles for each copy the data phase lasts at most 45
render cycles plus 11 fabric cycles.

4.6 AHB-Lite slave
------------------

The slave samples an address phase into flops that no reset clears, when
``ahb_hready`` is 1 (valid = ``ahb_hsel`` and ``ahb_htrans[1]``). In the data
phase it holds ``ahb_hreadyout`` low while the fabric domain is in reset and
then performs the access. Writes take no wait state, reads take one, and an
unmapped or unaligned address or a size other than a word gets a two-cycle
ERROR response without effect. The valid flag of the address phase is
cleared only while both reset pins are low, as seen in the fabric domain, so
an access captured then is dropped. The register map is given in the
interface description.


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
ASAP7 scan flop has an asynchronous reset.

After its synchroniser releases, the render domain stays in reset 16 more
cycles (``RESET_HOLD``). The held reset leaves the hold counter as one
register. Every render unit, every trunk stage and every feed registers its
own copy of it, so no copy drives a tree across the strip, and all copies
are released on the same edge. The feed over each tile keeps a further copy
that drives only that tile's ``rst_sync_n`` pin, within the tile's 200 ps
budget (section 13). The tile registers ``rst_sync_n`` once more for its own
logic.

Every handshake output closes no later than the logic behind it enters reset
and opens no earlier than that logic leaves it. ``px_ready`` is the output of
one ready register, gated by a second synchroniser of ``render_rst_n`` that
drives nothing else and by ``scan_mode``. The ready register loads the value
that the reset gates will have after the edge, so it opens on the edge that
the units' copies leave reset. The second synchroniser closes the pin as
soon as the first one sees the reset, and if the two part by an edge on a
metastable sample, the ready register still closes the port an edge before
the copies enter reset. The tile gates ``qd_ready``, ``sc_rd_valid`` and
``sc_wr_valid`` with ``rst_sync_n`` and with its own registered copy.

The hold is sized by the returns still in flight. With the pin first sampled
low at edge a, the units' copies and ``rst_sync_n`` are asserted after edge
a + 3, and the tile's gates are closed at every edge from a + 4. The last read
is accepted at a + 3 and its return is sampled by a + 13. With the pin
released at the next edge, the tile's logic is held in reset through edge
a + 20 (two synchroniser stages, 16 cycles of hold, the feed's copy and the
tile's own copy). Every stray return thus arrives while the tile is in reset
and is discarded, with 7 cycles to spare. The interface description gives
these edges at the ports.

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
  resumes with the register values.
- A snapshot in flight gets the counters of one instant, because the six
  snapshot registers load together and the fabric side copies them
  together. If the render side has copied the counters and its acknowledge
  reaches the fabric side before the reset clears it, the read registers
  get the totals from before the reset. Otherwise the render side copies
  the counters after the reset, and the read registers get the counts from
  the reset.
- The fabric domain keeps running. Register writes are taken, counter reads
  complete at once with the last copied values, and STATUS shows the render
  domain in reset. STATUS bit 2 follows the render synchroniser, not the
  hold, so it clears about 17 render cycles before the render logic leaves
  reset.

A fabric reset alone has the following effects.

- CTRL, PITCH and the counter read registers are cleared. An access whose
  data phase meets the reset completes as the interface description gives
  (section 8).
- A configuration or snapshot handshake in flight keeps running to its end.
  A snapshot's copy lands in the read registers if its acknowledge arrives
  after the reset, and is lost, leaving them at 0, if it arrives during it.
- On leaving reset, the fabric side sends an update with enable 0 and pitch
  0. The render side disables at once and loads pitch 0 only when it is
  idle, so queued quads finish with the old pitch. Traffic stops until
  software sets the enable again.
- The render domain keeps running and no quad is lost.

At power-on the flops that no reset clears get their value from a joint
reset. The request registers of both handshakes are cleared at the first
fabric edge at which the fabric logic's reset copy and the synchronised
render status both show reset. Each pin is first sampled up to one period
of its clock after it falls. The reset copy (three fabric edges after the
pin) then shows reset at a fabric edge at most four fabric cycles after the
pins fall, and the render status (three render edges, then a two-flop
synchroniser) at most three render cycles plus three fabric cycles after
them. The address phase's valid flag, which takes the render pin through one
synchroniser, is cleared no later. Both pins are therefore held low together
for at least three render cycles plus four fabric cycles, which is 5.7
fabric cycles at the rated clocks, and the integration notes (section 4)
give the requirement. An access captured while both pins are low is dropped.

5.4 Modes
---------

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift``, both are 1 and both clocks run at 10 ns. Capture is broadside with
``scan_en`` at 0, so capture paths are the functional paths and are timed in
``func``. In ``scan_mode`` the reset pins replace the synchroniser outputs (a
multiplexer in ``idw_reset_ctrl``), and ``px_ready``, ``qd_ready``,
``sc_rd_valid`` and ``sc_wr_valid`` are held low, so neighbours see no
transfer while the chains shift. The hold counter and the reset copies are
ordinary scan flops and are not bypassed.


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

The stages are listed edge by edge, counted from the handshake.

=====  ==============================================  =================================
Edge   Pixel export to read request                    Record return to write request
=====  ==============================================  =================================
0      beat in the distributor's beat register         record in the return register
1      dispatch register at the centre                 record in its return-buffer slot
2      trunk register                                  merge stage 1
3      FIFO output register over the tile              merge stage 2
4      tile input register                             write-back queue
5      address multiply, partial products              write request register
6      address sum and drop check
7      window CAM, window row, read request register
=====  ==============================================  =================================

The budgets and their margins follow. The measured figures are those of the
top testbench's run ``latency`` (``make sim-top``, commit 4b4f384).

==================  ====  ========  =====================  ======
Latency             Plan  Measured  Specification's limit  Margin
==================  ====  ========  =====================  ======
Export to read      7     7         8                      1
Return to write     5     5         7                      2
==================  ====  ========  =====================  ======

The spare cycle of export to read is kept for a second trunk register if the
strip's wires need one. A stage added on the return path lengthens both the
window row's cycle and the return-buffer loop by one cycle, and the margins
of both (section 3.3) absorb it at the 10-cycle latency.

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

The top testbench's run ``conflicts`` measures 1, 1, 4 and 8 cycles a beat for
these shapes, aligned and unaligned alike.

The fill rate counts the pixels written, that is the mask bits of accepted
write beats, per nanosecond of render clock. The goal of 44.8 Gpixel/s is
the full rate itself, so it is measured in steady state, without fill and
drain.

The testbench run ``workload`` is the power virus and measures the fill
rate. Every lane merges a new ID every cycle, each pixel being the first
touch of a record preloaded with four entries of two samples, and the
coverage alternates between 0x55 and 0xAA, so every merge overflows. The
FIFOs are primed full and the cache answers at 10 cycles. The run prints only
``FIGURE id_fill_gpix_s``, 44.818 at commit 4b4f384 against the goal of 44.8.
The run ``latency`` uses conflict-free beats with no back-pressure and prints
``FIGURE export_to_read_cycles`` and ``FIGURE return_to_write_cycles``, each
the maximum over its quads.


7 Lane count
============

A tile has exactly four lanes (``LANES`` = 4). A tile with fewer lanes takes
a quad in several cycles, and two lanes would halve the fill rate to 22.4
Gpixel/s against the required 44.8. The lane count is therefore not chosen by
closeness to the hand-off's size estimate. A four-lane tile only has to fit
the tile's ceiling of 76,000 cells. It synthesised to 41,189 cells at first
(run record tile-synth-1) and to 41,674 cells in the build of run record
tile-signoff-2, well within the ceiling. Section 8.3 compares the sizes with
the hand-off's estimate.


8 Sizes and margins
===================

8.1 Queues
----------

The depths and their reasons are summarised below. Sections 3.3, 4.2 and 5.2
derive them.

=========================  =====  ====================================================
Queue                      Depth  Set by
=========================  =====  ====================================================
Window                     20     row cycle 8 + L = 18 at L = 10, 2 spare
Return buffer              15     slot cycle 4 + L = 14 at L = 10, 1 spare
Write-back queue           8      write stalls of up to 12 - L cycles at the full rate
Tile FIFO and credits      8      credit loop of 6 cycles, 2 spare
Render reset hold          16     10-cycle returns inside the hold, 7 spare
=========================  =====  ====================================================

8.2 Arrays and flops
--------------------

All arrays are flops, and none exceeds 2,000 bits. Records are stored as
their 114 used bits. The largest arrays are listed below.

===================================  =========================  ========
Array                                Size                       Bits
===================================  =========================  ========
Return-buffer records, a lane        15 x 114                   1,710
Write-back records, a lane           8 x 114                    912
Return-buffer ID and coverage        15 x (24 + 32)             840
Window rows                          20 x (18 + 4)              440
Tile FIFO, 7 entries and output      8 x 77                     616
Top skid register                    8 x 80 + 8                 648
===================================  =========================  ========

The flops of each unit are counted below from the synthesis of the builds
named in section 8.3.

=====================================================  ========
Unit                                                   Flops
=====================================================  ========
Lane (records, write-back records, merge, registers)   3,135
Return-buffer control, IDs and coverage                1,544
Window                                                 626
Input stage                                            428
Write-back control                                     213
Tile, four lanes and shared units                      15,364
Eight feeds (FIFO, trunk, reset, events, pitch, idle)  5,928
Distributor                                            1,313
Input buffer                                           654
Counters                                               432
Snapshot registers, render and fabric                  584
Register slave, crossings and resets                   132
Top                                                    9,043
=====================================================  ========

8.3 Cells and area
------------------

The plan expected about 18,500 flops and 43,000 cells a tile, and about
8,700 flops and 21,000 cells at the top. A scan flop (``SDFHx1_ASAP7_75t_L``)
is 1.35 x 0.27 um = 0.3645 um2, so the planned tile cell area with scan was
about 9,300 um2 and its core at the starting utilization of 64% about 14,500
um2. The next table sets the plan against the synthesis and the layouts of
releases 1.0 and 1.1. Placed cells exclude taps, fillers and decaps, and at
the top the tile instances.

===========================  ===========  ==========  ==================  ==================
Figure                       Plan         Synthesis   Layout, 1.0         Layout, 1.1
===========================  ===========  ==========  ==================  ==================
Tile cells                   43,000       41,715      52,557              49,935
Tile hold cells              \-           \-          5,063               2,186
Tile flops                   18,500       15,364      15,364              15,364
Tile cell area               9,300 um2    7,720 um2   9,907 um2           9,719 um2
Tile core                    14,500 um2   \-          127.87 x 108.00 um  127.87 x 108.00 um
Top cells, own               21,000       22,045      44,932              39,031
Top hold cells               \-           \-          4,491               1,646
Top flops                    8,700        9,043       9,043               9,043
Top cell area, own           \-           3,900 um2   6,365 um2           6,061 um2
===========================  ===========  ==========  ==================  ==================

The layout figures are those of ``make hold-cells`` on the layouts that
``make signoff`` built for each release (records tile-signoff-9 and
top-signoff-8 for 1.0, tile-signoff-12 and top-signoff-11 for 1.1), and the
synthesis figures those of the 1.1 build, before the scan flops are swapped
in (the plan counts them). The layout adds hold and repair
buffers, the trees of the clocks and of ``scan_en``, and a buffer at every
port. Release 1.1 takes the kit's delay cells for hold in the tile and
derives the tile's port hold margin from the clock plan (section 11.1,
record hold-budget-1).

The block holds 8 x 49,935 + 39,031 = 438,511 placed cells in release 1.1,
against 465,388 in release 1.0. That is 33% above the hand-off's estimate
of about 330,000 placed instances. The design is neither padded nor cut to
meet the estimate. Every unit is at the size that the rate and the
latencies need, and both levels lie well within their ceilings of 76,000
and 50,000 synthesized cells.

8.4 Die, north band and cache band
----------------------------------

The die is, from the south, a margin, the cache band, a gap, the tile row
with its channels, the north band and a margin. The tile is 131.33 x 109.08
um. Its core aspect of 106.92:129.16 at 64% starting utilization is chosen so
that the strip with the cache band still comes to 8:1 (section 8.5). The
tile step is 141.70 um, kept on a 0.432 um grid so that every tile meets the
same sites and M3 and M5 tracks, which leaves channels of 10.37 um, within
the specification's 12 um. The die is 1,126.22 x 141.48 um, 7.96:1, and
covers 0.1593 mm2 against the goal of 0.161 mm2.

The north band's height is set by its east-west wires rather than by the
top's cells. Over the tiles no horizontal layer is free, so the trunk, the
distributor's crossbar and every other east-west wire share the band's M2,
M4 and M6, about 40 tracks per um of band height. The first global route
counted 2,464 nets that must cross the edges of the centre region. A band of
17 um did not global-route, and 27 um is the narrowest tried that closes
(run record top-floorplan-1). The channels carry the top's supply straps
between the tiles and hold no rows, so they need no taps.

Sign-off asks for a buffer of the judged level at every switching port, and
the tile's own pin buffers stand inside a macro that the top sees only by
its views. Every switching cache port therefore has a buffer of the top's
own in the cache band, a band of rows between the die's south edge and the
tile row. Each buffer stands in the column of its port and of its tile pin,
so that port, buffer and pin lie on one vertical run of about 4 um. The
band is derived in the next table, for one tile.

=====================================  ==========================================
Step                                   Figure
=====================================  ==========================================
Cache ports a tile                     1,197, of which 72 are constants (bits
                                       1:0 of each lane's addresses, bits 127:114
                                       of its written records), held by case
                                       analysis and left unbuffered
Buffers a tile                         1,125 BUFx2, 0.27 x 0.27 um
Row length they take                   1,125 x 0.27 = 304 um
Band row length under a tile           131.33 um of each row, less a tap
                                       (0.108 um) every 25 um
Rows at 100%                           2.3
Rows chosen                            8 (2.16 um), 29% filled by the buffers,
                                       which leaves room for hold and repair
                                       buffers on the nets into the tile
Gap to the tile row                    4 rows (1.08 um), the rows that the
                                       tiles' row halo removes
Tile pins on the south edge            702 on M3 and 495 on M5
Vertical tracks under a tile           3,648 on M3 (0.036 um pitch) and 2,736
                                       on M5 (0.048 um pitch), less the M5
                                       straps (about 10%)
Tracks the buffers' nets take          one a port on its pin's layer: 19% of
                                       the M3 tracks and 20% of the free M5
                                       tracks, since the net from the port and
                                       the net to the pin share the column,
                                       one under the buffer and one above it
=====================================  ==========================================

The band's rows are whole rows of the core and get the same taps, every 25
um, and the same M1 and M2 rails as the north band. The top's own grid
covers the band as it covers the north band: M5 straps at 2.7 um, M6 at
5.4 um, M7 at 2.7 um, and M8 and M9 over the whole die. The buffers draw
little current, so the band adds no drop of note.

The buffers' effect on the tiles' cache budgets is derived in section 13.
Each rail has one M6 strap in the cache band (section 10), which ties the
band's rails and M5 straps to the M7 and M8 straps above.

8.5 RTL freeze
--------------

The RTL is frozen at commit 00871cd, after the first whole sign-off of the
tile and the first layout of the top called for their last changes (the
masks' reset, the tile reset copies in the feeds, the registered beat count,
the single ready register, the per-unit reset copies and the event
registers in each feed). A later RTL change needs a reason from a report, a
review or a failing test, and is recorded with it.

The outline that follows from 64% starting utilization in the tile is
derived below.

=====================================  ====================================
Step                                   Figure
=====================================  ====================================
Tile cell area with scan               8,840 um2 (synthesis, scan twins)
Tile core at 64%                       13,810 um2
Tile core, aspect 106.92:129.16        129.17 x 106.92 um
Tile outline with 1.08 um margins      131.33 x 109.08 um (14,325 um2)
Die width                              8 x 131.33 + 7 x 10.37 + 3.02
                                       = 1,126.22 um
Die height                             1.08 + 2.16 + 1.08 + 109.08
                                       + 27.00 + 1.08 = 141.48 um
Die area                               0.1593 mm2, 7.96:1
=====================================  ====================================

9 Floorplan
===========

The die is an 8:1 strip. Pixel export abuts its north edge and the surface
cache its south edge. The eight tiles stand in one row along the south edge,
tile 0 at the west, all in orientation R0. The north band holds the input
register and distributor at its centre, each FIFO over its tile, and the AHB
slave, counters and crossings beside the distributor.

Inside a tile the four lanes are slices from west to east, lane 0 first,
each about 32 um wide. Each slice holds its lane's return-buffer records,
merge and write-back records over its own surface-cache pins. The input
stage, the window and the return-buffer control sit along the north edge
over the four slices, with the write-back control just under them. A region
for each lane over its quarter of the south edge guides the first placement
and is released after the scan chains are stitched (run record
tile-slices-1). The lanes keep their slices through the tree, routing and
the ECO.

The pins are placed as the next table shows.

========================================  =====  ============  =======================================
Pins                                      Level  Edge          Count and placement
========================================  =====  ============  =======================================
``sc_`` (one port)                        tile   south         1,197, under their lane, on M3 and M5
``qd_``, ``cfg_``, ``ev_``, clock, reset  tile   north         103, over the input stage
``scan_en``, ``scan_mode``, ``scan_``     tile   north         74
``px_``                                   top    north centre  650, over the distributor
``ahb_``                                  top    north         86, beside the AHB slave
``scan_``                                 top    north         622, each tile's chains over that tile
clocks, resets                            top    north centre  4
``sc_`` (eight ports)                     top    south         9,576, each straight below its tile pin
========================================  =====  ============  =======================================

A tile's 1,197 cache pins need 9.1 pin positions an um along 131 um. Every
other track of M3 and M5 gives 24 an um, so they take about 38% of the
positions. Each top-level cache pin lies on the same layer as its tile pin,
straight below it on the die edge, with the pin's buffer in the cache band
between them (section 8.4). Every port of either level has a buffer of its
own next to its pin, and the net between port and buffer is held from
repair, so no port pin meets logic.

The tile's pins on its north and south edges are 0.5 um long, and the
tile's own routing keeps out of a strip 0.3 um deep along both edges on M2
to M6, with each pin and its spacing left open on the pin's layer (72 nm on
M5, where a strip counts as a wide shape). The tile's wire therefore meets a
pin only at its inner end, and the top's wire lands on its outer end. The
tile's abstract has its obstructions cut back from every pin by that
layer's spacing to a wide shape, so the top's router sees the pin's outer
end free. The cut-back also opens the track between two neighbouring pins
up to the pins' inner ends, where the tile's own wires and via pads of
other nets stand beyond the strip; the abstract covers each such shape
again as it is drawn, so the top's wires keep their spacing from it. Each
level's abstract covers all of its drawn metal but the pins' own nets at
the pins (``make check-abstract-tile`` and ``check-abstract-top``).

Tiles route signals on M1 to M6 and have their supply pins on M7. The top
routes signals on M1 to M7. M8 and M9 carry power only.


10 Power grid and IR drop
=========================

The drop limit is 3% per rail at 1.25 times the power-virus power. Static
drop scales with power, so this is 2.4% at the virus power that sign-off
simulates. The drops of the two levels add, and the limit is shared out as
the next table shows, with the results so far.

=====  ====================  ============================  =============================================
Level  Share at virus power  At 0.70 V (typical corner)    Result at virus power
=====  ====================  ============================  =============================================
Top    1.9%                  13.3 mV                       0.41% worst rail, sign-off (top-signoff-8)
Tile   0.5%                  3.5 mV                        0.26% worst rail, sign-off (tile-signoff-9)
Sum    2.4%                  16.8 mV
=====  ====================  ============================  =============================================

The tile draws 36.6 mW at the typical corner in the workload
(tile-signoff-9), about 2.6 W/mm2 over its outline, so the eight tiles draw
about 0.29 W. The first estimate of the top, the router's own analysis on
the placed top with a uniform tile power and an activity of 0.5 in the
band, read 1.55% (record top-grid-1); sign-off's analysis of the routed top
reads 0.41%. The sum for each tile instance is given by ``make
ir-instances`` below.

Each rail has bumps on its own 50 um grid over the whole outline. The VDD
grid starts 25 um in from the die's lower-left corner, and the VSS grid is
offset from it by a further 25 um in both directions, so the die's height
holds three rows of VDD bumps and two of VSS bumps. Each bump is modelled at
sign-off as source points on the M9 straps under a 25 um pad, one where each
of the rail's M9 straps crosses one of its M8 straps. The top owns M8 and M9
over the whole die and its own grid in the band and channels. The grids of
both levels are listed below.

=====  ==============================  ==========  =============================
Layer  Use                             Pitch       Where
=====  ==============================  ==========  =============================
M1     rails                           0.54 um     every row, both levels
M2     rails                           0.54 um     every row, both levels
M5     straps                          2.7 um      bands and channels, and tiles
M6     straps                          5.4 um      bands and channels
M6     straps, 21 pairs                5.275 um    tiles
M7     straps, the tile's supply pins  2.7 um      bands and channels
M7     straps, the tile's supply pins  5.4 um      tiles
M8     straps, 1.6 um wide             5.2 um      whole die
M9     straps, 1.6 um wide             5.2 um      whole die
=====  ==============================  ==========  =============================

The top's M6 straps of VDD start 0.513 um and those of VSS 0.897 um above
the core's south edge, so each rail has one M6 strap in the cache band,
which is 2.16 um of rows above that edge. The band's M1 and M2 rails reach
it through the M5 straps.

The top's M7 straps stop at each tile's outline, since the tile's M7
straps are its supply pins. East of the last tile a sliver of 0.432 um
remains to the core's edge, narrower than one M7 pitch, so the blockage
over the outer tiles runs on to the die's edge and no M7 strap stands in
the sliver: one squeezed in there would be too narrow for its vias' M7
enclosure. Every strap and rail of either level has one of the widths in
the table above (``make check-straps-tile`` and ``check-straps-top``).

The tile's M5 and M7 straps stand at half the pitch first planned. At the
wider pitch the tile's drop was 0.85% against its 0.5%, with a hot spot over
the input stage and the return control (run record tile-signoff-1). The
band's M5 and M7 pitch was halved likewise, which took the band's cells from
1.80% to 1.02% (run record top-grid-1). M7 carries no signal in the tile, so
the denser M7 costs no track. Hot spots are cleared with added straps and
vias and by spreading clock buffers, and the top's grid pitch is never
thinned.

Two changes to the tile answer the hot spots that the rule below found in
the layouts of record ir-hotspots-1 (record ir-hotspots-2):

- The tile's M6 pitch is chosen so that 21 pairs span the core, with about
  0.37 um between the outer straps and the core's south and north edges.
  At 5.4 um the last pair stood 3.4 um below the north edge, and the rows of
  the input stage above it hung from the M5 straps alone. The extra pair
  gives up 13 of the tile's 1,704 M6 tracks (278 against 265).
- Every clock buffer and clock gate of the tile stands centred under a pair
  of M5 straps (section 11), so that its current, the largest of any cell,
  reaches the straps through the via stacks beside it and not along the
  rails.

A third change, M5 straps of 0.216 um in place of 0.12 um in the tile,
cleared every spot in a trial but gave up 192 more M5 tracks, cost the tile
13 ps of setup and left flat timing 12.8 ps short at the cache inputs, so
it was not kept (record ir-hotspots-2).

Each tile instance sits at a different offset to the bumps, so its figure
differs. The script of ``make ir-instances`` adds the top's drop at each
tile's M7 pins to the tile's own map and gives the sum for every instance.
Each sum must stay within 2.4% at the virus power and 3% at 1.25 times it.
The script reads the top's drop from its whole sign-off run, and the
figures of each run are in its record.

Both this script and the one of ``make ir-maps`` fail when a drop analysis
was made on another layout than the flow's last DEF of its level, and they
name the first line in which the two DEFs differ, because the figures
belong to the layout that was analysed. A DEF whose blockages stand in
another order, as sign-off's export writes them, is the same layout.

``make ir-maps`` reads the same inputs and the bump file, and draws the
drop at the virus power of every tile instance and of the top, one picture
for each rail. An instance's picture is the tile's own map raised by the
top's drop at the instance's node, the one point where the top's analysis
loads the tile. The top's picture holds its own cells and every instance's
map inside its outline. All pictures of a rail share one colour scale,
from 0 to the rail's worst drop rounded up. The rail's bumps are drawn as
boxes around their feed points, the worst point as a cross, and bins over
2.4% in magenta. The script fails when an input is missing or one of its
lines is not parsed, when a cell of a map is not in its layout, and when the
bump file is not the set of feed points that the top's analysis was given.

The same target writes a table with one row for each instance and rail and
one for the top's own cells. Its columns are listed below.

=================  ===================================================================
Column             Content
=================  ===================================================================
Instance, Rail     tile instance or top, and the rail
mV 1x, % 1x        worst drop at the virus power, in mV and in percent of the supply
mV 1.25x, % 1.25x  the same at 1.25 times the virus power
x um, y um         the worst point, in the top's coordinates
Bump um            distance from the worst point to the centre of the nearest bump
=================  ===================================================================

Below the table, the worst instance of each rail is named with the facts
that set it apart: the top's drop at its node, the distance from the node to
the nearest bump, the bumps within one tile width of the node, and its
power. The pictures in this document's folder ``doc/images/ir`` are written
only by ``make images-ir``, from the maps of a signed-off run.

A spot is called hot when it meets both of the following. Its drop at the
virus power exceeds the median drop of its own instance's map by more than
half of that map's spread (worst minus median), and it reaches at least
half of the level's share (0.95% at the top, 0.25% in the tile). The first
part finds a spot that stands clearly above its surroundings, such as a
cluster of clock buffers or a corner far from a bump. The second keeps a
map whose whole range lies far inside its share from calling its own
highest point hot. A hot spot is cleared with added straps and vias, or by
spreading the clock buffers around it, and each change is judged at global
route and kept only if routing and timing still close. The top's grid pitch
is never thinned.

``make ir-maps`` applies this rule to every instance's map and to the top's
own cells, rail by rail. In an instance's map the second part is judged on
the tile's own drop, because the top's drop at the node belongs to the
top's share. Hot points in touching 1 um bins form one spot. A second
table lists every spot with its extent in the top's and the tile's
coordinates, its worst drop, the median and worst of its map, and the cells
under it, and it has one row for each map without a spot. The target prints
a line for each map that has a hot spot, or else a line saying that no spot
is hot by the rule.


11 Clock tree
=============

The render clock enters at the north centre. Each tile builds its own tree
under a skew bound of 25 ps, with clock wires on M5 and M6. Once the tree
is built, each of the tile's clock buffers and clock gates is moved within
its row to the site nearest the centre of the closest pair of M5 supply
straps where no other fixed cell stands, and fixed there, and the other
cells are legalised around it (section 10). The top's tree is balanced to
the band's registers and to the eight tile clock pins, each counted with
the insertion delay of the tile's timing view. The fabric clock has a
small local tree at the AHB slave. ``scan_en`` reaches its loads through a
buffer tree at both levels.

11.1 Clock plan at the tile boundary
------------------------------------

Port budgets at both levels count from the mean arrival of the clock at a
level's registers, midway between early and late. The band's registers are
every render-clock register of the top's own logic, and their mean is the
reference of the top's port budgets. A tile's offset is the mean arrival at
its registers less the band's mean, at one corner. The plan sets the offset
and the spread of the offsets across the eight tiles as follows.

=======  ===============  =========  ================================
Corner   Offset target    Tolerance  Spread across the eight tiles
=======  ===============  =========  ================================
FF       +6 ps            +/- 4 ps   at most 8 ps
SS       +10 ps           +/- 12 ps  at most 16 ps
=======  ===============  =========  ================================

Offsets are those of flat timing on both levels' sign-off extractions,
each corner alone, midway between early and late. The tiles are clocked a
little after the band, as release 1.0 had them on average (-1 to +11 ps at
FF). The tile's cache budgets of section 13 were set at that offset, since
the tiles' cache inputs have less room for setup than their outputs.

The SS row was first taken to follow from the FF row through the tree. It
does not, tile by tile: a tile whose clock passes more wire and fewer
cells of the tree, as at the row's ends, stands up to 20 ps earlier
against the others at SS than at FF, and an LVT buffer at the pin stands
about 10 ps later at SS than an SLVT one of the same delay at FF (design
review CP-8). The layouts of trial P (release 1.1's first build) spread
over 32.8 ps at SS. Each tile pin is therefore chosen at both corners.

The top meets the plan in three steps. The tree takes each tile's
insertion delay from the tile's timing view, which puts the tile pins near
the right arrival. Each tile clock pin then gets a chain of none, one or
two buffers, each of its own cell among BUFx2 to BUFx16f in LVT and SLVT,
fed from its tree net or any net up its own clock path whose driver stands
within 150 um. The choice is the one whose estimated offsets come nearest
the targets at both corners, by the larger of the FF error over 4 ps and
the SS error over 8 ps. The estimate is the pin's arrival (early at FF,
late at SS) plus the tile's midway insertion delay, read from its view at
the slew that the chain gives the pin, less the band's mean at the same
corner and edge. After routing, the ECO extracts the top as sign-off does
and chooses each chain's cells once more on those wires. There the
estimate reads 20.8 +/- 1 ps above flat timing's offset at FF and 6 +/-
1.5 ps above it at SS (record hold-budget-1, trial R1), so the ECO aims at
26.8 and 16 ps, and the tree, whose placement estimate reads about 1.5 ps
lower, at 25.5 and 14 ps. The delay at the pin is therefore sized from the
targets, not set by the cell chosen.

The check ``make clock-arrival`` measures the offsets from both levels'
sign-off extractions, one corner at a time, and fails outside the table.
It runs inside ``make signoff``.

11.2 Registers of the pixel-export inputs
-----------------------------------------

The pixel-export inputs go from their port buffers straight to the input
skid registers, and through one gate to the distributor's beat registers.
The timer derates the whole clock path of the capturing register against
the budget's reference register and removes no common part at a port, so
an input path must cover about 10% of the tree's latency at FF (some 35
ps) beyond the budget, the clock uncertainty and the register's hold time.
Both groups of registers sit behind clock gates, whose own delay and
branch put them 12 to 16 ps after the mean at FF as the tree leaves them.

After the tree is built, each of the two gates is hung from the net up its
own clock path that takes its registers nearest to a target offset from
the registers' mean at FF: 25 ps ahead for the skid registers and 10 ps
ahead for the beat registers. The step between nets of the tree is about
15 ps, so the offsets reached are coarser than the targets. The paths from
the skid registers into the distributor gain the same amount in setup and
lose it in hold, and the paths from the gates' enables lose it in setup.
The reports ``cts_balance.txt`` of the top's build give the offsets before
and after.

Those targets are the tree's, on the placement's estimate. Routed, and
read on the sign-off extraction midway between early and late as for the
tiles, both groups stand about 6 ps further ahead at FF. The plan for the
routed top is the following, with each group's offset from the band's
mean.

==================  =========  =========  =========  =========
Group               FF target  Tolerance  SS target  Tolerance
==================  =========  =========  =========  =========
Skid registers      -31 ps     +/- 10 ps  -40 ps     +/- 16 ps
Beat registers      -17 ps     +/- 10 ps  -17 ps     +/- 12 ps
==================  =========  =========  =========  =========

The lead of the skid registers grows with the tree's delay, from about 31
ps at FF to about 40 ps at SS, beyond the 5% of the period (35.7 ps) that
sign-off allows a port register from the mean, so the skid registers
(``skid_slots_q`` and ``skid_slot_valid_q``, behind ``u_skid_gate``) are
listed in the top's sign-off configuration as clocked apart, with that
reason. The beat registers and the input buffer's other registers, which
are on the ungated tree, stay within the bound and are not listed.

The tolerances come from the slacks that a move of a group's clock eats.
A later group loses hold on the paths into it and setup on the paths out
of it; an earlier one loses hold on the paths out of it and setup on the
paths into it and at its gate's enable. Paths inside a group move at both
ends and are left out. On the layouts of release 1.1 the smallest of
these are, at FF, 15.2 ps (hold into the skid registers) and 12.5 ps (hold
from them into the beat registers), and 12.5 and 13.0 ps of hold into and
out of the beat registers; at SS, 23.0 and 39.7 ps of hold into and out of
the skid registers and 48.9 ps of setup at the skid gate's enable, and
34.9 and 33.1 ps of hold around the beat registers. Each tolerance keeps
at least 2 ps of these, and the beat registers' tolerance at SS keeps
them within 30 ps of the band's mean. The check ``make clock-arrival``
measures both groups with the tiles, prints these slacks beside the
offsets, and fails outside the table.

12 Test
=======

Every flop is a scan flop, swapped in and stitched by script after
placement. Chains are balanced, at most 500 flops long, and never cross a
clock domain or a level, so no lockup latch is needed. No chain ends on a
synchroniser's first stage. The chain counts are set in ``idw_pkg``. The
tile's 36 chains were set from the flop count of its first synthesis, and
the chains of the layouts named in section 8.3 are listed below.

===================  ======  ==========  ===============
Chains               Count   Flops       Flops a chain
===================  ======  ==========  ===============
Tile                 36      15,364      426 or 427
Top, render domain   20      8,664       433 or 434
Top, fabric domain   2       379         189 or 190
Block                310     131,955
===================  ======  ==========  ===============

The top's scan ports carry every tile's chains and then its own, 310 inputs
and 310 outputs. ``scan_out`` is tied to 0 in the RTL, and the chains are
stitched in layout.

The chains of both levels are stitched again after the clock tree is
built. Each domain's flops are cut into columns of equal count from the
clock leaves in their order from west to east, so that most links between
flops share their whole clock path. A leaf can be split at a column edge
to keep the chains balanced, and the links inside it still share their
clock path. Within a
column the leaves follow each other from the latest clock arrival at FF to
the earliest, so that each link between leaves launches no earlier than it
captures and meets hold on the flop's own clock to output. Chains stitched
by placement alone needed over 9,000 hold buffers in the tile (run record
tile-cts-1), and chains by leaf in the order of their places about 440
(record hold-budget-1).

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
``sc_`` inputs                                             380 ps  \-      the top's 320 ps, the band's buffer and wire, the top's derates and its later clock
``sc_`` outputs but the valids                             \-      410 ps  the top's 320 ps, the band's buffer and wire, the top's derates and its later clock
``sc_rd_valid``, ``sc_wr_valid``                           \-      350 ps  the top's 320 ps and the band's buffer, for a feedthrough from ``rst_sync_n``
``qd_valid``, ``qd_id``, ``qd_cov``, ``qd_lx``, ``qd_ly``  250 ps  \-      the FIFO output register just above the tile, its wire and a buffer
``qd_ready``                                               \-      320 ps  the FIFO pop and the choice of the next output-register entry in the top
``cfg_pitch``                                              300 ps  \-      the pitch register's copy over the tile, kept at a full budget
``rst_sync_n``                                             200 ps  \-      a copy of the held reset in the tile's feed, just above the tile
``ev_`` (all)                                              \-      400 ps  the wire to the counters at the centre and their first adder
``scan_in``, ``scan_out``                                  300 ps  340 ps  the top's 35% and 40%, less 50 ps of wire across the band
every port, in ``shift``                                   3.0 ns  3.0 ns  the tester's 3 ns at the top's ports
=========================================================  ======  ======  ======================================================================================

The cache budgets are set by the band under the tiles (section 8.4). Every
cache port passes a buffer of the top's, about 25 ps at SS and 10 ps at FF.
The top's budgets count from the mean arrival of the band's registers, and
its 5% derates act on the tile's whole clock path from the top's root,
which an analysis of the tile alone does not see. The budgets were
therefore set from the top's trials (record top-band-1). At 350 ps each way
and with the tiles clocked as the tree left them, the inputs missed setup
by 12 ps (``sc_wr_ready``) and hold at the outputs took 550 repair cells.
With the tiles clocked about 37 ps later, the outputs missed setup by 34 ps
(``sc_wr_addr``). The inputs keep 380 ps and the outputs 410 ps, 30 and 60
ps more than before, and the top clocks the tiles about 20 ps late (section
11). With these the top met setup by 21.7 ps and hold by 0.8 ps in a
timing-only sign-off, with 265 repair cells left on the cache outputs.

What the top spends of the 60 ps above its own 320 ps is measured in flat
timing at SS on both levels' sign-off extractions, on the tightest input,
``sc_wr_ready``, at the tiles that flat timing reports worst (release 1.1,
record release-2). Its path to a lane's write gate keeps 38.1 ps of setup
at tile 7 and 40.3 ps at tile 0, where the tile's own sign-off keeps 29.7
ps on the same path. The top therefore spends 60 + 29.7 - 38.1 = 51.6 ps
at tile 7 and 49.4 ps at tile 0, whose offsets at SS are +1.3 and +4.2 ps.
The spend is K - O for a tile at offset O, with K = 52.9 ps at tile 7 and
53.6 ps at tile 0: the band's buffer and wire take 26 ps of K, and the rest
is the top's derates beyond what the tile's own timing already charges.
An input thus needs K - O <= 60; with the larger K, an offset of at least
-6.4 ps at SS, and the low end of the plan's SS tolerance (-2 ps) keeps
4.4 ps. The first count, 25 ps of buffer and 40 ps of derates, was a bound
on the derates, not a measure. The outputs were not measured this way; by
the first count they need 25 + 40 + O <= 90, which holds up to the plan's
upper end of +22 ps.

Hold is budgeted at every port but the handshake outputs and
``rst_sync_n``, with one margin of 28 ps: inputs are taken 28 ps early and
outputs must hold 28 ps late, counted from the tile's mean clock arrival.
The margin is set so that the tile pads every path across its edge and the
top pads none: no hold cell of the top may stand on a path into a tile
pin, and ``make hold-cells`` fails on a top layout that has one. In the
top's timing such a path differs from the tile's own
by three terms at FF. The timer derates the top's tree up to the tile pin
(about 250 ps) by 5% each way and removes no common part against a port's
reference register. The tile's offset from the band (section 11.1) moves
an input's capture and an output's launch. The band's buffer and wire give
back at least 10 ps. Release 1.0 shows the sum of the three: with a margin
of 30 ps its top added hold cells on a tile's cache inputs only where the
tile's offset at FF exceeded about 12 ps, and on its outputs only where it
was under about -1 ps. An input therefore asks 18 ps more than the largest
offset and an output 29 ps less than the smallest. With the offsets of
section 11.1, 6 +/- 4 ps at FF, both come to 28 ps. The inputs from the
band's registers (``qd_``, ``cfg_pitch``) and the event outputs share the
top's tree down to the band and need less, but keep the same margin.
The tile's shift constraints take the same 28 ps at every port but
``rst_sync_n``. The layout never reads them: it repairs hold on the
functional constraints with ``scan_en`` left free, so the shift paths are
padded to the functional margin, and the shift constraints are a sign-off
check of that mode. Until release 1.1 they kept 30 ps, 2 ps more than the
repair gave a port, which added no cell but asked the check for more.

The top repairs hold once, in its ECO on the extracted wires, with a margin
of 11 ps, and each path takes what it lacks of that margin and no more. The
tree and the global route run no hold repair of their own; only their setup
repair pads the few paths whose hold its own changes break (39 and 27 cells
in trial M). Repair on the placement's estimate had padded paths that met
once routed, and a repair aimed past the margin had given a path that
lacked 11 ps three cells and 57 ps (record hold-budget-1). The top's own
timing and flat timing both count the top's port budgets from the band's
registers: flat timing takes each reference register among the top's own,
since the tiles' registers, linked flat, would move the mean into a tile.

The ECO extracts the routed top in OpenROAD with the platform's via
resistances, as sign-off does, since the router's own extraction read the
tile clock pins 2 to 10 ps early against sign-off's. Its hold repair counts
the port budgets from the register that the fast corner alone takes as
nearest the mean, as sign-off's FF analysis does. With both corners loaded
the constraints take the register nearest the mean at both at once, and in
trial Q that register was clocked 20 ps before FF's own, which left
``scan_out[290]`` with 0.89 ps of hold unseen by the repair (record
hold-budget-1).

The tightest tile inputs are ``sc_rd_ready`` and ``sc_wr_ready``. They leave
714 - 380 - 21 = 313 ps to reach the request registers, the write-back queue
and, for ``sc_wr_ready``, the CAM qualification of rule 4. The gates from
``rst_sync_n`` to ``qd_ready``, ``sc_rd_valid`` and ``sc_wr_valid`` are
combinational paths through the tile. With the tile's tree built, the input
budget counts from the tree's late latency and the output budget from its
early one, about 35 ps apart, so the feedthrough gets 714 - 200 - 350 - 21 -
35 = 108 ps for one gate and the tile's height of wire. At 250 ps the path
failed by 36 ps (run record tile-cts-1). The top meets the 200 ps with the
copy of the held reset in each tile's feed, which drives the tile's pin
alone.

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

The models fix the following points, which this specification adopts
except where the RTL is noted to differ.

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
  cycle. A hit needs no read register, so hits pass a stalled read. The RTL
  differs here. A miss that finds the read request register held waits in a
  spare register behind it, and while the spare is full the window takes no
  quad with a covered pixel, hit or miss (section 3.1). One quad can thus
  pass a stalled read, and reads still leave in entry order.
- Merge stage 2 waits while the write-back queue has no room, and the write
  register is loaded only from the queue's head.

14.4 Tests from the counterexamples
-----------------------------------

Each counterexample is a directed test of the tile's testbench.

==============================  ========================================  ===============================
Counterexample                  Case                                      Tile testbench run
==============================  ========================================  ===============================
Link to a freed entry           repeat whose CAM cycle ends with the      ``repeat_sweep``, at a repeat
                                acceptance of its match's write           distance of 7 + L quads
Lane hangs without rule 4       the same edge with a held read            ``repeat_sweep``
Entry released at last merge    second read while the write is queued     ``stalled_write``
==============================  ========================================  ===============================

The run ``repeat_sweep`` sweeps the repeat distance from 1 to 30 quads at
latencies of 1, 4, 7 and 10, so it crosses the distance 7 + L at each
latency.

The passing models' witnesses of findings DR-1 and DR-3 are the sequences of
the runs ``repeat_links`` and ``stalled_write``.

14.5 What the models leave out
------------------------------

The models leave out the other three lanes, the input stage and address
multiply, dropped quads and zero coverage, the record's contents and the
merge rule, the return register, the spare read register, reset, and the
cache's own structure. Their read request register loads on the CAM edge,
as in the RTL, so a read made a miss by rule 4 can be taken one edge after
the write in both. The full sizes (20, 15 and 8 at the 10-cycle latency) and
the throughput are not model-checked. They are derived in section 3.3 and
measured by the testbench run ``workload``.
