====================================================================
drawn-checks-1: two faults outside sign-off's DRC windows
====================================================================

The top's GDS of commit db40554 (release 1.1.2's layouts) breaks two of
the kit's rules where sign-off's DRC did not look: sign-off runs the kit's
deck on a draw of windows (339 of the top's 1,695, 36 of the tile's 154),
and on M1 to M3 the deck drops a spacing marker that touches both a short
and a long edge.

- M3.S.1, two M3 edges closer than 18 nm, at (2.493, 4.794),
  (598.365, 4.794) and (776.421, 4.794) um among others.
- V7.M7.EN.1, V7 without 11 nm of M7 on two opposite sides, at
  (1124.624, 63.700) and (1124.624, 75.660) um.

The top was built here from commit db40554 in a build folder that began
empty, and its GDS was read with the checks of section 3 before any
change.

1 M3 gaps at the tile pins
==========================

``scripts/check_gaps.py`` on that GDS finds nine places on M3, each a gap
of 2 nm across an 18 nm wide track at y = 4.794 um, by both of its
measures (a gap under 18 nm, and two line ends facing closer than 31 nm):
x = 2.493, 285.885, 569.277, 598.365, 633.789, 710.973, 776.421, 852.669
and 994.365 um. At x = 2.493 um the shapes are:

- the top's wire on the M3 track at x = 2.484 um, from y = 1.296 to
  4.788 um, with a V2 pad on M3 from 4.765 to 4.793 um, joined on M2 to the
  tile's pin at x = 2.448 um, whose shape spans y = 4.32 to 4.82 um;
- the tile's own wire of another net on the same track, with its V3 pad on
  M3 from y = 4.795 um up.

The tile's pins on its south edge stand 72 nm apart on M3 and its abstract
cuts each obstruction back from each pin by 31 nm, the layer's end-of-line
spacing. The two cut-backs of the pins at x = 2.448 and 2.520 um overlap,
so the track between them was free in the abstract up to 31 nm past the
pins' inner ends (0.531 um into the tile), while the tile's wire on that
track starts 0.475 um in. The top's router, which sees the tile only
through the abstract, ran its access to the pin there.
``scripts/check_abstract.py`` on the tile's abstract as db40554's flow
wrote it finds 165 pieces of drawn metal on M3 and 47 on M5 that lie
neither under an obstruction nor on a pin.

Fix (commit 20cd919): the abstract writer reads the block's GDS and covers
again, as drawn, every piece of metal that the obstructions leave open and
that touches no pin on its layer, the whole shape where the shape touches
no pin. That is 212 rectangles on M3 and M5 in the tile's abstract. The
top's abstract gains 1,928, among them the tile's metal that runs on for
up to 15 nm past the tile's pins, which the top's abstract had left open.

2 M7 straps east of the last tile
=================================

The tile row is flush with the core's west edge, and the core's width is
rounded up to the tile step grid, so 0.432 um of core lie east of the last
tile. The top's M7 straps, at a pitch of 2.7 um, are blocked over each
tile's outline. The grid builder filled the sliver with M7 straps of its
own, 32 nm wide at x = 1124.624 um (y = 63.68 to 75.68 um) and 160 nm wide
at x = 1124.688 and 1124.752 um, each with V6 and V7 arrays. On the 32 nm
strap the V7 cuts are as wide as the strap, and the first and last stand
4 nm from its ends, so at y = 63.700 and 75.660 um no two opposite sides
of a cut have the kit's 11 nm of M7.

Fix (commit 9e92415): the M7 blockage over a tile runs on to the die's edge
where the tile stands less than one M7 pitch from the core's edge. The
rebuilt top has no M7 strap narrower than 0.544 um and none of those via
arrays; sign-off's grid and routing checks pass on it (``signoff run
--only grid,routing``: 7 and 6 items).

3 Checks over the whole layout
==============================

Three scripts read all of each level's layout, and each is run on its bad
case in CI:

=============================  ============================================  =======================================
Check                          What it fails on                              Bad case
=============================  ============================================  =======================================
``make check-gaps-tile``,      a gap on M1 to M9 under the layer's least     a 2 nm gap planted on M3 in a copy of
``check-gaps-top``             spacing in the technology LEF (Euclidean,     the tile's GDS: found alone, by both
                               notches included), or two facing line ends    measures
                               closer than the LEF's end-to-end spacing
``make check-straps-tile``,    a supply strap or rail of a width that its    the top's DEF with one M7 strap 32 nm
``check-straps-top``           grid does not set                             wide: refused on M7 alone
``make check-abstract-tile``,  drawn metal on M1 to M9 outside the           the tile's abstract without the added
``check-abstract-top``         abstract's obstructions that touches no pin   rectangles: refused on M3
=============================  ============================================  =======================================

On the layouts built from commit db40554 the gap check fails the top
(the nine places above) and passes the tile, and the abstract check fails
the tile's abstract. On the rebuilt layouts all six pass. The gap check
takes about 2.5 minutes on the top and 1 minute on the tile.

The deck's other rules are not run by this project on the windows that
sign-off leaves out. A run of the kit's deck over the whole top, on a copy
of the GDS with only the metal and via layers, was tried here in its
hierarchical mode and in tiles of 100 um on 6 threads; neither had ended
after 45 minutes (one had reached 28 GB), and both were stopped.
