====================================================================
release-4: the top's offset entry narrowed to the skid slots
====================================================================

The top's sign-off configuration listed ``u_input_buffer.*`` under
``[[timing.offset]]``, whose reason holds only for the skid slots behind
``u_skid_gate`` (``skid_slots_q``, ``skid_slot_valid_q``). The glob also
took ``px_ready_q``, ``ready_q``, ``skid_valid_q``, ``skid_select_q`` and
``stall_q`` out of the clocks check. These are on the ungated tree, and
``px_ready_q`` drives ``px_ready``. Commit 5315cf0 names only
``u_input_buffer.skid_slot*``, the group that ``make clock-arrival``
already holds to the specification's section 11.2.

The other exception entries of both levels were read for the same fault:
the tile lists no offset, the crossing entries and the ``[[allow]]`` lists
name single registers or ports, and the constraints' exceptions name the
two reset ports and the two clocks by name. None matched more than its
reason covers, so none changed.

1 Probe before the run
======================

``make clock-arrival`` with the five registers as subsets, on the top's
routed layout with the router's extraction (sign-off's was not yet
written), placed them close to the band's mean, so the narrowed entry was
expected to pass. Offsets midway between early and late, in ps:

=============  =====  =====
Register       SS     FF
=============  =====  =====
px_ready_q     +11.0  -1.0
ready_q        +11.1  -0.9
skid_valid_q   +9.1   -1.7
skid_select_q  +11.1  -0.9
stall_q        +11.1  -0.9
=============  =====  =====

2 Run
=====

A fresh clone of commit 5315cf0 beside the project's checkout, with an
empty build folder, ran ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff``
from 03:20 to 05:00, with CI running beside it for its first 21 minutes:

.. code-block:: text

   PASS  build_tile  (125 s)
   PASS  signoff_tile  (2338 s)
   PASS  lane_tile_top  (212 s)
   PASS  signoff_top  (2960 s)
   PASS  lane_top  (35 s)
   PASS  flat_timing  (61 s)
   PASS  clock_arrival  (38 s)
   PASS  ir_instances  (4 s)
   PASS  ir_maps  (4 s)
   PASS  hold_cells  (5 s)
   failed: none
   10 passed, 0 failed

The closing lines of the top's release run, and its clocks items at func:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2946 s
   PASS  clocks       16 of 16 items passed, 2946 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS biak_idw: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

   port_skew/func/SS/render_clk  0.026876 ns (at most 0.0357),
     u_distributor.g_dispatch[2].quad_q[27]$_DFF_P_/CLK at 0.5893,
     mean 0.5624; 0 of 697 port registers over
   port_skew/func/FF/render_clk  0.018786 ns (at most 0.0357),
     u_distributor.slots_q[107]$_DFF_P_/CLK at 0.324, mean 0.3428;
     0 of 697 port registers over

The tile's release run said SIGNOFF PASS with 28 checks passed. Both
reports hold ``release: true`` and an empty list of checks not run. The
top's mutant check again left survivors 13 and 26 and passed its bars.

3 Layouts and figures
=====================

The layouts are those of release-2 and release-3 byte for byte (final DEF
``md5sum`` 54c5193a... for the tile, d70693c8... for the top), and every
figure is theirs: the tile setup +16.4 ps at SS and hold +8.9 ps at FF,
34.81 mW, the top setup +40.4 ps and hold +10.9 ps, 304.70 mW for the
block, flat timing +16.35 ps setup and +9.43 ps hold, worst instance drop
0.76% (u_tile0, VSS), 2,186 and 1,646 hold cells with none on a path into
a tile pin. The skid slots stand -30.8 ps (FF) and -40.1 ps (SS) from the band's
mean, midway, within their limits in the specification's section 11.2.

``make handoff`` (22 files, from sign-off's extraction) and ``make
hier-cases`` ran in the same clone after the make signoff, and both
passed. The own checks that the make signoff ran did not yet hold
the top's floorplan check, which came in the next commit; that check
passed on the same layout in the project's checkout and in CI.

4 CI
====

``.ci/run`` in a fresh clone of commit 8a15928 with an empty ``HOME``,
beside the run above, passed all 27 steps in 21 minutes: the function
checks of both levels with coverage (3 of 3 items at each level) and
mutants, the top's new floorplan check, and its four bad cases, each
refused on its own item alone. The top's gate-swap equivalence case was
refused as "not equivalent" in its first mode (264 s).

The floorplan script's other refusals were each run once by hand on the
top's placement in the project's checkout, and each failed as intended:
an unknown item, an item both judged and skipped, an item neither judged
nor skipped, pins in no port group (712, ``ahb_haddr[0]`` first), and nine
tiles asked for where eight are placed. These are not CI cases.
