=====================================================
mutants-equiv-1: survivors 13 and 26 against the RTL
=====================================================

The top's mutant check leaves two survivors, which record top-signoff-5
argues equivalent by reading the RTL and top-signoff-8 lists as open. This record asks the
equivalence checker the same question on the RTL of commit 237ba7d. Neither
survivor was proved or refuted: both proofs ended undecided at their
budget, so both stay open.

1 The survivors
===============

``signoff run signoff/biak_idw.toml --only mutants -j 4`` on commit 237ba7d
(its own output folder, 796 s) drew the same 50 mutants as before and
caught 48 (28 of 30 ``all``, 20 of 20 control). Its ``mutants.csv`` states
the two survivors exactly, as changes to Yosys's reading of the RTL.

======  =================================================================
Mutant  Change, as ``mutants.csv`` gives it
======  =================================================================
13      ``rtl/top/idw_config_render.sv:104``: the value after
        ``if (apply_now | apply_pending) begin`` stuck at 0 in
        ``if (!rst_q_n) begin``, in the logic of ``u_config_render.request_q``
26      ``rtl/tile/idw_tile_return.sv:237``: ``u_tile2.u_return.link_match[18]``
        stuck at 0 in ``link_match[k] & writeback_row[s]``, in the logic of
        ``u_tile2.u_return.from_writeback`` (Yosys's ``$and``, pin A, bit 18
        of 20)
======  =================================================================

Mutant 13 loads ``request_q`` with 0 on every render edge out of reset, so
the render side's request for an update falls one edge after its reset
ends. In mutant 26 the mutated ``$and`` is the one of lane 0 and write-back
slot 5, as read in that run's mutated netlist (``u_tile2.link_match[18]``
is bit 18 of lane 0's vector, and the gate's output is qualified by
``writeback_used[5]``), so lane 0 of tile 2 does not see window row 18 in
slot 5. The sed scripts
``tests/cases/mutant_13.sed`` and ``tests/cases/mutant_26.sed`` make each
mutant from the committed RTL, with the same effect on the RTL's source
text.

2 The question
==============

Each proof compares a reference written from the RTL with one written from
the RTL with the mutated file, and asks whether both designs give the same
outputs, in every cycle, from the reset on, for every input sequence. The
reset is held low for 8 ticks at the start and is a free input afterwards,
so a second reset of any length can come at any time. ``scan_en`` and
``scan_mode`` are held at 0, the functional mode, because the mutants are
drawn in the functional logic and scan shifts only after a reset. Registers
that no reset sets power up alike in both designs, since a mutant changes
logic and not state.

Mutant 26 lies in one tile instance. It is checked on ``idw_tile`` alone, with
every tile input free. A tile that gives the same outputs as the RTL from
reset for every input sequence gives the same outputs inside the top, whose
inputs to tile 2 are one such sequence.

Mutant 13 lies in the top. It is checked on the top with the eight tiles as
black boxes, compared at their pins, which asks for more than the whole
design does. The argument of top-signoff-5 rests on the fabric clock
running while the render domain is in reset, so a question with two free
clocks, in which the fabric clock may stop, is not the design's. The
harness ``tests/cases/mutant_paced_clocks.sv`` therefore drives both clocks
from one. An edge of that clock carries a render edge, a fabric edge or
both. The render clock skips at most one edge in a row, and a fabric edge
is forced once two render edges have passed without one. Every schedule of
a 1.40 GHz render clock and an 800 MHz fabric clock, at any phase, is one of
these.

The proof was first tried on the unchanged tile, against its own reference
lowered to one-bit cells, to see the set-up answer. It was proved equal in
9 s.

3 Commands and results
======================

