====================================================================
release-5: the top re-laid after the faults of drawn-checks-1
====================================================================

Commits 20cd919 to 742d452 answer the two faults of record drawn-checks-1:
the abstracts cover the drawn metal that the pins' cut-back left open, the
top's grid draws no M7 strap in the sliver east of the last tile, and the
gap, strap and abstract checks read the whole layout of each level in CI
and in ``make signoff``. The RTL, the constraints and the tile's layout are
unchanged.

1 Whole runs
============

A fresh clone of commit 742d452 beside the project's checkout, with an
empty build folder, ran ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff``
from 03:10 to 04:28 (tile-signoff-13 and top-signoff-12):

.. code-block:: text

   PASS  build_tile  (113 s)
   PASS  signoff_tile  (1686 s)
   PASS  lane_tile_top  (258 s)
   PASS  abstract_tile  (3 s)
   PASS  gaps_tile  (52 s)
   PASS  straps_tile  (1 s)
   PASS  signoff_top  (2286 s)
   PASS  lane_top  (170 s)
   PASS  abstract_top  (18 s)
   PASS  gaps_top  (117 s)
   PASS  straps_top  (1 s)
   PASS  flat_timing  (54 s)
   PASS  clock_arrival  (32 s)
   PASS  ir_instances  (3 s)
   PASS  ir_maps  (3 s)
   PASS  hold_cells  (3 s)
   failed: none
   10 passed, 0 failed

The lines above are an excerpt; every other step of the lanes passed too.
The closing lines of both whole runs, and the drc items:

.. code-block:: text

   SIGNOFF PASS idw_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 557 s
           note: the deck ran on 36 of the die's 154 windows; --seed draws others

   SIGNOFF PASS biak_idw: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 2280 s
           note: the deck ran on 339 of the die's 1695 windows; --seed draws others
           note: 816389 markers lie in 14 rules that stock blocks break too, and are not judged

2 Layouts and figures
=====================

The tile's layout is release-4's byte for byte (final DEF ``md5sum``
54c5193a...), and so are its figures: setup +16.4 ps at SS, hold +8.9 ps at
FF, 34.81 mW, 2,186 hold cells. Only its abstract changed (212 rectangles
added on M3 and M5). The top's layout is new (final DEF 4c32f41b...,
against release-4's d70693c8...): its router reached the tile pins with
the covered metal in view, and its grid has no M7 in the sliver. The top
meets setup by +39.5 ps at SS (release-4: +40.4 ps) and hold by +10.9 ps
at FF; its wire length (489,464 um), power (304.70 mW for the block), cell
area (6,061 um2), 1,646 hold cells, drop (0.39%) and every other recorded
figure equal release-4's. Flat timing meets setup by +16.35 ps at SS and
hold by +9.43 ps at FF, the worst instance drop is 0.76% (u_tile0, VSS) at
1.25 times the virus power, no hold cell stands on a path into a tile pin,
and the port registers are within the clocks check's bound (render clock
at SS: 26.9 ps against 35.7 ps, 0 of 697 over). The same layouts were
built in the project's checkout (final DEF and GDS ``md5sum`` equal).

``runs/signoff.csv`` from this run differs from release-4's in the top's
setup slack alone (commit e9adf45).

3 The seed that covers the first fault
======================================

``signoff run signoff/biak_idw.toml --only drc --seed 8 -j 3`` on the same
top layout in the project's checkout, a draw of windows other than the
default, passed: 3 of 3 items in 3,304 s, on 339 of the 1,695 windows, with
810,950 markers in the 14 rules that stock blocks break too. Which windows
that draw holds was not read here.

4 CI and hand-off
=================

``.ci/run`` in a fresh clone of commit 742d452 with an empty ``HOME``,
after the make signoff, passed all 36 steps in 18 minutes (04:29 to
04:47), among them the abstract, gap and strap checks of both levels and
their three bad cases, each refused as intended. The top's gate-swap
equivalence case was refused as "not equivalent" in 31 s.

``make handoff`` in the make signoff's clone, after both whole runs,
passed with 22 files of both levels.

Later commits change comments alone in two files that CI reads
(``mk/drawn.mk`` and ``tests/cases/gap_planted.py``); the gap and strap
bad cases passed again on them in the project's checkout. CI was not run
again on the final commit.

5 Release runs
==============

In the same clone, moved to commit e9adf45 (which differs from 742d452 in
``runs/signoff.csv`` alone) with a clean tree, each level's release run
followed on the layouts that the make signoff had built, one after the
other, each with its own output folder:

.. code-block:: text

   signoff run signoff/idw_tile.toml --release -j 3 --out build/release/idw_tile    (04:29 to 05:27)
   signoff run signoff/biak_idw.toml --release -j 12 --out build/release/biak_idw   (05:27 to 06:07)

The tile's ran on 3 cores beside CI. Their closing lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1644 s
   PASS  exceptions   3 of 3 items passed, 3388 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS idw_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1708 s
   PASS  clocks       16 of 16 items passed, 2160 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS biak_idw: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both reports hold ``release: true`` and an empty list of checks not run,
and their figures equal those of the whole runs above. The top's mutant
check again left survivors 13 and 26 and passed its bars.
