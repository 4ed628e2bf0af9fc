==========================================================
top-signoff-5: top sign-off inside one make signoff
==========================================================

The same ``SIGNOFF_RECORD=1 make signoff`` as tile-signoff-6 (fresh clone
of commit 98eedd0, empty build folder) rebuilt the top to GDS and views on
the tile's views of that run in 690 seconds, beside the tile's whole run.
After the tile's run it ran ``signoff run signoff/biak_idw.toml -j 4
--record`` beside the project's own checks of the top. The flow gate now
reads the top's extraction before its constraints (commit 269e908).

1 Result
========

The run took 5,099 seconds, 85 minutes, most of them in drc, and ended as
follows.

.. code-block:: text

   SIGNOFF FAIL biak_idw (not signed off): 25 passed; failed: drc; open:
   routing, electrical; not applicable: lock, frozen, antenna, rebuilt,
   faults, record
   PASS  slack        36 of 36 items passed, 462 s
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 9576 ports meet logic with no buffer or pad between
   OPEN  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M5: 226
         fail rules/Metal_Spacing/M6: 12
   FAIL  drc          3 of 4 items passed, 5099 s
         fail rule/M6.S.1: 4 of 'Min. vertical spacing between M6 : 32nm'
         at (175.13, 1.14) in biak_idw, (175.13, 1.12) in biak_idw,
         (596.31, 1.14) in biak_idw and 1 more; stock blocks have none

This is the first whole run of the top that reached every check. Setup and
hold pass at every corner in both modes (setup +2.2 ps, hold +8.0 ps), as
do LVS, equivalence, crossings, IR, power, gate-level simulation,
coverage, mutants, the constraint audit and the level check. The port
buffers and the router's markers were already listed. The four DRC
markers were not, so the run failed.

2 Cause of the DRC markers
==========================

The deck ran on 314 of the die's 1,568 windows. All four markers lie at
y = 1.12 to 1.14 um, on the tiles' south edge, 33.4 um east of the west
edge of tile 1 and of tile 4, where a top M6 wire joins the pin of
``sc_rt_data`` bit 159 of the tile. The router marks the same spot in all
eight tiles (12 of its M6 spacing markers), between the top's wire and the
tile instance. The tile's abstract covers its own wire into the pin with an
obstruction, so the router sees a foreign shape against the pin, and in
the GDS the two M6 shapes end 32 nm or less apart. The markers are listed
in ``signoff/pending`` under the routing row's cause. They are a real
spacing fault in the merged GDS, not a marker of the abstract alone, and
windows that the deck did not draw are likely to hold the same fault at
the other six tiles.

With the row in place, ``signoff run signoff/biak_idw.toml -j 4 --only drc``
on the same layout (its own output folder) judged drc OPEN on the same four
markers, and its verdict was SIGNOFF PARTIAL, as for every run of some
checks only.

3 Figures
=========

The record check wrote 16 figures to ``runs/signoff.csv``, not compared.

.. code-block:: text

   setup slack          +2.2 ps       hold slack       +8.0 ps
   power               314.15 mW      tiles 8 x 36.43 mW, own cells 22.7 mW
   cell area (own)     5,485.6 um2    synth cells      22,032
   wire length        460,203 um      timed endpoints  54,853
   ID fill rate        44.818 Gpix/s  latencies        7 and 5 cycles
   exceptions              22         excepted endpoints  1,268

4 Beside it
===========

The project's own checks of the top in the same ``make signoff`` passed:
flat timing of the top with all eight tile instances (func SS setup
+6.88 ps, FF hold +5.72 ps, shift met), the scan flush of 310 chains with
the handshakes low, the four-state check, the SLVT share (3.5%), the flow
gate (setup +4.6 ps on its own extraction, 42 router markers open) and
equivalence.

