.. ------------------------------------------------------------------
.. README.rst
.. Table of the implementation runs
.. ------------------------------------------------------------------

==============
Biak-IDW runs
==============

Each run that decided something has a record under ``records/``, with the
failing paths or report lines, the cause, the fix and the figures before and
after. The table below gives the main figures of each. Setup slack is at SS
and hold slack at FF, both with 5% derates on cells and nets and the
specification's uncertainty. Overflow is the number of global-route edges
over capacity, DRC the router's violations. A dash marks a figure that the
stage does not give.

1 Tile
======

The tile runs compare as follows.

================  ========  ==========  =========  =========  =========  ========  =====  ====================
Record            Commit    Reached     Setup WNS  Setup TNS  Hold WNS   Overflow  DRC    Cell area, util.
================  ========  ==========  =========  =========  =========  ========  =====  ====================
tile-synth-1      6952844   synthesis   \-         \-         \-         \-        \-     7,653 um2 (no scan)
tile-place-1      6952844   placement   +14.3 ps   0          \-         \-        \-     8,763 um2, 67%
tile-cts-1        6952844   clock tree  +1.7 ps    0          +9.1 ps    \-        \-     69%
tile-route-1      8368b01   finish      +9.2 ps    0          +10.8 ps   0         0      70%
tile-slices-1     34f8fef   finish      met        0          met        0         0      +3.8% buffer area
tile-signoff-1    26bf7dd   sign-off    +18.4 ps   0          +8.3 ps    0         0      9,641 um2, 70%
tile-signoff-2    66d0540   sign-off    +25.0 ps   0          +9.1 ps    0         0      9,711 um2, 70%
tile-signoff-3    eb4a453   sign-off    +12.2 ps   0          +9.2 ps    0         0      9,823 um2, 72%
tile-signoff-4    6f26543   sign-off    +13.4 ps   0          -9.6 ps    0         0      9,885 um2, 72%
tile-signoff-5    d46b785   sign-off    +13.4 ps   0          +9.1 ps    0         0      9,885 um2, 72%
tile-signoff-6    98eedd0   sign-off    +13.4 ps   0          +9.1 ps    0         0      9,885 um2, 72%
tile-pins-1       ce8bab2   finish      met        0          +9.1 ps    0         0      9,956 um2, 72%
tile-signoff-7    ce8bab2   sign-off    +31.4 ps   0          +9.1 ps    0         0      9,904 um2, 72%
tile-signoff-8    0734c1f   sign-off    +31.4 ps   0          +9.1 ps    0         0      9,904 um2, 72%
tile-signoff-9    8a1ddd7   sign-off    +29.1 ps   0          +8.6 ps    0         0      9,907 um2, 72%
tile-signoff-10   7fb7058   sign-off    +16.4 ps   0          +8.9 ps    0         0      9,719 um2, 71%
================  ========  ==========  =========  =========  =========  ========  =====  ====================

tile-signoff-1 failed on port buffers, IR drop (0.85% against 0.5%) and a
netlist older than the RTL. tile-signoff-2 ended open only on the missing
row of ``signoff.csv``, with the drop at 0.35%. tile-signoff-3 added 30 ps
of hold margin at the tile's ports for the flat view and wrote
``signoff.csv``. Every check passed, and the run failed only on the pending
row of the record check, under which nothing failed any more.
tile-signoff-4 failed only on hold in mode shift at ``rst_sync_n`` (-9.6 ps
at FF), which now keeps a hold budget of 0 there too. tile-signoff-5, the
first inside one ``make signoff``, passed every check that judged the
layout, slack included, and failed on four checks whose constraint audit
ran out of its 60 minutes while the machine also ran the top's layout.
tile-signoff-6, the second inside one ``make signoff``, with three times
the time-outs, said SIGNOFF PASS: the audit ended after about 53 minutes.
tile-signoff-9 is the tile of the fifth ``make signoff``, with 21 M6 pairs
and its clock cells under the M5 strap pairs (record ir-hotspots-2).

2 Top
=====

The top runs compare as follows.

