.. =====================================================================
.. 014_timesteps_eco.rst : TIMESTEPS register as an ECO of release 1.0
.. =====================================================================

=====================================================
Run 014: the TIMESTEPS register as a functional ECO
=====================================================

1 Purpose and start
===================

Release 1.1 adds the core register TIMESTEPS at 0x12 (interface
specification, sections 3.2 and 4.2) to the routed layout of release 1.0.
The RTL, model and testbench change is the patch ``eco/timesteps.patch``,
which ``make eco-source`` applies to a copy under ``build/eco/src``. The
frozen RTL, scripts and configuration of release 1.0 are unchanged, so
``make signoff`` still builds release 1.0. ``make signoff-1.1`` builds
release 1.0 as ``make signoff`` does, then the patched copy, its
synthesis, the logic difference, the ECO stage, its picture and views, and
signs off ``signoff/bsd_slice_timesteps.toml``.

The start database is release 1.0's final database
(``results/asap7/bsd_slice/eco/6_final.odb``), as ``make eco`` rebuilt it
from synthesis on in this session. The ECO stage starts only after
``scripts/eco_start_check.py`` has compared it with the SHA-256 that the
record of release 1.0 gives for ``bsd_slice.odb``::

    record  f60e14f8cee45328f380515df7c796f752aa50dc6103773f89484b41b54df920  bsd_slice.odb (runs/release_1.0.rst)
    start   f60e14f8cee45328f380515df7c796f752aa50dc6103773f89484b41b54df920  .../eco/6_final.odb
    START PASS the start database is the release layout, byte for byte

The rebuilt DEF and netlist also equal their recorded hashes. The check
was seen to fail on the DEF given as the start.

2 Tests of the patch
====================

The patch carries its tests. Four targets of ``eco_verif.mk`` run the
testbench in the simulator on the patched copy and judge the logs; all
runs of a target are made before any is judged, and each judge is first
given logs that it must refuse. ``make eco-verif`` made all four, with
``make eco-widths``, in 49 s from empty folders on the files of the
release commit, with these verdicts:

=========================== =========== =========== ============================================
Target                      Testbench   RTL         Verdict
=========================== =========== =========== ============================================
``make eco-bench``          patched     patched     12 of 12 runs pass, and the five changed
                                                    runs print their TIMESTEPS checks
                                                    (``CHECK PASS eco_bench: 17 items``)
``make eco-wrap``           patched     patched     ``test=timesteps_wrap`` passes in 660,507
                                                    cycles (4.6 s), reading 65535 and then 0
``make eco-release-miss``   patched     release 1.0 the five changed runs and the wrap run
                                                    fail, each on a TIMESTEPS line; the seven
                                                    others pass (13 items)
``make eco-release-bench``  release 1.0 patched     11 of 12 pass; ring fails only on its check
                                                    that 0x12 answers 10 (12 items)
=========================== =========== =========== ============================================

The TIMESTEPS checks are folded into the sign-off runs, whose names are
unchanged: ``workload`` reads 480 after the sustained workload,
``queue_full`` 225 with the queue full and 295 after a clearing write in
mid-traffic and the drain, ``ring`` 0 at reset, 60, clears by FFFF and 0
and a sweep of clearing writes against a handover, ``reset_core`` 101
after a core reset in mid-count and 0 from a read across a core reset,
and ``reset_ring`` 360 unchanged across 15 ring resets during TIMESTEPS
reads, with READBACK 0. The wrap is reached by traffic alone. On the
release RTL the first failing lines are::

    workload        TIMESTEPS workload: 0, expected 480
    queue_full      TIMESTEPS 0 with the queue full after 483 beats, expected 225 to 227
    ring            TIMESTEPS at reset: 1, expected 0
    reset_core      TIMESTEPS after a core reset in mid-count: 1, expected 101
    reset_ring      TIMESTEPS before ring resets in reads: 22, expected 360
    timesteps_wrap  TIMESTEPS before the wrap: 0, expected 65530

``make eco-widths`` ran the widths runs of the release on the patched
copy: ``CHECK PASS widths: 24 items passed``, with the cycles per
timestep of release 1.0 at W = 24, 36 and 40. Sign-off's bench,
coverage, mutant and gate-level checks ran on the patched copy in the
run of section 5. Two weaknesses of the new checks are listed in the
README's open items: the read across a core reset returns 0 on the
release RTL too, and the count with the queue full lies on the lower
bound of its window.

3 Difference
============

