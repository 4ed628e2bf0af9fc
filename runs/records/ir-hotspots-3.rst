=====================================================
ir-hotspots-3: drop maps of release 1.1
=====================================================

``make ir-instances`` and ``make ir-maps`` ran in the fourth step of the
make signoff of record top-signoff-11 (commit e777c4d), on the drop
analyses of the tile's whole run (tile-signoff-12) and of the top's. The
pictures under ``doc/images/ir/`` were written from them by ``make
images-ir`` in the same clone.

1 Drop per instance
===================

At 1.25 times the workload's power every instance drops 0.65 to 0.76% of
the supply, against the limit of 3% a rail:

========  ====  ========  =======  ========  =======
Instance  Rail  mV 1.25x  % 1.25x  Node mV   Tile mV
========  ====  ========  =======  ========  =======
u_tile7   VDD   4.86      0.69     2.28      1.60
u_tile5   VDD   4.61      0.66     2.09      1.60
u_tile0   VSS   5.29      0.76     2.71      1.52
u_tile2   VSS   4.55      0.65     2.12      1.52
biak_idw  VDD   1.86      0.27     --        --
biak_idw  VSS   3.44      0.49     --        --
========  ====  ========  =======  ========  =======

The table lists the worst and best instance of each rail and the top's
own cells; ``build/hier/maps/ir_maps.rst`` of the run lists all 18.
u_tile0 is worst on VSS, with the fewest VSS bumps within one tile width
of its node (6 against 8 to 11), as in release 1.0 (0.80%).

2 Hot spots
===========

.. code-block:: text

   NOTE  ir maps: no spot is hot by the rule (over the map's median by half
   its spread and at least 0.95% (6.65 mV) at the top, 0.25% (1.75 mV) in
   the tile) in any of the 18 maps

The spot that record ir-hotspots-2 left in each instance's VDD map, at
the tile's south edge (0.26% of the tile's own drop), is no longer over
the rule's line: the tile's own drop is 1.60 mV on VDD in every instance,
against the line of 1.75 mV. The tile is that of release 1.1 (trial C of
record hold-budget-1), with fewer hold cells than release 1.0's.
