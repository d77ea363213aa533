.. =====================================================================
.. design_review.rst : review findings and their covers
.. =====================================================================

==============================
bsd_slice design review
==============================

1 Review
========

The architecture plan of ``bsd_slice`` was reviewed before any design work
by reviewers who had no part in writing it. They worked concrete cases
through the plan step by step, recomputed its budgets and reported only
faults that they could show with a failing case. Findings DR-1 to DR-8
come from that review. Findings DR-9 to DR-13 were found later, in a
further reading of the plan, and were handled in the same way. Findings
DR-14 to DR-18 were found during design.

Every fix is now part of the specification or the interface
specification, which are cited by section. A cover that passes was run on
the RTL of this repository with the sign-off command's bench check or the
project's own checks. Severity is high
where the fault gives wrong bases, loses or repeats a beat, or stops the
slice. It is medium where the fault breaks a budget or needs a rarer
sequence of events, and low where a document leaves an outcome open.

2 Plan review
=============

The findings of the plan review are given in the following table.

====== ======== ======================================== ======================================== ==============================
Case   Severity Failing case                             Fix                                      Cover
====== ======== ======================================== ======================================== ==============================
DR-1   high     With ``m_axis_tready`` captured in a     ``m_axis_tready`` drives the load enable ``test=stalls`` (passes).
                flop, a beat taken by an always-ready    of the two-entry output buffer directly, Constraint check of the placed
                sink is sent again, or lost after a      and both ready ports have budgets        design in CI, record in runs/
                one-cycle stall. Neither ready port had  (interface specification, section 1).    (passes).
                a budget.

DR-2   high     Two lineages at W = 32 survive past the  One walk per timestep, from the newest   ``test=forced`` against the
                forced depth. After the oldest           row down to the last final row and never model (passes).
                unfinished row is forced and its slot    past it. A forced step makes exactly one
                reused, a walk that stops only where the row final (specification, section 4.2).
                live set collapses reads the new row and
                emits wrong bases.

DR-3   high     The same scores, sent once at the budget Each decision uses the list of its own   ``test=forced`` and
                rate and once from a full queue or       timestep, and the handover waits for the ``test=forced_stalls``, both
                behind a low ``m_axis_tready``, gave     walk and for room in the reversal buffer against the model (passes).
                different bases, because a walk that     (specification, sections 6.2 and 6.3).
                overran took its forced rank from a
                later list.

DR-4   high     At W = 40 with a depth of 200 the        DEPTH is clamped to D_MAX, which fits    ``test=ring`` with an
                128-row history fills after 128          one walk and the row write into 2.5 W    out-of-range DEPTH,
                unconverged timesteps, row writes stop   cycles, and the history never fills      ``test=forced`` at D_MAX with
                and ``s_axis_tready`` stays low until    (specification, sections 4.3 and 9.3).   the cycle figure,
                reset. A walk of 256 rows also exceeds                                            ``test=workload`` and
                the budget several times over.                                                    ``test=forced`` at W = 24 and
                                                                                                  40 by ``make widths`` (all
                                                                                                  pass).

DR-5   medium   Back-to-back one-timestep chunks give    An 8-bit epoch with a continuous sweep   ``test=short_chunks`` with the
                fills of about 11 cycles. A guard that   and fills of at least 8 cycles, so that  assertion that no read hits a
                counted a sweep pass begun before the    every address is swept within 16 fills   word of an earlier fill
                fill let an epoch value return while an  (specification, section 6.4).            (passes).
                old word was still live, and a root move
                was log-added onto it.

DR-6   medium   A ring write of DEPTH completes and      The configuration exists only in the     ``test=reset_core``,
                ``rst_n`` then pulses alone. The core    core domain, ring reads return the core  ``test=reset_ring``,
                copy returns to its default while a ring value, a core reset sets                 ``test=reset_both`` and
                copy keeps the written value, and        EVENTS.reset_seen, and every phase of a  ``test=reset_transfer``
                nothing sends it again.                  transfer that meets a reset has a stated (passes).
                                                         outcome (interface specification,
                                                         sections 3.2 and 4.2).

