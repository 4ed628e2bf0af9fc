.. ------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ------------------------------------------------------------------

======================================
Biak-IDW design review
======================================

The Biak-IDW architecture was reviewed twice against the Biak-IDW
requirements before design work, by working concrete cases through the
plan. The findings of the first review are DR-1 to DR-12,
and those of the second are IR2-1 to IR2-6. The cache band under the tiles
changed the floorplan, and the requirements and the specification's
floorplan and clocking sections were reviewed again in the same way. Its
findings are CB-1 to CB-5, and the review found the outline, the band's
row count, the track count at the pins, the input setup, the hold at the
tiles' cache inputs, the drop shares and the taps to hold. The clock plan
at the tile boundary (specification, sections 11 to 13), its constraints and
the layout scripts that build it were reviewed once more in the same way,
before a build of them was signed off. Its findings are CP-1 to CP-7;
CP-8 was found by running the clock-arrival check on trial builds. Each row gives the failing case,
its severity, the fix now in the specification (or the reason for none), and
the test or run that covers it, with its state. Bench runs are named as
``tile:NAME`` for the tile's testbench (``make sim-tile``) and ``top:NAME``
for the top's (``make sim-top``).

The states are those of the following runs. All nine tile runs pass in the
tile's sign-off runs (run records tile-signoff-2 and tile-signoff-3). All
ten top runs pass in the top's sign-off run (run record top-signoff-1) and in
CI on commit 4249215, after the top testbench was brought to the interface
description as it now stands: a read made a miss by rule 4 is taken one edge
after the older write at the earliest, and the cache valids close from the
fourth edge of a render reset, an edge before the tile's logic enters reset
(Biak-IDW interface, sections 4 and 6).