Synthesis of the patched copy with the release's script and settings
gave 41,806 cells against the release's 41,643. ``scripts/eco_difference.py``
compares the two netlists endpoint by endpoint (register inputs, macro
pins and output ports), with the cones' leaves named by register, port
and macro pin, on 4,096 random patterns. A cone of other structure but
equal patterns is proved equal by the SMT solver where it ends in the
ring node, the top, a port or a macro pin; registers of the units whose
RTL the patch leaves unchanged keep their cones. The patch may change
``bsd_ring_node.sv`` and ``bsd_slice.sv`` alone, which ``eco.mk`` checks.
The summary of the final run of the difference::

    Registers new                         18
    Registers changed                     26
    Registers removed                      0
    Restructured, proved equal           682
    Restructured in unchanged units     7686
    Changes missed by the patterns         3
    Cones unproved in time (copied)        0
    Gates to add                         129
    New nets                             147
    Existing nets gaining loads           86
      of them inner nets reused           57
    Matches proved, refused               57     4

The new registers are ``u_ring_node.timesteps_q[15:0]`` on ``clk`` and
``operation_timesteps_q`` and ``transfer_timesteps_q`` on ``ring_clk``.
The changed ones are ``core_read_data_q[15:0]``, ``depth_q[6:0]``,
``out_data_q[7:6]`` and ``start_pending_q`` of the ring node, whose
decode and read data now include TIMESTEPS. Three of them differ only on
patterns that the random draw missed and the solver found.

A net of the new cones whose function a net of the start layout already
has is read from that net instead of being built again. The layout's own
netlist is searched, and every match is proved by the solver before it
stands. The estimate written before the layout run was 147 to 334 cells
added, none moved, and 259 to 572 nets rerouted. These are the goals of
the ECO's sign-off configuration.

4 ECO stage
===========

``flow/eco_timesteps.tcl`` runs in the layout tool as the fill stage of
flow variant ``timesteps``, and the flow's final report and GDS merge
then finish it. The stage reads the start database and the sign-off
parasitics of release 1.0, lifts the fill cells, creates the new nets,
gates and flops by the names of the difference, reconnects the changed
registers' inputs, and removes the gates left without a load. Each new
cell starts at the mean of the pins that it joins and is legalized with
every start cell locked. The flops are the scan flops of the release's
swap (SDFHx1). Each hangs on the leaf clock net and scan enable net of
the nearest release flop of the same clock and the same clock gates,
none here, and goes into that flop's chain just ahead of it, never next
to a synchronizer's first stage. The design repair then sees only the
nets that touch a new cell, with the start cells and every other net
held. The wires of every net whose pins changed are removed, and the
incremental global route and the detailed router route them. The fill
cells that no new cell covers return under their own names.

The stage's log gives::

    eco: 18 registers and 129 gates added, 26 register inputs reconnected
    eco: 72 dead gates removed
    eco: worst slack of the new paths before repair: max 179.5 ps, min 17.9 ps
    eco: 0 start cells moved, 0 resized
    eco: 0 router violations
    eco: summary: 161 cells added, 72 dead gates removed, 214 fill cells removed, 0 moved, 0 resized, 295 nets rerouted

The design repair inserted 14 buffers and resized 9 of the new cells for
6 slew misses on new nets, and the paths through the new logic needed no
timing repair. The new flops took chain 0 (9 flops, 1,159 to 1,168),
chain 2 (7, 1,159 to 1,166) and chain 7 (2, 87 to 89), and the leaf
clock nets ``clknet_leaf_61_clk`` (7), ``clknet_leaf_6_clk`` (9) and
``clknet_leaf_2_ring_clk`` (2). The chain order is written by the scan
check to ``build/eco/chain_order.txt``. The cells, nets and removed
cells are listed in ``build/eco/lists``, which the picture and
``scripts/eco_except.py`` read.

The clock check at the ECO layout shows what the new sinks add. The
flow's final report gives a setup skew of 197.38 ps on ``clk`` and 44.55
ps on ``ring_clk`` for release 1.0, and 197.36 ps and 45.18 ps for the
ECO. Sign-off gives 16.3 ps of skew at the flops for release 1.0 and
19.7 ps for the ECO, the same clock-pin slew of 42.4 ps, and insertion
delays at SS of 216.9 ps on ``clk`` (216.8 before) and 84.2 ps on
``ring_clk`` (83.8).

``014_eco_layout.png`` shows the die with the ECO's cells in red and its
rerouted nets in yellow, and ``014_eco_close.png`` the area of the
cells, beside the traceback's upper row macro and the ring node.

5 Sign-off
==========

``make signoff-1.1 SIGNOFF_ARGS=--record`` at commit ed836b5 gave::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       15 of 15 items passed
    SIGNOFF PASS bsd_slice-timesteps: 30 passed; not applicable: antenna, rebuilt, levels, record