DR-7   medium   At power-up with ``rst_n`` low, the      Every clock-gate enable includes the     Four-state simulation after
                sorter's clock gate takes its enable     reset of its domain, and the minimum     reset, and the gate-level runs
                from sequencer state that the reset      reset length counts the gate latch       of sign-off from random and
                holds idle. The gated clock never runs,  (specification, section 8.3, and         all-ones starts (passes).
                and random valid bits reach the first    interface specification, section 4.1).
                timestep.

DR-8   medium   Hold buffers at the macro inputs (three  The instance estimate counts these       Placed-instance count in every
                to five each) and on scan paths exceeded buffers, the macro clock pins join the   layout record in runs/
                the allowance of 6,000 buffers before    tree after it is built, delay cells may  (passes).
                any repair buffer, and would crowd the   fix hold, and the macro channels leave
                macro channels.                          room (specification, sections 8.3, 10.2
                                                         and 11.5).
====== ======== ======================================== ======================================== ==============================

3 Later cases
=============

The cases found after the plan review are given in the following table.

====== ======== ======================================== ======================================== ==============================
Case   Severity Failing case                             Fix                                      Cover
====== ======== ======================================== ======================================== ==============================
DR-9   high     ``rst_n`` and ``ring_rst_n`` reached the ``bsd_reset_sync`` synchronizes          ``test=reset_core``,
                handshake port flops and the             assertion as well as release, and the    ``test=reset_ring`` and
                synchronously reset logic without        port flops are reset one cycle before    ``test=reset_both``. Crossing
                synchronization on assertion, so         the rest of the domain (interface        and constraint checks of
                assertion was untimed and a port could   specification, sections 4.1 and 4.3).    sign-off (all pass).
                change between clock edges in
                mid-transfer.

DR-10  medium   The depth limits of the plan did not fit D_MAX counts the row reads, the reads    ``test=forced`` at D_MAX with
                the budget. At W = 36 a depth of 48 with per row, the row write, the read latency the cycle figure, at W = 24,
                two reads a row and two row writes takes and the handover (specification, section 32, 36 and 40 (passes, 83.8
                98 cycles against 90, and at W = 32 a    4.3).                                    cycles against 90 at W = 36,
                depth of 78 takes 81 against 80.                                                  ``make widths``).

DR-11  high     A DEPTH write that lowered D in          D is sampled at the first timestep of    ``test=chunk_edges`` with
                mid-chunk left more unfinished rows than each chunk and held to its end, and a    DEPTH written in mid-chunk,
                the new D, which broke the bound that    DEPTH write is clamped to at least 1     and ``test=ring`` with a DEPTH
                the walk budget and the reversal buffer  (specification, section 4.3).            of 0 (passes).
                rely on. A DEPTH of 0 broke it at every
                timestep.

DR-12  medium   A full beat of 32 bases could leave as   A full beat is held until the next base  ``test=chunk_edges`` with
                soon as it filled. When it held the last of the chunk exists or the chunk ends    chunks whose base count is a
                bases of a chunk, ``m_axis_tlast`` was   (specification, section 4.4).            multiple of 32 (passes).
                not yet known, and an extra beat with no
                bases had to follow, which the model
                does not emit.

DR-13  medium   A ring write that cleared                A request pending at the release of a    ``test=reset_transfer``
                EVENTS.reset_seen was still pending when core reset is acknowledged without being (passes).
                a core reset arrived. The core carried   performed (interface specification,
                it out after release and erased the      section 4.2).
                notice of that reset.
====== ======== ======================================== ======================================== ==============================

4 Cases found during design
===========================

The cases in the following table were found while the specification,
the RTL and the project's own checks were written. Each is fixed in the
document or unit that it names.

