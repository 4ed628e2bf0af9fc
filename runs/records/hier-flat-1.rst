=========================================
hier-flat-1: first flat timing of the top
=========================================

``make flat-timing`` timed the top's routed netlist with the tile's netlist
linked under each of ``u_tile0`` to ``u_tile7``, in both modes at SS and FF,
with the committed SDC of each mode and propagated clocks. Each mode and
corner is one session of about 20 s, and the whole target took 77 to 85 s
at four threads. The tile's netlist and parasitics were those of its whole
sign-off run (sign-off's extraction, on the same DEF as
build/idw_tile/final.def). The top had no sign-off extraction yet, so its
parasitics were the flow's final.spef. The scripts are those of commit
88bd2d3.

1 Result
========

Setup is met at both corners in both modes. Hold fails at both corners, and
every failing path crosses the tile boundary. The target ran twice, first on
the top's routed layout as it stood and again after that layout was rebuilt,
with the same tile. The figures per mode and corner follow (ps).

======  ======  =========  ========  =========  =========  ==========  ==========
Mode    Corner  Setup WNS  Setup 2   Hold WNS   Hold 2     Hold TNS    Hold TNS 2
======  ======  =========  ========  =========  =========  ==========  ==========
func    SS      17.76      12.35     -7.83      -15.16     -75.40      -1405.12
shift   SS      6577.23    6562.82   -7.83      -15.16     -75.40      -1405.12
func    FF      161.07     159.54    -19.28     -17.93     -14559.91   -15386.10
shift   FF      6750.66    6756.06   -19.28     -17.93     -14559.74   -15385.93
======  ======  =========  ========  =========  =========  ==========  ==========

Setup TNS is 0 in every case. The failing endpoints of the second run are
sorted below by the level that their worst path starts and ends in. None
lies wholly inside the top or inside a tile, and none runs from one tile to
another.

======  =====================  =====================
Corner  Top port into a tile   Tile out to top port
======  =====================  =====================
SS      404                    0
FF      2,208                  266
======  =====================  =====================

.. code-block:: text

   func   SS  hold WNS   -15.16 ps  TNS   -1405.12 ps
          worst into   -15.16 sc_rt_data[1962] -> u_tile3/g_lane[3].u_lane.return_record[42]$_DFF_P_/D
   func   FF  hold WNS   -17.93 ps  TNS  -15386.10 ps
          worst into   -17.93 sc_rt_data[2] -> u_tile0/g_lane[0].u_lane.return_record[2]$_DFF_P_/D
          worst out    -9.96 u_tile6/u_input.input_quad[64]$_DFF_P_/QN -> scan_out[247]
   func   SS  crossing setup 12.35 ps  sc_wr_ready[6] -> u_tile6/g_lane[3].u_lane.u_write_gate.u_icg/ENA

The worst setup path also crosses the boundary: ``sc_wr_ready`` of tile 6
into its write clock gate. Of 441,572 drivers, 496 have no parasitics. They
are tie cells and gates whose outputs drive nothing, 0.11% against the
check's 2%.

2 Cause
=======

The port budgets count from one register nearest the mean clock arrival. In
the flat session that mean covers every render register, the tiles' 120,000
among them, and lies at 628 ps at SS in the second run. The worst path shows
what follows from it.

.. code-block:: text

   586.33  586.33   clock network delay (propagated)     reference register, early
     3.79  590.11 v sc_rt_data[1962] (in)
    34.80  624.91 v u_tile3/input411/Y (BUFx2_ASAP7_75t_L)
    34.66  659.57 v u_tile3/hold8983/Y (BUFx2_ASAP7_75t_L)
    19.47  679.04 v u_tile3/hold8984/Y (BUFx2_ASAP7_75t_L)
   679.05  679.05   clock network delay (propagated)     capturing register, late
     0.00  687.05   clock reconvergence pessimism
   -15.16           slack (VIOLATED)

The reference register and the capturing register share only the top's
trunk, so no reconvergence credit is given, and the 5% derates act on the
whole of both latencies. At about 600 ps a side, that is some 60 ps between
the early and the late arrival, where the tile alone, with about half the
latency, saw some 30 ps. The tile's cache inputs were repaired for hold
against that smaller figure. The eight tile clock pins add their own spread,
as the next table shows (early arrival in the second run, ps), and the
latest tiles, ``u_tile3`` and ``u_tile0``, hold the worst paths.

=======  ======  ======  ======  ======  ======  ======  ======  ======
Corner   tile 0  tile 1  tile 2  tile 3  tile 4  tile 5  tile 6  tile 7
=======  ======  ======  ======  ======  ======  ======  ======  ======
SS       372.9   366.8   365.0   376.4   374.3   365.3   356.8   357.7
FF       227.0   221.6   219.3   224.9   224.2   219.8   212.0   213.0
=======  ======  ======  ======  ======  ======  ======  ======  ======

