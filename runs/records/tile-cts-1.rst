====================================
tile-cts-1: tile clock tree and hold
====================================

The placed tile of tile-place-1 (commit 6952844) got its clock tree and hold
repair by ``make cts-tile``, at SS for setup and FF for hold, with the
constraints read again once the tree was built so that port budgets count from
the tree's mean arrival.

1 Cause and fix
===============

The first tree left over 11,800 endpoints short of hold at FF, and repair
stopped at its buffer limit after 9,249 hold buffers. Nearly all were scan
links: a flop's output goes straight to the next flop's scan input, and two
flops on different leaf buffers differ by the tree's skew and the 5% derates
on about 150 ps of uncommon clock path.

.. code-block:: text

   RSZ-0046 Found 11811 endpoints with hold violations.
   RSZ-0508 Max buffer count reached: hold repair stopped after inserting 9249 buffers

The chains are now stitched again after the tree: each clock domain's flops
are cut into columns of whole leaves, so that most links share their whole
clock path. Only the links between leaves need a delay cell.

The second miss was the reset feedthrough. ``rst_sync_n`` passes one gate to
``sc_rd_valid`` and ``sc_wr_valid``, and with the tree built its input budget
counts from the reference register's late latency and the output budget from
its early one, about 35 ps apart. At 250 ps it failed by 36 ps. The tile's
budget for ``rst_sync_n`` is now 200 ps, which the top meets with a copy of its
reset register in the band over each tile.

The runs compare as follows.

=================================  ==========  ============  ==========  ======
Run                                Setup WNS   Hold buffers  Hold WNS    Util.
=================================  ==========  ============  ==========  ======
Chains of the placement            -42.8 ps    9,249 (cut)   missed      73%
Chains by leaf, rst_sync_n 250     -36.0 ps    2,437         met         70%
Chains by leaf, rst_sync_n 200     +1.7 ps     2,203         +9.1 ps     69%
=================================  ==========  ============  ==========  ======

2 Result
========

The tree has 15,227 sinks with 14.1 ps of skew and 256 to 270 ps of latency:

.. code-block:: text

   CTS-0901  Latency 255.9 - 270.0 ps, skew 14.1 ps, largest slew at a register 39.9 ps
   scan: chains stitched again by leaf, 892 leaf groups in all

Setup meets at SS with 1.7 ps to spare on the address multiply
(``u_input.input_quad[1]`` to ``u_input.product[12]``), and hold meets at FF
with 9.1 ps. Both rest on placement estimates of the wires. Shift mode was not
timed in this run.
