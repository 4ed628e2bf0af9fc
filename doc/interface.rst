.. ------------------------------------------------------------------
.. interface.rst
.. Biak-IDW ports, handshakes and registers
.. ------------------------------------------------------------------

======================================
Biak-IDW interface
======================================

This document gives all that is seen at the ports and registers of
Biak-IDW, the top ``biak_idw`` and the hardened tile ``idw_tile``. The record
format, the merge rule and the counters' definitions are those of the
Biak-IDW specification (sections 1, 2 and 4.3). Sizes come from the package
``idw_pkg`` and are never overridden.


1 Ports of biak_idw
===================

All vectors are packed. A per-slot or per-tile field has slot or tile s at
the low index first, and pixel k of a quad is k = 2 dy + dx. The top's ports
are listed below.

==================  ===  =====  =============  =============================================================
Port                Dir  Width  Clock          Packing and meaning
==================  ===  =====  =============  =============================================================
render_clk          in   1      \-             render clock, 1.40 GHz
render_rst_n        in   1      asynchronous   render reset, active low
fabric_clk          in   1      \-             fabric clock, 800 MHz
fabric_rst_n        in   1      asynchronous   fabric reset, active low
px_valid            in   1      render_clk     a beat of eight slots is offered
px_ready            out  1      render_clk     the block takes the beat, from a register
px_slot_valid       in   8      render_clk     bit s: slot s holds a quad
px_id               in   192    render_clk     slot s at [24s+23:24s]
px_cov              in   256    render_clk     slot s, pixel k at [32s+8k+7:32s+8k], sample j at bit 32s+8k+j
px_qx, px_qy        in   96     render_clk     each, slot s at [12s+11:12s], quad coordinates
sc_rd_valid         out  8      render_clk     bit t: tile t offers a read beat
sc_rd_ready         in   8      render_clk     bit t: the cache takes tile t's read beat
sc_rd_mask          out  32     render_clk     tile t, pixel k at bit 4t+k
sc_rd_addr          out  640    render_clk     tile t, pixel k at [80t+20k+19:80t+20k]
sc_rt_valid         in   8      render_clk     bit t: a return beat for tile t
sc_rt_data          in   4096   render_clk     tile t, pixel k at [512t+128k+127:512t+128k]
sc_wr_valid         out  8      render_clk     bit t: tile t offers a write beat
sc_wr_ready         in   8      render_clk     bit t: the cache takes tile t's write beat
sc_wr_mask          out  32     render_clk     as sc_rd_mask
sc_wr_addr          out  640    render_clk     as sc_rd_addr
sc_wr_data          out  4096   render_clk     as sc_rt_data
ahb_hsel            in   1      fabric_clk     AHB-Lite slave select
ahb_haddr           in   12     fabric_clk     byte address
ahb_htrans          in   2      fabric_clk     transfer type
ahb_hwrite          in   1      fabric_clk     1 for a write
ahb_hsize           in   3      fabric_clk     transfer size, only 3'b010 (word) is valid
ahb_hwdata          in   32     fabric_clk     write data
ahb_hready          in   1      fabric_clk     the bus's ready, qualifies the address phase
ahb_hreadyout       out  1      fabric_clk     the slave's ready
ahb_hresp           out  1      fabric_clk     1 for ERROR
ahb_hrdata          out  32     fabric_clk     read data, from a register
scan_en             in   1      both           scan shift enable
scan_mode           in   1      both           test mode
scan_in             in   310    both (shift)   tile t's chains at [36t+35:36t], then 20 render and 2 fabric chains
scan_out            out  310    both (shift)   as scan_in, 0 in the RTL
==================  ===  =====  =============  =============================================================

The scan ports' width is ``SCAN_CHAINS`` = 8 x ``TILE_CHAINS`` +
``TOP_RENDER_CHAINS`` + ``TOP_FABRIC_CHAINS`` = 8 x 36 + 20 + 2 = 310. Only
``idw_pkg`` sets the chain counts. The render chains are bits 307:288 and
the fabric chains bits 309:308.


