==========================================================
tile-signoff-8: tile sign-off inside the fourth make signoff
==========================================================

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit 0734c1f,
beside the project's checkout, with an empty build folder, from 02:37. The
tile's layout inputs are those of tile-signoff-7. Only its abstract
changed (commit 9dd1b8a), which the tile's own run does not read.

1 Result
========

The run took 2,825 seconds and ended as follows.

.. code-block:: text

   SIGNOFF PASS idw_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The figures equal those of tile-signoff-7 to the last digit that the run
prints: setup +31.4 ps, hold +9.1 ps, cell area 9,903.8 um2, power 36.47
mW, IR drop 0.29%, 41,715 synthesized cells. The tile's final DEF is the
same file in both builds, so the flow repeats exactly at its fixed thread
count. The run took 331 seconds longer than tile-signoff-7 while CI ran on
the same machine.
