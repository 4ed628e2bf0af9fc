========================================
hier-flat-1: first flat timing of the top
========================================

``make flat-timing`` timed the top's routed netlist with the tile's netlist
linked under each of ``u_tile0`` to ``u_tile7``, in both modes at SS and FF,
with the committed SDC of each mode and propagated clocks. Each mode and
corner is one session of about 20 s, and the whole target took 77 s at four
threads. The tile's netlist and parasitics were those of its whole sign-off
run (sign-off's extraction, on the same DEF as build/idw_tile/final.def). The
top had no sign-off extraction yet, so its parasitics were the flow's
final.spef. The scripts are those of commit 88bd2d3.

1 Result
========

Setup is met at both corners in both modes. Hold fails at both corners, and
every failing path crosses the tile boundary. The figures per mode and
corner are listed below (ps).

======  ======  =========  =========  =========  ===========  ==========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS     Hold fails
======  ======  =========  =========  =========  ===========  ==========
func    SS      17.76      0          -7.83      -75.40       35
shift   SS      6577.23    0          -7.83      -75.40       35
func    FF      161.07     0          -19.28     -14559.91    2,100
shift   FF      6750.66    0          -19.28     -14559.74    2,100
======  ======  =========  =========  =========  ===========  ==========

The failing endpoints are sorted below by the level that their worst path
starts and ends in. None lies wholly inside the top or inside a tile, and
none runs from one tile to another.

======  =====================  =====================  ==================
Corner  Top port into a tile   Tile out to top port   Worst path
======  =====================  =====================  ==================
SS      35                     0                      ``sc_rt_data``
FF      1,785                  315                    ``sc_rt_data``
======  =====================  =====================  ==================

.. code-block:: text

   func   FF  hold WNS   -19.28 ps  TNS  -14559.91 ps
          worst into   -19.28 sc_rt_data[1538] -> u_tile3/g_lane[0].u_lane.return_record[2]$_DFF_P_/D
          worst out    -9.35 u_tile6/u_input.input_quad[64]$_DFF_P_/QN -> scan_out[247]
   func   SS  crossing setup 17.76 ps  sc_wr_ready[6] -> u_tile6/g_lane[3].u_lane.u_write_gate.u_icg/ENA

The worst setup path also crosses the boundary: ``sc_wr_ready`` of tile 6
into its write clock gate. Of 444,584 drivers, 490 have no parasitics. They
are tie cells (456) and gates whose outputs drive nothing (34), 0.11%
against the check's 2%.

2 Cause
=======

The port budgets count from one register nearest the mean clock arrival. In
the flat session that mean covers every render register, the tiles'
120,000 among them, so it lies at 570 ps at SS and 342 ps at FF. Each tile
had its cache inputs repaired for hold against the mean of its own
registers. At the top, the eight tile clock pins are reached over a spread of
25 ps at SS and 21 ps at FF, as the next table shows (early arrival, ps).
The latest tiles, ``u_tile3`` and ``u_tile0``, hold the worst paths, whose
hold buffers then fall short by the difference.

=======  ======  ======  ======  ======  ======  ======  ======  ======
Corner   tile 0  tile 1  tile 2  tile 3  tile 4  tile 5  tile 6  tile 7
=======  ======  ======  ======  ======  ======  ======  ======  ======
SS       322.2   317.2   319.2   324.6   308.5   310.5   300.0   308.2
FF       201.3   196.1   196.9   202.3   182.6   184.4   181.3   188.8
=======  ======  ======  ======  ======  ======  ======  ======  ======

The top's own sign-off cannot show these paths, since it times each tile by
its Liberty view and counts its budgets from the top's registers alone.

3 Open
======

The check fails until these hold misses are mended or signoff/pending lists
``biak_idw:flat_timing``. Two fixes are open to the layout: a tighter
balance of the eight tile clock pins in the top's tree, and a hold margin
of about 25 ps on the tile's port paths in its own repair. The top's
parasitics were the flow's, not sign-off's extraction, and the top's layout
was being rebuilt during the run, so the figures must be taken again on the
next whole top sign-off.