====== ======== ======================================== ======================================== ==============================
Case   Severity Failing case                             Fix                                      Cover
====== ======== ======================================== ======================================== ==============================
DR-14  medium   A core reset while the acknowledge of a  The core's read-data register loads only The reconfiguration checks of
                core read is high cleared the core       when the core takes a request and is     the ``reset_core`` run at both
                read-data register while the ring may be never cleared by reset. The core takes   grades, ``make ring-capture``,
                capturing it, so READBACK could take a   no request before ``core_ready``, at     ``make
                mix of the read value and zero.          least 128 cycles after the release, so   equiv-bsd_ring_node_mend``
                                                         the register holds still until the ring  (all pass, run 024; each fails
                                                         has captured an acknowledge caught       on release 1.5's ring node).
                                                         before the reset, within three ring
                                                         cycles (interface specification,
                                                         section 3.4, and specification, section
                                                         8.2).

DR-15  low      The interface did not say whether the    The whole 16-bit written value is        ``test=ring`` writes 0x0080,
                DEPTH clamp acts on the 16-bit write     clamped (interface specification,        0x0100, 0x8000 and 0xFFFF
                data or on bits [6:0], so a write of     section 3.2).                            (passes).
                0x0080 could give D_MAX or 1.

DR-16  low      A request that rises within the request  Both outcomes are allowed in that window ``test=reset_transfer``, which
                synchronizer's delay of a core-reset     (interface specification, section 4.2).  steps the reset through every
                release can be taken as pending and                                               cycle of a transfer and accepts
                dropped, or as new and performed.                                                 either outcome (passes).

DR-17  low      The specification said that every flop   The specification lists these flops as   Gate-level runs of sign-off
                resets with its domain, while the ring's exceptions (section 6.1).                from random and all-ones starts
                held transfer data must survive a ring                                            (pass).
                reset and the reset synchronizer stages
                have no reset.

DR-18  medium   At power-up with both resets released    ``rst_n`` is released no earlier than    Four-state simulation of the
                together, the core left reset about 25   the end of the minimum length of         synthesized netlist after each
                ns before the ring's reset acted, so a   ``ring_rst_n`` (interface specification, reset, and the testbench's
                random ring request could write DEPTH.   section 4.1).                            power-up sequence (pass).
                The four-state netlist run showed DEPTH
                unknown.
====== ======== ======================================== ======================================== ==============================

5 Review of the power plan
==========================

The power plan of release 1.2 (specification, section 8.3, and the run
record of run 015) was reviewed in the same way before its RTL was
changed. Its findings are given in the following table.

====== ======== ======================================== ======================================== ==============================
Case   Severity Failing case                             Fix                                      Cover
====== ======== ======================================== ======================================== ==============================
DR-19  high     The lane stages, the merge hold          Data registers load only on the valid    ``make equiv``: a bounded
                registers and the sorter's group entries that qualifies them, and the groups that equivalence of each changed
                have no enable, queue slot 0 loads in    then hold are gated. Each changed unit   unit with release 1.1's RTL
                every cycle, and the capture row loads   is compared with release 1.1's RTL, data under its valids. The locked
                whenever ``tready_q`` is high. Gating    and held registers only under their      testbench with its cycle
                them needs valid-based loading, which    valids (a lane's ``hold2`` under         figures unchanged. The load
                changes register contents while the      ``hold1_valid`` of the cycle before),    rates of run 015.
                valid is low, so a per-register hold     control and valid registers in every     All pass (run 016).
                proof fails by construction.             cycle.

DR-20  medium   A TIMESTEPS read returns 360 into        The reset joins a gate's enable only     ``make equiv``: the ring
                ``core_read_data_q``, the acknowledge    for registers that reset. The read data  node's equivalence with
                passes the synchronizer and ``rst_n``    keeps its value through a core reset,    release 1.1, and the property
                falls. With the reset in the gate enable so its gate opens on a core access alone that ``core_read_data_q``
                and an unconditional load, the register  (specification, section 8.3).            changes only in a cycle with
                takes 0 before the ring samples it, and                                           ``access``. Both pass.
                the locked testbench's read across a
                core reset, which expects 0, cannot see
                it.

