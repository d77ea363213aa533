.. =====================================================================
.. specification.rst : bsd_slice specification
.. =====================================================================

=====================================
bsd_slice beam-search decoder slice
=====================================

1 Design
========

``bsd_slice`` decodes one stream of flip-flop transition scores into base
calls by beam search. One timestep arrives as one 320-bit beat of 40 scores
on the posterior stream. For every timestep the slice extends each beam of
the previous list, merges extensions with equal prefixes, keeps the best
``W`` of them as the new list, and stores each timestep's choices so that
bases on which every surviving beam agrees can be emitted on the 64-bit
base-call stream.

The beam width ``W`` is the parameter ``BEAM_WIDTH``. It is legal from 24
to 40 and the timestep budget is ``2.5 W`` clock cycles, which is 80 cycles
at ``W = 32``, or 12.5 M timesteps/s at 1 GHz and 10 M timesteps/s at
800 MHz (8.6). Configuration and status
pass over the chip's 8-bit register ring on ``ring_clk``. Ports, registers,
resets and the outcome of colliding requests are given in the interface
specification. This document gives the function, which
the reference model implements untimed and bit-exact, and the
micro-architecture.

All scores are base-2 log-likelihoods in units of 1/16 bit. A larger score
is more likely.

2 Scores and states
===================

2.1 States
----------

The flip-flop model has eight states. State ``s`` in 0 to 3 is *flip* of
base ``s`` and state ``4 + b`` is *flop* of base ``b``. Bases are coded
A = 0, C = 1, G = 2 and T = 3.

Each state has five transitions, numbered ``j``: the stay (``j = 0``)
and four moves (``j = 1 + c``), where a move emits base ``c``. The
transitions are given in the following table.

============== ===================== =====================================
From           Stay (j = 0)          Move emitting base c (j = 1 + c)
============== ===================== =====================================
flip b         flip b                flip c if c is not b, flop b if c = b
flop b         flop b                flip c
============== ===================== =====================================

The state after a prefix follows from the prefix alone. It is flip of the
last base when the last homopolymer run has odd length and flop when it
has even length. The empty prefix is in state flop A (4), so that its four
moves reach the four flip states.

2.2 Transition scores
---------------------

A timestep carries 40 unsigned 8-bit transition scores. The *lane* index
of transition ``j`` out of state ``s`` is ``L = 5 s + j`` (source-state
major), which is the order in which the expander uses them.

The stream carries them in the network engine's order, which is
destination-state major. Score ``k`` occupies ``s_axis_tdata[8k+7:8k]``.
For a destination flip state ``c`` (0 to 3), ``k = 8 c + s`` for source
states ``s`` = 0 to 7, which is the stay when ``s = c`` and the move to
base ``c`` otherwise. For a destination flop state ``4 + b``,
``k = 32 + 2 b`` is the move to base ``b`` from flip ``b`` and
``k = 33 + 2 b`` is the stay in flop ``b``. Every one of the 40
transitions appears exactly once.

3 One timestep
==============

3.1 Lists
---------

A list holds ``n`` entries, 1 <= ``n`` <= ``W``, in rank order from rank
0, the best. An entry holds a 16-bit two's-complement score, a 24-bit
prefix hash, a 3-bit state, and for the traceback a parent rank and a
3-bit move code. The move code is 0 for a stay and ``4 + c`` for a move
emitting base ``c``.

The first timestep of a chunk extends the root list: one entry with score
0, hash 0 and state flop A.

3.2 Candidates
--------------

Every entry of the previous list, in rank order, gives five candidates in
the order stay, move A, move C, move G, move T. With ``best`` the score
of rank 0 of the previous list, a candidate made from entry ``e`` by
transition ``(s, j)`` gets

* score ``max(-32768, e.score - best + t[5 s + j])``, computed without
  overflow,
* hash ``e.hash`` for the stay and ``next_hash(e.hash, c)`` for a move,
* the state from the table in 2.1,
* parent rank ``e``'s rank and the move code of the transition.

3.3 Prefix hash
---------------

The hash of a prefix extended by base ``c`` is, in 24-bit arithmetic,

``next_hash(h, c) = (rotate_left(h, 6) XOR K[c]) + (h >> 3)  mod 2^24``

with the constants below. The two low bits of ``K[c]`` equal ``c``. The two
low bits of a sum depend only on the two low bits of its operands, so the
bank bits of the four moves of one beam are ``(x XOR c) + y mod 4`` for
fixed ``x`` and ``y``, and the four moves land in four different banks.

=========== ============
Base c      K[c]
=========== ============
A (0)       0x5A3C90
C (1)       0xC3A5E1
G (2)       0x369D72
T (3)       0xA1F04B
=========== ============

3.4 Buckets
-----------

A bucket is one 64-bit word of a bank. A candidate with hash ``h`` goes to
bank ``h[1:0]`` at address ``h[8:2]``, and its bucket id is ``h[8:0]``.
The word is laid out as follows.

========== ====== =========================================
Bits       Width  Field
========== ====== =========================================
0          1      valid
8:1        8      epoch
32:9       24     hash
48:33      16     score
54:49      6      parent rank (bit 54 is 0 when W <= 32)
57:55      3      move code
60:58      3      state
63:61      3      zero
========== ====== =========================================

A word is *live* if it is valid and its epoch equals the current epoch of
its bank set. A bucket whose word is not live is empty.

3.5 Bank rule
-------------

Each bank takes its candidates in arrival order, which is the order of
3.2. A candidate ``x`` meeting bucket ``b`` gives:

* ``b`` empty: ``b`` takes ``x`` (score, hash, state, parent, move).
* same hash: the score becomes ``logadd(b.score, x.score)``. Parent, move
  and state become those of ``x`` if ``x.score > b.score``, and stay
  otherwise.
* different hash, ``x.score > b.score``: ``b`` takes ``x`` and the old
  contents are dropped (a collision).
* different hash, ``x.score <= b.score``: ``x`` is dropped.

