======================================================
ir-hotspots-2: the tile's hot spots, trials and result
======================================================

Record ir-hotspots-1 found, by the specification's rule (section 10), a hot
spot over each tile's input stage on its north edge and single clock leaf
buffers in every instance's map, in the layouts of commit ce8bab2, and the
same spots stand in those of commit 0734c1f. This record reads the cause,
compares the trials that answered it, and gives the maps of the layouts
that ``make signoff`` built and signed off on commit 8a1ddd7 (records
tile-signoff-9 and top-signoff-8).

1 Cause
=======

The tile's own drop map of tile-signoff-8 (the layout of commit 0734c1f)
was read row by row and cell by cell from that run's drop analysis.

- North edge. Of the 109 cells whose worst VDD pin dropped 1.75 mV or more
  (half of the tile's share, the rule's second test), 105 stood in the top
  ten rows (VDD rails at y = 105.6 to 107.7 um), over the input stage and
  the hold buffers on the paths from the north pins. The tile's M6 pairs
  stood at a pitch of 5.4 um from 0.513 um above the core's south edge, so
  the last pair lay 3.4 um below the north edge (0.37 um at the south edge),
  and those rows reached M6 only through the M5 straps. The mean drop of a
  row rose from 0.37 mV at y = 99 um to 0.89 mV at y = 107 um.
- Clock leaves. The other four were leaf buffers of the tree (BUFx12 and
  BUFx8), whose currents are among the largest of any cell (up to 26 uW).
  Each draws through the rails to the via stacks under the nearest M5 straps
  of its net, and they stood 0.7 to 1.3 um from the nearest VDD strap of the
  2.7 um pitch.

2 Trials
========

Each trial rebuilt the tile from its floorplan in a checkout of its own,
and ``signoff run signoff/idw_tile.toml --only ir`` judged its drop at the
workload's power. The figures are the tile's own drop, in mV at the virus
power, with the hot line of the rule at 1.75 mV (0.25% of 0.70 V). Cells
over the line count each cell's worst pin once, fillers and decaps
included. Worst, median and cells were read with ``scripts/ir_cells.py``
from each run's ``ir`` folder, and the tracks with
``scripts/strap_tracks.py`` from each final DEF (section 3).

=======  ==============================  ===========  ===========  ============  ============
Trial    Change                          VDD worst    VSS worst    Cells over    M5 and M6
                                         (median)     (median)     1.75 mV       tracks lost
=======  ==============================  ===========  ===========  ============  ============
before   layout of commit 0734c1f        1.97 (0.47)  2.01 (0.43)  109 and 91    468 and 265
A        21 M6 pairs                     1.95 (0.45)  1.92 (0.41)  20 and 5      468 and 278
B        A, clock cells under the pairs  1.81 (0.45)  1.64 (0.42)  9 and 0       468 and 278
C        B, M5 straps 0.216 um wide      1.36 (0.34)  1.12 (0.30)  0 and 0       660 and 278
=======  ==============================  ===========  ===========  ============  ============

Trial A gave the north rows their own M6 pair: the hot cells there were
gone, and the clock leaves became the worst points. Trial B moved every
clock buffer and gate (1,180 cells, 0.81 um on average, 6 left where they
were for want of a free site) under the centre of a pair, where the rail
meets its via stack beside the cell. It cleared every VSS point and left 9
VDD cells over the line, all on one rail segment at the south edge (tile x
33.0 to 34.3 um, y 3.5 um): a gated leaf buffer of lane 1 (19.6 uW),
already under its pair, with cache-port input buffers, hold buffers and
return flops on the same rail. The via stack under the pair carries the
leaf's current, and its cut count is set by the 0.12 um strap: 3 V2, 2 V3
and 2 V4 cuts. Trial C widened the tile's M5 straps to 0.216 um, the next
width of M5's width table, which gives 6 V2 and 4 V3 cuts and a wide V4
cut a stack, and 4 V5 cuts under each M6 strap against 2. It cleared every
cell, and the tile's DRC deck passed on it.

Each trial was then judged at global route and by timing, as the
specification asks. Global route left 12 to 13 edges over their adjusted
capacity, all with free tracks, in every trial as before, and detailed
routing ended with no violation.