DR-21  medium   Placement's setup margin had 0.7 ps      The stage margins are fitted again on    Stage-margin check of release
                left. A capture register behind a new    layouts of release 1.2 and committed     1.2's final run, with the
                gate with a branch 10 ps earlier raises  before the layout that they judge        largest placement optimism
                placement optimism on the worst SS path  (flow results, section 3).               printed.
                to about 44 ps against a 35 ps margin.                                            12 of 12 items, optimism
                                                                                                  +50.8 ps against 55 (passes).

DR-22  medium   Clock gates inferred by synthesis would  Every gate is a ``bsd_clock_gate``       ``make check-clock-gates``:
                stand outside the wrapper, as bare kit   instance in the RTL. Macro clock pins    the layout's gates against
                cells in the netlist.                    join only ungated branches, and the      the elaborated RTL's, by count
                                                         chains are stitched gate by gate         and name, and every macro
                                                         (specification, sections 8.3 and 8.5).   clock pin ungated: 87 of 87
                                                                                                  (passes).
====== ======== ======================================== ======================================== ==============================

One point of the review was not taken. It held that the power analysis
gives a gate no credit, from the plan's earlier figure of 0.6 to 0.9 uW
for gated flops. The per-instance power shows 0.02 to 0.03 uW a flop for
the score register and the reversal buffer, which are gated and loaded
about once a timestep, so a gate is credited at its enable's rate. The
higher figure belonged to gated groups enabled in most cycles.

6 Review of the speed-grade plan
================================

The plan of the 1 GHz grade (specification, section 8.6) and its limits
were reviewed against release 1.2's specification, run records and
sign-off timing before any RTL was changed. Its findings are given in the
following table, each with the test or run that covers it.

====== ======== ======================================== ======================================== ==============================
Case   Severity Failing case                             Fix                                      Cover
====== ======== ======================================== ======================================== ==============================
DR-23  high     Of the 1,613 failing list endpoints at   The key compares are parallel prefix     Run 017's lever budget. The
                1 GHz, 1,181 start in a group slot and   trees and each slot's select is decoded  worst path of each class on the
                391 in the block above, and only 41 in   from one-hot terms of its own. The group final layout and the clock
                their own block. The worst path ends in  slots and list blocks are to be clocked  arrival by list block, at SS
                a 101 ps buffer that drives one slot's   in index order, within the hold room at  and FF (run 018). Hold at FF
                select into its 51-bit multiplexer, and  FF. No register is copied. The planned   on the release run. The list
                its capture block's clock arrives 35.5   clock step was left out, because its     meets with +95.9 ps. Blocks 4
                ps before its launch block's.            finest delay exceeds the scan paths'     to 7 arrive 11.4 ps before
                                                         hold room (run 018, section 3).          block 3 (open).

DR-24  high     212 failing endpoints had no lever: the  A prefix log-add in the lanes, prefix    Setup at SS in ``func`` of the
                presort, the expander's hash,            compares in the presort, the hash        1 GHz release run, by class
                ``s_axis_tvalid`` to the ingress's full  synthesized at 1 ns. The ingress's flops (run 018). The four-state
                flag and the core reset's third stage,   select by ``s_axis_tvalid`` at the flop. reset check and the bench's
                the worst start of 3,593 endpoints.      The reset's third stage is copied once   reset runs. ``make equiv-r12``
                                                         per unit from the second stage.          and the reset copies' proof.
                                                                                                  All pass (run 018).

DR-25  medium   Copying the group slots into every list  One bound a cycle for both grades,       The cell-power goals of both
                block adds 1,428 flops, about 2.4 mW at  14.156 mW at 800 MHz and 17.69 mW at 1   sign-off runs of the release.
                1 GHz against 1.61 mW of room, and the   GHz. Every lever budgeted in slack and   Run 017's budgets beside run
                two grades' goals disagreed.             power before the RTL, SLVT leakage       018's power by unit.
                                                         counted.                                 16.192 mW of 17.69 and
                                                                                                  13.00 of 14.156 (run 018).

