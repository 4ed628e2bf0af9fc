.. ------------------------------------------------------------------
.. integration.rst
.. Integration notes for Biak-IDW in the render backend
.. ------------------------------------------------------------------

==========================
Biak-IDW integration notes
==========================

Biak-IDW is a hard block in ASAP7 that sits between pixel export on its
north edge and the surface cache on its south edge. It holds eight placed
copies of the hardened tile ``idw_tile`` in one row and the top's logic
(``biak_idw``) in a band above them. The ports, handshakes and registers are
given in the Biak-IDW interface description and the design in the Biak-IDW
specification. These notes give what the chip receives and what it must
provide.


1 Hand-off views
================

``make handoff`` gathers the views of both levels under
``build/handoff/idw_tile/`` and ``build/handoff/biak_idw/``. It reads the
finished layout of each level, the one that ``make signoff`` built and
judged, and never runs the layout again. A level whose finished layout is
missing, or whose layout the flow would rebuild from changed sources, stops
the hand-off with a ``FAIL`` line, and so does one whose finished DEF is
not the one that its sign-off run names among its inputs, whose sign-off
did not say PASS, or whose sign-off extractions differ by corner
(``scripts/handoff_source.py``). Views and GDS that are missing are made
from that layout by their own targets, and the rest is copied.
``make check-handoff`` then lists every file with its size and fails if
one is missing, empty or does not name its level.

The files of one level (``L``) and the targets that make them are listed
below.

=========================  =====================  ==============================================================
File                       Made by                Contents
=========================  =====================  ==============================================================
``L.gds``                  ``make gds-tile``,     routed layout merged with the kit's cells, the top with the tile
                           ``make gds-top``
``L.lef``                  ``make views-tile``,   abstract: outline, pins, obstructions over all drawn metal but
                           ``make views-top``     the pins' own nets at the pins, M7 supply pins (tile)
``L_slow.lib``,            ``make handoff``       timing model of one corner each (SS, TT, FF), written in a
``L_typical.lib``,                                session of its own from the finished database and sign-off's
``L_fast.lib``                                    SPEF; the top's reads the tile's hand-off models
``L.v``                    ``make finish-tile``,  routed netlist, scan chains stitched, no fillers or taps
                           ``make finish-top``
``L.spef``                 ``make signoff``       sign-off's extraction of the routed layout, for every corner
``L.odb``, ``L.def``       same                   the finished database
``L_func.sdc``,            copied                 constraints of the two modes, as in ``constraints/``
``L_shift.sdc``
=========================  =====================  ==============================================================

One SPEF serves all three corners. The kit's extraction rules hold a single
model with no corner tables, and sign-off's extractions of the three
corners are the same file, which the hand-off checks byte for byte. The
SPEF and the Liberty views are sign-off's extraction, made in OpenROAD with
the platform's via resistances, not the finish stage's, which the router
makes with its own extractor and the top's build reads. Between the two,
the clock insertion in the models differs by 2.2 to 2.9 ps at SS and 1.0
ps at FF for the tile and by up to 5.8 ps for the top (record
handoff-signoff-1). The Liberty views are written from
constraints without the ``set_driving_cell`` lines, because the parent
drives the ports and a driving cell in every arc would hide hold at the
fast corner. The SDC files source the sign-off command's helper for
``at_mean_arrival`` from its installation, so a chip flow without it must
replace those lines by the clock's mean arrival at the block's registers.

The drop of every tile instance at the power-virus workload (section 5)
and the final timing reports are written by ``make signoff`` under
``build/hier/`` and ``build/signoff/``, beside the hand-off. The hand-off
of release 1.0 was made and checked on the layouts of record top-signoff-8
(record release-1).


2 Floorplan and pins
====================

The die is an 8:1 strip. The eight tiles stand in one row near the south
edge, all in orientation R0, tile 0 at the west. A tile's index is the bit
of ``sc_rd_valid`` that it drives. The tile step is a whole multiple of
0.432 um, so every tile meets the same sites and M3 and M5 tracks, and the
channels between tiles are at most 12 um wide. The band above the tiles
holds the distributor, the FIFOs, the register slave and the counters. The
outline is read from ``biak_idw.lef``, and its figures for a given layout
are in that run's record.

2.1 Top
-------

The top's pins are placed by ``flow/biak_idw/floorplan.tcl`` with the
settings of ``flow/biak_idw/setup.tcl``, as shown below. No pin is on the
east or west edge.

