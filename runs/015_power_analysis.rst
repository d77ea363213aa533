.. =====================================================================
.. 015_power_analysis.rst : cell power of release 1.1 by group
.. =====================================================================

===============================================
Run 015: power analysis of release 1.1's layout
===============================================

1 Purpose and inputs
====================

Release 1.2 must bring the cell power at the workload to 85% of release
1.1's or less, at the same function, clocks, limits, outline and pins.
This record finds where the cell power of release 1.1 goes and budgets
each lever of the power plan before any RTL change. The cell power is
the sum of sign-off's clock, sequential and combinational figures. The
macro terms are left out, since they are the kit's placeholder tables
and the specification's estimates (specification, section 10.4).

The layout is release 1.1's (run 014). The power folder, activity and
DEF are those of release 1.1's release run under ``signoff run
signoff/bsd_slice_timesteps.toml --release`` at commit 8ea808a (record of
release 1.1), in mode ``func`` at TT on ``test=workload``, 27,082 cycles
of ``clk``. Its figures give the baseline:

=================== ========
Figure              mW
=================== ========
clock               3.106
sequential          7.666
combinational       5.881
cell power          16.654
bound, 85%          14.156
=================== ========

The bound stands in ``signoff/bsd_slice.toml`` as the goal
``cell_power_mw``. The tables below come from::

    make power-analysis POWER_DIR=<release 1.1 run>/power POWER_DEF=<run 014>/6_final.def

``make load-rates`` runs the locked testbench's workload run on release
1.1's RTL (commit 4dd6f44) with the monitor ``tests/power/load_rates.sv``,
which counts for each of 49 register groups the cycles in which the
group's load condition, its qualifying valid and its value are high or
change. ``scripts/power_analysis.py`` sets these against the
per-instance power and the DEF. Its checks passed (11 items) and each
was seen to fail on a planted input: a power row scaled tenfold, a group
one bit wider than its flops, a lost group line, a run cut before its
verdict, a renamed register and an unreadable field. The monitor counts
27,083 cycles against the activity run's 27,082, and each group's toggles
in the RTL lie within 5% of its flops' output toggles in the gate-level
activity.

2 Power by unit
===============

The cell power of each unit is given in the following table, in mW.
Flops belong to the unit of their names. A combinational cell is shared
among the units of the registers, macro pins, gate enables and outputs
that its forward cone reaches first, and a clock repeater among the
units of the flops that it clocks. Every instance fell into the same
class as in sign-off's figures.

=========== ===== ========== ============= ===== =====
Unit        Flops Sequential Combinational Clock Cells
=========== ===== ========== ============= ===== =====
ingress     732   0.864      0.361         0.410 1.635
sequencer   66    0.061      0.002         0.033 0.096
expander    1,964 1.290      0.338         0.473 2.101
merge       832   0.964      0.515         0.347 1.826
merge lanes 1,400 1.854      0.715         0.806 3.375
sorter      1,872 1.855      3.530         0.663 6.048
traceback   1,218 0.719      0.412         0.339 1.470
ring node   135   0.056      0.008         0.033 0.097
all         8,225 7.666      5.881         3.106 16.654
=========== ===== ========== ============= ===== =====

3 Register groups
=================

The largest groups are given in the following table. The clock column
is the rate at which the group's clock runs, the load column the rate of
its load condition in release 1.1, the valid column the rate of the
valid that qualifies its data, and the change column the rate of cycles
in which its value changes. The full table of 49 groups is section 3 of
the analysis output.

============================ ===== =========== ===== ===== ===== ====== ===== =======
Group                        Flops Gate        Clock Load  Valid Change mW    uW/flop
============================ ===== =========== ===== ===== ===== ====== ===== =======
sorter list_entry            1,632 list_gate   0.781 0.781 0.779 0.530  1.460 0.895
merge queue_entry            784   none        1.000 0.507 0.370 0.802  0.915 1.167
expander beam_hash           768   list_gate   0.577 0.577 0.577 0.574  0.590 0.768
ingress capture_row_q        345   none        1.000 0.580 0.018 0.578  0.517 1.499
lanes stored_*               408   none        1.000 1.000 0.339 0.713  0.435 1.067
sorter group_entry           204   none        1.000 1.000 0.634 0.815  0.365 1.790
lanes compare_*              216   none        1.000 1.000 0.696 0.822  0.322 1.492
ingress row_data_q           345   none        1.000 0.020 0.018 0.018  0.308 0.892
lanes write_*                196   none        1.000 1.000 0.696 0.814  0.300 1.530
expander beam_score          512   list_gate   0.577 0.577 0.577 0.575  0.300 0.586
lanes hold1_*                196   none        1.000 1.000 0.696 0.814  0.276 1.406
traceback row                256   u_row_gate  0.579 0.579 0.577 0.577  0.275 1.075
lanes read_*                 196   none        1.000 1.000 0.696 0.802  0.274 1.399
lanes hold2_*                168   none        1.000 1.000 0.696 0.813  0.223 1.330
expander candidate_hash      120   none        1.000 0.832 0.557 0.574  0.183 1.527
traceback skid               95    none        1.000 1.000 0.000 0.011  0.088 0.922
traceback beat, m_axis_tdata 128   none        1.000 -     0.001 0.008  0.118 0.929
expander lane_score          320   score_gate  0.020 0.020 0.018 0.018  0.011 0.033
traceback buffer             512   buffer_gate 0.020 0.002 0.000 0.013  0.010 0.019
============================ ===== =========== ===== ===== ===== ====== ===== =======