DR-26  medium   Copied registers would take the sorter   A copy is first proved equal to its      ``make equiv-r12`` and
                out of its complete proof, into bounded  original by a one-step induction, and    ``make equiv-bsd_reset_copies``
                runs that reached 14 steps at W = 32.    the copies are mapped onto the           with their planted wrong
                                                         originals. The sorter keeps its          copies, all in CI.
                                                         registers and is proved register for     All pass, faults caught.
                                                         register at W = 24, 32, 36 and 40.

DR-27  medium   The first clock of the design file is    A design file of the 1 GHz grade with    The bench at 1.0 ns before
                1.25 ns, so a 1 GHz sign-off would run   ``clk`` at 1.0 ns, and the ``func``      the RTL changes, and both
                the bench and the power at 800 MHz.      constraints take the period from each    release sign-off runs with
                                                         mode's variables.                        bench and power at their own
                                                                                                  periods. Both pass (run 018).
====== ======== ======================================== ======================================== ==============================

The review also recomputed the failing endpoints and their slack bins,
the worst path's cells and clock arrivals, the slice count and headroom,
the IR drop at 1 GHz, the port budgets in absolute time against the port
skew limit, the bank macro paths at 1 GHz and the hold cost of a threshold
swap, and found them sound.

7 Review of the spare-cell plan
===============================

The plan of the spare cells (specification, section 10.7) was reviewed
against release 1.3's records, flow scripts and sign-off configurations
before the spare stage was written. Its findings are given in the
following table, each with the test or run that covers it.

====== ======== ======================================== ======================================== ==============================
Case   Severity Failing case                             Fix                                      Cover
====== ======== ======================================== ======================================== ==============================
DR-28  high     Stitching takes every scan flop after    Spares carry one name pattern.           The own spare check (out of the
                global placement. A spare with a tied    Stitching and the scan-membership check  chains while tied), the scan
                clock stops it, a spare on the tree is   leave out a flop of that pattern only    check and scan shift simulation
                stitched and loses its tied SI and SE,   while SI, SE and D are tied and QN is    of the release, and the trial
                and spares added after stitching leave   open. A change that uses a spare flop    change's scan shift through all
                at least 36 scan flops in no chain. A    moves it into the nearest chain of its   eight chains.
                spare that becomes a register stays out  clock in metal and reruns the scan
                of every chain.                          shift simulation.                        All pass (runs 020 and 021).

DR-29  high     A flop with a tied clock is an           Every spare flop's clock is on the tree  Sign-off's constrained and
                unclocked register, which sign-off's     from the start, on an ungated leaf of    clocks checks at both grades,
                constrained check fails at both grades.  its own clock, with the ``ring_clk``     the own spare check (clocks on
                A later join to the nearest leaf net     flops beside the ring node. A change     ungated leaves, with a planted
                repeats release 1.1's trial 014C, which  uses a spare on a leaf of its register's flop behind a gate), and the
                hung new flops behind a clock gate.      own clock.                               trial change's clock arrival
                                                                                                  at the joined flop. All pass,
                                                                                                  the fault caught (runs 020 and
                                                                                                  021).

DR-30  medium   Sign-off's structure check reports no    An item of the spares is listed as       The structure check of both
                item for spares with tied inputs and     allowed only if the structure check      grades' sign-off.
                open outputs, and an allow entry that    reports it. The own spare check holds
                matches nothing fails at both grades.    their ties and open outputs.             No item reported, no allow
                                                                                                  entry made (run 020).

DR-31  medium   LVT spares cannot rebuild a 1 GHz        Spares serve local fixes (a few gates, a The trial change's spare
                sorter path. A rebuild of a 28-stage     buffer or delay cell put into a path, a  buffer in a timing path,
                cone from islands 20 um apart adds       stronger drive from the same island),    signed off at both grades.
                hundreds of um of wire against 1.0 ns    and a deep cone needs new base layers.
                less 38 ps of uncertainty.                                                        All pass (run 021).
