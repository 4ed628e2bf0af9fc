.. ------------------------------------------------------------------
.. model_check.rst
.. Murphi models of the lane ordering protocol
.. ------------------------------------------------------------------

======================================
Biak-IDW protocol model check
======================================

Each lane of a tile reads a record from the surface cache, merges one pixel
into it and writes it back, while younger pixels of the same address take
their record from the window instead of the cache. The window, the return
buffer, the merge stages and the write-back queue therefore form a
read-modify-write protocol against the cache, governed by the ordering rules
1 to 6 of the Biak-IDW specification (section 3.2). Two Murphi models check
this protocol at the smallest size at which requests collide. The message
model (``model/cache_port.m``) covers the requests and returns on one lane's
cache port. The pipeline model (``model/tile_pipeline.m``) covers one lane
cycle by cycle, with all its tables.

``make model`` generates each checker with rumur, compiles it with
``-O2 -mcx16`` and runs it on two threads, with a limit of 300 s a run. It
then runs three fault variants, each of which must end in a named
counterexample. The target runs outside CI.


1 Message model
===============

The lane keeps one line per address, and the cache keeps one state per
address. A pixel of an idle line reserves a return slot and requests a read.
A pixel of a live line links to it and reads nothing. The line stays live
until its last write is accepted. Writes leave through an in-order queue and
the write request register. Reads and writes are handshakes. Returns come in
request order and have no ready, so the lane takes each one into the slot its
read reserved. The cache answers every read with its latest accepted write.

Every message is handled by a switch on the receiver's state, and a message
that the state does not expect is an error. The expected states are listed
below.

===============  ========  ==========================================  ==============================================
Message          Receiver  Expected state                              Error otherwise
===============  ========  ==========================================  ==============================================
Read request     cache     address quiet                               second read of an address before its return
Write request    cache     address quiet, one merge beyond its copy    write to an address with a read outstanding,
                                                                       write lost or repeated a merge
Return           lane      a read outstanding, oldest line reading     return with no read outstanding, return out
                                                                       of request order, return for a line that is
                                                                       not reading
===============  ========  ==========================================  ==============================================


2 Pipeline model
================

One rule firing is one clock cycle. Every decision is taken from the state
at the start of the cycle, and every table is updated at its closing edge.
The rule's parameters are the environment of the cycle: a new pixel and its
address, ``sc_rd_ready``, ``sc_wr_ready``, and whether the oldest
outstanding read returns. A read returns 1 to 3 cycles after it is accepted,
and at the third cycle it must return.

The model holds the units below, each with its oldest element first and its
idle elements undefined.

======================  ==============================================================
Unit                    Contents in the model
======================  ==============================================================
CAM stage               one pixel and its address
Window                  entries of address, state, link and return slot
Read request register   the entry whose read is offered
Cache                   accepted reads in order, each with its age and record
Return buffer           slots reserved in entry order, each filled or empty
Merge stages 1 and 2    entry and record
Write-back queue        entries of record, in order
Write request register  the entry whose write is offered, freed at acceptance
======================  ==============================================================

An entry is Reading, Linked, Filled, Merging or Queued. A pixel that matches
no live entry reads, and one that matches links to the youngest match. A
linked slot is filled when its match leaves merge stage 2, or in the cycle
after the link from the write-back queue or the write register if the match
has already merged. A linked pixel at the head of the return buffer whose
match is in stage 2 takes the merged record straight into stage 1, so a
back-to-back repeat waits one cycle. A CAM hit on the entry whose write is
accepted in the same cycle counts as a miss (rule 4).

The only stalls are those of the specification. The CAM waits while the
window or the return buffer is full, or while a miss finds the read request
register held. Stage 2 waits while the write-back queue has no room.

A record is modelled as its address and the number of merges it holds beyond
the cache's copy. Every accepted write lowers the count of every record of
its address by one, so the cache's copy is always 0 and the state space stays
finite. A record from the wrong address, a stale record or a lost merge then
shows as a wrong address or count.


3 Sizes
=======

The sizes are chosen so that requests collide in every unit. The window
holds 2Q + 1 = 5 entries for a write-back queue of Q = 2, which is the
condition under which the sequence of finding DR-1 fills the queue behind
linked pixels. The sizes of both models and of the RTL are listed below.

============================  ==============  ===============  ========
Size                          Message model   Pipeline model   RTL
============================  ==============  ===============  ========
Addresses                     3               3                2^20
Window entries                \-              5                20
Return-buffer slots           3               4                15
Write-back queue entries      3               2                8
Linked pixels per line        3               \-               \-
Cache latency, cycles         any             1 to 3           1 to 10
============================  ==============  ===============  ========

Addresses are a scalarset in both models, so states that differ only by a
renaming of addresses are checked once.


4 Properties
============

Each property is checked in every reachable state or on every transition.
The properties of the pipeline model are listed below.