================  ========  ==========  =========  =========  =========  ========  =====  ====================
Record            Commit    Reached     Setup WNS  Setup TNS  Hold WNS   Overflow  DRC    Cell area, util.
================  ========  ==========  =========  =========  =========  ========  =====  ====================
top-floorplan-1   b93c1d3   placement   -205.9 ps  -37.6 ns   \-         \-        \-     band 27 um
top-grid-1        b93c1d3   placement   \-         \-         \-         \-        \-     drop estimate only
top-layout-1      27d818d   finish      0.0 ps     0          -15.8 ps   103       72     79%
top-signoff-1     27d818d   sign-off    -4.4 ps    -0.006 ns  -16.7 ps   \-        202    5,503 um2, 79%
top-signoff-2     d841647   stopped     \-         \-         \-         \-        \-     \-
top-layout-2      d841647   finish      0.0 ps     0          +6.4 ps    920       91     79%
top-signoff-4     d46b785   sign-off    met        0          met        \-        238    79%
top-signoff-5     98eedd0   sign-off    +2.2 ps    0          +8.0 ps    \-        238    5,486 um2, 79%
top-rows-1        ce8bab2   placement   \-         \-         \-         \-        \-     no channel rows
top-band-1 A      264d2fd   finish      -12.1 ps   -0.057 ns  +6.8 ps    \-        0      77%
top-band-1 B      264d2fd   finish      -33.6 ps   \-         +8.1 ps    \-        0      77%
top-band-1 C      ce8bab2   finish      0.0 ps     0          +5.6 ps    1,140     0      77%
top-band-1 D      ce8bab2   finish      0.0 ps     0          +7.2 ps    \-        0      77%
top-signoff-6     ce8bab2   sign-off    +21.7 ps   0          +0.8 ps    \-        160    6,203 um2, 77%
top-signoff-7     0734c1f   sign-off    +10.2 ps   0          +3.4 ps    \-        0      6,278 um2, 77%
top-signoff-8     8a1ddd7   sign-off    +32.5 ps   0          +6.0 ps    \-        0      6,286 um2, 77%
top-signoff-9     1710d3d   sign-off    -2.0 ps    -0.004 ns  met        \-        0      6,602 um2, 78%
================  ========  ==========  =========  =========  =========  ========  =====  ====================

top-floorplan-1 found the RTL paths that the top's second RTL pass
shortened (the beat count from the pins, the reset copies, ``px_ready`` and
the event wires). top-layout-1 is the first top taken to GDS.
top-signoff-1 failed on slack, electrical, constrained, routing, gatesim,
levels and record, with every miss on the cache ports or the tile boundary;
its items stand in ``signoff/pending``. The top's cell area counts its own
cells; the tiles add 114,595 um2 of macro area. top-signoff-2 was stopped
after nine minutes to give the machine to the tile's runs, and judged no
more than lock, size, placement, structure, design, crossings, equiv and
lvs, which passed. top-layout-2 is the top rebuilt on the tile's views with
the hold margin, where hold at the cache inputs closes.
top-signoff-4 ran inside the first ``make signoff`` and was stopped in
its drc check, with no verdict. top-signoff-5, inside the second, is the first
top run that reached every check. It met setup and hold at every corner
and failed only on four M6 spacing markers at tile pins in drc, which now
stand in ``signoff/pending`` beside the port buffers and the router's
markers.
top-band-1 adds the cache band under the tiles, a buffer of the top's at
every switching cache port, in four trials whose last (D) is the layout
that the third ``make signoff`` rebuilds. Its overflow is that of the
router's first global route, which detailed routing clears. top-rows-1
takes the rows out of the channels, and the tile's pin change of
tile-pins-1 leaves the top's router with no violation at a tile pin.
top-signoff-6, inside the third ``make signoff``, failed only on 160
end-of-line markers at the tiles' M3 pin ends. top-signoff-7, inside the
fourth, says SIGNOFF PASS beside tile-signoff-8, with every own script
passing in the same run (final timing in final-timing-1). top-signoff-8,
inside the fifth, says SIGNOFF PASS on the tile of tile-signoff-9, whose
grid and clock cells answer the hot spots of ir-hotspots-1 (record
ir-hotspots-2), with every own script passing and the final timing in
final-timing-2. The release runs on the same layouts are in record
release-1. tile-signoff-10 and top-signoff-9 are release 1.1's ``make
signoff``, with the clock plan at the tile boundary and the hold cells of
record hold-budget-1. The tile passes; the top misses setup by 2.0 ps into
tile 6, has six scan-enable pins at their slew limit and one LVS short at
tile 7's pins, all listed in ``signoff/pending``.

3 Across the levels
===================