The top's own sign-off cannot show these paths, since it times each tile by
its Liberty view and counts its budgets from the top's registers alone.

3 Open
======

The check fails until these hold misses are mended or signoff/pending lists
``biak_idw:flat_timing``. The tile's port paths now get 30 ps of hold beyond
its own budgets in the flow, which takes effect when the tile is rebuilt,
and a tighter balance of the eight tile clock pins in the top's tree would
take off up to 20 ps more. The top's parasitics were the flow's, not
sign-off's extraction, so the figures must be taken again on the next whole
top sign-off.

4 Third run
===========

The tile was then rebuilt with the 30 ps of hold margin on its ports, and
the target ran once more on that tile and the top of the second run. Neither
level had a sign-off extraction of its new layout, so both came from the
flow's final.spef. Hold is now met at both corners, and setup fails at SS in
``func``, as the next table shows (ps).

======  ======  =========  =========  =========  ==========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS   Setup fails
======  ======  =========  =========  =========  ==========
func    SS      -63.48     -205.06    23.78      52
shift   SS      6562.18    0          23.78      0
func    FF      154.12     0          5.33       0
shift   FF      6755.44    0          5.33       0
======  ======  =========  =========  =========  ==========

Of the 52 failing endpoints, 28 are reached from the top and 24 lie inside a
tile (worst -3.89 ps, inside ``u_tile1``).

.. code-block:: text

   -63.48  g_feed[7].u_fifo.pitch_q[0]$_DFF_P_/QN -> u_tile7/u_input.pitch_settled$_DFF_P_/D
    -9.13  sc_rd_ready[6] -> u_tile6/u_window.read_mask[3]$_SDFFE_PP0P_/D
    -6.26  sc_wr_ready[6] -> u_tile6/u_window.row_count[3]$_SDFFE_PP0P_/D

The worst path leaves the pitch copy of tile 7's feed through an INVx1 and
three HB1xp67 buffers of the top (about 260 ps), and meets four hold buffers
on the tile's ``cfg_pitch`` input (about 110 ps), which the new margin
added. The cache-ready inputs of the two eastern tiles miss by up to 9 ps,
whose paths were not traced. On the pitch path the hold margin moved the
miss from hold to setup, and the check stays open.

5 Fourth run
============

The tile was built again on commit 6f26543, which keeps ``rst_sync_n`` at a
hold budget of 0, and the target ran on that tile, with sign-off's
extraction of it, and on the top rebuilt on the tile's views with the margin
(record top-layout-2, the flow's final.spef). Setup and hold now meet in
both modes at both corners, and the check passes (ps).

======  ======  =========  =========  =========  ==============
Mode    Corner  Setup WNS  Setup TNS  Hold WNS   Worst crossing
======  ======  =========  =========  =========  ==============
func    SS      12.00      0          20.16      setup 12.00
shift   SS      6557.59    0          20.16      hold 25.36
func    FF      159.54     0          6.16       hold 9.35
shift   FF      6757.77    0          6.16       hold 9.35
======  ======  =========  =========  =========  ==============

.. code-block:: text

   func   SS  crossing setup  12.00 ps  sc_wr_ready[6] -> u_tile6/u_window.read_valid
   func   FF  crossing hold    9.35 ps  u_tile6/g_lane[0].u_lane.write_record[63]/QN -> sc_wr_data[3135]
   PASS  flat timing biak_idw: every mode and corner meets setup and hold (84 s)

The top's side still rests on the flow's extraction, since no whole top run
has extracted this layout, and the margin of 12 ps on the cache-ready inputs
of tile 6 is the thinnest.

Run inside make signoff
=======================

The first ``make signoff`` from an empty build folder (commit d46b785) ran
``make flat-timing`` on the top rebuilt there, with the tile's extraction
from its whole run tile-signoff-5. It passed in both modes and corners in
163 seconds:

.. code-block:: text

   func   SS  setup WNS     6.88 ps  TNS  0.00 ps  hold WNS  25.30 ps  TNS  0.00 ps
              crossing setup  10.16 ps  sc_wr_ready[6] -> u_tile6/u_window.read_valid$_SDFFE_PP0P_/D
   func   FF  setup WNS   156.10 ps  TNS  0.00 ps  hold WNS   5.72 ps  TNS  0.00 ps
              crossing hold    5.72 ps  u_tile6/g_lane[0].u_lane.write_record[63]$_DFF_P_/QN -> sc_wr_data[3135]
