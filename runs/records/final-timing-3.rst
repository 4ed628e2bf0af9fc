=================================================================
final-timing-3: flat timing, clock arrival and drop of release 1.1
=================================================================

This record gives the checks across both levels that ``make signoff``
ran in a fresh clone of commit 1710d3d after both whole sign-off runs
(records tile-signoff-10 and top-signoff-9), and the analysis of the
drivers that flat timing leaves without parasitics.

1 Flat timing, clock arrival and drop
=====================================

``make flat-timing``, ``make clock-arrival``, ``make ir-instances``,
``make ir-maps`` and ``make hold-cells`` run in the fourth step of ``make
signoff``, after the top's whole run. That run had not ended when this
record was written, so none of their figures is given here.

2 Unannotated drivers
=====================

``make flat-timing`` (commit 92e38d7) ran on the release 1.0 layouts of both
levels, rebuilt from commit 237ba7d, with the parasitics that ``signoff run signoff/idw_tile.toml --only parasitics`` and
``signoff run signoff/biak_idw.toml --only parasitics`` extracted (both
passed their parasitics check, and their DEFs equal the flow's
``final.def``). In every mode and corner the timer's annotation report
lists 570 of 477,507 drivers without parasitics and none partially
annotated, with 8 instances and 10,992 boundary pins. The script now sorts
them by kind into ``unannotated_kinds.tsv`` of each mode and corner and
prints the counts:

.. code-block:: text

   func   SS  setup WNS    -7.27 ps  TNS     -13.21 ps  hold WNS    25.12 ps  TNS       0.00 ps  (40 s)
          570 of 477507 drivers unannotated, 8 instances, 10992 boundary pins
          unannotated by kind: tie 456, unloaded 91, unread_port 23, port 0, clock_gate 0, boundary 0, other 0, unclassified 0; 0 with loads on constrained paths, 11 without loads passed inside their own cell

The kinds are listed in the next table, the same in all four sessions.
Path ends count the constrained paths of ``func`` at SS (setup and hold)
that pass any driver of the row, from ``find_timing_paths -through`` in a
session loaded as flat timing loads it.

===========  =========================  =====  ================================================  =========
Kind         Driver                     Count  Where                                             Path ends
===========  =========================  =====  ================================================  =========
tie          ``TIELOx1_ASAP7_75t_L/L``  456    57 in each tile instance                          0
unloaded     ``INVx1_ASAP7_75t_L/Y``    80     10 in each tile instance                          0
unloaded     ``FAx1_ASAP7_75t_L/CON``   11     top: ``u_distributor`` 8, ``g_feed[2]``,          40
                                               ``g_feed[6]`` and ``u_counters`` 1 each
unread_port  input port                 23     ``ahb_htrans[0]``, ``ahb_hwdata[31:10]``          0
===========  =========================  =====  ================================================  =========

Every one of the 570 nets has exactly one connection and no routed wire in
the sign-off DEF of its level, and ``u_counters._2160_/CON`` has no net in
the netlist at all. The extractor therefore has nothing to write for them,
and the timer's zero wire load is their true load. The tie cells and the
unloaded inverters drive nothing, so no constrained path passes them. The
unread ports are the ones that the top's sign-off configuration allows as
unread inputs.

The carry outputs are the one kind that timed paths pass. Liberty gives
``FAx1`` an arc from ``CON`` to ``SN``, so a path enters the cell, leaves
at ``CON`` into a net with no load and goes on through ``SN``. Twenty
setup and twenty hold ends are reached that way, the worst at +80.81 ps
(setup, ``u_counters.overflows_q[0]`` to ``u_counters.step_q[22]``) and
+104.62 ps (hold, ``u_distributor.g_credit[4].count_q[0]`` to itself).
The ``CON`` pin is timed with 0 fF of load, which is what the layout has:

.. code-block:: text

   Fanout     Cap   Delay    Time   Description
        3   12.75  105.34  761.21 ^ u_counters.overflows_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        0    0.00   42.27  803.49 v u_counters._2160_/CON (FAx1_ASAP7_75t_L)
        1    0.35   20.40  823.89 ^ u_counters._2160_/SN (FAx1_ASAP7_75t_L)

No loaded net on a timed path lacks parasitics, so no driver needed
annotating and the loading was left as it is. Nets across the tile edge
are complete: the tile's part, read with ``read_spef -path``, and the top's
part are joined on the one flat net. For example, ``u_tile0/sc_wr_data[347]``
carries 1.530 fF of wire, which is the 1.227 fF of the tile's SPEF and the
0.303 fF of the top's.

Flat timing now fails on an unannotated driver of any kind but ``tie``,
``unloaded`` and ``unread_port``, and on any unannotated driver with loads
that a constrained path passes. Carry outputs without loads are counted
and reported, not failed. ``make hier-case-flat-lost-nets`` removes ten
inner nets from the tile's SPEF (80 drivers, far below the 2% share that
the check also allows) and is refused:

.. code-block:: text

   FAIL  flat timing func SS: unannotated drivers that need parasitics: other 80, see unannotated_kinds.tsv
   FAIL  flat timing func SS: 80 unannotated drivers with loads on constrained paths, see unannotated_kinds.tsv
   PASS  case flat lost nets: refused as expected

Two things are not covered. A net across the tile edge counts as
annotated when either level's SPEF holds its part, so a part lost from one
SPEF does not show in the count (ten port nets removed from the tile's
SPEF left the count at 570), and no separate check of the boundary nets
was written. The drivers past the first 5,000 of a session are counted as
unclassified, which fails. The same ``make flat-timing`` run also missed
setup at SS in ``func`` by 7.27 ps (``u_distributor.g_dispatch[0].quad_q[56]``
to ``g_feed[0].u_trunk.quad_q[56]``, both in the top) and hold at FF by
3.15 ps (``u_counters.step_q[12]`` to ``scan_out[305]``), which has nothing
to do with annotation and was not traced.
