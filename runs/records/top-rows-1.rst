===================================
top-rows-1: no rows in the channels
===================================

``signoff run --early`` on the placed top listed the channels' rows:

.. code-block:: text

   early/biak_idw:placement:tapped_rows  19.3% of the top's rows lie over 30 um from a tap

The tap command cut the rows around each tile and left a piece of every
row in each channel, about 8.2 um wide once the tiles' row halo of 1.08 um
is taken off both sides. The floorplan then removed those pieces' taps and
put a placement blockage over the channel, so the rows kept their rails but
no taps.

1 Fix
=====

The channels carry the top's supply straps and clock only, so they keep no
rows. The tap command drops every row piece narrower than the widest
channel allowed (``-row_min_width 12``), and the floorplan's own removal of
taps and its blockages are gone. The band's rows and the cache band's rows
are whole rows of the core and keep their taps every 25 um.

2 Result
========

The early check on the placed top of record top-band-1 (trial C) passed the
tap rule and failed only on the pending row, which was then removed:

.. code-block:: text

   FAIL  placement    2 of 3 items passed, 10 s
         fail pending/tapped_rows: nothing fails under the pending row
         early/biak_idw:placement:tapped_rows: remove the row
         note: only taps were judged, by the rows and by the 37424 of 37424 cells that lie on one

===============================  ==========  =========
Figure                           Before      After
===============================  ==========  =========
Rows over 30 um from a tap       19.3%       0
Taps removed by the floorplan    5,712       0
Cells off a tapped row           0           0
===============================  ==========  =========

The rails of the channels are gone with their rows. No cell stands there,
and the straps on M5 to M9 still cross the channels.
