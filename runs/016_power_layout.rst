.. =====================================================================
.. 016_power_layout.rst : release 1.2 layout of the gated RTL
.. =====================================================================

==================================================
Run 016: the layout of release 1.2, the gated RTL
==================================================

1 Purpose
=========

Release 1.2 lowers the cell power of release 1.1 at the same function,
clocks, limits, outline and pins. The levers and their budgets come from
the analysis of run 015. This record gives the RTL change and its
proofs, the trials that set the flow, the final layout and its figures
against release 1.1.

2 RTL
=====

Every register group of eight bits or more that holds in some cycles now
loads only on the valid that qualifies its data, behind a
``bsd_clock_gate`` of its own (specification, section 8.3). The gates by
unit are given in the following table, with the run 015 budget of levers
1 to 3 for the unit's groups.

=========== ===== ============================================================ ===========
Unit        Gates Change                                                       Budget (mW)
=========== ===== ============================================================ ===========
ingress     3     capture row loads on an accepted beat alone; capture row,    1.20
                  row register and queue pointers gated
sequencer   2     user fields gated                                            0.07
expander    12    candidates load on an issue alone; previous list in eight    0.15
                  banks that stop once their entries are invalid
merge       17    each queue slot gated on its next valid                      0.65
lanes       28    read, compare, write, hold 1 and hold 2 stages gated on      0.72
                  their valids, each stored set on its read
sorter      12    group slots load on a valid update; the list in eight        0.50
                  blocks that open only when a slot in reach can change
traceback   11    output, skid, beat, user, walk, history and pointer groups   0.42
                  gated on their own load conditions
ring node   2     TIMESTEPS count; core read data on a core access alone       0.05
=========== ===== ============================================================ ===========

