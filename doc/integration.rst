.. ------------------------------------------------------------------
.. integration.rst
.. Integration notes for Biak-IDW in the render backend
.. ------------------------------------------------------------------

======================================
Biak-IDW integration notes
======================================

Biak-IDW is a hard block of 1,115.9 x 139.3 um in ASAP7, as routed by
``make finish-top`` with the scripts of commit ca367a3. The outline is fixed
at RTL freeze. It sits between pixel export on its
north edge and the surface cache on its south edge, and it holds eight
hardened copies of the tile ``idw_tile`` and the top's logic. Its ports,
handshakes and registers are given in the Biak-IDW interface description,
and its design in the Biak-IDW specification. These notes give what the
surrounding chip must provide and what it receives.


1 Clocks
========

The block takes two clocks, with no phase or frequency relation between
them. Both must run during reset and while the configuration or a snapshot
crosses.

==========  =======================  ==================  ==============================================
Clock       Functional               Scan shift          Use
==========  =======================  ==================  ==============================================
render_clk  1.40 GHz (0.714 ns) max  100 MHz (10 ns)     pixel export and surface-cache ports, tiles
fabric_clk  800 MHz (1.250 ns) max   100 MHz (10 ns)     AHB-Lite slave
==========  =======================  ==================  ==============================================

Both clocks enter at the north edge near the centre. The render clock's
tree reaches the eight tile clock pins and the top's flops, balanced with
each tile's insertion delay. Setup uncertainty is 21 ps and hold 8 ps in
both modes, with 5% OCV.

The port budgets of the hand-off apply at the block's pins in ``func``,
counted from the mean arrival of the port's clock at its registers, with a
``BUFx2_ASAP7_75t_L`` driver and a load of 4 fF. They are listed below.

=============================  ==========  ===========
Ports                          Input       Output
=============================  ==========  ===========
``px_`` (pixel export)         250 ps      280 ps
``sc_`` (surface cache)        320 ps      320 ps
``ahb_`` (AHB-Lite)            560 ps      560 ps
Other ports, ``func``          35%         40% of the period
Every port, ``shift``          3.0 ns      3.0 ns
=============================  ==========  ===========

A counter read that follows a SNAPSHOT write waits until the render domain
has answered, so ``render_clk`` must run whenever software reads counters,
unless the render domain is held in reset.


2 Resets and start-up
=====================

``render_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
pins. Each passes a two-flop synchroniser in its own domain, so assertion and
release take two edges of that domain's clock. A pin must be held low for at
least two cycles of its clock.

After its synchroniser releases, the render domain stays in reset 16 more
cycles. Returns for reads taken before the reset arrive in that time and are
discarded. ``px_ready`` stays low for at least 18 render cycles after the pin
is first sampled high, the cache ports for 19, and ``px_ready`` then stays
low until the configuration has crossed from the fabric domain and set the
enable. The cache ports close on the fourth render edge after the pin is
first sampled low, so the cache must still serve a transfer at the third.

The following sequence starts the block.

1. Hold both reset pins low together, with both clocks running, for at least
   6 ``fabric_clk`` cycles, and start no access to the slave in that time.
   This gives the crossing's handshakes and the slave's address-phase flag a
   known value. An access captured while both pins are low is dropped.
2. Release the pins in either order.
3. Write PITCH, then write CTRL with ENABLE at 1. STATUS.UPDATE reads 0 once
   both have reached the render domain.
4. Offer beats. ``px_ready`` rises once the enable is applied.

To change the pitch, write PITCH and, if the block should stay enabled,
leave CTRL as it is. The render side stops taking beats at once, finishes
the queued quads with the old pitch, and then applies the new pitch and the
enable together. Pixel export must not depend on progress while the block is
disabled, because ``px_ready`` is then low. A reset of either domain alone
may be applied at any time, with the effects that the specification
(section 5.3) gives.


3 Surface cache
===============

Each tile has its own cache port, and the 20-bit address on it names a
record of that tile only. The surface address of a record is therefore {t,
address}, where t is the tile (port) number. The cache must meet the
following requirements, which the block relies on for correct records.

- It returns exactly one beat for every read beat it takes, in order, 1 to
  10 cycles after the read was taken. The return channel has no ready.
- A read taken after a write to the same address of the same port was taken
  returns that write's record (read-after-write), also when the read is
  taken at the edge right after the write.
- It takes writes without waiting for any read to be taken, or for any other
  port.
- It accepts a request that is withdrawn without a transfer when the render
  domain enters reset or ``scan_mode`` rises.
- It keeps the block's written records whole. Bits 127:114 are written as 0
  and are ignored on return.

