==============================================================
hold-budget-1: hold cells by cause, the clock plan and trials
==============================================================

Release 1.0 placed about one cell in ten as a hold cell. This record counts
them by endpoint group on the 1.0 layouts, gives the plan for the clock at
the tile boundary (specification, sections 11.1, 11.2 and 13), the trials
that removed each group at its cause, and the figures of the layouts that
``make signoff`` built for release 1.1 (records tile-signoff-11 and -12,
top-signoff-10 and -11).

1 Baseline
==========

The 1.0 layouts were rebuilt from commit 237ba7d in an empty build folder.
The tile's final DEF holds the same 5,063 hold cells as tile-signoff-9.
``make hold-cells`` (``scripts/hold_cells.py``) traces each hold cell
forward through other hold cells and port buffers to the pins that its
chain drives, and back to the pin or port that starts it. The groups of
both levels are given in the next table.

===================================  ======  ======================================  ======
Tile group                           1.0     Top group                               1.0
===================================  ======  ======================================  ======
Cache inputs                         2,585   Pixel-export inputs (skid registers)    1,850
Cache outputs                        641     Distributor registers                   1,212
Quad inputs                          480     Scan links                              436
Internal paths                       473     Tile cache inputs (from the ports)      288
Scan links between leaves            440     Snapshot registers                      299
Scan inputs                          224     Feed registers (FIFOs, trunk)           250
Scan outputs                         79      Scan inputs                             48
Configuration inputs                 70      Output ports                            26
Event outputs                        33      AHB slave                               28
Clock-gate test enables              20      Tile outputs                            10
Scan links within a leaf             18      Others                                  44
All                                  5,063   All                                     4,491
===================================  ======  ======================================  ======

The issue's figure of about 4,900 for the top counted netlist lines that
name a hold buffer (top-signoff-8), and the script counts 4,491 cells; the
goals below are taken against both. At the top another 4,722 cells have a
delay-cell master (``HB1xp67``), which the repair uses as small buffers
(1,912 slew and 1,512 setup buffers, 979 input and 318 output port
buffers). They are not hold cells and are not counted as such.

Three causes stand out. The tile pads 4,112 cells on its ports against the
fixed margin of 30 ps with buffers of about 10 ps each at FF. The tile's
links between clock leaves take 440. At the top, the pixel-export inputs
and the distributor's beat registers that they reach through one gate take
3,062. Their registers sit behind clock gates 11 to 16 ps after the mean at
FF, and the timer derates the whole clock path of a register against a
port's reference register with no common part removed, some 10% of 350 ps.

Placed cells, cell area and workload power of release 1.0 are those of
tile-signoff-9 and top-signoff-8.

=============================  ===========  ===========  =============
Figure, release 1.0            Tile         Top (own)    Block
=============================  ===========  ===========  =============
Placed cells                   52,557       44,932       465,388
Hold cells                     5,063        4,491        44,995
Cell area                      9,906.9 um2  6,364.8 um2  85,620 um2
Workload power                 36.58 mW     \-           320.63 mW
=============================  ===========  ===========  =============