2 Ports of idw_tile
===================

The tile's ports are listed below. The cache ports have the packing of one
tile of the top's ports. Every output is registered or is a registered
signal gated by the reset and ``scan_mode``.

============  ===  =====  ==============================================================================
Port          Dir  Width  Meaning
============  ===  =====  ==============================================================================
render_clk    in   1      render clock
rst_sync_n    in   1      synchronous reset, active low, already synchronised and extended by the top
qd_valid      in   1      a quad is offered
qd_ready      out  1      the tile takes the quad
qd_id         in   24     primitive ID
qd_cov        in   32     pixel k at [8k+7:8k]
qd_lx         in   9      qx >> 3
qd_ly         in   12     qy
cfg_pitch     in   10     pitch P in tile-local quads, changed only while the tile is idle
ev_quad       out  1      a quad left the address stage this cycle, dropped or not
ev_drop       out  1      that quad was dropped
ev_pixels     out  3      pixels of a quad not dropped with nonzero coverage, this cycle (0 to 4)
ev_repeats    out  3      of those, pixels that matched a live window entry and issued no read
ev_overflows  out  3      merges this cycle that overflowed
ev_idle       out  1      input stage, window, return buffer, merge lanes and write-back queue all empty
sc_rd_valid   out  1      a read beat is offered
sc_rd_ready   in   1      the cache takes it
sc_rd_mask    out  4      bit k: pixel k is read
sc_rd_addr    out  80     pixel k at [20k+19:20k]
sc_rt_valid   in   1      a return beat
sc_rt_data    in   512    pixel k at [128k+127:128k]
sc_wr_valid   out  1      a write beat is offered
sc_wr_ready   in   1      the cache takes it
sc_wr_mask    out  4      bit k: pixel k is written
sc_wr_addr    out  80     pixel k at [20k+19:20k]
sc_wr_data    out  512    pixel k at [128k+127:128k]
scan_en       in   1      scan shift enable
scan_mode     in   1      test mode
scan_in       in   36     the tile's chains
scan_out      out  36     0 in the RTL
============  ===  =====  ==============================================================================

The top sums the ``ev_`` outputs of all tiles into its counters. The feed
over each tile drives its ``qd_`` from the FIFO's output register,
``cfg_pitch`` from its copy of the render-side pitch, and ``rst_sync_n``
from its copy of the held render reset. ``ev_idle`` is 1 in reset.
``sc_rd_mask`` and ``sc_wr_mask`` are 0 from reset until the first beat,
while the addresses and data are unknown until then.


3 Handshakes
============

A transfer takes place at a rising edge of the port's clock at which valid
and ready are both sampled 1.

Pixel export (``px_``) moves one beat a transfer. The block does not require
a beat to be held while ``px_ready`` is 0, and takes whatever is on the
port at the transfer edge. ``px_ready`` comes from a register gated by a
reset synchroniser of its own and by ``scan_mode``, so it has no
combinational path from ``px_valid``. Slots whose ``px_slot_valid`` bit is 0 are ignored, and a beat
with no valid slot is accepted and dropped without effect. ``px_ready`` is
0 while the render-side enable is 0, during the render reset and until the
update that follows it has been applied (section 6), and while
``scan_mode`` is 1. Pixel export must not depend on progress while the block
is disabled.

A tile's quad port (``qd_``) behaves alike, one quad a transfer.

On a cache port, ``sc_rd_valid`` and ``sc_wr_valid`` stay 1 with their mask,
address and data unchanged until the cache takes the beat. The only
exception is that both drop without a transfer when the render domain enters
reset or ``scan_mode`` rises, and the cache must accept that. The cache may
drive ``sc_rd_ready`` and ``sc_wr_ready`` from ``sc_rd_valid`` and
``sc_wr_valid`` in the same cycle. Address and data of pixels outside the
mask, and the whole beat while valid is 0, are don't care.

