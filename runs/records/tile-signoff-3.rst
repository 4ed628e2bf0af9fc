====================================================
tile-signoff-3: tile sign-off with port hold margin
====================================================

The tile's port budgets now close hold 30 ps beyond the tile alone
(commits 4870aec and eb4a453), so that flat timing of the top meets hold
across the tile boundary. The tile was built again from the floorplan by
``make finish-tile gds-tile views-tile`` on commit a1a7fc3 in the main tree,
whose flow scripts had no uncommitted edits by then. The synthesized netlist
is the same file as before. The layout was judged by a whole
``signoff run signoff/idw_tile.toml -j 4 --record`` in both modes.

1 Cause and fix
===============

Flat timing (hier-flat-1) missed hold by 19.3 ps at FF on 2,100 endpoints,
every one crossing the tile boundary. The tile's budgets count from the mean
clock arrival at its own registers, while the top reaches the eight tile
clock pins over about 25 ps and counts its budgets from the mean of all
registers. Flat timing also reads hold 4 to 6 ps worse than the tile alone.

Every input and output now has a ``-min`` of -30 ps. For an output, OpenSTA
then requires the data to hold 30 ps after the reference arrival. The shift
mode takes the same values, since it times the same cache and scan
paths. Both stay within the limit's first value of 0.0, so
``signoff/idw_tile.toml`` is unchanged.

A first build with the margin on every port left ``rst_sync_n`` to
``sc_rd_valid``, ``sc_wr_valid`` and ``qd_ready`` at -14.9 ps of hold at FF.
That path passes one gate from an input to an output, so it carried the
margin at both ends, 60 ps, and the repair would not insert the buffers at
the cost of setup. The path starts and ends at the top, where the spread of
the tile pins does not apply, and these three outputs keep a hold budget of
0. Their register paths hold by 69 ps or more at FF, well beyond the margin.

2 Result
========

The run took 53 minutes and ended as follows.