``logadd(a, b) = min(32767, max(a, b) + LOGADD[d >> 2])`` for
``d = |a - b| < 128``, and ``max(a, b)`` for ``d >= 128``. ``LOGADD[k]`` is
``round(16 log2(1 + 2^(-k/4)))`` and is given below for ``k`` = 0 to 31.

============ =================================================
k            LOGADD[k]
============ =================================================
0 to 7       16, 14, 12, 11, 9, 8, 7, 6
8 to 15      5, 4, 4, 3, 3, 2, 2, 2
16 to 23     1, 1, 1, 1, 1, 1, 1, 0
24 to 31     0, 0, 0, 0, 0, 0, 0, 0
============ =================================================

Every change of a bucket raises its score strictly, because a log-add
with a lower candidate either adds a positive table value or leaves the
word unchanged, and a collision needs a higher score. A candidate that
leaves a bucket unchanged sends nothing to the sorter.

3.6 List order and the new list
-------------------------------

Entries are ordered by score, higher first, and then by bucket id, lower
first. This is a total order because the list holds at most one entry for
each bucket id. Each bucket change is sent to the sorter, which replaces
the entry of the same bucket id or inserts a new one, and keeps the best
``W``. Because a bucket's score only rises, the final list is the best
``W`` of the final contents of all non-empty buckets under this order,
whatever order the changes arrive in. The model computes it that way.

When all candidates of a timestep have been processed the new list
becomes the previous list of the next timestep, and its parent ranks and
move codes become the timestep's traceback row.

4 Traceback and output
======================

4.1 Rows
--------

Row ``t`` of a chunk (``t = 0`` for its first timestep) holds, for each
rank ``r`` of list ``t``, the parent rank into list ``t - 1`` and the move
code. List ``-1`` is the root list. Entry ``r`` takes ``RB + 3`` bits at
``[(RB + 3) r +: RB + 3]``, with the move code in the low 3 bits, where
``RB = clog2(W)``.

4.2 The walk
------------

Row ``F`` is the last final row, ``-1`` at the start of a chunk. Rows
``F + 1`` to ``T`` are unfinished, and ``U = T - F``. After row ``T`` is
written one walk reads rows ``T`` down to ``F + 1`` and never past them.
It carries:

* the set of live ranks: ``S_T`` holds every rank of list ``T``, and
  ``S_(t-1)`` is the set of parents, in row ``t``, of the ranks in ``S_t``;
* the best path: ``b_T = 0`` and ``b_(t-1)`` is the parent of ``b_t``.

Convergence: let ``c`` be the highest ``t`` from ``F + 1`` to ``T`` with
exactly one rank ``p_c`` in ``S_t``. Rows ``F + 1`` to ``c`` are then final
on the path ``p_(t-1)`` = parent of ``p_t``, and their move codes are
emitted in increasing ``t``. ``F`` becomes ``c``.

Forced traceback: if no such ``t`` exists and ``U >= D``, exactly one row,
``F + 1``, is made final with the move code of rank ``b_(F+1)``, and ``F``
becomes ``F + 1``. A later converged path can leave that row from another
rank. The output then joins the two paths, as the model does.

Chunk end: after the last row of a chunk is written its walk makes rows
``F + 1`` to ``T`` final on the best path. Every converged path contains
the best path's ranks, so this agrees with convergence.

A move code ``4 + c`` emits base ``c`` and a stay emits nothing.

4.3 Depth
---------

``D`` is the register DEPTH, sampled at each chunk's first timestep and
held until the chunk ends, so ``U <= D`` holds throughout a chunk. D is
the value that DEPTH holds in the cycle in which the chunk's first
timestep starts. A write performed before that cycle applies to the
chunk, and one performed in that cycle or later applies to later chunks.
A write of DEPTH is clamped to 1 to ``D_MAX``, where

``D_MAX = floor((5 W / 2 - 8) / R)``, with ``R = 1`` row read a row for
``W <= 32`` and ``R = 2`` above.

========= ======= ===== =========================================
W         D_MAX   R     walk + row write + latency (cycles)
========= ======= ===== =========================================
24        52      1     at most 60
32        72      1     at most 80
36        41      2     at most 90
40        46      2     at most 100
========= ======= ===== =========================================

One walk and the row write then fit the timestep budget of ``2.5 W``
cycles, so the history never holds more than ``D + 1`` rows of a chunk.

4.4 Output beats
----------------

Emitted bases are packed in order, 32 to a beat, base ``i`` of a beat in
``m_axis_tdata[2i+1:2i]``, unused bits zero. A beat is sent only when the
next base of the chunk exists or the chunk has ended, so that ``tlast``
is known when ``m_axis_tvalid`` rises. The last beat of a chunk carries
``m_axis_tlast``. A chunk with no bases gives one beat with a base count
of zero. ``m_axis_tuser[29:24]`` is the number of bases in the beat (0 to
32) and ``m_axis_tuser[23:0]`` the ``s_axis_tuser`` of the chunk's first
beat.

5 Chunks
========

A chunk is the run of timesteps up to and including a beat with
``s_axis_tlast``. Its first timestep extends the root list, samples ``D``
and starts a new history with ``F = -1``. Its last timestep ends with the
chunk-end walk of 4.2. The ``s_axis_tuser`` of later beats of a chunk is
not used.

6 Micro-architecture
====================

6.1 Units
---------

The slice is one clock domain ``clk`` for the decoder and one, ``ring_clk``,
for the ring node's frame logic. The units are listed below in data-flow
order.

=================== ========================================================
Module              Function
=================== ========================================================
bsd_ingress         capture flops, posterior queue of 256 rows in three
                    256x128 macros, row read
bsd_sequencer       timestep and chunk control, handover, DEPTH sampling
bsd_expander        score register, previous list, one beam a cycle, five
                    candidates with hashes
bsd_merge           four bank queues, steering, start-up and epoch sweep
bsd_merge_lane      one bank pair (set A and set B), read, log-add and
                    write-back loop with forwarding
bsd_sorter          presort of four updates, one-cycle merge into the list
bsd_traceback       row write, walk, reversal buffer, packer, two-entry
                    output buffer