====== ======== ======================================== ======================================== ==============================

The review also checked the budgets and found them sound. At about 1% of
the cell area the placed instances stay inside the targets check's band,
the layout's utilization stays near 58% against the check's 62%, cell
power has 1.50 mW of room at 1 GHz and 1.16 mW at 800 MHz, the IR drop and
the SLVT share are clear, and the synthesized netlist's utilization is
unchanged because the spares are added in the layout. An island every
15 um would have come to about 1,250 cells.

8 Figures found sound
=====================

The plan review also recomputed the macro area, the core outline at 52%
utilization, the north pin count, the widths of the bucket word, the
traceback row and the posterior row at W = 24, 32 and 40, the macro read
delay with its derate, the forwarding distances of the bank loop, the
sorter merge delay, the port paths, the worst bank load against 2.5 W,
the independence of the final list from arrival order and the collision
rate, and found no fault in them. The derived values are given in the
specification, section 11.

One of these checks changed the design. No sorter entry can move up in a
merge, because every replaced entry above it is replaced by a candidate
that also ranks above it. Each list slot therefore selects from the five
entries at or above it and the four candidates, not from nine entries and
four candidates.

9 Review of the metal-only change
=================================

The plan of release 1.5, which adds EVENTS.queue_full_seen and STATUS bit
6 (interface specification, sections 3.2 and 3.3) as a metal-only change
on release 1.4's layout, was reviewed against release 1.4's layout stage,
sign-off configurations and own checks. Its findings are given in the
following table, each with the test or run that covers it.

====== ======== ======================================== ======================================== ==============================
Case   Severity Failing case                             Fix                                      Cover
====== ======== ======================================== ======================================== ==============================
DR-32  high     The plan changed the reference model,    The model stays unchanged. Only the      The lock check of CI and of
                which is locked and has no EVENTS or     testbench learns EVENTS bit 1 and STATUS both grades' sign-off.
                STATUS register. A changed model fails   bit 6.
                the lock check of CI and of both                                                  Passed: lock 2 of 2 in CI on a
                grades' sign-off.                                                                 clean clone of 34a2f33, and 1
                                                                                                  of 1 in every sign-off run of
                                                                                                  release 1.5 (run 022).

DR-33  medium   The layout stage builds from ``rtl/``,   ``rtl/`` and ``tb/`` stay at release     The frozen check of both
                so a change of the mainline RTL would    1.4. The change is a patch and a         configurations (0 cells added,
                rebuild the base layers. Both grades'    connection list under ``eco/``, which    removed, moved or resized),
                configurations, the scan reference and   the metal-only stage applies to a copy   the start check against
                the spare faults would then point at a   of the mainline's release 1.4 database   release 1.4's hashes
                layout that is neither release 1.4 nor   after holding its views to release 1.4's (``make metal-eco-base``) and
                1.5, and the trial's patch would no      hashes. Each grade has a sign-off        ``make signoff`` from a clean
                longer apply.                            configuration of its own for the change, checkout.
                                                         with the locked limits, a frozen table
                                                         and its own goals.                       Passed: frozen 7 of 7 with 0
                                                                                                  cells added, removed, moved or
                                                                                                  resized at both grades, the
                                                                                                  start check 16 of 16, and make
                                                                                                  signoff in a clean clone at
                                                                                                  a67f12a, both grades SIGNOFF
                                                                                                  PASS with --release (run 022).

DR-34  medium   Sign-off's crossing entries and the own  The change's configurations add the      The crossings check of both
                scan check name registers, and the new   spare instances to the synchronizer and  configurations, the own scan
                ones keep spare names (the flag's        qualified entries. The own scan check's  check on the changed layout
                register ``spare_g01_flop1``, the        first stages take in the new one, which  and the scan shift simulation
                synchronizer ``spare_ring_a_flop2`` then is stitched directly ahead of its second through all eight chains.
                ``spare_ring_a_flop3``). The paths from  stage in chain 7.
                the flag into the new first stage, and                                            Passed: crossings 9 of 9 at
                from ``transfer_data_q[1]`` and                                                   both grades with 219
                ``transfer_events_q`` into the flag,                                              crossings, floorplan 33 items
                would have no listed scheme, and the                                              with the new first stage, scan
                crossings check fails at both grades.                                             10 items with SCAN RESULT PASS
                The own scan check's pattern of first                                             through all eight chains (run
                stages matches no spare.                                                          022).