.. code-block:: text

   SIGNOFF FAIL idw_tile (not signed off): 26 passed; failed: record;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   FAIL  record  0 of 1 items passed
         fail pending/*: nothing fails under the pending row idw_tile:record: remove the row
         note: 15 figures were written to runs/signoff.csv, not compared

Every check that judged the design and the layout passed, slack and
constraints included in both modes. The record check failed only on the
pending row that the run's own table row made void. The row is removed and
the table committed (74fb28d). No run has been made since to show the
``record`` check passing.

The figures of this run and the last compare as follows.

==============================  ==================  ==================
Figure                          tile-signoff-2      tile-signoff-3
==============================  ==================  ==================
Setup slack, func, SS           +25.0 ps            +12.2 ps
Hold slack, func, FF            +9.1 ps             +9.2 ps
Hold slack, func, SS            +26.1 ps            +26.0 ps
Power, typical, workload        35.5 mW             36.3 mW
IR drop, worst rail             0.349%              0.376%
Cells in the layout             49,540              51,642
Cell area, core utilisation     9,711 um2, 70%      9,823 um2, 71.5%
==============================  ==================  ==================

The worst setup path is still the address multiply, from
``u_input.product[64]`` to ``u_input.address_lanes[1]``. The worst hold path
is a scan path, from ``u_return.head_select[6]`` to
``u_return.slot_link_row[243]``.

3 Ports
=======

The worst port paths of the tile alone are listed below, timed by OpenSTA on
the flow's extraction. Hold is at FF against each port's own budget, which
is 30 ps harder after the change, and setup is at SS (ps).

==============================  ============  ============  =============  ============
Ports                           Hold before   Hold after    Setup before   Setup after
==============================  ============  ============  =============  ============
``qd_*`` inputs                 16.5          12.9          216.9          122.2
``cfg_pitch``                   17.5          15.3          108.2          58.2
``rst_sync_n`` to registers     35.9          21.9          262.1          223.5
Cache inputs                    14.6          14.9          32.7           15.3
``scan_in``                     17.8          15.5          186.8          122.9
Cache outputs                   43.2          34.9          78.4           53.8
``ev_*``                        41.5          41.7          164.0          92.9
``scan_out``                    36.0          33.9          175.7          140.0
``rst_sync_n`` to handshakes    39.2          15.4          \-             \-
==============================  ============  ============  =============  ============

The cache inputs lost 17 ps of setup at SS to the hold buffers on the ready
inputs, whose control logic shares them with the registers that need them.

4 Flat timing
=============

``scripts/flat_timing.py`` was run with the options of ``make flat-timing``
on the top's layout of 04:51 (its flow extraction), once with the tile of
tile-signoff-2 and once with this one, both on the flow's extraction of the
tile. The figures are below (ps).

===============================  ==================  ==================
Figure                           tile-signoff-2      tile-signoff-3
===============================  ==================  ==================
Hold WNS, func, FF               -17.13              +3.19
Hold failures, FF                2,371               0
Worst crossing hold, FF          -17.13              +10.30
Hold WNS, func, SS               -12.32              +21.61
Hold failures, SS                267                 0
Setup WNS, func, SS              +9.84               -32.52
Setup failures, SS               0                   19
===============================  ==================  ==================

The shift mode gave the same hold figures. Before the change the worst paths
ran into tiles 0 and 3 and out of tile 6:

.. code-block:: text

   func   FF  hold WNS   -17.13 ps  TNS  -13824.37 ps
          worst into   -17.13 sc_rt_data[2] -> u_tile0/g_lane[0].u_lane.return_record[2]$_DFF_P_/D
          worst out    -9.46 u_tile6/u_input.input_quad[64]$_DFF_P_/QN -> scan_out[247]

After it, hold is met everywhere, and the closest crossing is a cache input:

.. code-block:: text

   func   FF  crossing hold     10.30 ps  sc_rt_valid[0] -> u_tile0/g_lane[1].u_lane.u_return_gate.u_icg/ENA
   func   SS  setup WNS   -32.52 ps  TNS  -95.35 ps
          worst into   -32.52 g_feed[7].u_fifo.pitch_q[0]$_DFF_P_/QN -> u_tile7/u_input.pitch_settled$_DFF_P_/D

Of the 19 setup failures, 18 run from ``sc_rd_ready`` and ``sc_wr_ready``
into tiles 6 and 7 (one into tile 2), by up to 8.4 ps. These are the tiles
that the top clocks earliest, so they lose setup on their inputs as the late
ones lose hold. The other runs from the top's pitch register to tile 7: the
top takes 402 ps from its clock to the tile pin, three HB1xp67 delay cells
among them, against the 300 ps budget of ``cfg_pitch``. The old tile
absorbed that in 108 ps of spare setup, and the hold buffers for the margin
left 58 ps.

After the whole run, ``make flat-timing`` timed the top's layout of 06:23,
rebuilt on this tile's views, with the tile's sign-off extraction. It passed
in both modes and corners:

.. code-block:: text

   func   SS  setup WNS     4.84 ps  TNS       0.00 ps  hold WNS    20.16 ps  TNS       0.00 ps
              crossing setup     4.84 ps  sc_wr_ready[6] -> u_tile6/u_writeback.unsent_count[3]$_SDFFE_PP0P_/D
   func   FF  setup WNS   157.81 ps  TNS       0.00 ps  hold WNS     6.16 ps  TNS       0.00 ps
              crossing hold     16.00 ps  sc_rt_valid[0] -> u_tile0/g_lane[1].u_lane.u_return_gate.u_icg/ENA
   PASS  flat timing biak_idw: every mode and corner meets setup and hold (78 s)

A trial that gave the ready inputs a setup budget of 370 ps moved the setup
failures to ``sc_rt_valid`` and ``qd_ready`` (-24.9 ps) and was not kept.

5 Stages
========

The flow's figures at each stage are below, before and after the change.
Setup is at SS and hold at FF, on estimated wires up to routing and on the
router's extraction at the finish.

======  ===============  ===============  ==============  ==============  ==============
Stage   Setup before     Setup after      Hold before     Hold after      Hold buffers
======  ===============  ===============  ==============  ==============  ==============
place   +18.4 ps         +18.4 ps         \-              \-              \-
cts     +2.9 ps          -7.6 (+2.2) ps   +10.0 ps        +1.2 ps         1,979 / 3,964
route   +5.8 ps          -8.1 (+3.4) ps   +10.1 ps        -5.3 ps         563 / 659
finish  +6.6 ps          -6.2 (+0.9) ps   +9.1 ps         -4.8 ps         0 / 19
======  ===============  ===============  ==============  ==============  ==============

After the change the worst setup path of every stage, and the worst hold
path at the finish, is the ``rst_sync_n`` path to ``sc_rd_valid`` and
``sc_wr_valid``. The route stage's hold figure was not traced. The flow
times both corners in one session and counts that path's input budget and
output budget from the reference register's early and late arrival, 24 ps
apart at FF, with no reconvergence credit. Timed one corner at a time, as
sign-off does, the same layout holds that path by 15.4 ps at FF and meets
setup on it by 42.6 ps at SS. The figures in parentheses are the worst
register paths.

The final netlist holds 4,640 hold buffers against 2,539, and 51,642 cells
against 49,540. Cell area grew from 9,763 to 9,876 um2, and utilisation
from 71% to 72%.

6 Open
======

Commit 6f26543, made after the run, sets the hold budget of
``rst_sync_n`` to 0 as well. The layout judged here was built with -30 ps on
that port. The change only loosens hold on one port, so this layout meets
it too, but the next build of the tile follows it, and that layout has not
been judged.

The flat margins are thin at the inputs of the tiles that the top clocks
earliest. The ready inputs of tile 6 meet setup at SS by 4.8 ps on the top's
current layout and missed by 8.4 ps on the one before. Hold at these inputs
needs the margin, so the lasting fix is a closer balance of the eight tile
clock pins in the top's tree. The top's path from its pitch register to
``cfg_pitch`` also took more than its 300 ps budget on the earlier layout.
The latest flat run used the top's flow extraction, since its sign-off
extraction was of an older layout.

The flow reports negative setup and hold on the ``rst_sync_n`` path to the
handshakes, which one-corner timing does not show (section 5), so its last
figures cannot be read as the tile's slack on that path. As before, 8 of
46,787 compare points of the rtl check rest on 20,000 random cycles.