The return channel has no ready. The cache returns exactly one beat for each
read beat it takes, in the order taken. With the read taken at edge r, its
return is sampled at one edge from r + 1 to r + 10 (the cache latency L,
1 to 10). The return beat's mask is that of its read beat, and only masked
pixels' records are used. Bits 127:114 of a returned record are ignored.
``sc_rt_valid`` is 0 when no read is outstanding, apart from the returns for
reads taken before a render reset (section 6).


4 Surface-cache traffic
=======================

The tile of quad (qx, qy) is t = {qx[2] ^ qy[0], qx[1:0]}, with lx = qx >>
3 and ly = qy, and the address of pixel k is ((ly x P + lx) << 2) | k. The
quad is dropped when lx >= P or ly x P + lx >= 2^18. Each tile sees its quads
in beat order and then slot order. The order between tiles is free.

For each quad a tile issues at most one read beat and at most one write
beat, both in quad order on their own channel.

===============  ====================================================================================
Mask             Bit k is 1 when
===============  ====================================================================================
Write mask       pixel k has nonzero coverage and the quad is not dropped
Read mask        the write mask bit is 1 and pixel k matched no live window entry of its lane
===============  ====================================================================================

A beat is issued only if its mask is nonzero. A written record is the merge
(Biak-IDW specification, section 1) of the pixel's ID and coverage into the
record as the pixel saw it, which is the record returned by the cache or,
for a pixel that matched, the merged record of the youngest older pixel at
the same address. Bits 127:114 of every written record are 0. Each address
of a port therefore ends with the merge, in quad order, of every pixel
written to it.

A live window entry belongs to a pixel of the same lane whose write has not
yet been accepted. A pixel whose check falls in the cycle whose closing edge
accepts the older write to its address counts as not matching (section 9).

Each port's 20-bit address names a record of that tile only, so the surface
address is {t, address}. The block makes the following promises on each
port, which the testbench may check as assertions.

- A read of an address is offered only after every write to it by an older
  pixel has been accepted, and is taken at a later edge than the last of
  them. A pixel that a render reset abandons (section 6) makes no write. It can be taken at the next edge, in the case of section 9 where a
  window check falls in the cycle that accepts the older write. Otherwise it
  is taken two edges after that write at the earliest.
- Between two reads of one address, at least one write to it is accepted,
  unless a render reset lies between them.
- No write to an address is offered while a read of it is outstanding
  (taken and not yet returned), so a read and a write to one address are
  never accepted at the same edge.

The cache must in turn meet these requirements.

- A read taken after a write to the same address was taken returns the
  record of the latest such write (read-after-write), per port. This holds
  for a read taken at the edge right after the write.
- Returns come in order, one a read beat, within 10 cycles.
- Writes are taken without waiting for any read to be taken. A cache that
  answers at most 10 cycles after each read and never stalls writes gets the
  full rate of one quad a tile a cycle.


5 Latency
=========

Latency is counted in clock edges. For export to read, k is the edge at which
``px_valid`` and ``px_ready`` are sampled 1 for the quad's beat, j is the
first edge at which that quad's ``sc_rd_valid`` is sampled 1, and the latency
is j - k - 1. For return to write, k is the edge at which ``sc_rt_valid`` is
sampled 1 for the quad's return and j is the first edge at which the quad's
``sc_wr_valid`` is sampled 1. At the tile's own ports export to read starts
from the edge that samples ``qd_valid`` and ``qd_ready``.

The bounds hold for a quad that waits behind no other quad for its tile,
FIFO or lane, with ready held at 1, no back-to-back repeat and a quad whose
read mask is nonzero.

==================  ===========  ===========  =====================
Latency             Top, plan    Tile, plan   Specification's limit
==================  ===========  ===========  =====================
Export to read      7            3            8
Return to write     5            5            7
==================  ===========  ===========  =====================