bsd_ring_node       ring frames, ring registers, four-phase transfer to the
                    core registers DEPTH and EVENTS, from release 1.1
                    the timestep counter TIMESTEPS, and from release 1.5
                    EVENTS.queue_full_seen in spare cells (10.8)
bsd_sram_sp_256x128 wrapper of fakeram_256x128
bsd_sram_2p_128x64  wrapper of fakeregfile_128x64
bsd_clock_gate      wrapper of the kit's integrated clock gate
bsd_sync_2ff        two-flop synchronizer
bsd_reset_sync      reset synchronizer with early port reset, and in the
                    core domain a copy of its last stage for each unit
=================== ========================================================

The paths of one cycle are built for the 1 GHz grade. The sorter's key
compares, in the presort and in the merge, are parallel-prefix trees of
greater and equal terms, and each list slot decodes its select from
one-hot counts of its own. The lane's log-add takes both distances from
parallel-prefix subtractors and chooses its sum late. The ingress's control
flops take their next value for each level of ``s_axis_tvalid`` from
registers, and the pin selects between them at the flop. None of these
changes a register or the cycle-by-cycle function of release 1.2.

Inside the slice every control flop resets synchronously on the
active-high ``core_reset`` or ``ring_reset`` of its domain. The exceptions
are the reset synchronizer stages, and the registers that hold a core
transfer's address, data and read result, which keep their value through a
reset so that the other domain never samples them while they change. ``RB`` is ``clog2(W)``.
Arrays of lanes or entries are packed arrays, index 0 first.

6.2 Internal interfaces
-----------------------

The update bundle, sent by a bank lane to the sorter, and the list entry
have the same fields: ``score[15:0]``, ``hash[23:0]``, ``state[2:0]``,
``parent[RB-1:0]`` and ``move[2:0]``. The bucket id is ``hash[8:0]``.

The sorter's ports are given in the following table.

======================= ===== ==============================================
Port                    Dir   Meaning
======================= ===== ==============================================
update_valid[3:0]       in    lane ``k`` sends an update this cycle
update_score[3:0][15:0] in    and likewise hash, state, parent, move
clear                   in    empty the list (at handover)
busy                    out   an update is in the presort stage
list_valid[W-1:0]       out   registered list, valid entries from rank 0
list_score[W-1:0][15:0] out   and likewise hash, state, parent, move
======================= ===== ==============================================

The merge unit's ports are given in the following table. Candidate 0 is
the stay and candidates 1 to 4 are the moves A to T, so their move codes
follow from their position.

========================== ===== ===========================================
Port                       Dir   Meaning
========================== ===== ===========================================
candidate_valid            in    five candidates of one beam
candidate_ready            out   they are taken this cycle
candidate_score[4:0][15:0] in    and likewise hash, state
candidate_parent[RB-1:0]   in    the beam's rank
fill_start                 in    at least one cycle before a timestep's
                                 first candidate: the other set fills next
                                 and its epoch advances
startup_done               out   the start-up sweep has cleared all banks
idle                       out   no candidate in a queue or a lane
update_*                   out   to the sorter
========================== ===== ===========================================

The expander loads the previous list from the sorter's list outputs
(``list_load``) or the root list (``root_load``), loads the score register
from the row that the ingress returns (``scores_load``), issues candidates
on ``start`` and raises ``done`` after the last beam has been issued.

The traceback takes at handover the row (``row_write``, the sorter's
``list_parent``, ``list_move`` and ``list_valid``), the chunk flags
``chunk_first`` and ``chunk_last``, the chunk's ``depth`` and
``chunk_user``. Its output ``ready`` means that the last walk has finished,
the reversal buffer has room for every row that the next walk can make
final (``U + 1``, never more than ``D``), and a slot is free for the next
chunk's user field.

The ingress returns a row (``row_valid``, ``row_data[344:0]`` as
``{last, user[23:0], tdata[319:0]}``) some cycles after a ``row_request``.
It takes the macro port for the read in the cycle after the request, and
``s_axis_tready`` is low in that cycle.

6.3 Handover
------------

A handover takes place in one cycle when the expander is done, the merge
unit is idle, the sorter is not busy and the traceback is ready. The
sorter's list becomes the previous list (or the root list loads if the
timestep ended a chunk), the row is written, and the sorter clears.

6.4 Bank sets and sweep
-----------------------

The eight banks form set A (banks 0 to 3) and set B (banks 4 to 7). Each
``fill_start`` selects the other set and advances that set's 8-bit epoch.
The set that is not filling is swept: each cycle, one address of all four
of its banks is written with a word whose valid bit is 0. Each set has its
own sweep pointer, which advances only while that set is swept and
continues across idle time. A fill lasts at least 8 cycles, so every
address of a set is swept within 16 fills of the other set, long before
an epoch value returns 256 fills later. No read therefore hits a word
written in an earlier fill. After ``core_reset`` the start-up sweep writes
every address of all eight banks (128 cycles) before ``startup_done``
rises, because macro contents are unknown at power-up.

6.5 Bank loop
-------------

A lane's loop has four stages: address (the read address is presented),
read (the read data is registered), compare (log-add and collision rule),
and write (the write port writes the word and the update goes to the
sorter). A later candidate for the same address takes the newest result
by forwarding from the compare stage, the write stage and the cycle after
the write, so candidates to one bucket issue back to back. The macro model
returns unknown data for a read that meets a write to the same address,
so a design that depended on it would fail in simulation.

7 Memories
==========

7.1 Macros
----------

The slice contains 13 macros of two types from the PDK, given in the
following table. The logic reaches them only through the wrappers
``bsd_sram_sp_256x128`` and ``bsd_sram_2p_128x64``.

==================== =================== ====== ================ ==================================
Use                  Macro               Count  Ports            Word in use
==================== =================== ====== ================ ==================================
posterior queue      fakeram_256x128     3      one, read or     posterior row, 345 of 384 bits
                                                write            across the three (7.2)

bucket banks         fakeregfile_128x64  8      one read, one    bucket word of 3.4, bits 60:0
                                                write            (7.3)

