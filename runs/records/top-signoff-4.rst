==========================================================
top-signoff-4: top sign-off inside one make signoff
==========================================================

The first ``make signoff`` from an empty build folder (commit d46b785, with
``SIGNOFF_RECORD=1``) rebuilt the top to GDS on the tile's views of the same
run in 1,400 seconds, beside the tile's whole run, and then ran
``signoff run signoff/biak_idw.toml -j 4 --record`` from 15:46, beside the
project's own checks of the top.

1 Result so far
===============

This record was written while the run was in its last check, drc; its
verdict is not in it. The checks that had ended by then:

.. code-block:: text

   PASS  lock, size, placement, structure, design, equiv, grid, lvs,
         crossings, coverage, rtl, parasitics, corners, bench, power, ir,
         gatesim
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 9576 ports meet logic with no buffer or pad between
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
         biak_idw:slack:setup/func/SS: remove the row
   OPEN  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M5: 226
         fail rules/Metal_Spacing/M6: 12

Setup and hold now pass at every corner in both modes, timed through the
tile's Liberty views. The setup miss at the cache-ready inputs of tile 6 of
the earlier layouts (-3.8 to -4.4 ps) is gone on this build, and its
pending row, which made slack fail, was removed. The gate-level simulations all pass (20 of 20 items). The
router's markers at the tile pins rose from 42 to 238, all end-of-line and
spacing at the tiles' pins, as the pending row describes.

2 Beside it
===========

The project's own checks of the top in the same ``make signoff`` passed:
flat timing (setup +6.9 ps at SS, hold +5.7 ps at FF, record hier-flat-1),
the scan flush of 310 chains with the handshakes low, the four-state check,
the SLVT share, the flow gate and equivalence.
