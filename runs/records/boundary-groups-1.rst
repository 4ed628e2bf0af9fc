=====================================================================
boundary-groups-1: input register groups and the cache-input sum
=====================================================================

This record measures, on the layouts of release 1.1, the two things that
design review rows CP-2 and CP-3 left open: the clock arrival of the top's
pixel-export input registers (the skid and beat registers of the
specification, section 11.2) against the band, with the slacks that bound
it, and what the top spends of the tile's cache-input budget (section 13).
Nothing in the design, the constraints or the layout changed.

All figures come from the build of the release run of record release-2:
a fresh clone of commit 45d99f5 whose ``SIGNOFF_RELEASE=1 make signoff``
rebuilt both levels byte for byte and passed. The check was run on that
build after the whole run, with the project's scripts of the commit that
adds this record, by ``make clock-arrival BUILD=<that build>`` from the
checkout (4 threads, 96 s).

1 Clock arrival of the input register groups
============================================

``make clock-arrival`` now takes the skid registers
(``u_input_buffer.skid_slot*``, 648) and the beat registers
(``u_distributor.slots_q*``, 640) as subsets of the band, measures their
offset from the band's mean midway between early and late, as it does the
tiles, and judges them against section 11.2's table. Its output on the
release build, for both groups:

.. code-block:: text

   SS   skid        648   487.24  485.39  490.08  -39.45   557.44  555.36  559.96  -40.72
   SS   beat        640   509.95  508.75  511.52  -16.74   581.67  580.20  583.23  -16.49
   FF   skid        648   291.75  289.98  293.96  -29.93   332.46  330.18  334.73  -31.65
   FF   beat        640   305.07  303.44  306.36  -16.61   346.84  344.80  348.52  -17.27
   PASS  clock arrival biak_idw: every idw_tile instance and every subset with a
   limit within its offset and the spread limit at SS, FF (96 s)

(columns: corner, group, registers, then mean, min, max and offset of the
early and of the late arrival, in ps). Midway, the skid registers stand
30.8 ps ahead of the band's mean at FF and 40.1 ps at SS, the beat
registers 16.9 and 16.6 ps. The tree aimed them at 25 and 10 ps ahead at
FF on the placement's estimate (``cts_balance.txt``: -24.8 and -9.9 ps);
routed, both stand about 6 ps further ahead. The tile offsets are those of
record release-2.

The same run gives the worst slack of the paths that a move of each
group's clock changes, paths inside a group left out (setup and hold, in
ps):

.. code-block:: text

   SS   slack group     paths    pins     setup      hold
   SS   skid             into   1,944   151.403    23.039
   SS   skid             from     648   158.042    39.654
   SS   skid             gate       1    48.899   190.383
   SS   beat             into   1,920   138.953    34.882
   SS   beat             from     640    68.192    33.091
   SS   beat             gate       1    58.066   176.496
   FF   skid             into   1,944   273.789    15.207
   FF   skid             from     648   300.804    12.531
   FF   skid             gate       1   209.316   113.672
   FF   beat             into   1,920   268.278    12.531
   FF   beat             from     640   342.234    13.046
   FF   beat             gate       1   218.121   105.146

A later group loses hold into it and setup out of it; an earlier one
loses hold out of it and setup into it and at its gate's enable. From
where they stand, the skid registers may therefore move 15.2 ps later and
12.5 ps earlier at FF and 23.0 ps later and 39.7 ps earlier at SS; the
beat registers 12.5 ps later and 13.0 ps earlier at FF and 34.9 and 33.1
ps at SS. Around the targets of section 11.2 (FF -31 +/- 10 ps for the
skid and -17 +/- 10 ps for the beat registers; SS -40 +/- 16 and -17 +/-
12 ps) the tolerances keep at least 2.3 ps of these (the skid registers'
early end at FF: -30.8 - 12.5 = -43.3 ps against -41 ps).
A first version of the slack query counted the paths inside each group
too; its hold figures at FF were both 11.9 ps for the skid registers, the
same path, which a move of the group's clock does not change, so the
query now leaves those paths out.

Sign-off's clocks check passed at the top in the release run (record
release-2). Its port-skew items hold the port registers, the skid
registers left out as clocked apart, within 35.7 ps of their mean: the
worst at FF was ``u_distributor.slots_q[107]``, a beat register, 18.8 ps
from the mean, and at SS a dispatch register 26.9 ps from it.

2 Cases
=======

``make hier-cases BUILD=<that build>`` ran every case of the checks
across the levels on the same build, and each refused its bad input or
found its planted fault, 18 cases in all. The new case ``arrival subset``
gives the skid registers a target of the band's own mean with 0.01 ps
either side:

.. code-block:: text

   FAIL  clock arrival SS skid: midway offset -40.1 ps, outside +0 +/- 0.01 ps
   PASS  case arrival subset: refused as expected

The case ``arrival tolerance`` still looked for the words of the check's
first version ("early offset" or "late offset"); since the check judges
the midway offset, it would not have found them. Its pattern now reads
"midway offset", and it passed in this run. The cases are not part of
``make signoff`` or CI, as they need both sign-off extractions; this is
their first run since the check changed.

3 The cache-input sum at SS
===========================

Flat timing of the same ``make signoff`` (its file
``build/hier/flat/func_SS/crossing_setup.tsv``, the five worst paths
across the tile edge at SS) lists ``sc_wr_ready`` first:

.. code-block:: text

   38.08   sc_wr_ready[7]   u_tile7/g_lane[3].u_lane.u_write_gate.u_icg/ENA
   40.30   sc_wr_ready[0]   u_tile0/g_lane[3].u_lane.u_write_gate.u_icg/ENA

The tile's whole sign-off run of the same build reports 29.68 ps of setup
at SS from ``sc_wr_ready`` to ``g_lane[3].u_lane.u_write_gate.u_icg/ENA``,
against its input budget of 380 ps. The path at the top, from flat
timing's report of the worst crossing path: the port and the band's
buffer take 1.9 + 24.0 = 25.9 ps up to tile 7's pin.

The top's budget is 320 ps, so the tile's 380 leave it 60 ps. It spends
60 + 29.7 - 38.1 = 51.6 ps at tile 7 and 60 + 29.7 - 40.3 = 49.4 ps at
tile 0, whose midway offsets at SS are +1.3 and +4.2 ps (record
release-2). Counted as K - O for a tile at offset O, K is 52.9 and 53.6
ps, of which 26 ps is the band's buffer and wire. An input meets its
budget while O is at least 53.6 - 60 = -6.4 ps at SS; the low end of the
plan's SS tolerance, -2 ps, keeps 4.4 ps. Section 13 now states this sum
in place of the first count of 25 + 40 - O, which asked O >= +5 ps. Only
the two tiles that flat timing lists among its five worst crossing paths
were measured, and the outputs were not.

4 Not done
==========

- ``signoff run --only clocks`` was not run again on its own; its items
  above are those of the release run.
- The tolerances of section 11.2 were set from these slacks on one layout;
  the slacks move with each rebuild of the top's tree, and the check does
  not judge them.
