===================================
top-grid-1: top power grid and drop
===================================

The top's grid of commit b93c1d3 was built on the placements of
top-floorplan-1 and its static drop estimated by the router's own analysis,
fed at the bumps. The sign-off analysis was not run.

1 Grid
======

The grid follows the stacking of the plan. The band's straps reach M7, and M8
and M9 run over the whole die and cross each tile's M7 supply pins.

======  ======================  =========  ==========  ==============
Layer   Use                     Width      Pitch       Where
======  ======================  =========  ==========  ==============
M1      rails                   0.018 um   0.54 um     rows
M2      rails                   0.018 um   0.54 um     rows
M5      straps, paired          0.120 um   2.7 um      band, channels
M6      straps, paired          0.288 um   5.4 um      band, channels
M7      straps                  0.544 um   2.7 um      band, channels
M8      straps                  1.600 um   5.2 um      whole die
M9      straps                  1.600 um   5.2 um      whole die
======  ======================  =========  ==========  ==============

Vias above M6 use cut pitches of 0.078 um (V6, V7) and 0.114 um (V8), so that
the arrays keep the kit's cut spacing. M8 and M9 get a resistance of 8.4e-3
and 8.9e-3 for the analysis, since the kit's layers give them none. The band's
M7 straps stop at each tile's outline, where the tile's own M7 pins stand.

2 Bumps
=======

VDD bumps stand on a 50 um grid from (25, 25) um, VSS bumps on their own 50 um
grid from (50, 50) um. The die gets 63 VDD and 42 VSS bumps, since its 145 um
height holds three VDD rows and two VSS rows. For sign-off each bump is a set
of feed points on M9, one where each of the net's M9 straps crosses one of its
M8 straps under the 25 um pad. ``flow/biak_idw/bump_sources.py`` writes them
from the placed DEF (1,620 VDD and 1,080 VSS points on this die).

3 Cause and fix
===============

The tiles were given 35.8 mW each (2.5 W/mm2 over the tile) and the band's
cells the power of a 0.5 activity on every net, 340 mW in all at 0.7 V. With
the stock strap pitch of 5.4 um in the band, the band's cells read up to
1.8% on VSS, the rail whose nearest bump row lies 20 um below the band. Half
the M5 and M7 pitch in the band cleared it:

==========================  ==========  ==========  ==========  ==========
Band straps (M5, M7)        VDD cells   VSS cells   VDD worst   VSS worst
==========================  ==========  ==========  ==========  ==========
5.4 um, 5.4 um              1.38%       1.80%       1.81%       2.17%
5.4 um, 2.7 um              1.21%       1.68%       1.39%       1.70%
2.7 um, 2.7 um              0.80%       1.02%       1.33%       1.55%
==========================  ==========  ==========  ==========  ==========

The worst point is the distributor's and input buffer's clock gates, each
driving about 650 clock pins with no tree yet. On the tile's own views, with
the last floorplan, the result is 0.86% (VDD) and 0.93% (VSS) at the band's
cells, 1.45% and 1.55% at the clock gates, and 0.18% and 0.70% at the tiles'
M7 pins, against the top's share of 1.9%.

.. code-block:: text

   Total power      : 3.37e-01 W
   Percentage drop  : 1.45 %    (VDD, at u_input_buffer.u_skid_gate.u_icg)
   Percentage drop  : 1.55 %    (VSS, at u_input_buffer.u_skid_gate.u_icg)

These are estimates. The activity is not the workload's, the tiles' power is
a uniform figure, and the clock gates will be relieved by the tree. The
sign-off drop, with the kit's resistances and the workload, was not run.