Two kinds of group stand out. The capture row loads in 58% of cycles and
changes in as many, while a beat arrives in 1.8% of them. The lane
stages, the merge queue, the sorter's group entries and the traceback's
output registers are clocked in every cycle and hold nothing, while
their valid is high in 0% to 70% of cycles. A flop clocked in every cycle
draws about 0.9 uW even when its value stands, and a gated flop loaded
once a timestep draws 0.02 to 0.03 uW.

4 Clock tree
============

The clock tree's power is given in the following table, in mW. A clock
net's switching power, wire and pins alike, is counted at the cell that
drives it, and the flops' own clock-pin power is sequential.

=============================== ===== ===== ===== =====
Branch                          Cells Flops Gates mW
=============================== ===== ===== ===== =====
``clk`` above the gates         132   3,952 5     2.128
below expander ``list_gate``    38    1,429       0.361
below expander ``score_gate``   7     320         0.003
below sorter ``list_gate``      35    1,664       0.534
below traceback buffer gate     12    512         0.004
below traceback row gate        8     256         0.063
the five gates                  5                 0.005
``ring_clk``                    5     92          0.007
all                             242   8,225 5     3.106
=============================== ===== ===== ===== =====

The leaf repeaters above the gates cost 0.340 uW for each flop that they
clock. That part follows a flop below a new gate and runs at the gate's
rate.

5 Spread between layouts of one netlist
=======================================

Three layouts of the mainline netlist (release 1.1's RTL, synthesized
and laid out by the flow at commit 1a164bd, where the outline is held at
release 1.1's) were signed off for power alone (``--only power``). The
second changed only the router's seed, and the third only the placement
density.

======================================= ===== ========== ============= =====
Layout                                  Clock Sequential Combinational Cells
======================================= ===== ========== ============= =====
015A, flow settings of the tree         2.802 7.539      5.902         16.242
015B, seed 2                            2.802 7.539      5.902         16.243
015C, placement density 0.58 for 0.56   2.894 7.585      5.715         16.194
======================================= ===== ========== ============= =====

The spread is 0.05 mW (0.3%). The terms move more than the sum: the
denser placement gave 0.09 mW more clock power and 0.19 mW less
combinational power. A layout of the whole flow gives 0.41 mW less than
release 1.1's ECO layout, because that layout carries release 1.0's
hold repair and the ECO's cells. Release 1.2 is judged against release
1.1's figure all the same, as the goal says.

A fourth layout, 015D, of 015A's placement with a tree of smaller buffers (BUFx4f
to BUFx12f in place of BUFx12f to BUFx24) gave 224 buffers for 178, a
clock power of 2.668 mW for 2.802, and a cell power of 16.142 mW, 0.10
mW below 015A. Its setup slack at the ECO stage was +71.2 ps against
+101.1 ps.

6 Lever budgets
===============

Each lever of the power plan is budgeted in the following table, in mW,
by register group. The model splits each flop's internal power into a
clock part that follows its clock's rate, a data-input part that is
kept, and an output part that follows its own toggles, fitted per cell
to the activity file (rms error 0.024 uW a flop). The cells behind a
group follow the group's toggles. Valid-based loading (lever 1) keeps
only the toggles of valid loads. Gating (lever 2) runs a group's clock
at its valid's rate, one gate per part of eight bits or more, never below
the measured floor of 0.024 uW a flop, less the gates' own cost. The
clock-tree lever (3) counts the leaf clock of newly gated flops, which
then runs at the gate's rate.

============================== ======= ======= ======= =====
Group                          Lever 1 Lever 2 Lever 3 Total
============================== ======= ======= ======= =====
ingress capture_row_q          0.311   0.311   0.116   0.738
merge queue_entry              0.025   0.440   0.162   0.627
ingress row_data_q             0.000   0.299   0.116   0.415
sorter group_entry             0.393   0.075   0.030   0.498
lanes stored_*                 0.000   0.241   0.089   0.330
lanes compare, write, read,    0.041   0.251   0.097   0.389
hold1, hold2
expander candidates            0.018   0.084   0.032   0.134
traceback skid, beat,          0.000   0.280   0.104   0.384
m_axis_*, users, live
other groups                   0.001   0.157   0.071   0.229
all                            0.789   2.138   0.817   3.743
============================== ======= ======= ======= =====

The levers reach the bound with a margin, as follows.

========================================== ======
Figure                                     mW
========================================== ======
saving needed, 16.654 to 14.156            2.498
levers 1 to 3                              3.743
margin                                     +1.245
spread between layouts of one netlist      0.05
margin less the spread                     +1.20
========================================== ======

Groups that already load on their valid and are clocked at that rate
get no new gate: the sorter list, the expander's previous list, the
traceback row, the score register and the reversal buffer. Three groups
load in every cycle, so a gate would cost more than it saves (0.001 mW
each): ``queue_valid``, ``sweep_address`` and the ring node's
``out_data_q``. Sizing after routing (lever 4) is not budgeted. Its
bound is the power of the data-path buffers, 1.853 mW, of which 0.397 mW
are hold buffers, and leakage is 0.049 mW at TT, so threshold recovery
is left out.

7 What was not measured
=======================

The budgets are estimates of a model, not layouts. The least certain
parts are the share of the sorter's merge logic behind the group
entries (the 0.393 mW of lever 1 there), the enable logic of the new
gates, which is not costed, and the upper clock tree, which is assumed
not to shrink. The activity comes from a zero-delay simulation, so
glitch power is not counted. The monitor runs in the simulator at
W = 32 only, and was not run in Verilator. Some qualifiers are a reading
of the RTL (the skid's, the stored words' and the output registers'), as
the analysis output says.