=========  ==================================================================  ==========
Class      Property                                                            Form
=========  ==================================================================  ==========
Ownership  a reading entry is the oldest live entry of its address             invariant
Ownership  a link names the youngest older entry of its address                invariant
Ownership  no read and write of one address in flight together                 invariant
Ownership  no write accepted while a read of its address is outstanding        assertion
Ownership  one link per match, one fill from the write-back queue a cycle      assertion
Order      entries merge and write in entry order                              invariant
Order      the write register holds the oldest entry                           invariant
Order      a return fills the slot of the oldest reading entry                 assertion
Order      merge stage 1 takes the oldest slot                                 assertion
Data       a merge takes the record of its address with every older merge      assertion
Data       every accepted write carries exactly one merge beyond the cache     assertion
Data       a filled slot holds the merge of every older pixel of its address   invariant
Data       an address with no live entry has every merge written               invariant
Progress   from every reachable state the lane can drain                       liveness
Progress   with neither port stalled, no more than 9 cycles pass without an    assertion
           accepted write while the window holds an entry
=========  ==================================================================  ==========

The bound of 9 cycles is the passage of a lone miss: the entry and the read
acceptance (2 cycles), the latency (3), and merge stage 1, stage 2, the
write-back queue and the write request register (4). A bound of 8 fails.
The message model checks one reader per address, a reserved slot for every
read, agreement of lane and cache on the outstanding reads, and that the port
can always go quiet.

Cover points show that the hazards of the design review are reached. Each
must be hit, or the run fails.


5 Results
=========

The runs below are those of ``make model`` on two threads. The whole target
took 2 min 21 s.

=======================  ========  ===========  ============  ======
Run                      Result    States       Rules fired   Time
=======================  ========  ===========  ============  ======
cache_port               pass      1,398        4,496         0 s
tile_pipeline            pass      123,244      1,381,257     43 s
=======================  ========  ===========  ============  ======

The cover points of the pipeline model were hit as listed below.

====================================================================  =======  ==============
Cover point                                                           Hits     Case
====================================================================  =======  ==============
hit on an entry whose write is accepted on this edge                  14,100   DR-2
window full behind a full write-back queue                            5,690    DR-1
linked slot filled while that write stalls                            42,069   DR-3
hit on an entry waiting on a stalled write                            30,180   DR-3
three live entries of one address with the oldest on the write port   6,950    DR-3
linked slot filled from the write register                            84,138
back-to-back repeat forwarded from stage 2                            89,919   rule 6
return buffer full                                                    26,857
====================================================================  =======  ==============

Each fault variant changes one constant of a passing model. The checks are
not vacuous, because every variant ends in the expected counterexample. A
step of the pipeline model is one cycle, and a step of the message model is
one message. Fault runs are made without symmetry reduction, so that their
traces name addresses as they are.

=========================  ===================================  =============================  =========  ======  =============
Variant                    Change                               Counterexample                 States     Time    Trace, steps 
=========================  ===================================  =============================  =========  ======  =============
tile_pipeline_rule4        rule 4 off                           link to a freed entry          39,560     1 s     9
tile_pipeline_rule4_hang   rule 4 off, link invariant off       no write within the bound      1,090,218  87 s    22
cache_port_release         line given up at its last merge      second reader of an address    74         0 s     5
=========================  ===================================  =============================  =========  ======  =============

The shortest counterexample without rule 4 is listed below, with one pixel
at address X, a latency of 1 and every port ready. Edges are numbered from
the one that loads the first pixel into the CAM stage.

====  ==================================================================
Edge  Event
====  ==================================================================
1     pixel A (X) enters the CAM stage
2     A misses, takes entry 0 and offers its read
3     A's read is accepted
4     A's record returns
5, 6  A passes merge stages 1 and 2
7     A's record enters the write-back queue
8     A's write is offered, and pixel B (X) enters the CAM stage
9     B hits A's entry on the edge that accepts A's write, and links to it
====  ==================================================================

After edge 9, B holds a link to a free entry. B is the oldest unmerged
pixel, so no younger pixel can merge and the lane stops. When the freed
entry is taken by a younger pixel, the link names that pixel, which can
never merge first. With rule 4, B misses, and its read reaches the port after
A's write was accepted.


6 Limits of the models
======================

The models leave out the items below. The specification derives the sizes,
latencies and margins of the full design, and the testbenches cover them.

- The other three lanes. Lanes move in lockstep and share the read and write
  beats, and another lane's wait is seen by the modelled lane only as a
  cycle without a new pixel or as a stalled port.
- The input skid buffer, the address multiply, dropped quads and pixels with
  zero coverage, which add delay or no pixel.
- The record's contents and the merge rule. A record is an address and a
  count of merges.
- The return register. It is folded into the latency. The read request
  register is loaded on the CAM edge, one edge earlier than in the RTL, so a
  read after rule 4 can reach the port one edge after the write, where the
  RTL needs two.
- Sizes beyond those of section 3, and latencies beyond 3 cycles.
- Reset, and the returns discarded during the render reset hold.
- The cache's own structure. It is an ideal memory with in-order returns.