The findings are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Write-back slots held by linked repeats deadlock a lane. Nine quads of
       one primitive at new addresses (A1 to A9) and the same nine again
       (A1' to A9') about nine cycles later. Each Ai' links to Ai, A1 to A8
       keep all eight write-back slots, A9 needs a ninth, and A1' can never
       pass A9, so the tile and then the block stop.
     - Serious
     - Every pixel that passes the CAM reserves a return-buffer slot in entry
       order. A linked pixel's slot is filled with its match's merged record,
       and the write-back queue is a plain in-order queue freed at acceptance
       (specification, section 3.2, rules 2 and 3).
     - ``make model`` (pipeline model at a size where 2Q + 1 <= W, passes,
       Biak-IDW protocol model check), ``tile:repeat_links`` (passes)
   * - DR-2
     - A link made on the edge its match's write is accepted reads a freed
       slot. Pixel C at address X links to the entry whose write to X is
       accepted at that edge, the entry is reused for Y, and C merges Y's
       record and writes it to X. Ordinary overdraw hits this at a repeat
       distance of the cache latency plus about 7 quads.
     - Serious
     - A CAM hit on an entry whose write is accepted in the same cycle counts
       as a miss, and the new read reaches the port after the write
       (rule 4).
     - ``make model`` (same-edge link reached and passing, and two fault
       variants without rule 4 that fail), ``tile:repeat_sweep`` (repeat
       distance over the whole window at latencies 1, 4, 7 and 10, passes),
       ``top:repeats`` (passes)
   * - DR-3
     - A linked pixel without its own entry loses its update. O reads X, Y
       links to O, O's write waits on the port with ``sc_wr_ready`` low, O's
       entry dies at acceptance while Y's record is unwritten, Z misses and
       reads O's record, and Z's write erases Y's samples.
     - Serious
     - Every pixel that passes the CAM takes a window entry, live until its
       own write is accepted (rule 2).
     - ``make model`` (write port that stalls, passes, and a fault variant
       that releases the entry early and fails), ``tile:stalled_write``
       (passes)
   * - DR-4
     - Returns for reads made before a short render reset reach the tile
       after it. The top leaves reset first, a new read goes out, and the
       older return is merged as the new pixel's record, leaving the lane one
       read behind for good.
     - Serious
     - Reset asserts and releases through the synchroniser, the render domain
       stays in reset 16 cycles after release so every stray return arrives
       in reset and is discarded, and the port handshakes are gated
       (specification, section 5.2).
     - ``tile:reset_render`` (reads outstanding at the 10-cycle latency, a
       one-cycle pulse, a quad in the first cycle after, passes),
       ``top:reset_render`` (the same at the top, passes)
   * - DR-5
     - With checkerboard bumps at 50 um (each rail's bumps 70 um apart) the
       top alone drops about 3 to 4% at 2.5 W/mm2, above the whole 2.4% at
       virus power.
     - Serious
     - Each rail's bumps on its own 50 um grid, offset 25 um from the other
       rail's. The split is 1.9% at the top and 0.5% in the tile, and M8 and
       M9 are wide power-only straps (specification, section 10).
     - ``signoff run`` ir of the tile (passes at 0.35% against 0.5%, run
       record tile-signoff-2). The top's sign-off drop passes at 0.42%
       against 1.9% without the tiles' power (top-signoff-1), and at 0.60%
       with it. ``make ir-instances`` (the top's drop at each tile's pins
       plus the tile's own map) gives at most 1.16% at 1.25 times the virus
       power against 3% (run record hier-ir-1)
   * - DR-6
     - The lane-count rule could halve the fill rate. A four-lane tile of
       43,000 cells is nearer the 38,000 estimate with three lanes, but three
       lanes take a quad in two cycles, giving 22.4 Gpixel/s against 44.8.
     - Serious
     - Three lanes are never used. The rule that followed was itself replaced
       by the lane count fixed at 4 (IR2-6).
     - The first synthesis run record (tile-synth-1), with cells by unit:
       41,189 cells, four lanes
   * - DR-7
     - With tile {qy[0], qx[1:0]}, a row beat puts two quads in each of four
       tiles and takes two cycles, so 16 quads take 4 cycles, and a column
       beat breaks the 8-cycle bound.
     - Serious
     - Tile {qx[2] ^ qy[0], qx[1:0]}, which spreads any eight consecutive
       quads of a row and any 4x2 block over all eight tiles. The latency
       bound is defined for a quad that waits behind no other
       (specification, sections 2 and 6).
     - ``top:conflicts`` (row, 4x2 block, column and one-tile beats, with the
       rate of each, passes at 1, 1, 4 and 8 cycles a beat),
       ``top:latency`` (passes, 7 cycles)
   * - DR-8
     - The power virus and the latency figures cannot come from one run, and
       the first virus did not overflow. Alternating coverage on repeats
       empties entries, so repeats allocate, and full FIFOs add their depth
       to the latency.
     - Serious
     - The workload merges first touches of records preloaded with four
       entries, coverage alternating 0x55 and 0xAA, FIFOs primed full, cache
       at 10 cycles, and prints only the fill rate. A separate run prints the
       latencies. The specification (section 3.3) states why the write-back
       queue cannot also run full.
     - ``top:workload`` (passes, 44.818 Gpixel/s), ``top:latency`` (passes,
       7 and 5 cycles) against the locked goals, and ``tile:workload``
       (passes, 5.602), ``tile:latency`` (passes, 3 and 5)
   * - DR-9
     - Pitch 480 and enable 1 are set, then a render reset alone clears the
       render copy to pitch 0 while the registers still read 480, so every
       quad is dropped.
     - Moderate
     - The render side requests an update as it leaves reset, and the fabric
       side sends one as it leaves its own.
     - ``top:reset_fabric`` (traffic resumes with the register values,
       passes), ``top:reset_render`` (the same, passes)
   * - DR-10
     - With an asynchronously asserted reset and a registered ready, a beat
       handshakes on the edge that resets the input register and is lost.
     - Moderate
     - Synchronous assertion through the synchroniser and handshakes gated by
       every reset stage. The AHB response during each reset alone is stated
       (interface description, sections 6 and 8).
     - ``tile:reset_render`` (passes), ``top:reset_fabric`` (passes),
       ``top:reset_render`` (passes), every
       handshake checked around the reset edges. The four-state runs
       ``make xcheck-tile`` and ``make xcheck-top`` (pass, no control output
       unknown after reset)
   * - DR-11
     - 17,000 scan flops of 0.3645 um2 take 79% of the 7,800 um2 first
       planned for a tile.
     - Moderate
     - Start from about 9,300 um2 of cells, a 14,500 um2 core and a die of
       about 1,090 x 136 um, and take the real figures from the first
       synthesis (specification, section 8).
     - The first synthesis and placement run records of the tile
       (tile-synth-1, tile-place-1) and the top's floorplan record
       (top-floorplan-1). The tile now places at 70% in a core of 127.87 x
       108.00 um (run record tile-signoff-2)
   * - DR-12
     - ``px_ready`` and the cache valids toggle with their flops during scan
       shift at 100 MHz, so neighbours that are not shifting see random
       transfers.
     - Moderate
     - ``scan_mode`` holds ``px_ready``, ``qd_ready``, ``sc_rd_valid`` and
       ``sc_wr_valid`` low.
     - The scan shift simulations ``make scan-flush-tile`` (passes, 36
       chains up to 427 flops) and ``make scan-flush-top`` (passes, 310
       chains), which check that the handshakes stay low
   * - IR2-1
     - Enable 1, P = 240, and a stalled cache keeps quads in the FIFOs. A
       fabric reset alone clears the registers, the update loads pitch 0,
       and the queued quads are dropped or written to wrong addresses. A
       software reprogram meets the same fault, and no register showed idle.
     - Serious
     - The tile reports ``ev_idle``. On an update with a new pitch the render
       side sets the enable to 0 at once and loads the pitch only when the
       distributor, FIFOs and tiles are empty. STATUS shows idle
       (specification, section 4.4).
     - ``top:enable_pitch`` (passes), ``top:reset_fabric`` (passes)
   * - IR2-2
     - An AHB access in the two cycles after ``fabric_rst_n`` rises, with
       ``ahb_hready`` high from another slave, is not sampled while the slave
       is still in reset, and completes with OKAY from the idle
       ``ahb_hreadyout``. The write is lost, and a bench whose only slave
       drives ``ahb_hready`` would not see it.
     - Serious
     - The address phase is sampled into flops that no reset clears, and
       ``ahb_hreadyout`` is held low in that access's data phase until the
       reset ends, when the access is performed.
     - ``top:reset_fabric`` (access during the fabric reset, with
       ``ahb_hready`` driven as if by another slave, passes),
       ``make xcheck-top`` (passes, with bus transfers around each reset)
   * - IR2-3
     - After a render reset alone the render-side enable is 0 until the
       update has crossed both ways, while pixel export offers beats. Accept
       and discard loses about 80 quads, and a stall hangs export when
       software disables the block. The plan chose neither.
     - Moderate
     - ``px_ready`` is low while the render-side enable is 0, including after
       a render reset until the update arrives. Pixel export must not depend
       on progress while the block is disabled (interface description,
       sections 3 and 10).
     - ``top:enable_pitch`` (passes), ``top:reset_render`` (passes)
   * - IR2-4
     - P = 240 and software writes enable 1. A fabric reset clears the
       registers that drive the held bus while the render side captures it,
       so the render side can load enable 1 with a mixed pitch (112). A
       structural crossing check passes and zero-delay simulation never shows
       the mixed word.
     - Serious
     - The bus comes from a transfer register that the fabric reset does not
       clear and that loads only while no handshake is in flight. The
       fabric-side handshake runs through the fabric reset. The snapshot
       registers are likewise kept through the render reset.
     - ``top:reset_fabric`` (fabric reset while an update crosses, checking
       that only written pitches are applied, passes), ``make xcheck-top``
       (passes, the registers that no reset clears get their value in the
       joint reset)
   * - IR2-5
     - The tile gated its handshakes with ``rst_sync_n`` alone and reset its
       logic from a registered copy, so ``qd_ready`` opened one cycle early
       and a quad was lost. ``px_ready`` gated only by the synchroniser would
       take up to 16 beats (128 quads) during the hold and lose them.
     - Serious
     - Each handshake is gated by the incoming reset and by every later stage
       used by the logic behind it, the 16-cycle hold included, so gates
       close first and open last (specification, section 5.2).
     - ``tile:reset_render`` (handshakes around the edges, one-cycle pulse,
       passes), ``top:reset_render`` (``px_valid`` held high through the
       hold, passes)
   * - IR2-6
     - The lane-count rule of the plan picks two lanes if a four-lane tile
       synthesises at 50,000 cells, well below the ceiling of 76,000. The
       block then writes 8 x 2 x 1.40 = 22.4 Gpixel/s and can never meet the
       goal of 44.8.
     - Serious
     - The lane count is fixed at 4, rule replaced. A four-lane tile must fit
       the ceiling of 76,000 cells, and the size estimate is corrected, not
       met by changing lanes (specification, section 7).
     - The first synthesis run record (tile-synth-1): 41,189 cells against
       the ceiling of 76,000, with four lanes. The build of run record
       tile-signoff-2 synthesizes 41,674
   * - CB-1
     - Setup at the tiles' cache outputs. At 350 ps, ``sc_wr_addr`` missed by
       41 ps at routing with the tiles clocked 37 ps late. The derivation of
       the 410 ps output budget from additive terms (320 + 25 + 40 + 20)
       left 5 ps, and read against the trial it left -1 ps, because the
       trials' output misses included an output-only term (hold cells).
     - Serious
     - The cache budgets are derived from the top's trials instead of from
       additive terms (specification, section 13): 380 ps in and 410 ps out,
       30 and 60 ps beyond the trials' misses, with the tiles clocked about
       20 ps late.
     - Record top-band-1 (trial D: the flow's own setup met at every stage
       after the tree, flat timing passes at every mode and corner, a
       timing-only sign-off meets setup by 21.7 ps), and the top's whole run
       in ``make signoff``
   * - CB-2
     - Hold at the top's cache outputs is not met by construction. The
       specification gave only maximum budgets for the cache ports, and the
       buffer at the tile clock pin gives about 8 ps at FF, not 20. An
       output more than 8 ps short at FF keeps a repair cell, which costs
       about 25 ps of setup at SS. The same 8 ps comes off hold at the tile
       inputs fed by top registers (``qd_``, ``cfg_pitch``).
     - Moderate
     - The tile's hold budgets (inputs taken 30 ps early, outputs held 30 ps
       late, from the tile's mean arrival) are now stated in section 13,
       with the 8 ps that the clock-pin buffer takes from them at FF. Hold
       at the cache outputs is met by the tile's margin, the clock-pin
       buffer and repair cells, 265 of them in trial D against 550 without
       the buffer. The cells' setup cost is inside the 21.7 ps that D met.
     - Record top-band-1 (hold cells by endpoint group), flat timing (hold
       +7.4 ps at FF in trial D), and the top's whole run in ``make
       signoff``
   * - CB-3
     - Section 8.4 said the cache budgets stayed at 350 ps with 30 ps for
       buffer, wire and skew, which section 13 contradicts, cited a hold
       margin that section 13 did not state, and said the buffer only helps
       hold, ignoring the clock-pin buffer.
     - Moderate
     - Section 8.4 now refers to section 13, which states the setup and hold
       budgets and the net effect of both buffers.
     - Specification, sections 8.4 and 13
   * - CB-4
     - The tile step (141.696 um, 52.48 times 2.7 um) puts the band's M5
       straps at a different place under each tile, 0 to 1.728 um from their
       place under tile 0, so the straps' union covers about 44% of the M5
       columns under some tile. Where a strap lies over an M5 pin's column,
       the straight run from port through buffer to pin is blocked.
     - Moderate
     - None in the floorplan. Every such net takes a jog of about one strap
       width, and the router completes every cache net with no violation.
       A step on a 10.8 um grid (140.40 um) would align the straps but leave
       9.07 um channels and moves the outline again.
     - Record top-band-1 (router violations 0 in every trial), and the
       routing and DRC checks of the top's whole run
   * - CB-5
     - The band may hold no M6 strap of one rail. With VSS's M6 straps at
       4.86 + 5.4n um, the band's VSS M5 straps would be 4.32 um stubs fed
       only along the rails from the channels, up to 65.7 um away.
     - Moderate
     - The case does not arise: the top's M6 straps of VDD and VSS stand
       0.513 and 0.897 um above the core's south edge, both inside the
       band's rows, and the specification now states their offsets
       (section 10). The routed top has both straps across the whole band.
     - The grid and IR checks of the top's whole run in ``make signoff``,
       and ``make ir-maps`` for the band's cells
   * - CP-1
     - A tile whose clock-pin buffer already lands late is moved further
       from its offset. The tree step adds a second buffer in series
       whenever one buffer misses the target by more than 3 ps, and keeps
       the pair even where it lies farther from the target than one buffer,
       against section 11.1 (the offset that comes nearest the target). The
       ECO swaps cells only, so a tile that is late with the fastest cell
       stays late. In a trial build of the present top flow, tile 7 read
       33.6 ps with one ``BUFx12f`` and 42.3 ps with two, against the 26 ps
       aimed at, and kept two. After routing every tile took ``BUFx12f``,
       the fastest cell, and read 15.5 to 41.2 ps against 14 ps. Less the
       view's 8 ps, tile 7 stands near +33 ps at FF against +6 +/- 4 ps,
       and the spread is 25.7 ps against 8 ps. Its cache inputs then ask
       33 + 18 = 51 ps of hold margin against 28 ps (section 13), and at
       least 488 of the top's hold cells drive tile 7's cache pins, 443 of
       them already at the tree stage, where the top should pad none.
     - Serious
     - The tree step adds a second buffer only where the best single
       buffer leaves the tile early, leaves the pin unbuffered where that
       comes nearer the target, and takes a feed net from up to 150 um for
       a pin that lands late even unbuffered (section 11.1). Not done: the
       ECO still chooses the cell only, and no stage stops when a tile's
       estimate stays outside the tolerance.
     - ``make clock-arrival`` (fails outside the plan's table, in ``make
       signoff``) and ``make hold-cells`` on the top. In trial M of record
       hold-budget-1, tile 7, late with one buffer on its own net, took a
       net 137 um off and read +6.7 ps at FF, and the top held no hold cell
       on a tile port; tile 6 read +11.7 ps, since routing put it 8 ps
       later than the tree's estimate, beyond the ECO's cells. Since trial
       R2 the tree chooses chains of mixed cells at both corners and the
       ECO chooses their cells on sign-off's extraction: every tile read
       +3.8 to +9.3 ps at FF (record hold-budget-1, section 3.4).
       Fixed; judged by the top's sign-off of commit e777c4d (record
       top-signoff-11)
   * - CP-2
     - Setup of ``sc_wr_ready`` at SS at the low end of the plan's
       tolerance. The tile's 380 ps input budget leaves the top 60 ps beyond
       its own 320 ps. The tile's constraints spend it on the band's buffer
       (25 ps at SS) and the top's derates (40 ps), less the tile's
       lateness, which they and section 13 give as about 20 ps. Section
       11.1 now plans +10 +/- 12 ps at SS, so the input needs
       25 + 40 - O <= 60, that is O >= +5 ps. At -2 ps it asks 67 ps and
       misses by 7 ps, and at the FF low end (+2 ps, about +3 ps at SS
       through the tree) by about 2 ps. At the target it keeps 5 ps, not
       the 15 ps that the constraints leave. The outputs need
       25 + 40 + O <= 90, which the plan's upper end of +22 ps meets.
     - Moderate
     - Section 13 and the tile's constraints are stated at the plan's
       offsets. The SS tolerance's low end is raised to +5 ps, with the FF
       low end to match, or the tile takes its cache inputs at 387 ps.
     - ``make clock-arrival`` with the corrected bounds, and ``make
       flat-timing`` setup at SS on the tile with the smallest offset. The
       bounds were not changed. The top's sign-off timing of trial G met
       setup with tile offsets at SS down to -21.6 ps (``sc_wr_ready[0]``
       into tile 0 by +17.7 ps), so the sum above counts more than the
       top's timing does; that of trial M met it by +22.1 ps. Fixed:
       section 13 restates the sum with the terms measured in flat timing
       at SS on release 1.1's layouts (record boundary-groups-1): the top
       spends 51.6 ps of the 60 at tile 7 (offset +1.3 ps) and 49.4 ps at
       tile 0 (+4.2 ps), so an input needs an offset of at least -6.4 ps,
       and the plan's low end of -2 ps keeps 4.4 ps. The outputs were
       not measured this way
   * - CP-3
     - The input skid registers are hung 25 ps ahead of the mean at FF
       (section 11.2). The lead comes from tree stages left out, so it grows
       with the tree's delay, 625 ps at SS (record top-signoff-8) against
       about 350 ps at FF (section 11.2). At SS it is therefore about
       25 x 625 / 350 = 45 ps. Sign-off's clocks check, as its help gives
       it for ASAP7, holds registers on port paths within 5% of the period
       (35.7 ps) or 30 ps of the mean at every corner, and the top's
       configuration lists no register
       under ``[[timing.offset]]``. Section 11.2 gives no offset at SS and
       no tolerance, and nothing measures the two groups after routing,
       where only the tile pins are sized again.
     - Moderate
     - Section 11.2 states the skid and beat registers' offsets at both
       corners with a tolerance. The skid registers are listed under
       ``[[timing.offset]]`` with the reason, or their lead at FF is held
       to about 19 ps, so that SS stays within 35.7 ps. ``make
       clock-arrival`` measures both groups as it does the tiles.
     - ``signoff run --only clocks`` on the top, in its own output folder,
       and ``make clock-arrival`` with the two groups added. Fixed:
       section 11.2 states both groups' offsets at FF and SS with
       tolerances taken from the slacks that a move of each group eats;
       the skid registers are listed as clocked apart with the measured
       lead; ``make clock-arrival`` measures both groups, prints those
       slacks and fails outside the table, and its case ``arrival subset``
       sees it refuse. On release 1.1's layouts the skid registers read
       -30.8 ps at FF and -40.1 ps at SS, the beat registers -16.9 and
       -16.6 ps (record boundary-groups-1). Sign-off's clocks check passed
       in the release run of both levels (record release-2), with the
       beat registers within 18.8 ps of the port registers' mean at FF;
       it was not run again on its own
   * - CP-4
     - Section 13 sets the tile's hold margin so that the tile pads every
       path across its edge and the top pads none, but no figure or check
       says when that holds. ``make hold-cells`` counts the top's cells on
       tile inputs and passes at any count. At the tolerance's ends the
       derivation leaves nothing over: an input at +10 ps needs
       10 + 18 = 28 ps, the whole margin, and an output at +2 ps needs
       29 - 2 = 27 ps, where section 13 says both come to 28.
     - Moderate
     - Section 13 states the count of the top's hold cells allowed on tile
       ports, none, and ``make hold-cells`` fails above it, with a case
       that it refuses such a layout.
     - ``make hold-cells`` with that bound, in ``make signoff``. Fixed:
       section 13 allows none, ``make hold-cells`` fails above it, and
       ``make hold-cells-cases`` sees it refuse a layout with one such cell.
       On the top of top-signoff-11 it counts 0 (run of the script on that
       layout, after the sign-off run). The derivation still leaves no room
       at the tolerance's ends; the check, not the sum, now says when the
       plan holds
   * - CP-5
     - The top repairs hold at the tree stage. The top's settings say hold
       is repaired once, in the ECO on the extracted wires, because repair
       on estimated wires padded paths that met once routed. The tree stage
       still runs hold repair at every level with ``cts_hold_margin``
       (10 ps at the top), on wires estimated from the placement, which put
       the tiles 4 to 20 ps off the routed wires (section 11.1). The trial
       of CP-1 inserted 2,193 hold cells at that stage, 443 of them on
       tile 7's cache inputs, and no later stage removes them.
     - Moderate
     - The top skips hold repair at the tree stage, as it does at global
       route, or the settings and section 11.1 state that it runs and
       why.
     - ``make hold-cells`` on the top's tree-stage and final DEFs, and the
       flow's own hold figures in the run table. Fixed: the top runs no
       hold repair at the tree or the global route, and repairs hold once
       in its ECO (specification, section 13); the setup repair of those
       stages still pads the paths whose hold its own changes break (39
       and 27 cells in trial M)
   * - CP-6
     - The tile's shift constraints keep a hold margin of 30 ps on every
       port, with a comment that calls it the functional mode's margin,
       which section 13 and the functional constraints now set at 28 ps.
       Shift times the same cache and scan paths, so the tile's repair pads
       them for 30 ps, and the 28 ps of section 13 does not take effect.
     - Minor
     - Both modes take the margin from one value, or section 13 states the
       shift margin and why it differs.
     - ``make hold-cells`` on the tile (port groups) after the change. The
       sign-off sdc check does not compare the modes. Fixed: the shift
       constraints take 28 ps, and section 13 says so. The layout reads
       only the functional constraints (``flow/idw_tile/setup.tcl`` and
       the stage stamps name no shift file), so the 30 ps had padded no
       path; it had made the shift check 2 ps stricter than the repair.
       The tile's hold cells are unchanged, as is its layout; judged by
       the tile's whole sign-off run after the change (record
       release-3)
   * - CP-7
     - Section 12 says that each domain's flops are cut into columns of
       whole clock leaves. The script that stitches the chains again after
       the tree cuts columns of equal flop count from the leaves in their
       order from west to east, so a leaf is split at each column edge. Hold is not affected, because the links
       inside a split leaf still share their clock path.
     - Minor
     - Section 12 says that a leaf can be split at a column edge to keep
       the chains balanced.
     - The scan shift simulations ``make scan-flush-tile`` and ``make
       scan-flush-top`` (chain lengths). Fixed in the text of section 12
   * - CP-8
     - The plan's SS row (+10 +/- 12 ps, spread 16 ps) was taken to follow
       from the FF row through the tree. Measured, it does not: a tile
       whose clock passes more wire and fewer cells of the tree, as at the
       row's ends, or fewer buffers at its pin, stands up to 20 ps earlier
       against the others at SS than at FF. The builds of record
       hold-budget-1 read SS spreads of 20 to 37 ps with FF spreads of 5 to
       9 ps, so ``make clock-arrival`` fails at SS whatever the FF balance.
       Found by running the check on the trials, not by the review.
     - Moderate
     - Each tile pin is chosen by its estimated offsets at both corners,
       with the tile's insertion read from its views at the pin's slew
       and the ECO timed on sign-off's extraction (specification, section
       11.1). Trial R2 read SS offsets of +1.3 to +14.9 ps, a spread of
       13.6 ps, against 36.8 ps for release 1.1's first layout.
     - ``make clock-arrival`` at SS and ``make flat-timing`` at SS. Fixed;
       judged by the top's sign-off of commit e777c4d (record
       top-signoff-11)
