======================================================
final-timing-2: final timing of the release layouts
======================================================

The tables below are written by ``make timing-tables`` from the whole
sign-off runs of the make signoff on commit 8a1ddd7 (records tile-signoff-9
and top-signoff-8), and copied here unchanged. Slack is in ps, with 5%
derates and the specification's uncertainty. The top is timed with the
tile's Liberty views. The release runs of record release-1 time the same
layouts.

Flat timing across the hierarchy (``make flat-timing``, inside the same
make signoff), with both levels' sign-off extractions and all eight tile
instances, gave the figures below. Every mode and corner met setup and hold.

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +19.75     +25.21
func   FF      +170.23    +8.96
shift  SS      +6587.79   +25.21
shift  FF      +6773.53   +8.96
=====  ======  =========  ========

The worst setup path of mode func at SS crosses the tile's edge, from
``u_tile0/g_lane[2].u_lane.write_record[29]`` to port ``sc_wr_data[285]``
(+19.75 ps). The worst hold paths that cross an edge run from a cache ready
into a tile's window: ``sc_rd_ready[7]`` to
``u_tile7/u_window.spare_mask[1]`` at FF (+13.43 ps) and ``sc_rd_ready[4]``
to ``u_tile4/u_window.spare_mask[1]`` at SS (+39.03 ps). Record
final-timing-1 had flat setup +0.67 ps and hold +6.97 ps on the layouts of
commit 0734c1f.

Slack of idw_tile by mode and corner, in ps:

=====  ======  =========  =========  ========  ========  ==========  =========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Setup ends  Hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   SS      +29.1      0.0        +25.4     0.0       31,535      31,535
func   TT      +79.6      0.0        +14.5     0.0       31,535      31,535
func   FF      +90.2      0.0        +8.6      0.0       31,535      31,535
shift  SS      +6598.3    0.0        +25.4     0.0       31,359      31,359
shift  TT      +6713.5    0.0        +14.5     0.0       31,359      31,359
shift  FF      +6773.0    0.0        +8.8      0.0       31,359      31,359
=====  ======  =========  =========  ========  ========  ==========  =========

Worst setup paths of idw_tile in func at SS:

========  ==============================  ==================================
Slack ps  From                            To
========  ==============================  ==================================
+29.1     u_input.product[53]$_DFF_P_/QN  u_input.address_lanes[1]$_DFF_P_/D
+29.5     u_input.product[53]$_DFF_P_/QN  u_input.address_lanes[3]$_DFF_P_/D
+30.0     u_input.product[53]$_DFF_P_/QN  u_input.address_lanes[2]$_DFF_P_/D
========  ==============================  ==================================

Worst hold paths of idw_tile in func at FF:

========  ========================================  ========================================
Slack ps  From                                      To
========  ========================================  ========================================
+8.6      sc_rd_ready                               u_window.read_valid$_SDFFE_PP0P_/D
+8.7      sc_rd_ready                               u_window.read_mask[0]$_SDFFE_PP0P_/D
+9.0      u_return.head_select[50]$_SDFFE_PP0P_/QN  u_return.head_select[47]$_SDFFE_PP0P_/SI
========  ========================================  ========================================

Worst hold paths of idw_tile in shift at FF:

========  ========================================  ========================================
Slack ps  From                                      To
========  ========================================  ========================================
+8.8      sc_rd_ready                               u_window.read_valid$_SDFFE_PP0P_/D
+8.9      sc_rd_ready                               u_window.read_mask[0]$_SDFFE_PP0P_/D
+9.0      u_return.head_select[50]$_SDFFE_PP0P_/QN  u_return.head_select[47]$_SDFFE_PP0P_/SI
========  ========================================  ========================================

Slack of biak_idw by mode and corner, in ps:

=====  ======  =========  =========  ========  ========  ==========  =========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Setup ends  Hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   SS      +32.5      0.0        +25.2     0.0       28,389      28,075
func   TT      +130.3     0.0        +14.7     0.0       28,389      28,075
func   FF      +179.2     0.0        +6.7      0.0       28,389      28,075
shift  SS      +6601.6    0.0        +25.2     0.0       27,075      26,755
shift  TT      +6720.0    0.0        +14.2     0.0       27,075      26,755
shift  FF      +6783.2    0.0        +6.0      0.0       27,075      26,755
=====  ======  =========  =========  ========  ========  ==========  =========

Worst setup paths of biak_idw in func at SS:

========  ==============  ===================
Slack ps  From            To
========  ==============  ===================
+32.5     sc_rd_ready[0]  u_tile0/sc_rd_ready
+34.3     sc_wr_ready[0]  u_tile0/sc_wr_ready
+34.9     sc_rd_ready[6]  u_tile6/sc_rd_ready
========  ==============  ===================

Worst hold paths of biak_idw in func at FF:

========  ==============  ====================================
Slack ps  From            To
========  ==============  ====================================
+6.7      sc_rd_ready[7]  u_tile7/sc_rd_ready
+7.1      px_qx[33]       u_distributor.slots_q[222]$_DFF_P_/D
+7.8      px_cov[133]     u_distributor.slots_q[349]$_DFF_P_/D
========  ==============  ====================================

Worst hold paths of biak_idw in shift at FF:

========  ==============  ====================================
Slack ps  From            To
========  ==============  ====================================
+6.0      sc_rd_ready[7]  u_tile7/sc_rd_ready
+6.4      px_qx[33]       u_distributor.slots_q[222]$_DFF_P_/D
+7.1      px_cov[133]     u_distributor.slots_q[349]$_DFF_P_/D
========  ==============  ====================================

