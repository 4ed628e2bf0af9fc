==========================================
tile-signoff-1: first whole tile sign-off
==========================================

The tile was built by ``make finish-tile views-tile gds-tile`` on commit
26bf7dd (lanes as slices, tile-slices-1) and judged by a whole
``signoff run signoff/idw_tile.toml -j 4`` in both modes, with power from
the bench's ``workload`` run. The netlist came from the RTL before commit
ab0510a, which reset the read and write masks while the run was going.

1 What failed
=============

Four checks failed after 44 minutes, the last of them ``record``, since
runs/signoff.csv holds no row for the tile. Every other check passed, and
frozen, macros, antenna, rebuilt, levels, goals and faults had nothing to
judge.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 82 ports meet logic with no buffer or pad between:
         cfg_pitch[0], cfg_pitch[1], cfg_pitch[2], cfg_pitch[3], cfg_pitch[4] and 77 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.754 % (at most 0.5), 5.28 mV at u_return._1780_ (36.585, 106.65)
         fail drop/VSS: 0.84843 % (at most 0.5), 5.94 mV at u_input.address_cov[10]$_DFF_P_ (36.207, 106.92)
   FAIL  rtl          4 of 5 items passed
         fail registers: 8 of 15364 registers' next states differ from the RTL:
         u_window.read_mask[0], ... u_writeback.write_mask[3]

2 Causes and fixes
==================

**Port buffers.** The flow placed no buffer at the ports. Repair had put
buffers on most inputs, but 80 inputs also fed a gate or a hold buffer
beside them, and ``sc_rd_ready`` and ``scan_mode`` fed gates alone. Placement
now gives every port a ``BUFx2_ASAP7_75t_L`` after the chains are stitched,
and holds the net between port and buffer from repair, which had removed
such buffers or hung hold buffers beside them. ``scan_mode`` is held by case
analysis, which the port buffering skips, so its buffer is added by script.
The first chain flop is now found from the net that fed it, since its scan
input no longer sits on the port's own net, and the buffer that links the
last flop to ``scan_out`` is kept from repair.

**IR drop.** The tile draws 34.7 mW at the typical corner in the workload,
about 2.4 W/mm2. The drop was 2 to 3.5 mV over the whole tile, against a
limit of 3.5 mV, with a hot spot of 5 to 6 mV at the north-west where the
input stage and the return control sit. An estimate of the path from the M7
pins gives about 1 mV in the V5 cuts and M5 straps, 0.4 mV in the V6 cuts,
0.35 mV along M6 between M7 straps and 0.5 mV in the via stacks down to the
rails. The M5 straps now stand at a pitch of 2.7 um (5.4 before) and the M7
straps at 5.4 um (10.8 before). M7 carries no signal in the tile, so the
denser M7 costs no track.

**RTL.** The netlist was synthesised before commit ab0510a gave the masks
their reset, so the rtl check compared it with newer RTL. The next build
synthesises again. Equivalence of the final netlist with that netlist
passed.

The ``record`` check stays open in signoff/pending until the table of runs
gets the tile's row.

3 Figures
=========

Timing met in both modes at both corners after extraction:

=============  ==========  ==========  ==========  ==========
Mode           Setup SS    Hold SS     Setup FF    Hold FF
=============  ==========  ==========  ==========  ==========
func           +18.4 ps    +19.4 ps    +91.6 ps    +8.3 ps
shift          +6,671 ps   +20.9 ps    +6,800 ps   +8.3 ps
=============  ==========  ==========  ==========  ==========

The layout had 48,789 cells (7.6% SLVT) and 9,641 um2 of cell area in a
core of 13,809 um2 (70%), with no global-route overflow and no router
violation. LVS traced every pin of the GDS, and DRC found only the rules that
stock blocks break. The bench gave 5.602 Gpixel/s for one tile in the
workload, 3 cycles from quad to read and 5 from return to write.

The fixes were first judged on a trial build by ``--only
power,ir,electrical,slack``, as the next table shows.

==============================  =============  =============
Figure                          This run       Trial build
==============================  =============  =============
Ports meeting logic             82             0
IR drop, worst rail             0.848%         0.349%
Power, typical, workload        34.7 mW        35.5 mW
Setup slack, func, SS           +18.4 ps       +25.0 ps
Hold slack, func, FF            +8.3 ps        +9.1 ps
==============================  =============  =============