traceback history    fakeram_256x128     2      one, read or     256 bits of a row across the two
                                                write            (7.4)
==================== =================== ====== ================ ==================================

Every write covers the whole word, and bits that carry no data are written
as zero.

7.2 Posterior row
-----------------

A posterior row holds one accepted beat, which is 320 score bits, 24 user
bits and the last flag. Its 345 bits are stored in the order of the
north-edge pins rather than in lane order, so that each of the three
macros takes the bits whose pins lie nearest to it. The row is put into
lane order after the read, behind a register. The queue holds 256 rows, one
address each.

The macros have a single port, which serves one write for each accepted
beat and one read for each timestep. The read has priority, and
``s_axis_tready`` is low in the cycle that it takes (6.2).

7.3 Bucket banks
----------------

Each bank holds 128 bucket words in the layout of 3.4, at address
``h[8:2]`` of the candidate hash. The read port serves the read stage of
the bank loop (6.5). The write port serves its write stage while the set
fills and the sweep while the set is swept (6.4).

7.4 Traceback history
---------------------

A row holds W entries of ``RB + 3`` bits (4.1), and one address of the two
macros holds 256 bits. The row width and the history depth that follow
from it are given in the following table.

====== ==== ========= ============== =============
W      RB   Row bits  Addresses/row  History rows
====== ==== ========= ============== =============
24     5    192       1              256
32     5    256       1              256
36     6    324       2              128
40     6    360       2              128
====== ==== ========= ============== =============

Above W = 32 a row takes two addresses. The walk then reads each row
twice, and the row write takes two cycles (4.3). At every W the history is
far deeper than the ``D_MAX + 1`` rows that it must hold.

7.5 Timing views
----------------

Both macro types have a typical view only. Paths through a macro are
therefore timed with a derate of 10% on the macro instead of the 5% on
cells and nets, and every figure that rests on a macro is an estimate. The
figures that the design is built to are given in the following table.

============================ ============== ================================
Figure                       Typical view   Used in design
============================ ============== ================================
read data after the clock    218 ps         about 240 ps with the derate
setup at each input          50 ps          50 ps
hold at each input           50 ps          about 50 ps at every corner
============================ ============== ================================

Read data is registered before any logic. The typical hold figure applies
at the fast corner too, and each macro input needs three to five hold
buffers, which are counted in 11.5.

7.6 Models
----------

The testbench uses the project's own behavioural models of both macros.
They return unknown data for a read that meets a write to the same address,
so that a design that depends on read-during-write fails in simulation.

8 Clocks and modes
==================

8.1 Clocks
----------

The slice has two clocks, given in the following table. Their periods and
the port budgets are given in the interface specification, sections 1
and 5, and the resets in its section 4.

========= =========== ==================== ==================================================
Clock     Pin         Source               Registers
========= =========== ==================== ==================================================
clk       south edge  chip core clock      decoder, posterior queue, banks, traceback, core
                                           registers, scan chains 0 to 6

ring_clk  west edge   chip ring clock      ring frame logic, ring registers, scan chain 7
========= =========== ==================== ==================================================

The two clocks are asynchronous to each other. Each has a setup uncertainty
of 38 ps and a hold uncertainty of 8 ps in both modes.

8.2 Crossings
-------------

Signals cross between the two clocks, or enter without a clock, only in
the ways given in the following table.

======================================== ========== ==========================================
Signal                                   Direction  Scheme
======================================== ========== ==========================================
transfer request                         to clk     ``bsd_sync_2ff``, four-phase
transfer acknowledge                     to ring    ``bsd_sync_2ff``, four-phase
transfer register select, write data,    to clk     held from the request until the
direction                                           acknowledge is seen
core read data, performed flag           to ring    loaded only when the core takes a
                                                    request, held until the ring's capture
STATUS bits 2 to 6                       to ring    levels through ``bsd_sync_2ff``
``rst_n``, ``ring_rst_n``                inward     ``bsd_reset_sync`` of the receiving domain
======================================== ========== ==========================================

The held register select is one bit in release 1.0
(``transfer_events_q``) and two bits from release 1.1
(``transfer_events_q`` and ``transfer_timesteps_q``), so the held data
that crosses to ``clk`` is one bit wider in release 1.1. The timestep
count itself stays in the ``clk`` domain and crosses only as core read
data.

No crossing is timed as a synchronous path. The delay of every crossing
path is bounded to one ``clk`` period in both directions and has no hold
check. Held data therefore settles well before the synchronized control
that qualifies it.

The core read data, and the flag that tells whether the core performed
the access, load only in a cycle in which the core takes a request, and
no reset clears them. A core reset clears the acknowledge, and the core
then takes no request until ``core_ready`` rises at the end of its
start-up sweep, at least 128 ``clk`` cycles after the release. An
acknowledge that the ring caught before the reset is captured, and its
request dropped, within three ring cycles. The read data therefore holds
still from the acknowledge to the ring's capture at every legal reset
length. At the rated clocks the sweep lasts at least 128 ns (``clk`` at
1.0 or 1.25 ns), against at most about 30 ns for the ring's synchronizer
and capture at a ``ring_clk`` period of 10 ns (design review, case
DR-14).

8.3 Clock structure
-------------------

The clock gates are the integrated clock-gate cell of the PDK behind
``bsd_clock_gate``, each beside the register group that it clocks. Every
register group of eight bits or more that holds in some cycles has a
gate, and its data registers load only on the valid that qualifies them,
so that a gate opens only for a load. There are 87 gates at W = 32, all
on ``clk``, as given in the following table. The expander's previous
list has one gate for each bank of four entries, so the count follows
the beam width (6 banks at W = 24, 9 at 36 and 10 at 40).

========== ===== ============================================================
Unit       Gates Register groups
========== ===== ============================================================
ingress    3     capture row, queue pointers and counts, row register
sequencer  2     next chunk's user field, current chunk's user field and depth
expander   12    score register, previous list (rank and valid bits, and
                 eight banks of entries), best score, candidates
