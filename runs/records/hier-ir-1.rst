============================================
hier-ir-1: first drop of every tile instance
============================================

``make ir-instances`` added the top's static drop at each tile instance to
the tile's own drop map, for both rails, and scaled the sum to 1.25 times
the workload's power. The tile's map came from its whole sign-off run. The
top had no whole sign-off run yet, so its map came from
``signoff run signoff/biak_idw.toml --only power,ir`` (``make ir-top``),
which passed both of its items. The top drew 308.9 mW at the typical corner,
each tile instance counted with the 35.47 mW of the tile's own run. The
check itself takes about 3 s, and the top's power and drop analysis took
about 17 minutes.

1 Result
========

Every instance passes. The worst is ``u_tile7`` on VDD with 1.16% at 1.25
times the power, against 3%. The figures per instance follow, in mV at the
workload's power and in percent of 0.70 V.

==========  ====  ======  =======  ===========  =============
Instance    Rail  Top mV  Tile mV  Sum at 1x    Sum at 1.25x
==========  ====  ======  =======  ===========  =============
u_tile0     VDD   3.93    2.34     0.90%        1.12%
u_tile1     VDD   3.88    2.34     0.89%        1.11%
u_tile2     VDD   3.91    2.34     0.89%        1.12%
u_tile3     VDD   3.83    2.34     0.88%        1.10%
u_tile4     VDD   3.81    2.34     0.88%        1.10%
u_tile5     VDD   3.83    2.34     0.88%        1.10%
u_tile6     VDD   3.82    2.34     0.88%        1.10%
u_tile7     VDD   4.17    2.34     0.93%        1.16%
u_tile0     VSS   1.28    2.44     0.53%        0.66%
u_tile1     VSS   0.79    2.44     0.46%        0.58%
u_tile2     VSS   0.76    2.44     0.46%        0.57%
u_tile3     VSS   0.90    2.44     0.48%        0.60%
u_tile4     VSS   1.01    2.44     0.49%        0.62%
u_tile5     VSS   0.98    2.44     0.49%        0.61%
u_tile6     VSS   0.82    2.44     0.47%        0.58%
u_tile7     VSS   0.76    2.44     0.46%        0.57%
==========  ====  ======  =======  ===========  =============

Both levels stay inside their shares at the workload's power, as the next
table shows. The top has the larger margin in proportion.

=====  ======  ===========  ===========
Level  Share   Worst VDD    Worst VSS
=====  ======  ===========  ===========
Top    1.9%    0.60%        0.18%
Tile   0.5%    0.33%        0.35%
=====  ======  ===========  ===========

.. code-block:: text

   Total power      : 3.09e-01 W
   Worstcase IR drop: 4.16e-03 V    (top, VDD)
   Percentage drop  : 0.59 %
   PASS  ir instances: worst u_tile7 VDD 1.16% at 1.25 times the power, limit 3.0%

The text maps under build/hier/ir/maps show the tile's hot spot at its
north-west input stage (``u_input``, near 38, 107 um) in every instance.

2 Caveats
=========

The top's analysis gives one node for each tile instance, near the tile's
centre, where the whole 35.47 mW of the tile enters. Its drop is therefore
that of a point load, not the worst of the tile's M7 pins. The tile nodes
read 3.8 to 4.2 mV on VDD, more than any cell of the band (2.2 mV), and 0.8
to 1.3 mV on VSS. Why the two rails differ by that much at the tile nodes
was not analysed. The figure is taken as the top's drop at the pins, which
overstates it if the pins see less than the centre.

The instance's map is the tile's own map shifted by that one figure, so it
does not show how the top's drop varies across the instance. The tile's map
was made on the tile's DEF that the top's views were written from. The top's
layout was being rebuilt meanwhile, so the figures must be taken again from
the next whole top sign-off, whose drop the check reads in place of its own.

3 Second analysis
=================

A second ``make ir-top``, on the rebuilt top, gave every tile instance no
power. The tile's GDS had been written again after its sign-off run, so
sign-off no longer took that run's 35.47 mW for the tiles, and the top drew
23.1 mW in all. The drop at the tile nodes then said nothing of the tiles.
The check now reads the power of each instance from the top's analysis and
fails when a tile instance has none.

.. code-block:: text

   note: the power of idw_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir instances: the top's drop analysis gave u_tile0 no power (build/hier/top_ir/power/instances.tsv), so its drop leaves the tiles out

The figures of section 1 stand until a whole tile sign-off on the current
GDS is followed by a drop analysis of the top.
