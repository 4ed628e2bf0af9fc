=======================================
top-signoff-1: first whole top sign-off
=======================================

The first whole run of ``signoff run signoff/biak_idw.toml -j 4`` judged the
top of record top-layout-1 (block scripts 27d818d), with the tile's views
and GDS of 03:25. It ended with ``SIGNOFF FAIL``: 23 checks passed, 7
failed. The run took 90 minutes, 89 of them in drc, whose deck ran on 314 of
the die's 1,568 windows.

1 What passed
=============

Lock, design, bench, coverage, mutants, size, structure (with the register
slave's 23 unread inputs listed), equiv, rtl, crossings, placement, macros,
grid, lvs, drc, power, ir, corners, parasitics, clocks, exceptions, sdc and
goals passed. The bench measured the goals on RTL:

================================  ========  =========
Figure                            Measured  Goal
================================  ========  =========
bench_id_fill_gpix_s              44.818    >= 44.8
bench_export_to_read_cycles       7         <= 8
bench_return_to_write_cycles      5         <= 7
================================  ========  =========

The static drop passed with the bumps' 1,695 VDD and 1,130 VSS feed points
(signoff/biak_idw_bumps.toml, written by the bump script from the
floorplan). The power figure, 23.1 mW, leaves out the tiles, whose views
carry no power, so the drop is an estimate.

2 What failed
=============

.. code-block:: text

   slack       setup/func/SS  -4.4 ps   sc_wr_ready[6] to u_tile6/sc_wr_ready; 2 of 22861 endpoints
               hold/func/FF  -16.7 ps   sc_rt_data[2] to u_tile0/sc_rt_data[2]; 1535 of 22850 endpoints
               hold/func/TT   -9.9 ps   sc_rt_data[94] to u_tile0/sc_rt_data[94]; 273 endpoints
               (shift alike)
   electrical  port_buffers   10152 ports meet logic with no buffer or pad between: sc_rd_addr[0] ...
   constrained endpoints      576 endpoints are unconstrained: sc_rd_addr[0], sc_rd_addr[100] ...
   routing     rules          184 Lef58EolKeepOut on M5 at the tiles' north pins, 18 on M6 at sc_wr_data[73]
   gatesim     20 runs        ERROR at 1.071 ns: tile 0: read beat offered from render edge 1 changed
   levels      idw_tile       no run of its own has judged this GDS
   record      run            runs/signoff.csv has no row for biak_idw

All slack misses lie on the cache ports, which are bare wires from the top's
port to the tile pin. The top's 320 ps budget counts from a register whose
late clock arrives at 692 ps at SS, while the tile pin's early clock arrives
at 360 ps. The 5% derates on the two paths take about 50 ps, more than the 30
ps that the tile's own 350 ps budget leaves, and at FF the tile's pin asks
110 ps of hold. The port buffers for these ports were tried in record
top-layout-1 and did not route.

The 576 unconstrained endpoints are the cache outputs that the tile drives
from constants: bits 1:0 of each lane's addresses and bits 127:114 of each
written record. The tile's timing view has no arc for them. The routing
markers lie between the top's wire end on a tile pin and the tile abstract's
obstruction just behind the pin.

The gate-level runs stop at 1.07 ns, on the testbench's new check that an
offered cache beat is held. It fires in the first render edges of a random
start state, before reset has acted, in every run on both netlists. The same
runs measure 44.818 Gpixel/s, and the bench passes on RTL.

3 Fixes that followed
=====================

Both modes' constraints now hold the 576 constant ports at their values, so
they are no longer endpoints, and the crossing entry that had named them as
static is gone. The routed ECO takes out the buffers that the chains'
reordering left unloaded, repeating until none is left (12 in the next
build). The other misses are listed in signoff/pending with their cause,
which lies in the tile's budgets and abstract or in the testbench.

4 Not checked
=============

The run judged a database that was rebuilt during its drc, which ran on
windows cut from the GDS at its start. Flat timing across the levels was not
run. The top's power and drop leave out the tiles' own power.
