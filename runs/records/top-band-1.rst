=====================================================
top-band-1: a buffer of the top's at every cache port
=====================================================

The top's whole run inside ``make signoff`` (record top-signoff-5) found the
cache ports wired straight to the tile pins:

.. code-block:: text

   OPEN  electrical   13 of 14 items passed
         fail port_buffers: 9576 ports meet logic with no buffer or pad between

Sign-off asks for a buffer of the judged level at every switching port. The
tile's own pin buffers stand inside a macro that the top sees only by its
views, so they do not count. An earlier trial (record top-layout-1) put
port buffers into rows under the tiles and failed on hold repair, before the
tile carried its own hold margin at its ports.

1 Floorplan
===========

The cache band is derived in the specification (section 8.4): 8 rows of
0.27 um between the die's south margin and a gap of 4 rows under the tile
row. The tile's core aspect changes to 106.92:129.16 so that the strip stays
near 8:1. ``ports.tcl`` places each cache port's buffer straight above its
port, in the band row where it lands nearest, and fixes it.

.. code-block:: text

   floorplan: die 1126.224 x 141.480 um (159338 um2, 7.96:1), tile 131.328 x 109.080 um,
              step 141.696 um, channel 10.368 um, north band 27.000 um, cache band 8 rows
   ports: 9000 cache port buffers in 8 band rows, at most 0.213 um from their port's column

Of the 9,576 cache ports, 9,000 switch and get a buffer. The other 576 are
the tiles' constant outputs (address bits 1:0, record bits 127:114), held by
case analysis, which the port-buffer command leaves alone.

2 Trials
========

Each trial ran the top from its floorplan to GDS on the tile's views of the
moment. The figures are the flow's own at each stage (setup at SS, hold at
FF) and flat timing across both levels with the flow's parasitics.

===================================  =======================  ==========================  ===========================  ============================
Figure                               A: band, tile at 350 ps  B: A and BUFx4 at the tile  C: B, tile at 380/410 ps     D: C with an SLVT BUFx4
                                                              clock pins
===================================  =======================  ==========================  ===========================  ============================
Setup WNS after the tree             -23.9 ps                 -30.6 ps                    0.0                          0.0
Setup WNS, TNS after routing         -47.8 ps, -1,942 ps      -41.4 ps, -5,580 ps         -9.1 ps, -104 ps             -28.3 ps, -2,569 ps
Setup WNS at the finish              -12.1 ps (sc_wr_ready)   -33.6 ps (sc_wr_addr)       0.0                          0.0
Hold WNS at the finish               +6.8 ps                  +8.1 ps                     +5.6 ps                      +7.2 ps
Hold cells on cache inputs, outputs  0, 550                   62 at the tree, \-          148, 11                      8, 265
Hold cells in all                    about 5,900              \-                          4,917                        4,822
Flat setup, SS                       -9.81 ps (sc_wr_data)    \-                          -6.70 ps (px_id, top only)   +1.10 ps
Flat hold, FF                        -3.01 ps (px_cov)        \-                          +8.88 ps                     +7.42 ps
Router violations                    0                        0                           0                            0
===================================  =======================  ==========================  ===========================  ============================

In A the tiles' registers are clocked ahead of the band's, whose mean
arrival the port budgets count from. Into the tiles that cost setup, by
-12.1 ps at ``sc_wr_ready`` after repair, and out of them it cost hold,
which repair met with 550 delay cells on the tiles' cache outputs, two
``HB3xp67`` on many of them. The buffer in front of each tile clock pin in B
(``BUFx4_ASAP7_75t_L``, about 37 ps) moved the tiles back and the hold
cells off the outputs, and moved the setup miss to the outputs. Both
directions miss together, so the tile's own cache paths were too slow for
the band's buffer and the top's derates. C tightens the tile's cache
budgets from 350 ps to 380 ps for inputs and 410 ps for outputs (the
specification, section 13), which the tile meets, and the top then meets
setup at every stage after the tree. In C the later tiles also moved the
flat mean arrival later, and the pixel-export inputs missed flat setup by
6.7 ps. D uses the faster SLVT buffer at the tile clock pins, about 15 ps
less delay, and passes flat timing at every mode and corner.

A quick sign-off of timing on D (``signoff run --only slack``) passed every
mode and corner with setup +21.7 ps and hold +0.8 ps. On C the same check
failed hold by 3.6 ps at ``px_cov[214]`` into the input skid buffer, and its
electrical check passed ``port_buffers``, so the pending row was removed.

3 Hold cells by endpoint group
==============================

The hold cells of the finished top are counted by the first cell or port
that each chain of hold cells drives. Before is the layout of
top-signoff-5, after is D.

===================================  ======  ======
Endpoint group                       Before  After
===================================  ======  ======
Input skid buffer, ``px_`` inputs    1,589   2,131
Distributor                          1,505   1,351
Tile cache inputs                    0       8
Cache output buffers                 \-      265
Others (FIFOs, trunk, counters)      1,762   1,067
All                                  4,856   4,822
===================================  ======  ======

Hold at the cache inputs is met without repair, because the band's buffer
adds delay and the tile takes its cache inputs 30 ps early. The pixel
export inputs remain the largest group. Their skid registers sit on a gated
branch that the tree clocks about 50 ps after the mean at FF, and the
input budget's hold is 0.

4 Not checked
=============

- The hold of +0.8 ps in D is thin. Sign-off's extraction counts via
  resistance and about 10% less capacitance than the flow's, which moved
  hold by 9 ps at the pixel-export inputs between C's own figure and its
  sign-off. The whole run in ``make signoff`` judges the final figure.
- The delay of the buffer at the tile clock pins is set by the cell chosen,
  not measured against a target, and the tree is rebuilt on each run.
