================================
tile-synth-1: first tile netlist
================================

The tile ``idw_tile`` was synthesised from commit 6952844 by ``make synth-tile``
at the slow corner (SS, 0.63 V, 100 C) against ``constraints/idw_tile_func.sdc``
at 714 ps. LVT cells come first and SLVT cells are allowed where time is short.
Every flop is mapped to a cell with a scan twin, registers keep the RTL's names
and polarity, and the instantiated clock gates stay.

1 Result
========

The netlist has the size below. The estimate of the synthesis run misses the
clock by 23 ps on ``sc_wr_ready`` to ``u_return.read_tail``, which placement
repairs (tile-place-1).

=======================  =========
Figure                   Value
=======================  =========
Cells                    41,189
Flops                    15,227
Clock gates              148
Inverters and buffers    5,492
SLVT cells               1,378 (3.3%)
Cell area                7,653 um2
Cell area with scan      8,763 um2
=======================  =========

The cells divide among the units as follows.

==============  ======  ======  ========
Unit            Cells   Flops   um2
==============  ======  ======  ========
Each lane       7,900   3,131   1,541.9
Return buffer   2,890   1,484   568.5
Window          1,302   626     246.5
Write-back      953     213     140.8
Input stage     975     367     164.2
Tile top        3,469   13      365.4
==============  ======  ======  ========

Inside a lane, the record slots hold 1,710 flops (1,740 cells), the write-back
entries 912 flops (928 cells), and the merge 281 flops (1,684 cells).

2 Decisions
===========

The four-lane tile comes to 41,189 cells, well below the 76,000-cell ceiling,
so ``LANES`` stays at 4. The count is 4% under the plan's 43,000 and 8% over
the 38,000 estimate. Flops are 15,227 against about 18,500 planned, so the
48 chains hold 317 or 318 flops each, well under 500.

About 5,500 of the cells are inverters, most of them ahead of a flop's data pin:
the only flops with a scan twin store the complement, and the netlist keeps the
RTL's polarity for the equivalence check.

3 Not checked
=============

Equivalence of this netlist with the RTL was not run.