The testbench run ``latency`` reports the maximum over its quads as
``FIGURE export_to_read_cycles`` and ``FIGURE return_to_write_cycles``. The
run ``workload`` reports ``FIGURE id_fill_gpix_s``, the pixels written (set
mask bits of accepted write beats) per nanosecond of render clock in steady
state, with the period taken from ``+period_ns``.


6 Resets at the ports
=====================

A reset pin is seen when it is sampled low at one rising edge of its own
clock. Integration holds it low for at least two cycles. Every flop resets
synchronously.

For the render reset, let a be the first edge at which ``render_rst_n`` is
sampled low and b the first edge after it at which it is sampled high. The
ports then behave as follows.

==================================  ===============================================================
Port or event                       Behaviour
==================================  ===============================================================
``px_ready``                        0 at every edge from a + 2, until the update requested at the end of the reset has applied the enable, and never before b + 19
``sc_rd_valid``, ``sc_wr_valid``    0 at every edge from a + 4 to b + 19, withdrawn without a transfer
``qd_ready`` (tile)                 0 at every edge from a + 4 to b + 19
``sc_rt_valid``                     returns sampled from a + 4 to b + 19 are discarded
==================================  ===============================================================

The cache ports can still transfer at a + 3. Reads are therefore taken at
a + 3 at the latest, and every return for them arrives by a + 13, inside the
discarded span. The top's logic is in reset at the edges from a + 4 to
b + 18 and the tiles' logic at the edges from a + 5 to b + 19, so every gate
closes before the logic behind it enters reset and opens after it leaves. A
render reset clears the tiles, the FIFOs, the distributor and the counters.
Quads taken before it and not yet written are abandoned, and records already
written stay. At the tile's own ports the same holds with ``rst_sync_n``
first sampled low at a + 4 and first sampled high again at b + 19. The
tile's handshakes are 0 at every edge from the first of these to the
second.

For the fabric reset, let f be the first edge at which ``fabric_rst_n`` is
sampled low and g the first edge after it at which it is sampled high. The
fabric logic's reset, the synchronised pin registered once more, is asserted
in the cycles from edge f + 2 to edge g + 2. CTRL, PITCH and the counter read registers are 0 after it. The AHB
behaviour is given in section 8.

The effect of each reset on the configuration and the snapshot, and on the
other domain, is given in the Biak-IDW specification, section 5.3.

In ``scan_mode``, ``px_ready``, ``qd_ready``, ``sc_rd_valid`` and
``sc_wr_valid`` are 0, and the reset pins act directly, without the
synchronisers. The hold counter and the reset copies still take their
cycles. The AHB outputs are not gated, and the bus must not select
the slave while ``scan_mode`` is 1.


7 Registers
===========

The registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. The map is given below.

======  =============  ======  ======  ===================================================================
Offset  Name           Access  Reset   Bits
======  =============  ======  ======  ===================================================================
0x000   CTRL           RW      0       [0] ENABLE
0x004   PITCH          RW      0       [9:0] pitch P in tile-local quads
0x008   STATUS         RO      \-      [0] IDLE, [1] UPDATE, [2] RENDER_RESET, [3] SNAPSHOT
0x00C   SNAPSHOT       WO      \-      a write of any value takes a snapshot, reads return 0
0x010   QUADS_LO       RO      0       [31:0] of the last snapshot
0x014   QUADS_HI       RO      0       [15:0] are bits 47:32 of the last snapshot
0x018   PIXELS_LO      RO      0       as QUADS_LO
0x01C   PIXELS_HI      RO      0       as QUADS_HI
0x020   REPEATS_LO     RO      0       as QUADS_LO
0x024   REPEATS_HI     RO      0       as QUADS_HI
0x028   OVERFLOWS_LO   RO      0       as QUADS_LO
0x02C   OVERFLOWS_HI   RO      0       as QUADS_HI
0x030   DROPPED_LO     RO      0       as QUADS_LO
0x034   DROPPED_HI     RO      0       as QUADS_HI
0x038   STALLS_LO      RO      0       as QUADS_LO
0x03C   STALLS_HI      RO      0       as QUADS_HI
======  =============  ======  ======  ===================================================================

