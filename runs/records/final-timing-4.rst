====================================================================
final-timing-4: final timing, clock arrival and drop of release 1.1
====================================================================

This record gives the final timing of both levels and the checks across
them for the layouts of release 1.1: the tile of tile-signoff-12 (commit
92ab8f7, byte for byte that of tile-signoff-11) and the top of
top-signoff-11 (commit e777c4d). The tables of section 1 were written by
``make timing-tables`` (``scripts/timing_tables.py``) from both levels'
whole sign-off runs in the clone of e777c4d; sections 2 to 4 are from the
fourth step of the same ``make signoff``.

1 Slack by level
================

Slack of idw_tile by mode and corner, in ps:

=====  ======  =========  =========  ========  ========  ==========  =========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Setup ends  Hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   SS      +16.4      0.0        +26.2     0.0       31,535      31,535
func   TT      +75.8      0.0        +15.2     0.0       31,535      31,535
func   FF      +87.1      0.0        +8.9      0.0       31,535      31,535
shift  SS      +6610.3    0.0        +26.2     0.0       31,359      31,359
shift  TT      +6723.4    0.0        +15.2     0.0       31,359      31,359
shift  FF      +6784.5    0.0        +9.2      0.0       31,359      31,359
=====  ======  =========  =========  ========  ========  ==========  =========

Worst setup paths of idw_tile in func at SS:

========  =============================  ==================================
Slack ps  From                           To
========  =============================  ==================================
+16.4     u_input.product[3]$_DFF_P_/QN  u_input.address_lanes[1]$_DFF_P_/D
+17.3     u_input.product[3]$_DFF_P_/QN  u_input.address_lanes[3]$_DFF_P_/D
+19.4     u_input.product[3]$_DFF_P_/QN  u_input.address_lanes[0]$_DFF_P_/D
========  =============================  ==================================

Worst hold paths of idw_tile in func at FF:

========  ========================================  ========================================
Slack ps  From                                      To
========  ========================================  ========================================
+8.9      qd_cov[9]                                 u_input.skid_quad[36]$_DFF_P_/D
+9.4      u_return.head_select[40]$_SDFFE_PP0P_/QN  u_return.head_select[41]$_SDFFE_PP0P_/SI
+9.7      u_return.head_select[6]$_SDFFE_PP0P_/QN   u_return.slot_filled[12]$_SDFFE_PP1P_/SI
========  ========================================  ========================================

Worst hold paths of idw_tile in shift at FF:

========  ===============  ============================================
Slack ps  From             To
========  ===============  ============================================
+9.2      sc_rt_data[268]  g_lane[2].u_lane.return_record[12]$_DFF_P_/D
+9.4      sc_rt_data[285]  g_lane[2].u_lane.return_record[29]$_DFF_P_/D
+9.4      sc_rt_data[267]  g_lane[2].u_lane.return_record[11]$_DFF_P_/D
========  ===============  ============================================

Slack of biak_idw by mode and corner, in ps:

=====  ======  =========  =========  ========  ========  ==========  =========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Setup ends  Hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   SS      +40.4      0.0        +19.2     0.0       28,388      28,075
func   TT      +133.3     0.0        +13.9     0.0       28,388      28,075
func   FF      +178.0     0.0        +10.9     0.0       28,388      28,075
shift  SS      +6610.3    0.0        +19.2     0.0       27,090      26,770
shift  TT      +6728.2    0.0        +13.9     0.0       27,090      26,770
shift  FF      +6781.1    0.0        +10.9     0.0       27,090      26,770
=====  ======  =========  =========  ========  ========  ==========  =========

Worst setup paths of biak_idw in func at SS:

========  ==============  ===================
Slack ps  From            To
========  ==============  ===================
+40.4     sc_wr_ready[7]  u_tile7/sc_wr_ready
+42.7     sc_wr_ready[0]  u_tile0/sc_wr_ready
+44.1     sc_wr_ready[4]  u_tile4/sc_wr_ready
========  ==============  ===================

