=================================================
tile-signoff-2: tile sign-off with port buffers
=================================================

The tile was built again from synthesis by ``make finish-tile views-tile
gds-tile`` on commit 66d0540, with the fixes of tile-signoff-1: a buffer at
every port, M5 and M7 supply straps at half their former pitch, and a netlist
synthesised from the RTL that resets the read and write masks. It was judged
by a whole ``signoff run signoff/idw_tile.toml -j 4`` in both modes.

1 Result
========

The run took 51 minutes and ended as follows. The ``exceptions``,
``constrained``, ``clocks`` and ``sdc`` checks took most of that time, about
40 minutes, on the single-threaded audit of both modes.

.. code-block:: text

   SIGNOFF OPEN idw_tile (not signed off): 26 passed; open: record;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every check that judged the design and the layout passed. The one open
item is ``record``, since runs/signoff.csv holds no row for the tile:

.. code-block:: text

   OPEN  record  0 of 1 items passed
         error run: runs/signoff.csv has no row for idw_tile

The rtl check proved all but 8 of 46,787 compare points, the bits of the
address compare in the input stage, which rest on 20,000 random cycles.

2 Before and after
==================

The figures of the two runs compare as follows.

==============================  ==================  ==================
Figure                          tile-signoff-1      tile-signoff-2
==============================  ==================  ==================
Ports meeting logic             82                  0
IR drop, worst rail             0.848%              0.349%
Power, typical, workload        34.7 mW             35.5 mW
Setup slack, func, SS           +18.4 ps            +25.0 ps
Hold slack, func, FF            +8.3 ps             +9.1 ps
Hold slack, func, SS            +19.4 ps            +26.1 ps
Registers unlike the RTL        8                   0
Cells in the layout             48,789              49,540
Cell area, core utilisation     9,641 um2, 70%      9,711 um2, 70%
==============================  ==================  ==================

The worst setup path is the address multiply, from
``u_input.multiply_lx[0]`` to ``u_input.address_quad[16]``, and the worst
hold path runs from ``u_return.head_select[17]`` to
``u_return.slot_filled[17]``.

3 Stages
========

The flow's own figures at each stage are below. Slack is at SS for setup
and at FF for hold, on estimated wires up to routing and on the router's
extraction at the finish. No stage had negative slack, so TNS was zero
throughout. Global routing had no overflow, and the detailed router and the
ECO's route left no violation.

==========  =========  ========  =============  ==========  ========  ======
Stage       Setup WNS  Hold WNS  Hold buffers   Cells       SLVT      Util.
==========  =========  ========  =============  ==========  ========  ======
place       +18.4 ps   \-        \-             46,213      8.5%      67%
cts         +2.9 ps    +10.0 ps  1,979          49,233      7.6%      70%
route       +5.8 ps    +10.1 ps  563            49,901      9.4%      71%
finish      +6.6 ps    +9.1 ps   0              49,540      7.4%      70%
==========  =========  ========  =============  ==========  ========  ======

The ECO on the routed tile found no hold miss within its 5 ps margin on the
router's extraction. Its setup pass, with setup met, resized 8,134 cells
down or to slower flavours, which took SLVT from 9.4% to 7.4%.

The clock tree has 15,364 sinks under 986 buffers, with 15.1 ps of skew and
279 to 295 ps of insertion delay. Its trunk nets run 99% on M5 and M6, and
the leaf nets from the last buffers to the flops use M3 and M4 for most of
their length (about 22 of 30 mm). ``scan_en`` reaches its 15,364 loads
through a buffer tree of nine levels.

4 Not checked
=============

Levels, goals and faults had nothing to judge at this level. The flat
timing of a tile inside the top and the per-instance IR sum are the top's
runs.
