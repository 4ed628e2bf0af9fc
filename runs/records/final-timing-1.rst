======================================================
final-timing-1: final timing of both signed-off levels
======================================================

The tables below are written by ``make timing-tables`` from the sign-off
runs of the fourth make signoff (records tile-signoff-8 and top-signoff-7,
commit 0734c1f) and copied here unchanged. Slack is in ps, with 5% derates
and the specification's uncertainty. The top is timed with the tile's
Liberty views.

Flat timing across the hierarchy, with both levels' sign-off extractions
and all eight tile instances, gave setup +0.67 ps at SS and hold +6.97 ps
at FF in mode func, and met both in mode shift.

Slack of idw_tile by mode and corner, in ps:

=====  ======  =========  =========  ========  ========  ==========  =========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Setup ends  Hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   SS      +31.4      0.0        +26.2     0.0       31,535      31,535
func   TT      +78.5      0.0        +15.7     0.0       31,535      31,535
func   FF      +88.6      0.0        +9.1      0.0       31,535      31,535
shift  SS      +6586.3    0.0        +26.2     0.0       31,359      31,359
shift  TT      +6705.1    0.0        +15.7     0.0       31,359      31,359
shift  FF      +6768.9    0.0        +9.1      0.0       31,359      31,359
=====  ======  =========  =========  ========  ========  ==========  =========

Worst setup paths of idw_tile in func at SS:

========  =============================  ============================================
Slack ps  From                           To
========  =============================  ============================================
+31.4     u_input.product[0]$_DFF_P_/QN  u_input.address_quad[16]$_DFF_P_/D
+31.7     sc_rt_data[21]                 g_lane[0].u_lane.return_record[21]$_DFF_P_/D
+32.5     sc_wr_ready                    u_window.read_valid$_SDFFE_PP0P_/D
========  =============================  ============================================

Worst hold paths of idw_tile in func at FF:

========  ========================================  =======================================
Slack ps  From                                      To
========  ========================================  =======================================
+9.1      u_return.g_slot[12].cov_q[11]$_DFF_P_/QN  u_return.g_slot[6].cov_q[15]$_DFF_P_/SI
+10.0     u_return.g_slot[13].cov_q[29]$_DFF_P_/QN  u_return.g_slot[0].cov_q[21]$_DFF_P_/SI
+10.0     u_return.head_select[20]$_SDFFE_PP0P_/QN  u_return.slot_link_row[5]$_DFFE_PP_/SI
========  ========================================  =======================================

Worst hold paths of idw_tile in shift at FF:

========  ========================================  =======================================
Slack ps  From                                      To
========  ========================================  =======================================
+9.1      u_return.g_slot[12].cov_q[11]$_DFF_P_/QN  u_return.g_slot[6].cov_q[15]$_DFF_P_/SI
+10.0     u_return.g_slot[13].cov_q[29]$_DFF_P_/QN  u_return.g_slot[0].cov_q[21]$_DFF_P_/SI
+10.0     u_return.head_select[20]$_SDFFE_PP0P_/QN  u_return.slot_link_row[5]$_DFFE_PP_/SI
========  ========================================  =======================================

Slack of biak_idw by mode and corner, in ps:

=====  ======  =========  =========  ========  ========  ==========  =========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Setup ends  Hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   SS      +10.2      0.0        +21.2     0.0       28,389      28,075
func   TT      +117.4     0.0        +11.9     0.0       28,389      28,075
func   FF      +168.4     0.0        +3.4      0.0       28,389      28,075
shift  SS      +6586.1    0.0        +21.2     0.0       27,079      26,759
shift  TT      +6707.2    0.0        +12.6     0.0       27,079      26,759
shift  FF      +6772.9    0.0        +8.1      0.0       27,079      26,759
=====  ======  =========  =========  ========  ========  ==========  =========

Worst setup paths of biak_idw in func at SS:

========  ================  =======================
Slack ps  From              To
========  ================  =======================
+10.2     sc_rt_data[3667]  u_tile7/sc_rt_data[83]
+11.0     sc_rt_data[3717]  u_tile7/sc_rt_data[133]
+12.9     sc_rt_data[3722]  u_tile7/sc_rt_data[138]
========  ================  =======================

Worst hold paths of biak_idw in func at FF:

========  =====================================  =============================================
Slack ps  From                                   To
========  =====================================  =============================================
+3.4      px_slot_valid[6]                       u_input_buffer.skid_slot_valid_q[6]$_DFF_P_/D
+8.1      u_ahb_slave.ap_addr_q[0]$_DFFE_PP_/QN  u_ahb_slave.ap_addr_q[1]$_DFFE_PP_/SI
+8.1      u_ahb_slave.ap_size_q[2]$_DFFE_PP_/QN  u_ahb_slave.ap_size_q[0]$_DFFE_PP_/SI
========  =====================================  =============================================

Worst hold paths of biak_idw in shift at FF:

========  =====================================  ==================================================
Slack ps  From                                   To
========  =====================================  ==================================================
+8.1      u_ahb_slave.ap_addr_q[0]$_DFFE_PP_/QN  u_ahb_slave.ap_addr_q[1]$_DFFE_PP_/SI
+8.1      u_ahb_slave.ap_size_q[2]$_DFFE_PP_/QN  u_ahb_slave.ap_size_q[0]$_DFFE_PP_/SI
+9.5      u_ahb_slave.ap_addr_q[9]$_DFFE_PP_/QN  u_reset_ctrl.u_fabric_rst_sync.stage2_q$_DFF_P_/SI
========  =====================================  ==================================================