merge      17    each of the 16 queue slots, epochs
lanes      28    in each lane the read, compare, write, hold 1 and hold 2
                 stages and the two sets of stored words
sorter     12    each of the four group slots, the list in eight blocks
traceback  11    history, slot, row, step, final row, reversal buffer,
                 pointers, beat, user fields, output and skid registers
ring node  2     TIMESTEPS count, core read data
========== ===== ============================================================

A gate's enable is its group's load condition. The domain's reset
(``core_reset``, or the port reset for the capture row) joins it only
where the registers reset, so that the synchronous reset reaches them
while the logic that would enable them is held idle. The core read data
(``core_read_data_q``) keeps its value through a core reset (section 6.1),
so its gate opens on a core access alone. The minimum reset length counts
the latch cycle of the gate (interface specification, section 4.1). The
test enable of every gate is ``scan_en``. An enable must arrive before
its gate's own clock edge, which is earlier than the leaf flops' by the
gated branch's insertion delay, so no enable is taken from the sorter's
one-cycle merge.

The sorter's list takes its next value from the group slots and from the
entries above each entry within one cycle, never from below. Its group
slots must therefore be clocked no later than its list blocks, and the
list blocks in index order or balanced, so that no gated branch of the
list arrives before the branch that launches into it. The tree is built
balanced, and ``make list-clocks`` gives the arrival of each group slot
and list block at the slow and fast corners for the layout record.

The macro clock pins are connected to the register tree after the tree has
been built. Their clock can then arrive ahead of the registers that drive
the macro inputs, which reduces hold repair at those inputs at a small cost
in setup margin into the macros. Delay cells are allowed for hold repair
for the same reason.

8.4 Modes
---------

The two modes are given in the following table.

======= ======== ========== ============================================================
Mode    scan_en  test_mode  Use
======= ======== ========== ============================================================
func    0        0          decoding, with every functional path and port budget timed
shift   1        1          scan load and unload, resets driven from the pins
======= ======== ========== ============================================================

8.5 Scan
--------

Every flop of the slice is a scan flop except the stages of the two reset
synchronizers, with the seven copies of the core synchronizer's third
stage, which are non-scan cells bypassed in ``test_mode``. Seven
chains run on ``clk`` and one on ``ring_clk``, so that no chain crosses
between clocks. The chains are stitched by location after the first global
placement, and the flops of one clock gate follow each other in their
chain, so that a shift path leaves a gated branch about once per gate
and few shift paths need hold repair between branches. The first stage
of a synchronizer never ends a chain, because a metastable value there
would reach ``scan_out`` with no further stage to settle it, and it
shifts into its own second stage and no other flop. Idle spare flops
(10.7) are in no chain.

8.6 Speed grades
----------------

The chip decodes 288 M timesteps/s, which is 48 flow cells of 3,000
channels at 4 kHz with a stride of two. At 80 cycles a timestep a slice
sustains 12.5 M timesteps/s at 1 GHz, so 24 slices carry the chip, or 32
slices with 39% headroom. The same layout and GDS are signed off at two
speed grades. The layout is built at the 1 GHz grade's period, and each
grade has a sign-off configuration of its own, whose ``func`` mode gives
the constraints their ``clk`` period. The grades differ in the items of
the following table.

============================== ====================== ======================
Item                           800 MHz grade          1 GHz grade
============================== ====================== ======================
Sign-off configuration         ``bsd_slice``          ``bsd_slice_1g``
``clk`` period in ``func``     1.25 ns                1.0 ns
Timesteps/s at ``W = 32``      10.0 M                 12.5 M
256x128 macro estimate         3.0 mW                 3.75 mW
128x64 two-port estimate       2.0 mW                 2.5 mW
Cell power at the workload, TT at most 14.156 mW      at most 17.69 mW
============================== ====================== ======================

The macro estimates follow the clock, because the macros take the same
accesses a cycle, and the cell-power bounds are one energy a cycle. Every
other limit is the same in both grades and is not eased. These are the
uncertainties of 38 ps for setup and 8 ps for hold, the port budgets in
absolute time (500 ps in and 625 ps out on the streams, 4.5 ns on the
ring), ``ring_clk`` and scan shift at 10 ns, the SLVT share of 28%, the
static IR drop of 3%, signals on M2 to M7, the die area of 30,900 um2 and
its outline, the cycle budget of section 9 and eight scan chains. The
port budgets stay in absolute time because the neighbours' own output and
input times do not scale with the slice's clock.

9 Cycle budget
==============

9.1 Timestep
------------

A timestep passes through the steps of the following table, with cycle
counts estimated at W = 32.

==================================================== ==========================
Step                                                 Cycles at W = 32
==================================================== ==========================
posterior row read into the score register           2
expander issue, one beam a cycle                     32, overlapping the merge
merge, most loaded bank                              40 to 46
lane, presort and sorter after the last bank issue   6
handover and row write                               2
timestep, row read to handover                       50 to 56
budget, 2.5 W                                        80
==================================================== ==========================

The expander issue and the merge overlap, and a timestep lasts as long as
the most loaded bank plus a fixed latency of 10 cycles for the row read,
the lane and sorter, and the handover. The most loaded bank takes one move
of every beam, because the four moves of a beam land in four different
banks (3.3), and about a quarter of the stays, with some spread. The row
read can often start during the previous timestep, which makes these counts
an upper estimate. They remain estimates until ``test=workload`` measures
the cycles per timestep.

9.2 Worst bank load
-------------------

The worst case puts every stay into the bank that also takes one move of
every beam, a load of 2W candidates. The resulting timestep is compared
with the budget in the following table.

==== ============ ==================== ============== ========
W    Bank load    Timestep, 2W + 10    Budget         Margin
==== ============ ==================== ============== ========
24   48           58                   60             2
32   64           74                   80             6
40   80           90                   100            10
==== ============ ==================== ============== ========

The margin is smallest at the low end of the range, and the fixed latency
must not grow there.

9.3 Walk
--------

