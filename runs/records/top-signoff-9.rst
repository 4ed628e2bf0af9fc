==================================================================
top-signoff-9: top sign-off with the clock plan (1.1, not passed)
==================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a fresh clone
beside the project's checkout with an empty build folder, from 15:18. The
top's whole run began at 16:39 on commit 1710d3d, after the tile's
(tile-signoff-10). The top changed from top-signoff-8 by the clock plan
(specification, sections 11.1 and 11.2, record hold-budget-1): the tile
clock pins take one or two buffers sized from the offset target, the input
skid and beat registers' clock gates hang higher up the tree, the ECO
repairs on the extracted wires, and hold is no longer repaired at global
route. Its configuration lists the input skid registers under
``[[timing.offset]]``. Its final DEF is byte for byte that of trial D of
record hold-budget-1.

1 Result
========

The run failed three checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 223 s
           fail slew/func/SS: 6 pins over; worst g_feed[1].u_fifo.g_entry[3].value_q[14]$_DFF_P_/SE 0.32 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 226 s
           fail setup/func/SS: -0.00198 ns (at least 0), sc_wr_ready[6] to u_tile6/sc_wr_ready; 2 of 22860 endpoints miss
   FAIL  lvs          6 of 7 items passed, 1128 s
           fail shorts: 1 shorts: net18959 to net8999
   PASS  ir           2 of 2 items passed, 2229 s

Every other check that had ended when this record was written passed:
lock, size, structure, placement, design, parasitics, corners, grid, equiv,
crossings, macros, coverage, rtl, bench, power, gatesim, routing, ir and
mutants (at 3,919 s).
The top's drop was 0.33% on VDD and 0.41% on VSS (1.9% allowed).

2 Causes
========

- Setup. Tile 6's clock came out at the low end of the plan's offset. The
  tile's input budget of 380 ps at ``sc_wr_ready`` covers the top's 320 ps,
  the band's buffer and the top's derates only while the tile is clocked
  at least about 5 ps after the band at SS (design review CP-2). The flow
  gate reads the same path at -1.3 ps.
- Short. ``net18959`` joins a hold cell of the top to tile 7's
  ``sc_rt_data[42]``, and ``net8999`` leaves its ``sc_wr_data[102]``. The
  top padded tile 7's cache inputs (777 cells on the tiles' cache inputs),
  whose clock came out late of the plan, and the router left one short at
  the crowded pins (design review CP-1). The router's own check passed.
- Slew. Six scan-enable pins of one FIFO stand at their limit of 0.32 ns
  after the ECO's design repair on the extracted wires.

The three items stand in ``signoff/pending``. The top of release 1.1 is not
signed off, and its release run was not made.

3 Not checked
=============

The constraint audits of both modes (sdc, constrained, exceptions,
clocks) and drc had not ended at 18:01, after 82 minutes of the run, when
this record was written, and the session's stop ends the run, so they have
no verdict on this layout; the
run's last lines are in the log of ``make signoff`` in the clone's build
folder and are not quoted here.