The STATUS bits are defined as follows. Each is seen through a two-flop
synchroniser where it comes from the render domain.

=====  ============  ==========================================================================================
Bit    Name          1 when
=====  ============  ==========================================================================================
0      IDLE          the render side is out of reset and empty (input, distributor, trunk, FIFOs and every tile)
1      UPDATE        a configuration update is wanted, requested by the render side, or not yet completed
2      RENDER_RESET  the render reset synchroniser holds the render domain in reset
3      SNAPSHOT      a snapshot is wanted or in flight, until the read registers hold its copy
=====  ============  ==========================================================================================

IDLE is reported one render edge after the render side's own idle flag, so
it is 1 only after every event of the quads taken has reached the counters,
and a snapshot requested after IDLE reads 1 holds exact totals. IDLE is 0
while the render logic is in reset. As a reset starts, the flag behind IDLE
falls two render cycles after the one behind RENDER_RESET, and each bit
crosses on its own synchroniser, so IDLE falls one or two fabric cycles
after RENDER_RESET rises at the rated clocks. A read as a render reset
starts can therefore return both as 1. RENDER_RESET does not cover the
16-cycle hold and can fall up to about 17 render cycles before the render
logic leaves reset. UPDATE stays 1 while a new pitch waits for the render
side to be idle.

The counters count as the Biak-IDW specification, section 4.3, defines. They
take an event or a stall cycle 4 render edges after a tile reports it or the
pixel-export port shows it. The read registers change only when a snapshot
completes, so a LO and HI pair read between snapshots is consistent. Bits
31:16 of every HI register read 0.


8 AHB-Lite transfers
====================

An address phase is taken when ``ahb_hready`` is 1, and it is a transfer
when ``ahb_hsel`` and ``ahb_htrans[1]`` are 1. IDLE and BUSY transfers
complete at once with OKAY and have no effect. A transfer's data phase
behaves as the next table gives.

================================================  ====================================================================  ========
Transfer                                          Data phase                                                            Response
================================================  ====================================================================  ========
Write to CTRL, PITCH or SNAPSHOT                  no wait state, takes effect at its end                                OKAY
Write to STATUS or a counter                      no wait state, ignored                                                OKAY
Read                                              one wait state, then data                                             OKAY
Counter read while SNAPSHOT is 1, render running  waits for the snapshot, at most 27 fabric cycles at the rated clocks  OKAY
Counter read while RENDER_RESET is 1              one wait state, last copied values                                    OKAY
Unmapped, unaligned or not a word                 two cycles, no effect                                                 ERROR
================================================  ====================================================================  ========

An address is unmapped at 0x040 and above, unaligned when ``ahb_haddr[1:0]``
is not 0, and not a word when ``ahb_hsize`` is not 3'b010. The bound on a
counter read that waits for a snapshot is derived in the Biak-IDW
specification, section 4.5.

An ERROR response drives ``ahb_hresp`` 1 with ``ahb_hreadyout`` 0 for one
cycle and then 1 with ``ahb_hreadyout`` 1. ``ahb_hrdata`` is valid only in
the cycle that completes a read. With no transfer in its data phase,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, in reset too.

The address phase is held in flops that the fabric reset does not clear. A
data phase that has not been performed when the fabric logic's reset is
asserted keeps ``ahb_hreadyout`` at 0 until the reset ends and is then
performed as the table gives. A write is therefore never both acknowledged
and lost. The second cycle of a read or of an ERROR already under way
completes, a read with the value from before the reset. While both reset
pins are low, as seen in the fabric domain, the slave drops any access,
which then completes with OKAY and no effect. This joint reset is what gives
the flops a value at power-on (section 10).


9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
listed below. Where a case is not listed, the order is free.