The walk of a row runs while the next timestep is expanded and merged, and
the next handover waits for it to finish (6.3). It reads at most D rows at
R reads a row (4.3). With the row write, the read latency and the handover
it takes at most ``R D + 8`` cycles, which equals 2.5 W at ``D = D_MAX``
(11.4). The walk therefore never pushes a timestep past the budget. In a
stretch without convergence at ``D = D_MAX`` the slice takes at most
2.5 W cycles per timestep.

10 Floorplan
============

10.1 Outline
------------

The core is a rectangle with an aspect ratio of 1.4:1 and its long edges
to the north and south. It is sized for 52% utilization at RTL freeze, and
its size is derived in 11.2.

10.2 Placement
--------------

Macros and pins are placed along the data flow, as given in the following
table. The macros stand upright, in R0 or MY, and their signal pins, which
lie on the left edge in M4, face the logic that they serve.

========================== ================================================== ==========================
Region                     Contents                                           Macro orientation
========================== ================================================== ==========================
north edge                 stream pins, with the capture and output flops in
                           a strip below them

north-west                 the two traceback macros, top-aligned under the    lower row MY, upper row
                           base-call pins and facing each other across a      R0, pins facing the channel
                           channel that holds the traceback logic

north-east                 the three posterior macros, top-aligned under the  R0, pins facing west
                           score pins

centre                     the sorter and the expander, mixed, with the
                           merge queues between them and the lanes

south, middle              four lane groups, each a set A bank and a set B    set A MY, set B R0, pins
                           bank on either side of a channel that holds the    facing the channel
                           lane's pipeline

west                       the ring pins, below the traceback macros, with
                           the ring node in the upper traceback channel

south, between lane groups ``clk``, ``rst_n`` and the test pins
========================== ================================================== ==========================

The channels beside each macro group are left wide enough for the hold
buffers at the macro inputs (11.5). The gaps between the lane groups hold
no logic in global placement, up to the tops of the banks, because a cell
there reaches its lane's channel only across a bank, where M6 is the one
free east-west layer.

10.3 Layers and power grid
--------------------------

Signals are routed on M2 to M7. M8 and M9 carry the power mesh, which
reaches the M1 and M2 rails of the cell rows and the M4 supply pins of the
macros through via stacks. The supply pins of the block are its M9 straps.
The pins on the north and south edges are on M5, and those on the west
edge on M4.

10.4 IR drop
------------

The static IR drop must stay within 3% of the supply on each rail, at the
power of the sustained workload (``test=workload``). The macros are counted
at 3.0 mW for each 256x128 macro and 2.0 mW for each two-port macro, 31 mW
for all 13. The limit covers the drop inside the block alone, and a chip
top budgets the drop up to the block's supply pins separately.

The sign-off power figure counts each macro twice. It takes the power
tables of the kit's memory views, which are placeholders, and adds the
estimates above to each instance. Both terms are kept in the figure and
in the drop, which is conservative. The block's power for a chip budget
is the power of its cells (clock, sequential and combinational) plus the
31 mW of macro estimates. The terms at the
workload, TT, from the sign-off reports of the release runs of releases
1.1 and 1.2 (their records), are given in the following table, in mW.

=========================================== ============ ============
Term                                        Release 1.1  Release 1.2
=========================================== ============ ============
Macros, placeholder tables of the views     46.9         46.9
Macros, the estimates of this section       31.0         31.0
Cells, clock tree and clock gates           3.11         2.89
Cells, flops                                7.67         4.83
Cells, combinational                        5.88         5.20
Sign-off figure                             94.6         90.8
Block power for a chip budget               47.7         43.9
=========================================== ============ ============

10.5 Threshold voltages
-----------------------

LVT is the main threshold voltage. SLVT cells are limited to 28% of the
cells, and RVT cells can be used without limit.

10.6 Data transitions
---------------------

The constraints of both modes limit every data pin to a transition of
160 ps. The cell tables are characterized from 5 ps to 320 ps, and 160 ps
is their last point but one, so that no data pin is timed near the end of
a table. It is 13% of the functional period, and the same limit serves
shift, whose data paths are the same cells. Clock pins stay under the
tree's own limit of 60 ps at the slow corner. On the layout of run 010,
built without the limit, 589 pins exceeded it at the slow corner, up to
368 ps. The repair of global placement then added 673 um2 of cells
(10.1%) against 352 um2 (5.3%) before, and the final layout of run 013
has no pin over the limit at any corner.

10.7 Spare cells
----------------

The layout holds spare cells, so that a later fix of the function or the
timing can be made in M2 to M7 and their vias alone while every
base-layer mask stays. The base layers hold the cells, their places and
threshold implants, and the fill. The spares are sized from the one
functional change that the block has had, the TIMESTEPS field of release
1.1 (18 registers, 2 of them on ``ring_clk``, and 129 gates), and hold at
least twice that by kind: at least 36 scan flops and 260 gates, in 300 to
500 cells. They serve local fixes, such as a logic change of a few gates,
a buffer or delay cell put into a path, or a stronger drive taken from the
same island. A deep cone such as the sorter's merge cannot be rebuilt from
islands 30 um apart and needs new base layers.

The spares sit in islands. Each island is one run of cells in a row, with
a TIEHI and a TIELO cell of its own, and holds the cells of the following
table. Regular islands alternate between the two drives of inverter and
buffer. Control islands hold more flops, both drives and the strongest
buffer.

============ ================ =========== ================== ===============
Kind         Cell             Threshold   Regular island     Control island
============ ================ =========== ================== ===============
scan flop    SDFHx1           RVT         1                  3
NAND         NAND2xp5         LVT         1                  1
NOR          NOR2xp33         LVT         1                  1
AOI          AOI21xp5         RVT         1                  1
OAI          OAI21xp5         RVT         1                  1
XOR          XOR2xp5          RVT         1                  1
inverter     INVx1 or INVx3   RVT, LVT    1, by turns        1 of each
buffer       BUFx2 or BUFx4f  LVT         1, by turns        BUFx2, BUFx6f
delay        HB1xp67          RVT         1                  1
tie          TIEHIx1, TIELOx1 RVT         1 of each          1 of each
============ ================ =========== ================== ===============