Placed cells and cell area are from ``make hold-cells`` (taps, fillers and
decaps left out, the tiles' macro area left out at the top). The block's
power is the top run's workload figure, which counts the tiles.

2 Plan
======

The plan is written in the specification before the layouts below were
built. Each tile's offset, the mean arrival at its registers less the mean
of the band's registers in flat timing, is held at +6 +/- 4 ps at FF with
a spread of 8 ps, and +10 +/- 12 ps at SS with a spread of 16 ps. The top's
tree sizes one or two buffers at each tile clock pin, cell and feeding net,
against that target after the tree is built and again on the extracted
wires in the ECO. The tile's port hold margin follows from the offsets
(28 ps, section 13), so that the tile pads every path across its edge. The
input skid and beat registers' clock gates are hung higher up the tree,
25 and 10 ps ahead of the mean. ``make clock-arrival`` checks the offsets
from both sign-off extractions inside ``make signoff``.

3 Trials
========

Each trial built a level from its floorplan in a build folder of its own.
Slack figures are the flow's own at the finish (setup at SS, hold at FF).

3.1 Tile
--------

The tile trials compare as follows.

===============================  ==========  ==========  ==========  ==========
Figure                           1.0         A           B           C
===============================  ==========  ==========  ==========  ==========
Port hold margin                 30 ps       24 ps       28 ps       28 ps
Delay cells for hold             no          yes         yes         yes
Leaves by arrival                no          yes         yes         yes
ECO on the extraction            no          no          no          yes
Hold cells                       5,063       2,030       2,150       2,186
Of them on ports                 4,112       1,571       1,655       1,685
Scan links between leaves        440         231         235         251
Setup WNS, hold WNS (flow)       0, +9.2     0, +5.3     0, +8.4     0, +9.6
Cell area                        9,907 um2   9,683 um2   9,692 um2   9,719 um2
===============================  ==========  ==========  ==========  ==========

The delay cells do most of it: a port path that asked about 50 ps at FF
took five ``BUFx2`` and now takes two ``HB3xp67``. A margin of 24 ps (A)
left the top to pad the tiles' outputs (top trial A: 2,214 cells), so the
margin was derived from the plan's offsets instead (B and C). Ordering the
leaves by arrival removed about half of the links between leaves. The rest
meet the flop's clock to output within the derates on the leaves' own
uncommon paths and the flow's hold margin, and were not taken further.
C is the release layout: ``make signoff`` rebuilt the same final DEF byte
for byte.

3.2 Top
-------

Every top trial ran on the tile of its column's tile trial.

===============================  ==========  ==========  ==========  ==========  ==========
Figure                           1.0         A           B           C           D
===============================  ==========  ==========  ==========  ==========  ==========
Tile                             1.0         A           A           C           C
Gates moved                      no          straight    straight    buffered    buffered
Skid, beat offset (flow, FF)     +13, +15    -8, -3      -8, -3      -25, -10    -25, -10
Tile pins sized                  no          tree        tree        tree, ECO   tree, ECO
Hold repair at global route      yes         yes         yes         yes         no
Hold cells                       4,491       4,270       3,878       6,090       4,312
Pixel-export inputs              1,850       1,077       1,280       1,432       1,413
Distributor registers            1,212       547         1,204       2,199       1,361
Tile cache inputs                288         21          139         1,351       792
Tile outputs                     10          2,214       683         0           0
Setup WNS (flow)                 0.0         -7.6 ps     0.0         -0.4 ps     0.0
Hold WNS (flow)                  +6.7 ps     +7.1 ps     +7.2 ps     +9.7 ps     +9.9 ps
===============================  ==========  ==========  ==========  ==========  ==========

A hung the tile pins from the estimate at the tree's stage with a target
of +12 ps. The routed wires then put the tiles 4 to 13 ps earlier, each
differently, so their outputs needed 2,214 hold cells at the top and
``sc_wr_ready`` missed setup by 7.6 ps into the earliest tile. B aimed the
tree's estimate 12 ps late, and its ECO reached the tile buffers with no
parasitics at all: the ECO's ``extract_parasitics`` had never reached the
timer, which writes the extraction to timing only through a parasitics
file. The ECOs of both levels now read it back (commit 4c8ecd9 for the
tile, 14630f8 for the top). C moved the gates through a buffer onto the
target and sized the tile pins on the extraction. Its global route read
the top's tree about 13% slower than the extraction does, against the
tiles' fixed views, and hold repair there padded 2,736 paths, most of which
met once routed. D repairs hold once, in the ECO on the extracted wires,
which gave 4,312.

In every trial the pixel-export inputs kept more than 1,000 cells, also
with the skid registers 25 ps ahead of the mean by the flow's estimate. One
path of D read on its final extraction at FF shows why:

.. code-block:: text

   Startpoint: px_id[16] (input port clocked by render_clk)
   Endpoint: u_distributor.slots_q[16]$_DFF_P_
    317.8 ^ g_feed[0].u_fifo.g_entry[5].value_q[54]$_DFF_P_/CLK   (reference register)
     13.7  333.3 v input364/Y (BUFx2_ASAP7_75t_L)
     22.2  355.5 v hold18701/Y (HB2xp67_ASAP7_75t_L)
     11.8  367.3 v u_distributor._08731_/Y (AO32x1_ASAP7_75t_L)
     17.5  384.8 v hold25910/Y (HB2xp67_ASAP7_75t_L)
    347.9 ^ u_distributor.slots_q[16]$_DFF_P_/CLK
     22.4   slack (MET)

The path asks 44.6 ps (30.1 ps of clock, 8 ps of uncertainty and 6.6 ps of
hold time) and has 25.5 ps of its own, so it needs about 19 ps, and its two
delay cells give 39.7 ps: 22 ps more than needed. The cells were placed by
the hold repair after the tree, on wires estimated from the placement and
with 10 ps of margin, and no later step takes back a hold cell that the
routed wires no longer need. Hold repair only on the extracted wires, at
both the tree and the global route, is the next step at the top. It was
found after the first release build had started. One trial of it (E) ran
beside that build on D's placement, from the tree on, with the tree
stage's hold repair left out: its ECO found 542 endpoints short of hold
and inserted 2,639 hold cells, and then stopped in its removal of unloaded
buffers, on a scan input's port net held from repair, so E has no routed
layout and its figures were not judged.

3.3 Top, second round
---------------------

Every trial of this round built the top from its floorplan on the tile of
trial C (the release tile, rebuilt byte for byte), in a build folder of its
own. Hold cells are those of ``make hold-cells``; offsets are those of
``make clock-arrival`` and timing that of ``make flat-timing``, both on the
flow's own extractions; sign-off figures come from ``signoff run --only
slack,electrical,lvs,routing`` on the trial's layout, each in an output
folder of its own.

===========  ========================================================  ==========
Trial        Change against the trial before                           Hold cells
===========  ========================================================  ==========
F            E built whole: no hold repair at the tree or global       4,754
             route; the ECO keeps an unloaded buffer on a held net,
             frees the mode pins for design repair, keeps 10% of slew
             and 5 ps of setup in hand
G            F, and tile pins aimed at 12 ps with feeds up to 150 um   2,761
             and a second buffer only for an early tile
H            G without setup repair at global route                    4,152
I            G with feeds up to 60 um, pins left unbuffered where      4,099
             nearer, aimed at 21 ps (ECO 23 ps)
K            I, the ECO's hold repair barred the two smallest delay    3,240
             cells
L1, L2       K and I, the ECO's hold repair held to its margin         1,309,
                                                                       1,337
M            L2, and a feed up to 150 um for a pin late even           1,474
             unbuffered; ECO hold margin 8 ps
N            M, every tile pin sized again once all are in place       as M
O            N, a far feed's buffer beside the feed's driver           not kept
P            M with an ECO hold margin of 11 ps                        1,597
===========  ========================================================  ==========

- F. Without repair on estimated wires the ECO had the whole of hold to
  repair and took 4,408 cells. Its tiles read 16 to 41 ps on the ECO's
  estimate against a target of 14 ps, every tile on the fastest cell: the
  tree step aimed 12 ps late on the grounds that routing puts the tiles
  earlier, but here the routed wires put them 1 ps earlier to 10 ps later
  than the tree's estimate. Tile 7, late already with one buffer, got a
  second one (review CP-1).
- G. With the targets lowered the tiles read 12 to 18 ps on the ECO's
  estimate and -5.3 to -0.4 ps in flat timing at FF: the estimate reads 16
  to 18 ps above flat timing's midway offset, not the 8 ps that section
  11.1 had taken. At SS the offsets spread over 21 ps (-21.6 to -0.6 ps).
  Flat timing: setup +10.60 ps at SS, hold +7.88 ps at FF. The top's
  sign-off checks slack, electrical, LVS and routing passed, with setup met
  at ``sc_wr_ready[0]`` into tile 0 by +17.7 ps at an SS offset of
  -21.5 ps (review CP-2). The global route's setup repair, reading
  ``sc_wr_ready`` 29 ps short, inserted 1,624 of G's hold cells.
- H. Without that setup repair the ECO found no setup miss on the
  extracted wires, but its own hold repair took 4,097 cells, more than G's
  two stages together.
- I. With the targets raised to the calibrated estimate the FF offsets
  read +3.1 to +11.2 ps (spread 8.1 ps), tile 7 unbuffered; SS spread
  20.9 ps. The ECO's hold repair took 4,021 cells. Read on the extraction
  that the ECO repaired on, ``px_cov[53]`` into its skid register lacked
  11 ps of the margin and took three cells and 57 ps; ``px_cov[27]``
  already met and took one cell and 37 ps. The repair aims past the
  margin and keeps slack in hand by default. Flat timing read hold
  -7.09 ps at ``scan_out[290]``, whose output budget flat timing counted
  from a tile's register: linked flat, the tiles' registers join the mean
  that picks the reference register, about 6 ps later at FF. Flat timing
  now takes the reference among the top's own registers, as the top's own
  timing and sign-off do (specification, section 13).
- K, L. Barring the two smallest delay cells cut the ECO's cells by a
  fifth; holding the repair to its margin (a hook of the router's, see
  ``tools/README.rst``) cut them to 1,231 and 1,259. L2 keeps every delay
  cell and the least area.
- M. Tile 7 took a net 137 um off and read +6.7 ps at FF. Tile 6 read
  +11.7 ps: the tree's estimate put it at 21.1 ps with the fastest cell,
  the routed wires 8 ps later, beyond what the ECO's cells span. FF spread
  9.3 ps against 8 ps; SS offsets -14.3 to +22.5 ps (tile 3 with two
  buffers the latest, tile 7 on its far feed the earliest). Flat timing,
  with the new reference: setup +10.60 ps, hold +7.98 ps. The top's
  sign-off checks passed with setup +22.1 ps, but hold read +2.8 ps on a
  path inside FIFO 4, where the ECO had aimed at 8 ps.
- N, O. Sizing every pin again after all were in place moved tile 6 by
  1.6 ps on the estimate and changed no choice. Putting a far feed's buffer
  beside the feed's driver read tile 7 at 62 ps on the tree's estimate and
  31 ps after routing; not kept.
- P. With a margin of 11 ps the ECO inserted 1,531 cells and sign-off read
  hold +8.2 ps at FF and setup +22.7 ps at SS; slack and electrical passed.
  P's flow files are those of the release.

3.4 Top, third round: both corners
----------------------------------

Release 1.1's ``make signoff`` (commit 0edb181, record top-signoff-10)
failed ``make clock-arrival``: FF offsets +0.7 to +10.7 ps, SS spread 32.8
ps. This round chose each tile pin at both corners. Every trial rebuilt
the top from its tree stage on the release tile; offsets are midway ones
of ``make clock-arrival``, on the extraction named. The flow's estimates
were read with a scratch script that evaluated the final database with
each extraction; it is not part of the project.

=====  ===========================================================  =============
Trial  Change against the trial before                              Extraction
=====  ===========================================================  =============
Q1     each pin by its FF and SS estimates: chains of 0 to 2        router's
       buffers of one cell, feeds up to 150 um; the ECO chooses
       the cell by both corners
Q2     each buffer of a chain its own cell, at the tree and in      router's
       the ECO
Q3     the tile's insertion read from its views at the pin's        router's
       slew; targets from that estimate
Q4     the ECO's hold repair counts the port budgets from the       router's,
       register that FF alone takes as nearest the mean             sign-off's
R1     the ECO extracts in OpenROAD, as sign-off does               sign-off's
R2     R1 with the targets calibrated on that extraction            sign-off's
=====  ===========================================================  =============

=====  =====================  ===========  =====================  ===========  ==========
Trial  FF offsets             FF spread    SS offsets             SS spread    Hold cells
=====  =====================  ===========  =====================  ===========  ==========
P      +2.6 to +11.7 ps       9.1 ps       -14.3 to +22.5 ps      36.8 ps      1,597
Q1     +4.8 to +11.2 ps       6.5 ps       +3.2 to +16.3 ps       13.1 ps
Q2     +3.5 to +10.2 ps       6.7 ps       +2.3 to +11.8 ps       9.5 ps
Q3     +4.7 to +9.3 ps        4.6 ps       +3.2 to +13.9 ps       10.7 ps      1,583
Q4     +4.9 to +9.4 ps        4.5 ps       +3.2 to +14.1 ps       10.8 ps      1,581
Q4 *   +0.4 to +11.6 ps       11.1 ps      -4.3 to +8.0 ps        12.3 ps
R1 *   +0.6 to +11.1 ps       10.5 ps      -4.6 to +9.6 ps        14.2 ps
R2 *   +3.8 to +9.3 ps        5.5 ps       +1.3 to +14.9 ps       13.6 ps      1,646
=====  =====================  ===========  =====================  ===========  ==========

Rows marked * are on sign-off's extraction (``signoff run --only
parasitics`` of the trial's layout, in a folder of its own); the others on
the router's. Row P is release 1.1's layout on the router's extraction;
sign-off's extraction of the same layout read FF +0.7 to +10.7 ps and an
SS spread of 32.8 ps (top-signoff-10).

- Q1. The SS spread fell from 37 ps to 13 ps on the router's extraction,
  but tile 0 stood at +11.2 ps at FF: its choices were all of one cell,
  and a faster cell moved SS early as much as FF.
- Q2. Mixed cells gave finer steps. On the final wires the SS estimate
  read 1.3 to 9.7 ps below flat timing, tile by tile, while FF agreed
  within 1 ps: the estimate took the tile's insertion at one slew, but
  an LVT ``BUFx2`` gives the pin 50 to 56 ps of slew at SS and a
  ``BUFx16f`` 14 ps, which moves the tile's registers by up to 10 ps.
- Q3. Read at the pin's slew from the view's table, the estimate stood
  18.9 +/- 0.6 ps above flat timing at FF and 2.1 +/- 0.4 ps at SS, and
  the offsets met the plan on the router's extraction. Flat timing's hold
  fell to +0.89 ps at ``scan_out[290]``: at FF alone the reference
  register of the port budgets is another one, clocked 20 ps later than
  the one that the ECO's two-corner session takes, so the ECO's repair
  had not seen the path.
- Q4. Repaired against FF's own reference, flat timing met hold by +9.65
  ps. On sign-off's extraction, though, the offsets failed: FF +0.4 to
  +11.6 ps. The router's extraction gives long clock nets about ten times
  the segments of sign-off's and read the tile pins 2 to 10 ps earlier,
  the east tiles the most; the via resistances that sign-off sets change
  nothing in the router's extractor. OpenROAD's extraction of the same
  DEF, with those resistances, gave sign-off's arrival at every tile pin.
- R1. With the ECO extracting in OpenROAD, the estimate read 20.8 +/- 1
  ps above flat timing at FF and 6 +/- 1.5 ps at SS on sign-off's
  extraction; the targets, set for the router's, left tile 1 early and
  tile 7 late.
- R2. Targets calibrated on R1: every tile within the plan at both
  corners on sign-off's extraction, FF +3.8 to +9.3 ps, SS +1.3 to +14.9
  ps. Flat timing on sign-off's extractions: setup +16.35 ps at SS, hold
  +9.43 ps at FF. ``signoff run --only slack,electrical,clocks`` on R2's
  layout passed slack (36 items) and electrical (13 items). Tile 7 stands
  0.7 ps inside the FF tolerance; it is the pin at the row's east end,
  whose tree path is mostly wire.

4 Result
========

The goal of release 1.1 is at most half of release 1.0's hold cells at
each level: 2,530 in the tile and 2,450 at the top. The tile meets it with
2,186 (trial C). The top meets it with 1,597 (trial P), against 4,491 in
release 1.0 and 4,312 in the first 1.1 build (trial D). Three causes were
taken out at the top: repair on estimated wires (F), the tiles' clock
arriving late of the plan, so that the top padded their cache inputs (G
and later: no hold cell on a tile port), and the repair aiming past its
margin (L). The pixel-export inputs (637) and the distributor's registers
(651) keep most of the rest: their registers stand at the port budgets'
reference less the 5% derates on the whole tree, which no common part
removes (specification, section 11.2).

========================  ===========  ===========  ===========  ===========
Group of the top          1.0          D (1.1 a)    P (1.1 b)    R2 (1.1)
========================  ===========  ===========  ===========  ===========
Pixel-export inputs       1,850        1,413        637          637
Distributor registers     1,212        1,361        651          655
Tile cache inputs         288          792          0            0
Tile outputs              10           0            0            0
Other groups              1,131        746          309          354
All                       4,491        4,312        1,597        1,646
========================  ===========  ===========  ===========  ===========

Trial P missed the plan's offsets: at FF tile 6 read +10.7 ps against +6
+/- 4 ps on sign-off's extraction, and at SS the offsets spread over 32.8
ps against 16 ps (design review CP-1 and CP-8). Trial R2 (section 3.4)
meets both rows on sign-off's extraction, with 49 more hold cells at the
top than P, none on a tile port.

5 Release 1.1
=============

``make signoff`` in a fresh clone of commit 0edb181, with an empty build
folder, built the tile of trial C and the top of trial P byte for byte.
Both whole runs said SIGNOFF PASS (tile-signoff-11, top-signoff-10); of
the project's own steps ``make clock-arrival`` failed. The top of trial R2
(commit e777c4d) was then signed off on the same tile's whole run of the
make signoff of commit 92ab8f7 (tile-signoff-12, top-signoff-11), and
every own step passed. The figures of both releases compare as follows.

=============================  ===========  ===========  ===========  ===========
Figure                         Tile 1.0     Tile 1.1     Top 1.0      Top 1.1
=============================  ===========  ===========  ===========  ===========
Hold cells                     5,063        2,186        4,491        1,646
Placed cells                   52,557       49,935       44,932       39,031
Cell area                      9,906.9 um2  9,718.8 um2  6,364.8 um2  6,061.4 um2
Workload power                 36.58 mW     34.81 mW     320.63 mW    304.70 mW
                                                         (block)      (block)
Setup WNS at SS (sign-off)     +29.1 ps     +16.4 ps     +32.5 ps     +40.4 ps
Hold WNS at FF (sign-off)      +8.6 ps      +8.9 ps      +6.0 ps      +10.9 ps
=============================  ===========  ===========  ===========  ===========

The block holds 8 x 2,186 + 1,646 = 19,134 hold cells against 44,995, and
8 x 49,935 + 39,031 = 438,511 placed cells against 465,388. Flat timing on
both sign-off extractions met setup by 16.35 ps and hold by 9.43 ps, both
goals of +5 ps met (record final-timing-4). The release runs of both
levels passed on the same layouts, rebuilt in a clean clone (record
release-2).
