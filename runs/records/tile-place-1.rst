==========================================
tile-place-1: tile floorplan and placement
==========================================

The netlist of tile-synth-1 (commit 6952844) was floorplanned and placed by
``make place-tile``, timed at SS with 5% derates on cells and nets, 21 ps of
setup uncertainty and an ideal clock.

1 Floorplan
===========

The core is sized in the script from the netlist's area with every flop
counted as its scan twin, at 64% utilization and the planned aspect ratio.

==================  =======================
Figure              Value
==================  =======================
Cell area, scan     8,763 um2
Core                121.34 x 112.86 um
Die                 123.50 x 115.02 um
Rows                418 of 2,247 sites
Utilization         64.3% (taps included)
==================  =======================

The floorplan and scan check passes every item:

.. code-block:: text

   PASS  utilization    64.3% of a 13694 um2 core at the floorplan, target 64 +- 1
   PASS  pin sides      0 of 1400 pins off their edge
   PASS  lane pins      0 cache pins outside their lane's quarter
   PASS  layers         signals to M6, clock to M6, limit M6, supply pins on M7
   PASS  chains         48 chains of 317 to 318 flops (target 48, at most 500), 0 scan flops unchained

2 Cause and fix
===============

The first placement ran global placement, ``repair_design`` and detailed
placement only. On the RTL of commit 9868637 it left -109.8 ps, led by the
surface cache's ``sc_wr_ready`` through 12 to 16 gates of the pipeline's stall
logic and the window's entry counter:

.. code-block:: text

   sc_wr_ready -> u_window.row_count[4]        -108.6 ps  14 gates
   sc_wr_ready -> u_return.slot_state[49]       -97.7 ps  12 gates
   u_return.head_slot[1] -> u_merge.first_left  -51.3 ps  14 gates

The logic depth was reported for the RTL, which commit c0b7fff shortened. The
flow's part was the long wires between ports (``rst_sync_n`` at the north edge
to ``sc_wr_valid`` at the south edge, 115 um unbuffered). A setup repair after
detailed placement now buffers them. Run before detailed placement, the same
repair left -57.8 ps, since the later legalisation undid part of it.

The runs compare as follows. The RTL also changed between the first two rows.

============================================  ===========  =========  ========
Run                                           WNS (ps)     TNS (ps)   Util.
============================================  ===========  =========  ========
9868637, no setup repair                      -109.8       -22,600    67%
9868637, repair before detailed placement     -57.8        -11,649    67%
6952844, repair after detailed placement      +14.3        0          67%
============================================  ===========  =========  ========

3 Result
========

The placed tile meets 714 ps at SS with 14.3 ps to spare. It holds 44,509
cells and 1,676 taps, 7.9% of the cells SLVT. The worst paths are the address
multiply:

.. code-block:: text

   u_input.input_quad[0] -> u_input.product[12]   14.3 slack (MET)
   u_input.input_quad[0] -> u_input.product[13]   19.4 slack (MET)
   rst_sync_n -> sc_wr_valid                      32.4 slack (MET)

Routing and the tree were not part of this run, and hold was not judged.