Regular islands stand on a 30 um grid over the core. Each grid point moves
to the nearest free place in a row within 15 um, outside macros, taps and
blockages, and a point that lands within 10 um of another island is
dropped. The control islands stand beside the logic where configuration
and status changes land, with their centres near the points of the
following table.

============ ============== =========== ======================================
Island       Near (um)      Flop clock  Serves
============ ============== =========== ======================================
ring_a       (8, 45)        ring_clk    ring node, ring side
ring_b       (16, 49)       ring_clk    ring node, ring side
sequencer    (104, 133)     clk         sequencer
ingress      (116, 136)     clk         ingress control
traceback    (54, 141)      clk         traceback control and output
============ ============== =========== ======================================

Every register of the slice lies within 20 um of an island. The spares
follow these rules:

* Instances are named ``spare_ISLAND_KINDn``, and the tie cells
  ``spare_ISLAND_tie_one`` and ``spare_ISLAND_tie_zero`` on the nets
  ``spare_ISLAND_one`` and ``spare_ISLAND_zero``.
* Every input but a flop's clock is tied through the island's own TIEHI or
  TIELO cell, never to a rail, and every output is left open.
* Every spare flop's clock pin is on the ungated net of its clock from
  placement on, so that the tree gives it an ungated leaf of ``clk``, or
  of ``ring_clk`` beside the ring node.
* The islands are placed and fixed after global placement and before the
  clock tree, so that the tree, hold repair and routing see them.
* A spare flop stays out of the scan chains only while its SI, SE and D are
  tied and its QN is open. The eight chains and their order do not change.

A metal-only change may reconnect spare pins, move a spare input from one
tie to the other or onto a signal net, take an input of a used cell off
its driver, which is then left open, and route on M2 to M7. It keeps every
cell with its master, place and orientation, the fill, the pins, their
order and the outline. A spare flop that becomes a register uses a leaf
of its register's own clock. Where the register is gated in the RTL, its
enable is built as a hold multiplexer from spare gates, because the spare
flop stays on its ungated leaf. The change also moves the flop into the
nearest chain of its clock, in metal, with its SE on the ``scan_en`` tree,
and the scan shift simulation is run again. A spare in use is one that
the change's connection list names. Every input of it is driven, and an
input that the list leaves out stays on its island's tie, as the B input
of an AOI21 used as a NAND2 does. Every other spare keeps the rules
above. The spares add no function, and their leakage and clock pins
count in the cell power of both grades.

10.8 Metal-only change of release 1.5
-------------------------------------

Release 1.5 adds EVENTS.queue_full_seen and STATUS bit 6 (interface
specification, sections 3.2 and 3.3) to release 1.4's layout in M2 to M7
and their vias alone. A metal-only release keeps the base layers, which
hold every cell with its master, place, orientation and threshold, the
fill and M1, and it keeps M8, M9, the pins, their order and the outline.
The LEF, which is written with the occupied layers bloated, stays byte
for byte the same. The release may change the wires and vias of M2 to
M7, the nets of spare pins, and the net of an input that the change
takes over from its old driver, which then stays in place with its
output open. The RTL, testbench and layout scripts stay those of
release 1.4, and the change is a patch of the RTL and testbench with a
list of spare-pin connections, laid by the metal-only stage on a copy of
release 1.4's final database whose views equal release 1.4's record.

The change uses the 16 spares of the following table, from the three
islands within 10 um of the ring node's core registers and ring-side
frame registers. Island g01 is the only grid island there, and its flop
shares the ungated ``clk`` leaf of ``acknowledge_q``. Island ring_a
stands beside ``read_value_q`` and the frame registers of chain 7, and
island ring_b beside the core side's transfer decode. The longest new
net is the flag's inverted output, 10.7 um by half-perimeter, to its
inverter, the read data NOR2, the synchronizer and chain 0. Every new
path has over 690 ps of setup slack at 1 GHz (run 022).

=================== ====== ====== =============================================
Instance            Cell   Island Function
=================== ====== ====== =============================================
spare_g01_flop1     SDFHx1 g01    EVENTS.queue_full_seen, on ``clk``
spare_g01_inv1      INVx3  g01    the flag, true
spare_g01_oai211    OAI21  g01    the flag held unless cleared, inverted
spare_g01_aoi211    AOI21  g01    next state from the full queue, the held
                                  flag and the core reset
spare_ring_b_nand21 NAND2  ring_b performed write of EVENTS, inverted
spare_g01_nor21     NOR2   g01    the flag where EVENTS is held
spare_ring_b_nor21  NOR2   ring_b neither stale nor TIMESTEPS
spare_ring_b_aoi211 AOI21  ring_b core read data bit 1, inverted
spare_ring_b_inv1   INVx1  ring_b core read data bit 1
spare_ring_a_flop2  SDFHx1 ring_a synchronizer first stage, on ``ring_clk``
spare_ring_a_flop3  SDFHx1 ring_a synchronizer second stage
spare_ring_a_nor21  NOR2   ring_a first stage's input with the ring reset
spare_ring_a_oai211 OAI21  ring_a second stage's input with the ring reset,
                                  as a NOR2 with B on the island's one tie
spare_ring_a_aoi211 AOI21  ring_a bit 6 where STATUS is selected, as a NOR2
                                  with both A inputs joined
spare_ring_a_nand21 NAND2  ring_a the same at byte 1, inverted
spare_g01_nand21    NAND2  g01    next value of ``read_value_q[6]``
=================== ====== ====== =============================================

The flag's flop joins chain 0 between ``acknowledge_q`` and the request
synchronizer, and the synchronizer joins chain 7 between
``start_pending_q`` and ``send_data_q``, its first stage directly ahead
of its second (8.5). The new registers keep their spare names, so the
crossing entries of both grades' sign-off configurations and the first
stages of the own scan check name them. In the crossing table of 8.2,
``spare_g01_flop1`` is a STATUS source through ``spare_ring_a_flop2``
and ``_flop3``, and the held transfer registers qualify the clearing
write into it.

11 Sizes and margins
====================