The checks that join both levels are recorded in ``hier-flat-1`` (flat
timing of the top with every tile instance) and ``hier-ir-1`` (the drop of
every tile instance, the top's at its pins plus the tile's own map). Flat
timing missed hold by 19.3 ps at FF until the tile's ports took a hold
margin, and its fourth run meets setup (+12.0 ps at SS) and hold (+6.2 ps at
FF) in both modes. The drop of every instance is at most 1.16% at 1.25 times
the virus power, against 3%. In the second ``make signoff`` (commit
98eedd0, record top-signoff-5) flat timing met setup by 6.88 ps at SS and
hold by 5.72 ps at FF, and the drop of every instance was at most 1.23%
(u_tile7, VDD) once the script read the tiles' power from the top's drop
analysis itself. In the fifth (commit 8a1ddd7, record top-signoff-8) flat
timing met setup by 19.75 ps at SS and hold by 8.96 ps at FF, and the
worst instance read 0.80% (u_tile0, VSS) at 1.25 times the power; the maps
and hot spots are in record ir-hotspots-2.

4 Mutants
=========

The top's mutant check leaves survivors 13 and 26 (records top-signoff-5
and top-signoff-8). Record mutants-equiv-1 asks the equivalence checker
whether either changes an output from reset. Both proofs ended undecided
at their budget of 2,400 s, so both stay survivors, and a third mutant with
a real fault was refuted in 255 s.

5 Release 1.1, second make signoff
==================================

``tile-signoff-11`` and ``top-signoff-10``: the make signoff of commit
0edb181, both levels SIGNOFF PASS, with the top built by the plan of
record hold-budget-1 (trial P). ``make clock-arrival`` failed in the same
make signoff; the release runs were not made.

6 Release 1.1, the top chosen at both corners
=============================================

``tile-signoff-12``: the tile's whole run in the make signoff of commit
92ab8f7, SIGNOFF PASS with the figures of tile-signoff-11 (one layout).
``top-signoff-11``: the top of commit e777c4d (trial R2 of hold-budget-1,
section 3.4) signed off with ``SIGNOFF_FROM=top`` on that tile run, SIGNOFF
PASS with every own step passing, clock arrival among them.
``final-timing-4`` gives both levels' slack tables, flat timing and the
tile offsets; ``ir-hotspots-3`` the drop of every instance and the maps,
with no hot spot. ``release-2`` holds the release runs of both levels
(PASS, PASS) in one clean-clone ``SIGNOFF_RELEASE=1 make signoff`` of
commit 45d99f5, which rebuilt the same layouts byte for byte, and the
hand-off.

7 After release 1.1
===================

``boundary-groups-1``: on the build of release-2, the clock arrival of the
top's skid and beat registers against the band with the slacks that bound
it (``make clock-arrival``, which now judges both groups), every case of
the checks across the levels, and the cache-input sum of the
specification's section 13 measured in flat timing. Design review rows
CP-2 and CP-3 are closed by it.

``handoff-signoff-1``: the hand-off's SPEF and Liberty views of both levels
from sign-off's extraction, on the same build, with the check that the
hand-off's layout is the one that sign-off passed.

``release-3``: release 1.1 signed off again with the release bars at
commit d7ec07c, after the tile's shift hold margin and the GDS time fields
changed: one clean-clone ``SIGNOFF_RELEASE=1 make signoff``, both levels
SIGNOFF PASS, the layouts of release-2 byte for byte, and the hand-off
from sign-off's extraction.

``release-4``: the top's clock-offset entry narrowed to the skid slots
behind their own clock gate at commit 5315cf0, and release 1.1 signed off
again with the release bars in one clean-clone ``SIGNOFF_RELEASE=1 make
signoff``: both levels SIGNOFF PASS, the top's 697 port registers within
the clocks check's bound, the layouts of release-2 byte for byte, and the
hand-off. CI of commit 8a15928, with the top's floorplan check and
coverage, passed beside it.

8 Faults outside sign-off's DRC windows
=======================================

``drawn-checks-1``: two faults of release 1.1.2's top that sign-off's DRC
did not look at, M3 via pads 2 nm apart at nine tile pins and a 32 nm M7
strap east of the last tile, their causes (a track that the tile's
abstract left open beside its pins, and a sliver of core narrower than an
M7 pitch), the fixes, and the gap, strap and abstract checks that read the
whole layout of each level.

``release-5``: the make signoff of commit 742d452 with those fixes,
tile-signoff-13 and top-signoff-12, both SIGNOFF PASS with every own step
passing; the tile's layout is release-4's byte for byte, and the top's is
re-laid, at +39.5 ps of setup against +40.4 ps. The release runs of both
levels followed on the same layouts (PASS, PASS), and so did CI of
commit 742d452 and the hand-off.