Worst hold paths of biak_idw in func at FF:

========  =================================================  ==============================================
Slack ps  From                                               To
========  =================================================  ==============================================
+10.9     u_distributor.g_dispatch[4].quad_q[13]$_DFF_P_/QN  g_feed[4].u_trunk.quad_q[13]$_DFF_P_/D
+11.0     u_distributor.g_dispatch[4].quad_q[43]$_DFF_P_/QN  g_feed[4].u_trunk.quad_q[43]$_DFF_P_/D
+11.1     g_feed[5].u_trunk.quad_q[10]$_DFF_P_/QN            u_distributor.g_dispatch[0].valid_q$_DFF_P_/SI
========  =================================================  ==============================================

Worst hold paths of biak_idw in shift at FF:

========  =================================================  ==============================================
Slack ps  From                                               To
========  =================================================  ==============================================
+10.9     u_distributor.g_dispatch[4].quad_q[13]$_DFF_P_/QN  g_feed[4].u_trunk.quad_q[13]$_DFF_P_/D
+11.0     u_distributor.g_dispatch[4].quad_q[43]$_DFF_P_/QN  g_feed[4].u_trunk.quad_q[43]$_DFF_P_/D
+11.1     g_feed[5].u_trunk.quad_q[10]$_DFF_P_/QN            u_distributor.g_dispatch[0].valid_q$_DFF_P_/SI
========  =================================================  ==============================================


2 Flat timing
=============

``make flat-timing`` on both levels' sign-off extractions, the tile's
netlist linked into each of its eight instances:

.. code-block:: text

   func   SS  setup WNS    16.35 ps  hold WNS    19.15 ps
   shift  SS  setup WNS  6618.94 ps  hold WNS    19.15 ps
   func   FF  setup WNS   174.84 ps  hold WNS     9.43 ps
   shift  FF  setup WNS  6780.84 ps  hold WNS     9.43 ps
   505 of 450630 drivers unannotated, 8 instances, 10992 boundary pins
   unannotated by kind: tie 456, unloaded 26, unread_port 23, port 0,
   clock_gate 0, boundary 0, other 0, unclassified 0; 0 with loads on
   constrained paths
   PASS  flat timing biak_idw: every mode and corner meets setup and hold

Both release goals of +5 ps are met. The kind ``unread_port`` counts the
drivers of top input ports that no cell reads (23); like the tie cells and
the unloaded drivers they drive no timed path, and none has a load on a
constrained path.

3 Clock arrival
===============

``make clock-arrival``, midway offsets of each tile instance's registers
from the band's mean (specification, section 11.1):

======  =====  =====  =====  =====  =====  =====  =====  =====  ======  ==========================
Corner  t0     t1     t2     t3     t4     t5     t6     t7     Spread  Plan
======  =====  =====  =====  =====  =====  =====  =====  =====  ======  ==========================
FF      +7.1   +8.0   +3.8   +4.0   +6.8   +3.8   +6.2   +9.3   5.5     +6 +/- 4, <= 8
SS      +4.2   +8.0   +6.8   +14.9  +7.6   +7.0   +8.3   +1.3   13.6    +10 +/- 12, <= 16
======  =====  =====  =====  =====  =====  =====  =====  =====  ======  ==========================

.. code-block:: text

   PASS  clock arrival biak_idw: every idw_tile instance within its offset
   and the spread limit at SS, FF

Tile 7 stands 0.7 ps inside the FF tolerance and the SS spread 2.4 ps
inside its limit.

4 Drop and hold cells
=====================

``make ir-instances``: worst u_tile0 VSS, 0.76% at 1.25 times the
workload's power (limit 3%); every instance 0.66 to 0.76%. ``make
ir-maps``: no spot is hot by the specification's rule in any of the 18
maps (record ir-hotspots-3). ``make hold-cells``: 2,186 in the tile and
1,646 at the top.
