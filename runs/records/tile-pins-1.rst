==============================================================
tile-pins-1: pin access at the tile's north and south edges
==============================================================

The top's whole run inside ``make signoff`` (record top-signoff-5) left
markers wherever a top wire ends on a tile pin:

.. code-block:: text

   OPEN  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M5: 226
         fail rules/Metal_Spacing/M6: 12
   FAIL  drc          3 of 4 items passed, 5099 s
         fail rule/M6.S.1: 4 of 'Min. vertical spacing between M6 : 32nm'
         at (175.13, 1.14) in biak_idw, (175.13, 1.12) in biak_idw,
         (596.31, 1.14) in biak_idw and 1 more; stock blocks have none

1 Cause
=======

The tile's pins were 84 nm long (37 nm on M3 at the north edge), and the
tile's own router joined each pin anywhere along it, often at its outer
end. The abstract grows every shape by ten spacings and merges them, so its
obstruction covered the tile's own wire right behind the pin's end. A top
wire landing on the pin met a foreign shape there (end-of-line keep-out on
M5), and in the merged GDS two M6 shapes ended 32 nm or less apart. The two
trials in top-signoff-5 changed the top's side only (M6 strips at the
tiles' edges, and shapes grown less everywhere) and made it worse.

2 Fix
=====

The cause is removed in the tile, by its floorplan and its abstract:

- Every north and south pin is 0.5 um long (``pin_length``).
- Obstructions on M2 to M6 keep the tile's own routing out of a strip 0.3
  um deep along both edges (``pin_edge_strip``). Each pin and the space
  beside it stay open on the pin's own layer, so the tile's wire meets the
  pin only on its inner 0.2 um.
- ``abstract_pins.py`` cuts the abstract's obstructions back from every pin
  by the layer's spacing to a wide shape, so the top's router finds the
  pin's outer end free on its own layer and nothing else of the tile near
  it.

The open space beside a pin needed two tries in the tile's own route,
both judged by its router:

=====================================================  ==========================
Strip beside each pin                                  Tile router violations
=====================================================  ==========================
Strip over the pins as well                            1,374 shorts, pin against strip
Pin and 24 nm (M5's plain spacing) left open           516 M5 spacing, strip against pin
Pin and 72 nm on M5 (spacing to a wide shape) open     0
=====================================================  ==========================

A strip piece is a wide shape, and M5's spacing table asks 72 nm between a
wide shape and a wire, so the space left open on M5 is 72 nm and the
abstract is cut back by the same amount. M3 has no table and keeps 18 nm.

3 Result
========

The figures compare as follows. The top's figures before are those of
top-signoff-5, and after those of the top's layout on the new tile views
(``make gds-top views-top``, router's last check).

===========================================  ================  ==================
Figure                                       Before            After
===========================================  ================  ==================
Tile pin length (M5, M3 north)               84 nm, 37 nm      500 nm
Tile router violations                       0                 0
Abstract obstructions cut back from pins     none              114 to 143 a build
Top router violations at tile pins           238               0
Top DRC markers at tile pins (whole run)     4 (M6.S.1)        not yet run
===========================================  ================  ==================

The tile's outline changed at the same time, for the cache band of record
top-band-1 (core aspect 106.92:129.16, 131.33 x 109.08 um). The DRC figure
after the change comes from the next whole run of the top and is recorded
there.

4 Not checked
=============

- The markers in the merged GDS are judged only by the top's whole run.
  The router's check reads the abstract, not the tile's own shapes.
- The pin length and strip depth were chosen once, not swept. The strip
  must stay shallower than the pin, and both within the tile's 1.08 um
  margin, where the tile has no rows and no supply straps.