The drop of every tile instance, the last step, refused the run: the
top's instance power table lists each tile at 0 W, while the drop analysis
counts each at the 36.43 mW of the tile's run (the power check says so,
and the analysis's own script holds the figure). The script now reads the
power from the analysis itself (commit 2545391). Run again on the
same outputs, it passed: worst u_tile7 VDD 1.23% at 1.25 times the
workload's power, limit 3%. Its refusal of a top without tile power was
seen again on a bad input.

5 Trials at the tiles' edges
============================

One fix was tried on the top's own layout after this run. The floorplan
put an obstruction on M2, M4 and M6 over every strip narrower than 0.2 um
between a tile's south or north edge and an obstruction of its abstract
(4,360 strips in all), to keep top wires out of them. The router then left
1,042 violations instead of 42, among them 312 shorts, and the extraction
refused the layout (4 nets touching metal of another net at
``sc_rt_data``). The change was not kept.

A second trial wrote the tile's abstract with its shapes grown by a factor
of 2 instead of the default 10, so that fewer obstructions merge across
the pins (16 MB of LEF instead of 0.8 MB). The top's router then left 920
violations after its ECO route (736 end-of-line keep-out, 184 spacing)
instead of 42, with setup met and hold at +8.7 ps. That change was not kept
either. The abstract's obstruction over the pin's own wire is still the
cause to remove, by cutting it back from each pin rather than by changing
how far all shapes grow.

6 Notes and what was not checked
================================

- The lock check was not applicable, as the clone stood where the locked
  limits are not beside it. The command's own comparison from the working
  copy said LOCK PASS.
- The top's mutant check passed its bars (27 of 30 ``all`` and 20 of 20
  control mutants caught) with three survivors, which section 7 answers.
- DRC judged 314 of 1,568 windows; 767,227 markers in 14 rules that stock
  blocks also break were not judged.

7 Surviving mutants
===================

The top's mutant check left three survivors. The testbench then gained two
checks (commit 311e060), and ``signoff run signoff/biak_idw.toml -j 4
--only bench,mutants`` on that commit passed both checks in 12.6 minutes:
bench 14 of 14, mutants 28 of 30 ``all`` and 20 of 20 control, with
survivors 13 and 26 left. The ten bench runs took about 5 s.

============================================  ========  ==========================================
Mutant                                        Now       Answer
============================================  ========  ==========================================
STALLS snapshot clock gate, test enable       caught    run ``registers``: a snapshot swept over
inverted (16)                                           16 offsets ahead of a render reset must
                                                        hold STALLS of the same instant as QUADS
Update request cleared on the first edge      survives  argued equivalent, below
after the render reset (13)
Window row 18 held at 0 in tile 2's           survives  argued equivalent, below
write-back lookup of a link (26)
============================================  ========  ==========================================

The two arguments were made by reading the RTL and were not proved by a
tool.

Mutant 26 masks bit 18 of ``link_match`` against write-back slot 5 (the
slot that the mutated gate's other input selects in the netlist). In a
tile the window row advances once per allocated quad and the write-back
slot once per quad taken into the queue, every quad passes both exactly
once and in order, and both clear on the same reset. Quad n after a reset
therefore holds window row n mod 20 and write-back slot n mod 8, so while
slot 5 is in use its row is 1, 5, 9, 13 or 17, never 18. The new repeats
rounds link every row and slot pair that can occur in every tile; the same
fault on row 18 with slot 6, a pair that can occur, hangs the run.

Mutant 13 clears the render side's update request one edge after its
reset ends instead of when an update is applied. The request is high
throughout the render reset, at least 17 render cycles (12.1 ns), while
the fabric side, when out of reset, starts an update or already has one in
flight within three or four fabric cycles (at most 5 ns), and keeps it in
flight until the render side applies it after its reset. A fabric reset
in that window marks an update of its own, which starts when it ends. So
an update is always in flight or wanted when the render reset ends, and
the request has no further effect in either design. The argument holds
while the fabric clock stays above about 300 MHz; the specification runs it
at 800 MHz. In a copy of the design with this change, the runs
``reset_render``, ``reset_fabric`` and ``enable_pitch`` passed.