11.1 Macro area
---------------

The macro sizes in the LEF files of the PDK give the macro area in the
following table.

==================== ================== ======= ========================
Macro                LEF size (um)      Count   Area (um2)
==================== ================== ======= ========================
fakeram_256x128      16.720 x 84.000    5       5 x 1,404.48 = 7,022.4
fakeregfile_128x64   8.360 x 33.600     8       8 x 280.90 = 2,247.2
all macros                              13      9,269.6
==================== ================== ======= ========================

11.2 Core area
--------------

The first cell estimate of each unit at W = 32 is given in the following
table. It is an estimate from the architecture, not a synthesis result.

============ ================================== ============
Unit         Module                             Logic cells
============ ================================== ============
ingress      ``bsd_ingress``                    2,500
expander     ``bsd_expander``                   4,500
merge        ``bsd_merge``, ``bsd_merge_lane``  10,000
sorter       ``bsd_sorter``                     20,000
traceback    ``bsd_traceback``                  4,500
sequencer    ``bsd_sequencer``                  800
ring node    ``bsd_ring_node``                  1,500
total                                           43,800
============ ================================== ============

These logic cells are estimated at about 7,000 um2. With the macros, a
core at 52% utilization needs (7,000 + 9,270) / 0.52 = 31,300 um2. A 1.4:1
rectangle of that area is 209 um by 150 um, which is rounded to about
210 um by 150 um (31,500 um2). The macros take 29% of this core and the
cells 22%. The outline is fixed at RTL freeze from the synthesized cell
area, which then replaces the estimate.

11.3 North-edge pins
--------------------

The pins of the two streams on the north edge are counted in the following
table.

============================== =========== ===========
Group                          Posterior   Base-call
============================== =========== ===========
tdata                          320         64
tuser                          24          30
tvalid, tready, tlast          3           3
total                          347         97
============================== =========== ===========

The 444 pins along the 210 um edge have an average pitch of 0.47 um,
nearly ten M5 tracks, which leaves ample room. The difficulty of the edge
is the order of the pins, which the network engine sets (7.2).

11.4 Timestep budget and depth
------------------------------

The timestep budget is 2.5 W cycles. The depth limit ``D_MAX`` of 4.3
leaves 8 cycles of the budget for the row write, the read latency and the
handover, and gives the walk the rest at R reads a row. Both are derived at
four beam widths in the following table.

==== ============ ================ ============== ==== ====================== ================
W    Budget       Rate at 800 MHz  Rate at 1 GHz  R    D_MAX                  Walk at D_MAX
==== ============ ================ ============== ==== ====================== ================
24   60 cycles    13.3 M/s         16.7 M/s       1    (60 - 8) / 1 = 52      52 + 8 = 60
32   80 cycles    10.0 M/s         12.5 M/s       1    (80 - 8) / 1 = 72      72 + 8 = 80
36   90 cycles    8.9 M/s          11.1 M/s       2    (90 - 8) / 2 = 41      82 + 8 = 90
40   100 cycles   8.0 M/s          10.0 M/s       2    (100 - 8) / 2 = 46     92 + 8 = 100
==== ============ ================ ============== ==== ====================== ================

At each of these widths the walk at ``D_MAX`` fits the budget (9.3).

11.5 Placed instances
---------------------

Placed instances are the standard cells of the routed database, without
fill, decap and tap cells, plus the 13 macros. Hold buffers are the
largest addition to the logic cells. The macro inputs that logic drives at
W = 32 are counted in the following table. The write masks of the banks and
the bits that carry no data are tied off and need no hold buffer.

==================== ====== ==================== ========== ========
Macros               Count  Address and enables  Data bits  Inputs
==================== ====== ==================== ========== ========
posterior queue      3      3 x 10               345        375
traceback history    2      2 x 10               256        276
bucket banks         8      8 x 16               8 x 60     608
total                13                                     1,259
==================== ====== ==================== ========== ========

Each of these inputs needs three to five hold buffers (7.5), and scan
paths need about 0.3 hold buffers per flop. The resulting estimate of
placed instances is given in the following table.

================================================================ ==================
Part                                                             Instances
================================================================ ==================
logic cells of the unit estimates (11.2)                         43,800
hold buffers at macro inputs, 1,259 inputs at 3 to 5 each        3,800 to 6,300
hold buffers on scan paths, 0.3 per flop for about 7,000 flops   2,100
clock tree and timing repair                                     2,000 to 4,000
macros                                                           13
total                                                            51,700 to 56,200
================================================================ ==================

The flop count and the allowance for the tree and repair are estimates.
The total lies well within the specification's ceiling of 100,000 cells. ``BEAM_WIDTH`` is confirmed at
32 from the first synthesis count plus these allowances, and corrected
after the first full layout pass if that count is far off. The count of
every layout run is recorded in runs/.

11.6 Measured at RTL freeze
---------------------------

The RTL was frozen at commit 40b8d5d. The areas and the outline that
follow from it are given in the following table. The synthesized figures
come from the synthesis of run 010, and the routed ones from the sign-off
runs of run 010 and of the final layout, run 013. Figures that rest on
the macros' typical views are estimates.

====================================== =========================
Figure                                 Value
====================================== =========================
synthesized cells, as sign-off counts  41,630
synthesized standard-cell area         5,834 um2
macro area (13 macros)                 9,270 um2
core at 52% of the synthesized area    29,046 um2
1.4:1 core of that area                201.7 um x 144.0 um
core as built, snapped to rows         202.9 um x 144.7 um
die as built                           206.9 um x 148.9 um
routed standard-cell area, run 010     7,177 um2
routed utilization, run 010            56.0%
placed instances after routing, 010    48,915
routed standard-cell area, run 013     7,655 um2
routed utilization, run 013            58.2%
placed instances after routing, 013    55,132
====================================== =========================

The routed count of run 010 lay 2% below the aim of 50,000, so
``BEAM_WIDTH`` stays at 32. The data slew limit and repairs that keep the
placement's sizes raised it to 10.3% above the aim in run 013, from the
same netlist. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test.