The block never offers a read of an address while an older write to it is
not yet taken, never offers a write to an address while a read of it is
outstanding, and never has two reads of one address outstanding. To reach
the full rate of 44.8 Gpixel/s the cache must answer within 10 cycles and
keep ``sc_wr_ready`` high. Slower answers or write stalls reduce the rate and
do not affect the records. The cache is not reset by the block.


4 Floorplan and pins
====================

The block is an 8:1 strip. The eight tiles stand in one row along its south
edge, tile 0 at the west, all in orientation R0, and a north band holds the
top's logic. Its pins are placed by edge as follows.

==========================  ======  =====================================================
Pins                        Edge    Placement
==========================  ======  =====================================================
``px_``                     north   centred over the distributor (650 pins)
``ahb_``                    north   beside the AHB slave (86 pins)
``scan_``                   north   each tile's 72 scan pins over that tile, the top's at the centre
clocks and resets           north   near the centre
``sc_`` of tile t           south   under tile t, straight below the tile's own pins (1,197 a tile)
==========================  ======  =====================================================

Pixel export abuts the north edge, and each tile's part of the surface cache
abuts the south edge under that tile. The block routes signals on M1 to M7.
M8 and M9 carry the block's power only, so the chip routes no signal over
the block.


5 Supply and IR drop
====================

The block has one supply, VDD and VSS. Each rail is fed from bumps on its own
50 um grid over the whole outline. The VDD grid starts 25 um in from the
block's lower-left corner, and the VSS grid is offset by a further 25 um in
both directions. The block's M9 straps lie under the bumps, and the chip's
bumps must follow this grid.

The static drop limit is 3% per rail at 1.25 times the power-virus power,
which is 2.4% at the virus power. It is shared out between the levels as
1.9% at the top and 0.5% in each tile instance. Each tile draws 35.5 mW at
the typical corner in the power-virus workload (run record tile-signoff-2),
about 0.28 W for the eight. Each tile instance sits at a different offset to
the bumps, so the hand-off gives a drop map for every instance, with the
top's drop at that instance's supply pins added to the tile's own. The
tile's own drop is 0.35% at the virus power. The top's drop has so far only
been estimated (1.55%, run record top-grid-1), so the maps are not yet
made.


6 Scan
======

Every flop is on a scan chain of at most 500 flops, and no chain crosses a
clock domain or a level. The chains are counted below, with their lengths in
the layouts named in the Biak-IDW specification, section 8.3. The counts are
set in the package ``idw_pkg``.

=============================  ======  =========================  =============
Chains                         Count   Scan port bits             Flops a chain
=============================  ======  =========================  =============
Tile t (t = 0 to 7)            36      [36t+35:36t]               426 or 427
Top, render domain             20      [307:288]                  433 or 434
Top, fabric domain             2       [309:308]                  189 or 190
All                            310     ``scan_in``, ``scan_out``  \-
=============================  ======  =========================  =============

A chain shifts on the clock of its domain, render chains on ``render_clk``
and fabric chains on ``fabric_clk``, both at 10 ns. ``scan_en`` is 1 while
shifting, and capture is broadside with ``scan_en`` at 0. ``scan_mode`` is 1
throughout a test. It makes the reset pins act directly, without their
synchronisers, and holds ``px_ready``, ``sc_rd_valid`` and ``sc_wr_valid``
low, so pixel export and the cache see no transfer. The AHB outputs are not
held, so the bus must not select the block while ``scan_mode`` is 1. SDFH
scan flops have only an inverted output, so chains may invert, and the chain
order and polarity come with the netlist.


7 Views
=======

``make handoff-top`` builds the top's views from its routed database and
gathers them in one folder with the constraints, and ``make views-tile`` and
``make gds-tile`` build the tile's. Neither level is signed off yet, so the
views come from the latest routed databases. They are listed below.

=========================  ===========================  ==========================================
View                       Levels                       Contents
=========================  ===========================  ==========================================
GDS                        ``biak_idw``, ``idw_tile``   layout, the top with the tiles merged in
LEF                        ``biak_idw``, ``idw_tile``   outline, pins, obstructions, supply pins
Liberty                    ``biak_idw``, ``idw_tile``   one file a corner (slow, typical, fast)
Netlist                    ``biak_idw``, ``idw_tile``   routed Verilog with scan chains stitched
SPEF                       ``biak_idw``, ``idw_tile``   parasitics of the routed database
SDC                        ``biak_idw``                 constraints for ``func`` and ``shift``
=========================  ===========================  ==========================================

Each Liberty view is written in a session of its own for its corner, from
constraints without a driving cell on the clock port, so that fast-corner
hold is not hidden. The hand-off also carries the drop map of each tile
instance at the virus power and the final timing reports of both levels.