.. list-table:: Outcome of requests that meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two slots of one beat at the same quad position
     - Both go to the same tile in slot order, and each covered pixel of
       the later slot merges after the earlier one. Where the earlier pixel
       is covered and its entry is still live at the later pixel's window
       check, the later pixel issues no read, merges into the earlier
       result and is counted in REPEATS. This is the case unless the
       earlier write was accepted first (for example when other quads for
       the tile lie between the two slots and the cache is quick), and then
       the later pixel reads as in the next row. Each slot gives its own
       write, in slot order, and the second write holds the final record.
       If the two enter the tile back to back, the later waits one cycle.
   * - A pixel at the address of an older pixel whose write is accepted on
       the edge that closes the younger pixel's window check
     - It counts as a miss and issues a read, offered from that edge and
       taken at the next edge at the earliest. It is not counted in REPEATS.
       The cache returns the written record by its read-after-write
       requirement.
   * - A read and a write to one address on one port
     - They are never offered so that both can be taken at one edge, and a
       read is taken at a later edge than every older write to the address
       (section 4). Reads and writes to different addresses are independent
       and may be taken in any order.
   * - Equal addresses on different ports
     - Different records, with no order between them.
   * - A register access while the render domain is in reset, or in the
       first cycle after it
     - Register writes are taken normally and start or mark a configuration
       update, which the render side captures after its reset. Counter reads
       complete with the last copied values while RENDER_RESET is 1. A
       SNAPSHOT write starts a snapshot that completes after the reset with
       the counters counted from it. STATUS reads normally.
   * - A register access while the fabric domain is in reset, or in the
       first cycle after it
     - During the reset the data phase waits and is then performed, after the
       reset has cleared CTRL and PITCH, so a write made then takes effect. A
       read then returns the values after the reset. In the first cycle after
       it an access is performed normally. The update with enable 0 and pitch
       0 that the fabric sends on leaving reset is then in flight, and a CTRL
       or PITCH write marks one more.
   * - A beat offered in the first cycle after the render reset
     - It is not taken, because ``px_ready`` stays 0 until the update has
       applied the enable. It is taken later without loss.
   * - A counter read while a snapshot is in flight
     - The read waits until the read registers hold the new copy and returns
       it. If the render domain is in reset, the read completes at once with
       the last copied values.
   * - A counter read right after a SNAPSHOT write
     - SNAPSHOT is 1 from the edge that completes the write, so the read waits
       and returns the new copy.
   * - A SNAPSHOT write while a snapshot is in flight
     - One more snapshot is taken when the first completes. Counter reads wait
       for both.
   * - A read right after a write to the same register
     - The read returns the written value.
   * - A CTRL or PITCH write while an update is in flight
     - A further update is marked and starts when the first completes. Each
       update carries both registers as they stand when it starts, so the
       render side ends with the last values written.
   * - A PITCH write while quads are queued
     - The render side sets its enable to 0 at once (``px_ready`` falls), the
       queued quads finish with the old pitch, and the new pitch is applied
       with the enable when the render side is idle. UPDATE is 1 until then.
       A write that leaves the pitch unchanged applies the enable at once.
   * - A beat taken on the edge at which the enable falls
     - It is processed in full with the pitch in force.
   * - A read return while the tile is in reset
     - Discarded (section 6).


10 Integration requirements
===========================

The block relies on its surroundings for the following.

- The cache meets the requirements of section 4, read-after-write included.
- Each reset pin is held low for at least two cycles of its clock. The
  clocks run, and may stop, as the Biak-IDW integration notes give
  (section 3).
- At power-on both reset pins are low together, with both clocks running,
  for the time that the integration notes give (section 4). The crossing's
  request registers and the slave's pending access are cleared only when
  both domains are in reset (Biak-IDW specification, section 5.3).
- The bus does not access the slave while both reset pins are low. Such an
  access is dropped.
- Pixel export does not depend on progress while the block is disabled.
- The bus does not select the slave while ``scan_mode`` is 1.