==========================================  ======  =====  ========================================================
Pins                                        Edge    Layer  Placement
==========================================  ======  =====  ========================================================
``px_``, ``render_clk``, ``render_rst_n``,  north   M5     centred on the die, handshake first, then each field by
``scan_en``                                                slot, with the clock, reset and scan enable in the middle
``scan_in``, ``scan_out`` of the top's      north   M5     over the quarter points of each chain's column of flops
chains
``ahb_``, ``fabric_clk``, ``fabric_rst_n``  north   M5     in order over the register region at the east end
other ports (the tiles' scan ports)         north   M5     by the pin placer, near their logic
``sc_`` of tile t                           south   M3,    straight below the tile pin, on its layer and at its
                                                    M5     width
==========================================  ======  =====  ========================================================

The centre and scan pins are 0.024 um wide and 0.5 um deep, and every pin
on the north edge keeps at least 0.096 um from the next. The top routes
signals on M2 to M7 and clocks on M4 to M7. M1 holds the cells' own pins,
and M8 and M9 carry power only, so the chip routes no signal over the
block.

2.2 Tile
--------

The tile's pins are placed by ``flow/idw_tile/floorplan.tcl`` with the
settings of ``flow/idw_tile/setup.tcl``, as shown below.

============================================  ======  =======  ============================================
Pins                                          Edge    Layers   Placement
============================================  ======  =======  ============================================
``sc_`` addresses, masks and data             south   M3, M5   each lane's pins under its quarter of the
                                                               edge, lane 0 at the west
``sc_`` handshakes                            south   M3, M5   anywhere along the edge
``scan_in[i]``, ``scan_out[i]``               north   M3, M5   side by side in the i-th of 36 equal parts,
                                                               chain 0 at the west
``qd_``, ``cfg_``, ``ev_``, ``render_clk``,   north   M3, M5   anywhere along the edge
``rst_sync_n``, ``scan_en``, ``scan_mode``
============================================  ======  =======  ============================================

The tile routes signals on M2 to M6 and clocks on M5 and M6. Its supply
pins are its M7 straps, and M7 carries no signal in the tile.

2.3 Cache band and pin edges
----------------------------

A band of 8 rows for the cache ports' buffers lies between the die's south
margin and the tile row, with a gap of 4 rows under the tiles. Each
switching cache port has a top-level ``BUFx2_ASAP7_75t_L`` in the column of
its port and tile pin, 9,000 in all. The 576 constant cache outputs have
none. The tile's pins on its north and south edges are 0.5 um long, and a
strip of 0.3 um along those edges is kept free of the tile's own routing,
so a parent's wire lands on a pin's outer end. The tile's abstract has its
obstructions cut back from every pin by the pin layer's spacings,
end-of-line rules included, and covers again, as drawn, the tile's wires
of other nets that the cut-back would leave open between neighbouring
pins. The top's abstract likewise covers every piece of drawn metal that
touches none of its pins, so a parent's router sees all of each level's
metal but the pins. The channels between the tiles hold no rows.
The die is 1,126.224 x 141.480 um (run top-signoff-8).


3 Clocks and port budgets
=========================

The block takes two clocks, with no phase or frequency relation between
them. Each clock may run at any frequency up to its rated one, because the
domains pass data only by four-phase handshakes through two-flop
synchronisers and every bound on the render side is counted in render
cycles. Both are also the shift clocks of scan and enter on the north edge.

==========  ====================  =========  =======================================
Clock       ``func``              ``shift``  Logic
==========  ====================  =========  =======================================
render_clk  0.714 ns (1.40 GHz)   10 ns      tiles, distributor, FIFOs, counters
fabric_clk  1.250 ns (800 MHz)    10 ns      AHB-Lite slave, configuration registers
==========  ====================  =========  =======================================

Setup uncertainty is 21 ps and hold uncertainty 8 ps in both modes, with
5% OCV on cells and nets. Setup is timed at SS and hold at SS and FF.

The top's port budgets are the specification's limits. They apply at the
block's pins, counted from the mean arrival of the port's clock at its
registers, with a ``BUFx2_ASAP7_75t_L`` driver and a load of 4 fF. Every
minimum delay is 0.

==========================================  ========  =========  ==========
Ports                                       Mode      Input      Output
==========================================  ========  =========  ==========
``px_`` (pixel export, render_clk)          func      250 ps     280 ps
``sc_`` (surface cache, render_clk)         func      320 ps     320 ps
``ahb_`` (AHB-Lite, fabric_clk)             func      560 ps     560 ps
``scan_`` (by the chain's clock)            func      35%        40% of the period
every port                                  shift     3.0 ns     3.0 ns
==========================================  ========  =========  ==========

The reset pins are asynchronous and carry no input delay. Their wires are
bounded by one period of their own clock, and they have no hold check.
Paths between the clocks are bounded by one render period and have no hold
check, because every crossing passes a two-flop synchroniser or a held bus
qualified by one.

Both clocks must run through the joint reset at power-on (section 4), and
each must run while its own reset pin is low until the logic of its domain
is in reset. Otherwise a clock may stop as listed below, and a handshake
between the domains that is in flight resumes when it runs again.

- ``render_clk`` may stop once the render logic is in reset, after edge
  a + 5 of the interface description (section 6), and must run again before
  ``render_rst_n`` rises.
- ``render_clk`` may also stop outside reset, with quads in flight, if the
  surface cache stops with it, because returns have no ready and must arrive
  within 10 ``render_clk`` cycles of their reads. While it is stopped, a
  counter read made while STATUS.SNAPSHOT is 1 waits until it runs again,
  so software must not make one.
- ``fabric_clk`` may stop while no register access is needed. The render
  domain keeps working with the configuration that it holds. After a render
  reset, however, ``px_ready`` stays low until ``fabric_clk`` runs again and
  the update that the render side requests has crossed.

The tile's budgets are derived from the top's, and the top's timing holds
with them. They are listed below for the tile's timing view. Port hold is
closed 30 ps beyond the budget (a minimum of -30 ps), except on
``rst_sync_n`` in both modes and on the handshake outputs in ``func``,
whose minimum is 0.

======================================================  =========  ==========
Tile ports (render_clk, ``func``)                       Input      Output
======================================================  =========  ==========
``qd_`` quad inputs                                     250 ps     \-
``qd_ready``                                            \-         320 ps
``cfg_pitch``                                           300 ps     \-
``rst_sync_n``                                          200 ps     \-
``ev_`` events                                          \-         400 ps
``sc_`` cache inputs                                    380 ps     \-
``sc_rd_valid``, ``sc_wr_valid``                        \-         350 ps
``sc_`` cache addresses, masks and data                 \-         410 ps
``scan_en``, ``scan_mode``, ``scan_in`` / ``scan_out``  300 ps     340 ps
every port in ``shift``                                 3.0 ns     3.0 ns
======================================================  =========  ==========


4 Resets and start-up
=====================

``render_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at
the pins. Each passes a two-flop synchroniser in its own domain, and every
flop resets synchronously, so a pin must be held low for at least two
cycles of its clock. After its synchroniser releases, the render domain
stays in reset 16 more cycles, so returns for reads taken before the reset
arrive in that time and are discarded. The top passes the synchronised
render reset to each tile as ``rst_sync_n`` from a register in the band
over that tile.

The edges at the ports are given in the interface description (section 6).
The cache ports close on the fourth render edge after the pin is first
sampled low, so the cache must still serve a transfer at the third.
``px_ready`` opens no earlier than the 19th render edge after the pin is
first sampled high, and only once the configuration has crossed and set
the enable.

The block is started as follows.

1. Hold both reset pins low together, with both clocks running, for at
   least 6 ``fabric_clk`` cycles at the rated clocks, and at other
   frequencies for at least three ``render_clk`` cycles plus four
   ``fabric_clk`` cycles (specification, section 5.3). Start no access to
   the slave in that time. An access captured while both pins are low is
   dropped.
2. Release the pins in either order.
3. Write PITCH, then write CTRL with ENABLE at 1. STATUS.UPDATE reads 0
   once both have reached the render domain.
4. Offer beats. ``px_ready`` rises once the enable is applied.

A reset of either domain alone may be applied at any time, with the effects
that the specification gives (section 5.3). Pixel export must not depend
on progress while the block is disabled, because ``px_ready`` is then low.


5 Supply, bumps and IR drop
===========================

The block has one supply, VDD and VSS, at 0.70 V at the typical corner and
0.63 V at SS. Each rail is fed from bumps on its own 50 um grid over the
whole outline. The VDD grid starts 25 um in from the die's lower-left
corner, and the VSS grid is offset from it by a further 25 um in both
directions. Each bump is modelled at sign-off as source points on the M9
straps under a 25 um pad, one where each of the rail's M9 straps crosses
one of its M8 straps. The M8 and M9 straps are 1.6 um wide at a 5.2 um
pitch over the whole die (``flow/biak_idw/grid.tcl``), and the chip's bumps
must follow this grid. ``make bumps-top`` writes the points from the
floorplan into ``signoff/biak_idw_bumps.toml``, and
``make check-bumps-top`` fails when the floorplan would change them. For
the floorplan of run top-signoff-8 sign-off read 1,725 VDD and 1,130 VSS
feed points from it.

The static drop limit is 3% per rail at 1.25 times the power-virus power,
which is 2.4% at the virus power. It is shared out as 1.9% at the top and
0.5% in each tile instance. Each instance sits at a different offset to
the bumps, so ``make ir-instances`` adds the top's drop at that instance's
M7 supply pins to the tile's own drop map. It writes
``build/hier/ir/summary.tsv``, one row for each instance and rail (top's
drop, tile's drop, their sum in percent at the virus power and at 1.25
times it), and a map of each instance and rail in 5 um bins under
``build/hier/ir/maps/``. The figures of the last run are given below.

==============================  ===================  ==============
Figure                          Value                Run
==============================  ===================  ==============
Tile's own drop, virus power    0.26% (1.81 mV)      tile-signoff-9
Top's own drop, virus power     0.41% (2.88 mV)      top-signoff-8
Worst instance, 1.25x virus     0.80% (u_tile0 VSS)  top-signoff-8
==============================  ===================  ==============

``make ir-maps`` draws each instance's map and writes the table below,
with the worst point of every instance and rail, at the workload's power
and at 1.25 times it, in the top's coordinates, and the distance from that
point to the centre of the nearest bump of the rail. The figures are those
of the signed-off layouts (record top-signoff-8), and the maps are in
``doc/images/ir``.

========  ====  =====  ====  ========  =======  ======  =====  =======
Instance  Rail  mV 1x  % 1x  mV 1.25x  % 1.25x  x um    y um   Bump um
========  ====  =====  ====  ========  =======  ======  =====  =======
u_tile0   VDD   4.10   0.59  5.12      0.73     35.2    7.8    19.3
u_tile1   VDD   4.09   0.58  5.11      0.73     176.8   7.8    15.3
u_tile2   VDD   4.13   0.59  5.16      0.74     318.5   7.8    16.3
u_tile3   VDD   4.09   0.58  5.11      0.73     460.2   7.8    21.4
u_tile4   VDD   4.10   0.59  5.12      0.73     601.9   7.8    28.6
u_tile5   VDD   4.00   0.57  5.00      0.71     743.6   7.8    23.9
u_tile6   VDD   3.99   0.57  4.99      0.71     885.3   7.8    17.8
u_tile7   VDD   4.21   0.60  5.26      0.75     1027.0  7.8    15.1
biak_idw  VDD   1.79   0.26  2.24      0.32     548.4   133.1  24.3
u_tile0   VSS   4.49   0.64  5.61      0.80     35.6    7.6    46.8
u_tile1   VSS   3.87   0.55  4.84      0.69     177.3   7.6    49.4
u_tile2   VSS   3.87   0.55  4.84      0.69     319.0   7.6    47.3
u_tile3   VSS   3.93   0.56  4.91      0.70     460.7   7.6    44.7
u_tile4   VSS   3.99   0.57  4.99      0.71     602.4   7.6    44.0
u_tile5   VSS   4.04   0.58  5.06      0.72     744.1   7.6    44.1
u_tile6   VSS   3.98   0.57  4.97      0.71     885.8   7.6    46.0
u_tile7   VSS   3.99   0.57  4.99      0.71     1027.5  7.6    49.4
biak_idw  VSS   2.88   0.41  3.60      0.51     548.4   132.8  34.7
========  ====  =====  ====  ========  =======  ======  =====  =======

Every instance carries the same tile map (1.81 mV on VDD, 1.64 mV on VSS)
and draws the same 36.58 mW, so the top's drop at the instance's node sets
them apart. u_tile0 is the worst on VSS: its node sees 2.85 mV against 2.23
to 2.40 mV at the others, with 6 VSS bumps within one tile width of it
against 8 to 11, as it stands at the die's west end. u_tile7 is the worst
on VDD, where its node sees 2.41 mV against 2.19 to 2.32 mV. Every worst
point lies at the same place in the tile, on a rail at its south edge.

The same target lists the hot spots by the rule of the specification
(section 10). After the tile's grid and clock cells changed (record
ir-hotspots-2), one spot stays in each instance's VDD map: eight cells on
one rail at the tile's south edge, around a gated clock leaf of lane 1,
at 1.80 mV of the tile's own drop against the rule's line of 1.75 mV. No
spot stands on VSS or in the top's own cells.


6 Scan
======

Every flop is on a scan chain of at most 500 flops, and no chain crosses a
clock domain or a level. The chain counts are set in the package
``idw_pkg``, and the scan port bits are assigned as below. The chain
lengths of the current layouts are given in the specification (section 12).

=============================  ======  =========================  =============
Chains                         Count   Scan port bits             Clock
=============================  ======  =========================  =============
Tile t (t = 0 to 7)            36      [36t+35:36t]               render_clk
Top, render domain             20      [307:288]                  render_clk
Top, fabric domain             2       [309:308]                  fabric_clk
All                            310     ``scan_in``, ``scan_out``
=============================  ======  =========================  =============

Chains shift at 10 ns with ``scan_en`` and ``scan_mode`` at 1. Capture is
broadside with ``scan_en`` at 0. ``scan_mode`` is 1 throughout a test. It
makes the reset pins act directly, without their synchronisers, and holds
``px_ready``, ``sc_rd_valid`` and ``sc_wr_valid`` low, so pixel export and
the cache see no transfer. The AHB outputs are not held, so the bus must
not select the block while ``scan_mode`` is 1. The scan flops
(``SDFH*_ASAP7_75t_*``) have only an inverted output, so a chain may invert.
The chain order and polarity come with the netlist.


7 Surface cache
===============

Each tile has its own cache port, and its 20-bit address names a record of
that tile only. The cache must return exactly one beat for every read beat
it takes, in order, 1 to 10 cycles later, on a channel with no ready. A read
taken after a write to the same address of the same port was taken must
return that write's record, also when the read is taken at the next edge.
Writes must be taken without waiting for a read or another port. Bits
127:114 of a record are written as 0 and ignored on return. The full rate
of 44.8 Gpixel/s needs answers within 10 cycles and ``sc_wr_ready`` held
high. The cache is not reset by the block. The interface description gives
the rest (sections 4 and 10).


8 Open items
============

Release 1.0 is signed off in one ``make signoff`` (runs tile-signoff-9
and top-signoff-8, commit 8a1ddd7), and the release runs of both levels
pass on the same layouts (record release-1). In release 1.1 (commit
e777c4d) both levels say SIGNOFF PASS (tile-signoff-12, top-signoff-11)
and the release runs of both levels pass in one clean-clone make signoff
of commit 45d99f5, which rebuilt the same layouts (release-2), and again
at commit d7ec07c, with the tile's shift margin of 28 ps, GDS without time
stamps and the hand-off on sign-off's extraction (release-3). In
``v1.1.3`` the top is re-laid on abstracts that cover all drawn metal but
the pins' own nets, with no M7 strap east of the last tile; both levels
say SIGNOFF PASS in the make signoff of commit 742d452 (tile-signoff-13,
top-signoff-12) and in their release runs (release-5). The items below
stay open; the first two are release 1.0's, which release 1.1
answers (records final-timing-4 and ir-hotspots-3).

- Sign-off's DRC runs the kit's deck on a draw of windows, 36 of the
  tile's 154 and 339 of the top's 1,695, and the deck drops a spacing
  marker on M1 to M3 that touches both a short and a long edge. Three own
  checks read the whole layout of each level: every gap on M1 to M9
  against the layer's least spacing and facing line ends against the
  end-to-end spacing (``make check-gaps-tile``, ``check-gaps-top``), every
  supply strap's width against its grid (``check-straps-*``), and the
  abstract's cover of the drawn metal (``check-abstract-*``); record
  drawn-checks-1 gives what they found. The deck's other rules are not
  run by this project on the windows that sign-off leaves out.

- The balance at the cache ports moves with each rebuild of the top's
  tree, and both levels add hold delay on the same cache-input paths. The
  signed-off layouts meet flat setup by 19.75 ps, but a tile with wider M5
  straps left it 12.81 ps short (record ir-hotspots-2).
- One hot spot by the specification's rule stays in each instance's VDD
  map, at the tile's south edge (record ir-hotspots-2).
- The finish stage extracts with the router's own extractor, and the
  flow's views of the tile, which the top's build reads, come from that
  extraction. Sign-off extracts the same layout in OpenROAD with the
  kit's via resistances; on the top's long clock nets the two differ by
  2 to 10 ps at a tile's clock pin (record hold-budget-1, trial Q4). The
  top's ECO extracts as sign-off does, and since release 1.1 the
  hand-off's SPEF and Liberty views of both levels are sign-off's
  extraction (record handoff-signoff-1); the tile views inside the top's
  build are still the finish stage's.
- Up to commit 9664265 the GDS that the flow streamed held the time it
  was written in the library's and every cell's header, so two builds of
  one layout gave files that differed in those time stamps alone. Since
  commit d7ec07c the time fields are written as zero, and two builds of
  the tile's layout in different folders gave the same file (record
  release-3). Release 1.1's GDS of record release-2 still holds its
  time stamps.