``make equiv-mutants`` runs ``equiv-mutant-13`` and ``equiv-mutant-26``, and
``make mutants-cases`` runs the bad input of section 4. ``make
equiv-mutant-13-free-clocks EQUIV_MUTANT_BUDGET=900`` asks about mutant 13
with both clocks free. Each run had 2 threads and a budget of 2,400 s
unless stated. The runs of mutant 26 and of mutant 13 with free clocks were
started through the same script by hand, with the arguments of these
targets, except that mutant 26's reset was held for 3 ticks in place of 8
(the tile's reset takes effect in 2). The results are listed below, with
the checker's own wall time.

================  ==============================  ===========  =======  ==============
Mutant            Level, clocks                   Verdict      Time     Peak memory
================  ==============================  ===========  =======  ==============
none (set-up)     idw_tile, render_clk            equivalent   9 s      \-
13                top, tiles boxed, paced clocks  undecided    2,178 s  1.9 GB
13                top, tiles boxed, free clocks   undecided    744 s    \-
26                idw_tile, render_clk            undecided    1,680 s  2.5 GB
row 5, slot 5     idw_tile, render_clk            different    255 s    1.5 GB
================  ==============================  ===========  =======  ==============

Every run of a survivor ended the same way. The checker found no run in
which the designs part, and no relation between the registers that closes
an induction, before the search used up its share of the budget. With both
clocks free a difference is expected, in which the fabric clock stops
through a render reset that follows an update of the enable, so the render
side's request is never seen. It would lie some 50 edges deep, and the
search did not reach it in 744 s (budget 900 s), so it was not shown.

.. code-block:: text

   FAIL  equiv mutant 13: no answer within the budget (2183 s): no answer within the budget: the search for a relation used up its share at 2177 s; no relation between the registers was found
   diagnosis: suspect: u_top.u_config_render.request_q_reg ($_DFF_P_) net at its data, should be the golden's _1022_; a change here can mend all
   diagnosis: no trace: no run was found that reaches a case in which the designs part; 7736 registers of the golden stayed unknown

   FAIL  equiv mutant 26: no answer within the budget (1686 s): no answer within the budget: the search for a relation used up its share at 1677 s; no relation between the registers was found
   diagnosis: points that differ, with registers paired by name or behaviour (1407): _8861_[0]:data, _8861_[1]:data, _8861_[2]:data, _8861_[4]:data and 1403 more
   diagnosis: no trace: no run was found that reaches a case in which the designs part

For mutant 26 the missing relation is the one that the argument of
top-signoff-5 uses: quad n after a reset holds window row n mod 20 and
write-back slot n mod 8, so slot 5 only ever holds rows 1, 5, 9, 13 and 17.
That is a relation of two counters modulo 4 along the whole pipeline, and
the checker's search does not find it on its own. For mutant 13 the
relation runs across both clock domains and the 16-cycle reset hold.

4 Bad input
===========

The case ``mutants-case-row5`` makes a third mutant with
``tests/cases/mutant_26_row5.sed``: the same fault as mutant 26 on row 5
instead of row 18. Row 5 does meet slot 5, in the sixth quad after a reset,
so a pixel linked to that quad while it waits in slot 5 loses its record.
The checker refuted it and wrote the trace.

.. code-block:: text

   FAIL  equiv mutant 26_row5: not equivalent: the designs differ at ev_overflows[0] in frame 2956 (261 s), trace build/mutants/26_row5/equiv/difference.vcd
   PASS  case mutant row 5 slot 5: refused as expected

The trace's path is given here from the project's root. The designs part
at lane 0's overflow event after 2,956 frames of a run that
the checker found. The trace was not shortened or read further.

5 Not checked
=============

- Neither survivor is proved. Both stay survivors, argued by reading the
  RTL alone, and the mutant bars of the sign-off check already allow for
  them.
- No longer budget, no hint and no other proof method was tried. A hint
  with the row and slot relation of section 3, or a property proof of
  ``writeback_used[5]`` implying that bit 18 of ``writeback_row[5]`` is 0,
  would be the next step for mutant 26.
- Mutant 26 was not run on the whole top, and mutant 13 not with the tiles'
  own logic. Both levels ask for more than the design does, so a proof
  there would have held for the design, and a difference would have needed
  a reading against it.
- The paced clocks cover the specification's two frequencies only, and no
  threshold of the fabric clock was searched for.
- Mutant 13's reset was held for 8 edges of the paced clock, which give the
  fabric side at least two edges where its reset needs three. The start
  therefore includes states in which the fabric logic has not yet seen the
  reset. This widens the question and would not have made a proof wrong.
- The set-up check of section 2 was run by hand in a folder of its own,
  with the same job and 3 ticks of reset, and is not a make target.