DR-35  medium   Judged on the unused spares alone, the   Count, kinds per island and reach are    The spare check on the changed
                spare check's island rule fails by       judged over all spare cells. Ties, open  layout, with a planted fault
                construction. Every grid island holds    outputs and exclusion from the chains    for a used spare (left out of
                exactly one gate of each kind, so an     are checked on the unused spares only.   its chain) and one for an
                island that gave its NAND2 or NOR2 to    A used spare must have driven inputs, an unused spare (driving a net).
                the change fails the kinds item.         ungated leaf of its own clock and a
                                                         chain. The check prints what each island Passed: spares 14 items on the
                                                         has left.                                changed layout, the used spare
                                                                                                  left out of its chain caught
                                                                                                  by spares_used_chains and the
                                                                                                  idle spare driving a net by
                                                                                                  spares_outputs_open (run 022).
====== ======== ======================================== ======================================== ==============================

The review also worked the flag through both resets in each phase of a
transfer, both resets together, the power-up order, ``test_mode``,
refused and in-progress transfers and a clearing write in the cycle in
which the queue is full, and found its priority right. The new ``clk``
path from the ingress's full flag has wide margin at 1 GHz, and the
ring-side path about 5 ns, like the D pin of ``read_value_q[6]`` in the
trial change (+5,103.4 ps, run 021). The islands beside the ring node hold
three ``ring_clk`` flops each and every grid island one ``clk`` flop, and
the minimums of the spare cells still hold after the change. The LEF is
written with the occupied layers bloated, so it stays the same.

10 Ring node across a core reset
================================

The cases in the following table concern the ring node of release 1.5
where a core reset meets a core transfer. Each is fixed in the ring node
and in the documents that it cites, and each is given with the tests that
cover it.

====== ======== ======================================== ======================================== ==============================
Case   Severity Failing case                             Fix                                      Cover
====== ======== ======================================== ======================================== ==============================
DR-36  medium   A core read that a core reset cancelled  The core's read data carries a flag that The reconfiguration checks of
                was acknowledged after the release with  tells whether the core performed the     the ``reset_core`` run at both
                read data 0 and completed as a valid     access. A read that it did not perform   grades (pass, run 024; fail on
                read of 0. A reset that fell while the   leaves READBACK unchanged and            release 1.5's ring node), and
                check's read of EVENTS was pending then  STATUS.readback_valid at 0, and          the crossing entry of sign-off
                read back reset_seen = 0, so the         software repeats the check's read until  for the flag (passes).
                reconfiguration check missed the reset   it completes (interface specification,
                and DEPTH was left at D_MAX.             sections 3.3, 3.4 and 4.2, and
                                                         integration notes, section 8).

DR-37  medium   After a short core reset the core        The core takes no request before         ``make ring-capture``, ``make
                acknowledged the pending request about   ``core_ready``, at least 128 cycles      equiv-bsd_ring_node_mend``,
                three cycles after the release and       after the release, while the ring        the caught reads of the
                reloaded its read-data register, while   captures an acknowledge caught before    ``reset_core`` run at both
                the ring could still be capturing the    the reset within three ring cycles. The  grades (all pass, run 024;
                data of an acknowledge that it caught    ring node refuses core accesses while    each fails on release 1.5's
                before the reset, so READBACK could take STATUS.core_ready is 0 (interface        node) and the crossing entry
                a mix of the two values.                 specification, section 3.4, and          of sign-off (passes).
                                                         specification, section 8.2).
====== ======== ======================================== ======================================== ==============================