=====================================  ==========  ==========  ==========
Slack, ps (SS setup, FF hold)          before      B           C
=====================================  ==========  ==========  ==========
Tile setup, hold                       +31.4, 9.1  +29.1, 8.6  +16.3, 7.2
Top setup, hold (tile's views)         +10.2, 3.4  +32.5, 6.0  +9.9, 8.5
Flat setup at SS                       +0.67       +19.75      -12.81
Flat hold at FF                        +6.97       +8.96       -0.38
=====================================  ==========  ==========  ==========

The figures of B and C come from ``signoff run --only slack`` at both
levels in the trial checkouts and ``make flat-timing`` on those runs'
extractions; those of B equal the whole runs of tile-signoff-9 and
top-signoff-8, whose layouts are the same files. Trial C missed flat
timing on 110 cache-input paths into the tiles (worst sc_rt_data[3115] to
u_tile6, -12.81 ps), where the top's two hold buffers and the tile's seven
stand on the same path, and on one hold path to scan_out[289] (-0.38 ps).
Its tile gave up 13 ps of setup with 192 fewer free M5 tracks. Trial C
was therefore not kept, and trial B is the change of commit 8a1ddd7.

3 Tracks given up
=================

A track is counted as given up when a wire of minimum width on it would
stand closer to a supply strap than the layer's spacing for wide shapes
(72 nm on M5 and M6). The counts come from the final DEFs, by
``python3 scripts/strap_tracks.py --def final.def --layer M5 X 0.024 0.072
--layer M6 Y 0.032 0.072``.

=====  ===========  ======  ====  ====
Layer  Tracks       before  B     C
=====  ===========  ======  ====  ====
M5     2,736 (x)    468     468   660
M6     1,704 (y)    265     278   278
=====  ===========  ======  ====  ====

The kept change gives up 13 M6 tracks (0.8% of them), and the fixed clock
cells take no track.

4 Worst drop of every instance
==============================

Before is the layout of commit 0734c1f (tile-signoff-8 and top-signoff-7),
after the layout of commit 8a1ddd7 (tile-signoff-9 and top-signoff-8). Each
figure is the worst point of the instance's map, the top's drop at its
node plus the tile's own map, in mV at the workload's power and in percent
of 0.70 V at 1.25 times it, against 3% per rail. Spots counts the hot spots
of the map by the rule. The figures come from ``make ir-maps`` inside each
make signoff.

========  ====  =========  ========  ==============  =============  ============  ===========
Instance  Rail  mV before  mV after  % 1.25x before  % 1.25x after  Spots before  Spots after
========  ====  =========  ========  ==============  =============  ============  ===========
u_tile0   VDD   4.26       4.10      0.76            0.73           7             1
u_tile1   VDD   4.24       4.09      0.76            0.73           7             1
u_tile2   VDD   4.29       4.13      0.77            0.74           7             1
u_tile3   VDD   4.25       4.09      0.76            0.73           7             1
u_tile4   VDD   4.25       4.10      0.76            0.73           7             1
u_tile5   VDD   4.15       4.00      0.74            0.71           7             1
u_tile6   VDD   4.15       3.99      0.74            0.71           6             1
u_tile7   VDD   4.37       4.21      0.78            0.75           7             1
biak_idw  VDD   1.52       1.79      0.27            0.32           0             0
u_tile0   VSS   4.85       4.49      0.87            0.80           3             0
u_tile1   VSS   4.24       3.87      0.76            0.69           4             0
u_tile2   VSS   4.23       3.87      0.76            0.69           4             0
u_tile3   VSS   4.29       3.93      0.77            0.70           4             0
u_tile4   VSS   4.35       3.99      0.78            0.71           4             0
u_tile5   VSS   4.40       4.04      0.79            0.72           4             0
u_tile6   VSS   4.34       3.98      0.78            0.71           3             0
u_tile7   VSS   4.35       3.99      0.78            0.71           4             0
biak_idw  VSS   2.85       2.88      0.51            0.52           0             0
========  ====  =========  ========  ==============  =============  ============  ===========

The table of ``make ir-maps`` for the layouts after the change follows, with
the worst point of each instance and rail in the top's coordinates and its
distance to the centre of the nearest bump of the rail.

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

The drop of every instance fell on both rails, by 0.15 to 0.16 mV on VDD
and 0.36 to 0.37 mV on VSS, all from the tile's own part (1.97 to 1.81 mV
on VDD, 2.01 to 1.64 mV on VSS); the top's drop at each node moved by 0.01
mV at most. u_tile0 stays the worst instance on VSS (0.80% at 1.25 times
the power) and u_tile7 on VDD (0.75%), for the reasons that the table of
``make ir-maps`` gives: u_tile0 has the fewest VSS bumps within one tile
width of its node (6 against 8 to 11), and u_tile7's node sees the most of
the top's VDD drop. The top's own cells read 1.79 mV on VDD against 1.52,
in the rebuilt top, far below their hot line of 6.65 mV. The maps of the
signed-off layouts are committed in ``doc/images/ir`` (``make images-ir``).

5 The spot that stays
=====================

By the rule, one spot stays in each instance's VDD map and none on VSS or
in the top's own cells: 8 cells on one VDD rail segment at the tile's
south edge, tile x 33.0 to 34.3 um at y 3.5 um (top x 34.3 to 35.6 um, y
7.8 um in u_tile0), at 1.80 mV of the tile's own drop against the line of
1.75 mV (0.26% against 0.25%). Under it stand the gated leaf buffer
``clkbuf_leaf_0_g_lane_1__u_lane__02990_`` (BUFx8, 19.6 uW), already
centred under its strap pair, three cache-port input buffers, a hold buffer
and three cells of lane 1. Its current meets the via stack of a 0.12 um M5
strap, and the change that cleared it (trial C) failed flat timing, so it
stands open. Each instance stays at or under 0.75% on VDD at 1.25 times the
power, against 3%.

6 Slack at both levels after re-signing
=======================================

============================  ===============  ===============
Figure                        before           after
============================  ===============  ===============
Tile setup at SS, hold at FF  +31.4, +9.1 ps   +29.1, +8.6 ps
Top setup at SS, hold at FF   +10.2, +3.4 ps   +32.5, +6.0 ps
Flat setup at SS, hold at FF  +0.67, +6.97 ps  +19.75, +8.96 ps
============================  ===============  ===============

Before is tile-signoff-8, top-signoff-7 and final-timing-1; after is
tile-signoff-9, top-signoff-8 and final-timing-2. Both levels say SIGNOFF
PASS after the change.

7 Not checked
=============

- The top's analysis loads each tile at one node, so an instance's map is
  the tile's map raised by one number, and it does not show how the top's
  drop varies under the tile.
- The trials were judged on the tile's own drop, each in one ``--only ir``
  run, and the top's drop at the nodes was read only for the kept change.
- Trial C's top and flat figures come from a top rebuilt on that tile. A
  change of the cache ports' budgets that would let both levels stop
  padding the same cache-input paths was not tried.
- Padding around the clock cells, which would keep other cells off their
  rail segments, was not tried.