``equiv`` compares the final netlist with the synthesis of the patched
copy, and ``rtl`` with its RTL. ``frozen`` keeps pins, pin order, outline
and placement; its figures are 161 cells added, 72 removed (the dead
gates that its exceptions list), 0 resized, 0 moved and 350 nets
rerouted, all within the goals. The crossings check passes with the
grown held select (``transfer_events_q``, ``transfer_timesteps_q``) and
the count among the qualified held data. The faults are the release's
that apply to the ECO and one more, ``frozen_start_cell_moved``, whose
planted script moves one start cell of the ECO layout by four sites and
which ``frozen`` caught. The run wrote the rows of
``bsd_slice-timesteps`` in ``signoff.csv``.

The worst slack of each mode and corner, before (release 1.0's sign-off,
run 013) and after, in ps:

====== ===== ====== ========== ========== ========
Check  Mode  Corner Before     After      Change
====== ===== ====== ========== ========== ========
setup  func  SS     +123.3     +122.9     -0.4
setup  func  TT     +382.1     +382.3     +0.2
setup  func  FF     +442.1     +443.0     +0.9
setup  shift SS     +4,833.2   +4,757.4   -75.8
setup  shift TT     +5,040.6   +4,992.7   -47.9
setup  shift FF     +5,154.6   +5,122.1   -32.5
hold   func  SS     +26.0      +26.0      0.0
hold   func  TT     +18.1      +18.1      0.0
hold   func  FF     +11.0      +11.0      0.0
hold   shift SS     +26.0      +26.0      0.0
hold   shift TT     +18.1      +18.1      0.0
hold   shift FF     +11.0      +11.0      0.0
====== ===== ====== ========== ========== ========

The other figures, before and after: placed instances 55,132 and 55,208,
cell area 7,655 and 7,670 um2, wire length 414,888 and 419,175 um, power
at the workload 94.6 mW both (estimate), static drop 2.18% both
(estimate), port skew 7.6 and 7.5 ps, router and deck violations 0 and
0. Mutants: 27 of 30 and 19 of 20 caught (release 1.0: 28 of 30 and 19
of 20). The survivors are 13, 17 and 94, as in release 1.0, and 12, which
the release 1.0 runs set aside as a change of scan mode alone and this
run did not (README, open items). Coverage is 100% of lines and 98.1% of
branches, as in release 1.0.

6 Own checks
============

After sign-off, ``make signoff-1.1`` ran the own checks on the ECO
layout and the patched copy: floorplan 32 of 32, targets 13 of 13, scan
shift through all eight chains 10 of 10, four-state after each reset 8 of
8 in each of three RTL and three netlist runs, and views 26 of 26, with
the five view faults caught. The scan check's reference is the ECO
layout as the stage wrote it, because the stage inserts the new flops
into the chains. Three own checks of release 1.0 do not apply, because
they judge stages that the ECO does not rerun on a layout that it keeps:
the placed database check (the release placement), the RC correlation
(the release's fitted RC table against extraction of the routed layout)
and the stage margins (the margins of the flow's stages). Their faults
are left out of the ECO's configuration for that reason.

7 Trials
========

The trials that led to the final layout, each a run of the ECO stage on
the same start:

* 014A. The views' extraction failed on the 46 nets of the 16 counter flops:
  their names kept unescaped brackets in the database, which the written
  netlist and parasitics then read as bus indices. Names were escaped.
* 014B. Cones were copied whole: 245 cells added, 89 removed, 491 nets
  rerouted. Sign-off failed ``electrical``: the copy of the core reset
  gate, an AO32x1, drove a copy of the reset tree's BUFx24 with 203 ps of
  slew, and 11 ports met the new logic ahead of their port buffers. The
  difference then read existing nets of the same function, ports were
  read behind their buffers, and the design repair ran on the new nets.
* 014C. The new flops were hung on leaf clock nets behind a clock gate,
  because the search for the nearest flop of the same clock went
  through clock gates. Seen in the stage's log; stopped before sign-off.
  The search now requires the same gates.
* 014D. ``equiv`` and ``rtl`` failed on five ring node registers, and
  gate-level runs on the register reads: four reused nets matched on the
  random patterns only. Matches are now proved.
* 014E. ``equiv`` and ``rtl`` failed on ``core_read_data_q[2]``: the
  reused gate ``_044688_``, an inverter of the synthesis, stood behind an
  inverter that the release's repair had added (``rebuffer1641``), so
  its output had the other polarity. Matches are now searched in the
  start layout's own netlist. Run 014 of section 5 followed.