The function at the ports is unchanged. The locked testbench's twelve
runs pass with the same figures (51.88 cycles a timestep, 65.96 forced,
at W = 32), ``make widths`` passes at 24, 36 and 40 with the figures of
the integration notes, section 9, and ``make wrap`` passes. One port
field changes where it carries no beat: while ``m_axis_tvalid`` is low,
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` keep the last beat
sent (interface specification, section 2.2).

Each changed unit was proved equal to release 1.1's RTL (commit 4dd6f44)
by ``make equiv``, data and held registers compared only under their
valids, control and valid registers in every cycle. A solver step is half
a cycle, because the gated clocks are modelled as clocks. The runs are
given in the following table. Every job passed, and the judge was seen to
fail on three planted wrong copies (``equiv-faults``).

=========== ========= ============= ===================== ======== ==========================================
Unit        Task      Engine        Depth (steps)         Time (s) Depth from
=========== ========= ============= ===================== ======== ==========================================
ingress     bmc       abc bmc3      32                    723      two rows through capture, write and read
            prove     smtbmc yices  induction, 4          3
sequencer   bmc       abc bmc3      32                    1
            prove     abc pdr       unbounded             2
expander    bmc       abc bmc3      16                    546      load, issue and the first bank's stop
            prove     smtbmc yices  induction, 6          135      also at W = 24, 36 and 40 (106 to 218 s)
lane        bmc       abc bmc3      40                    156      three forwarding candidates through hold 2
            prove     smtbmc yices  induction, 12         15       also at W = 40 (22 s)
merge       prove     smtbmc yices  induction, 12         376      also at W = 40 (239 s)
sorter      prove8    smtbmc yices  induction, 6, W = 8   297      two pipeline stages, two list blocks
            bmc8      abc bmc3      20, W = 8             911      a full list of 8
            bmc32     abc bmc3      14, W = 32            453      up to 16 entries
traceback   bmc       smtbmc yices  28                    1,080    a row to a beat takes 8 cycles
ring node   bmc       abc bmc3      64                    98       one core read from power-up, 22 steps
ring hold   prove     smtbmc yices  induction, 8          0        ``core_read_data_q`` changes only after
                                                                   a cycle with ``access``
=========== ========= ============= ===================== ======== ==========================================

The bounded runs stop at their depth, and deeper ones were undecided
after 30 minutes: the sorter at W = 32 beyond 14 steps (so a full list of
32 is reached only at W = 8, and the W = 32 induction was undecided after
an hour), the traceback beyond 28 steps (a full beat of 32 bases is not
reached), and the merge from reset, whose start-up sweep keeps the queues
shut for 128 cycles, so that the merge has induction alone. Every proof
holds ``scan_en`` at 0, drops the RTL's own assertions, and models the
macros by formal stand-ins in ``tests/equiv``. The sorter's proof at
W = 8 rests on its logic being the same loop at every width.

3 Layout trials
===============

Trial 016A laid the gated RTL out with the flow of release 1.1. Global
routing overflowed by one track on nine M6 gcell edges at the bank edges
of lanes 0 and 1, where M6 is the one east-west layer over the banks and
the macro grid's via stacks are already blockages. With a 15% reserve on
M6 in place of the kit's 25% (``flow/route_layers.tcl``), the same
placement routed globally with no overflow (a 10% reserve did too), and
the final layout below has none. Four trials at placement densities of
0.54, 0.55, 0.57 and 0.58 (016B to 016E) with that setting overflowed on
2, 1, 0 and 3 edges, so the lane channels stay close to their capacity.

The trial also had 4,029 hold buffers, against 3,122 in release 1.1's
mainline layout (015A). The scan chains ran through gated and ungated
branches flop by flop. Stitched gate by gate
(``flow/scan_stitch.tcl``), the chains change branch 25 to 57 times each
and the hold buffers fell to 2,470.

The stage margins were fitted again on 016A to 016E and committed before
the final layout (flow results, section 3.3). A flop of the sorter's last
list block, behind its new gate, was 47.5 ps better at placement than
after extraction, against the 35 ps margin of release 1.0, which is the
case of the design review's finding DR-21.

4 Final layout
==============

The final layout is built by ``make signoff`` with the flow of commit
cf8cf0a, at the placement density of 0.56 and with the margins above. Its
global route has no overflow and its detailed route no violation. Its
clock tree is given in the following table, from the tree step's log and
the release run.

============================================ ================================
Figure                                       Run 016
============================================ ================================
clock gates on ``clk``                       87 (5 in release 1.1)
tree buffers, ``clk`` and ``ring_clk``       376 and 6 (237 in all in 1.1)
levels, ``clk`` and ``ring_clk``             6 and 3
leaf buffers on ``clk``                      324
skew at the registers, sign-off              38.4 ps (19.7 in 1.1)
largest clock-pin slew, sign-off             34.3 ps
mean clock arrival, ``clk``, SS / TT / FF    223.0 / 167.5 / 137.0 ps
mean clock arrival, ``ring_clk``, SS/TT/FF   95.0 / 72.3 / 59.5 ps
clock power above the gates                  0.854 mW (2.128 in 1.1)
clock power of the gates and below them      2.022 mW (0.971 in 1.1)
hold buffers at the tree and global route    1,051 and 1,419
============================================ ================================

The arrivals are the same in both modes. The skew at the port registers
of ``clk``, which the port budgets count from, is given in the following
table, in ps, from sign-off's clock check (limit 62.5 ps in ``func``).

====== ====== ====== ======
Mode   SS     TT     FF
====== ====== ====== ======
func   23.7   14.1   10.7
shift  23.7   15.6   11.5
====== ====== ====== ======

On ``ring_clk`` it is 2.4 to 2.8 ps at every corner. The tree above the gates
shrank, because 8,029 of the 8,141 flops on ``clk`` now sit below a gate, and the
branches below the gates run at their gates' rates. The skew rose with
the gated branches, whose gates the tree builder balances coarsely, and
stays within the tree's limit of 40 ps.

5 Power before and after
========================

The cell power of release 1.1's layout (run 014, its release run) and of
run 016 (the release run of release 1.2) at the workload, TT, is given in
the following table by unit, in mW, by the attribution of run 015.

=========== =========== =========== ========
Unit        Release 1.1 Release 1.2 Saved
=========== =========== =========== ========
ingress     1.635       0.388       1.247
sequencer   0.096       0.053       0.043
expander    2.101       1.566       0.535
merge       1.826       1.196       0.630
merge lanes 3.375       2.939       0.436
sorter      6.048       5.699       0.349
traceback   1.470       0.984       0.486
ring node   0.097       0.077       0.020
top         0.005       0.015       -0.010
all         16.654      12.918      3.736
=========== =========== =========== ========

By class, the clock power fell from 3.106 to 2.885 mW, the flops from
7.666 to 4.830 mW and the combinational cells from 5.881 to 5.202 mW. The
saving, 3.736 mW, matches the budget of levers 1 to 3 of run 015, 3.743
mW, though the units share it differently: the ingress and the
expander saved more than their budgets, the lanes and the sorter less.
The power of the main flop groups is given in the following table, in mW.

============================= ===== =========== ===========
Group                         Flops Release 1.1 Release 1.2
============================= ===== =========== ===========
ingress capture row           345   0.517       0.055
ingress row register          345   0.308       0.012
expander previous list        1,413 0.976       0.63
expander candidates           213   0.293       0.209
merge queue                   784   0.915       0.489
lane registers                1,400 1.854       1.338
sorter group entries          204   0.365       0.274
sorter list                   1,664 1.485       1.368
traceback                     1,218 0.719       0.349
============================= ===== =========== ===========

The lanes and the sorter keep most of their power, because their valids
are high in 60% to 80% of cycles. The goal holds with 1.24 mW to spare,
against a spread of 0.05 mW between layouts of one netlist (run 015).

6 Timing before and after
=========================

The worst slacks of sign-off are given in the following table, in ps,
for release 1.1 (run 014) and release 1.2 (run 016).

====== ====== ============ ============ ============ ============
Mode   Corner Setup, 1.1   Setup, 1.2   Hold, 1.1    Hold, 1.2
====== ====== ============ ============ ============ ============
func   SS     +122.9       +86.0        +26.0        +25.8
func   TT     +382.3       +335.7       +18.1        +15.8
func   FF     +443.0       +405.7       +11.0        +9.6
shift  SS     +4,757       +4,620       +26.0        +25.8
shift  TT     +4,993       +4,901       +18.1        +15.8
shift  FF     +5,122       +5,049       +11.0        +9.6
====== ====== ============ ============ ============ ============

The setup slack fell by 37 ps at SS, as the gated branches' skew and the
gate enables took some of the margin. The worst setup path at SS is still
the sorter's one-cycle merge, now from one list block to the next, whose
clocks come through different gates. The worst-path reports of the
layout tool (``make layout-paths``) give it as follows::

    func SS setup: slack +85.9 ps, group clk
      start  u_sorter.g_list_block[6].block_entry[165]$_DFF_P_/CLK (clk), launch 242.4 ps
      end    u_sorter.g_list_block[7].block_entry[1]$_DFF_P_/D (clk), clock 1456.8 ps
      data   arrival 1322.3 ps, 28 stages, cells 1059.7 ps, wires 19.7 ps

At the outputs timed against a reference register, the layout tool's
slack is 29.3 ps (SS), 21.6 ps (TT) and 16.9 ps (FF) below sign-off's on
``clk`` and up to 6.7 ps below on ``ring_clk``, the difference of method
that ``tools/README.rst``, section 4, describes. The worst output is
``m_axis_tuser`` at +184.0 / +213.4 ps (SS) and +388.9 / +405.7 ps (FF),
layout tool / sign-off.

7 Sign-off
==========

The release run, ``signoff run signoff/bsd_slice.toml --release`` at
commit cf8cf0a on a clean tree, gave::

    SIGNOFF PASS bsd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the goal ``cell_power_mw`` at 12.918 mW against 14.156, faults 19 of
19 and record 20 of 20. The own checks passed on the same build:
floorplan 32, targets 13, scan 10, four-state 6 x 8, RC correlation 2
(-0.15% to +2.86%), stage margins 12, views 40 in both modes, clock gates
3 and the row-gate bench 5. The first full run, ``make signoff`` with
``--record``, failed only its faults check, because the views check read
the slow view 6.8 ps optimistic at four ``m_axis_tuser`` outputs. The
check took each output's arc at the budget's load alone, while those
ports now carry 3.7 fF of internal load on their own pin; counted as a
timer counts it, the model is 6.2 to 6.6 ps pessimistic there, and the
check was corrected before the release run.
