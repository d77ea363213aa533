.. =====================================================================
.. 020_spare_layout.rst : release 1.4 layout with spare islands
.. =====================================================================

=================================================
Run 020: release 1.4's layout with spare islands
=================================================

1 Purpose
=========

Release 1.4 keeps release 1.3's RTL, function at the ports, outline,
pins and LEF, and puts spare cells into the base layers, so that a later
fix can be made in M2 to M7 and their vias alone (specification, section
10.7). The layout is built anew by the mainline flow with a spare stage
after global placement, and the macros' clock buffers now hang on the
nearest input of the ungated tree (run 019). Its one layout is signed
off at both grades. This record gives the spares, the flow changes and
the trials, the clock tree, timing, hold buffers, power and IR, routing
and the stage margins, and the sign-off runs.

.. image:: 020_final_units.png
   :width: 600

The picture (``make unit-picture-final``) shows the final layout's cells
coloured by unit, with a white cross at the middle of each spare island.

2 Spare islands
===============

The spare stage (``flow/spares.tcl``, ``make spares``) reads the global
placement, puts 35 islands on a 30 um grid over the core and five beside
the control logic, fixes them, and writes the database that the flow's
resizing and detailed placement take. A grid point inside a macro, tap
or blockage moves to the nearest free row place within 15 um, and one
that lands within 10 um of another island is dropped. The control
islands are placed by the registers of release 1.3's layout: the ring
node's registers lie at x 4 to 18 um and y 42 to 53 um, the sequencer's
status flops near (104, 133) um, the ingress's queue control near (116,
136) um and the traceback's output control near (54, 141) um. Every
register of the final layout lies within 19.5 um of an island
(``make check-spares-final``), the farthest a list entry of the sorter's
block 4. The cells by kind and threshold are given in the following
table, from the same check.

============ ============== ====== ======= =====
Kind         Threshold      Grid   Control Total
============ ============== ====== ======= =====
scan flop    RVT            35     15      50
NAND2        LVT            35     5       40
NOR2         LVT            35     5       40
AOI21        RVT            35     5       40
OAI21        RVT            35     5       40
XOR2         RVT            35     5       40
inverter     RVT (x1)       18     5       23
inverter     LVT (x3)       17     5       22
buffer       LVT            35     10      45
delay        RVT            35     5       40
TIEHI, TIELO RVT            70     10      80
all                         385    75      460
============ ============== ====== ======= =====

That is 50 flops (44 on ``clk``, 6 on ``ring_clk`` in the islands
``ring_a`` and ``ring_b``) against at least 36, and 330 gates against at
least 260. The inputs of every spare sit on the island's own tie cells,
its outputs are open, and its flop clocks hang on ungated leaves of the
tree, as the check finds on the final database. The check fails on each
of its planted faults (a spare that drives a net, an open spare input,
a spare flop behind a clock gate), and sign-off's structure check reports
no item of the spares, so no allow entry was made.

The cells and utilization with and without the spares are given in the
following table. The global-placement figures come from the spare
stage's log (the core's cell and macro area, taps included), the final
ones from the floorplan and targets checks (tap, fill and decap cells
left out).

================================ =============== ===============
Figure                           without spares  with spares
================================ =============== ===============
instances at global placement    58,713          59,173
utilization at global placement  57.71%          57.87%
cells of the final layout        55,606          56,066
layout utilization, final        58.2%           58.4%
spare cell area                                  46.8 um2
================================ =============== ===============

The synthesized netlist is unchanged, and its utilization stays 52.9%
against the floorplan check's 52 + 1.

3 Trials and flow changes
=========================

The first layout with spares (020E), built with release 1.3's macro clock
feed, met both grades on sign-off (setup +61.3 ps at SS at 1 GHz, hold
+10.1 ps at FF) and held 2,875 hold buffers, but its placement slack was
up to 74.2 ps better than its final slack at lane 2's ``write_parent[2]``.
The paths of that class start at flops whose output drives a hold delay
cell of 125 to 136 ps that the repairs after the tree and after global
routing put there for the bank macros' write inputs, whose clock came
late (run 019). The final flow feeds each macro's clock buffer from the
nearest buffer or clock-gate input of the ungated tree, which put the
macros' clocks 17 to 64 ps earlier at FF by run 019's estimate. The
final layout (020) then has 2,267 hold buffers, setup rose to +76.6 ps at
SS at 1 GHz, and the placement optimism fell to 44.0 ps.

The RC correlation of the final layout found three port paths of 131 to
157 ps outside 5%, each estimated 9 to 10 ps slow (section 8). The
trials 020A to 020D set the stage margins (section 8). The layouts are
given in the following table, with the flow's own setup at SS and hold
at FF at the final stage.

====== ================================================ ======= ======= ========
Layout Flow                                             setup   hold    hold
                                                        final   final   buffers
====== ================================================ ======= ======= ========
020E   commit 3509c91, density 0.56, macro clocks on    +47.9   +9.7    2,875
       the parent of the nearest register leaf
020A   commit 7c07bc2, density 0.54                     +52.3     +9.8    n/a
020B   commit 7c07bc2, density 0.55                     +43.4     +8.2    n/a
020C   commit 7c07bc2, density 0.57                     +61.3     +9.3    n/a
020D   commit 7c07bc2, density 0.58                     +32.0     +10.3    n/a
020    commit 7c07bc2, density 0.56 (final)             +59.7     +10.0    2,267
====== ================================================ ======= ======= ========

4 Clock tree
============

The tree builder had the settings of release 1.3 (``CTS_ARGS``). Its
tree is given in the following table, from the tree step's log and the
sign-off runs.

============================================ ================================
Figure                                       Run 020
============================================ ================================
clock gates on ``clk``                       87
tree buffers, ``clk`` and ``ring_clk``       381 and 4 (345 and 3 in run 018)
macro clock buffers                          13
levels, ``clk`` and ``ring_clk``             6 and 2
latency and skew at the tree step, ``clk``   225.4 to 257.2 ps, skew 31.8 ps
clock sinks, ``clk`` and ``ring_clk``        8,192 and 98, spares included
largest clock-pin slew, sign-off             38.1 ps at TT
port-register skew, func, SS / TT / FF       15.0 / 11.4 / 9.2 ps (limit 62.5)
============================================ ================================

The macros' clock buffers hang on the inputs of the following places of
the ungated tree, 1.7 to 25.6 um from them: the ingress's queue and
capture gates and a leaf buffer for the three posterior macros, the
traceback's beat and history gates for its two rows, and leaf buffers,
gates of the lanes, sorter and merge queue, and the root net for the
eight bank macros.

The arrival of each register group of the sorter (``make list-clocks``,
on the flow's extraction of the ECO layout) is given in the following
table, in ps, the mean and range over its flops at SS (latest arrival)
and FF (earliest), beside the SS mean of run 018.

============== ===== =================== =================== =========
Group          Flops SS mean (range)     FF mean (range)     018 SS
============== ===== =================== =================== =========
group slot 0   51    233.1 (229.9-235.3) 122.2 (120.2-123.8) 235.6
group slot 1   51    234.9 (232.4-236.3) 122.8 (120.8-124.0) 234.8
group slot 2   51    230.6 (228.6-233.3) 117.6 (115.8-119.7) 235.4
group slot 3   51    229.2 (227.3-231.5) 117.2 (115.6-118.6) 233.5
list block 0   208   236.8 (234.1-238.5) 121.2 (119.5-122.9) 241.5
list block 1   208   237.9 (235.2-240.5) 121.8 (118.8-124.3) 244.7
list block 2   208   237.8 (235.0-240.4) 121.8 (119.1-123.9) 243.4
list block 3   208   238.8 (235.3-243.0) 122.3 (119.2-126.6) 245.2
list block 4   208   237.6 (234.5-241.0) 121.7 (118.7-125.4) 233.8
list block 5   208   236.4 (233.1-240.6) 122.6 (119.3-126.7) 231.1
list block 6   208   235.1 (230.8-238.4) 121.9 (119.0-125.2) 232.6
list block 7   208   235.4 (232.2-240.2) 122.1 (119.1-126.4) 232.1
============== ===== =================== =================== =========

The new tree keeps the order of run 018 in kind but narrows it. The
group slots still arrive before every list block and blocks 0 to 3 come
in order, but blocks 4 to 7 still arrive before block 3, by 1.2 to 3.7
ps on the means where run 018 had 11.4 ps. A path from block 3 into
block 4 loses at most that much against clocks in index order, and the
slots' paths into blocks 5 to 7 now gain 0.5 to 5.9 ps where they lost up
to 4.3 ps. No list path is among the worst 100 at SS at either grade
(section 5).

5 Timing by corner
==================

Sign-off's worst slacks in both grades are given in the following table,
in ps, beside run 018's at 1 GHz.

====== ====== ============ ============ ============ ============ ==============
Mode   Corner Setup, 1 GHz Setup, 800   Hold, 1 GHz  Hold, 800    018 setup/hold
====== ====== ============ ============ ============ ============ ==============
func   SS     +76.6        +326.6       +24.6        +24.6        +42.0 / +28.1
func   TT     +226.2       +476.2       +14.9        +14.9        +165.3 / +16.4
func   FF     +284.9       +534.9       +9.8         +9.8         +224.2 / +9.9
shift  SS     +4,858       +4,858       +24.6        +24.6        +4,865 / +28.1
shift  TT     +5,061       +5,061       +14.9        +14.9        +5,066 / +16.4
shift  FF     +5,169       +5,169       +9.8         +9.8         +5,173 / +9.9
====== ====== ============ ============ ============ ============ ==============

The worst setup path at SS at both grades runs in lane 2 of the merge,
from ``compare_source[1]`` into ``write_score[3]`` (+76.6 ps at 1 GHz).
Run 018's worst path, ``s_axis_tvalid`` into the ingress's capture gate,
is no longer among the worst, since every input of the streams has at
least +124.1 ps at SS at 1 GHz by the views check. The worst hold path at FF runs between two group-slot
flops of the sorter on the scan link (``slot_entry[48]`` to
``slot_entry[43]``, +9.8 ps). The worst layout paths of both grades,
with every output's slack beside sign-off's, are written by ``make
layout-paths`` (``build/flow/layout_paths/1g`` and ``800``).

6 Hold buffers
==============

The hold buffers of the final layout are given by the endpoint family
that their chain serves in the following table, from ``make
hold-buffers`` on the final layout with the views' sign-off parasitics,
beside run 019's figures for release 1.3.

============================ =========== ===========
Endpoints                    Release 1.3 Release 1.4
============================ =========== ===========
posterior macro inputs       1,017       392
traceback macro inputs       382         158
lane macro inputs            547         169
``u_ingress`` from s_axis    773         903
``u_expander`` registers     72          372
``u_merge`` registers        150         177
``u_sequencer`` registers    71          29
``u_sorter`` registers       19          34
other registers and groups   51          33
total                        3,082       2,267
============================ =========== ===========

The buffers at the macro inputs fell from 1,946 to 719, below the 793
that run 019 estimated, because the macros are clocked earlier against
the registers that write them. The earlier macro clocks also launch the
read data earlier, and the expander's registers, which take the
posterior rows, needed 300 more. Hold at FF is +9.8 ps at both grades against
+9.9 ps in release 1.3. The tree stage inserted 966 and global routing
1,257 (2,148 and 913 in release 1.3).

7 Power and IR drop
===================

The cell power at the workload, TT, is given by unit in the following
table, in mW, by the attribution of ``scripts/power_analysis.py`` (``make
power-analysis`` on each grade's sign-off power folder; its register-group
checks were not read, because its load rates belong to release 1.1's
RTL). The spare cells belong to the top, whose 63 flops hold the 50
spare flops.
The merge lanes' row ran the 1.3 and 1.4 figures together (3.7553.732)
when the record was first written. It reads 3.755 and 3.732 since
release 1.5, which match each column's total.

=========== ============ ============ ============
Unit        1.3, 1 GHz   1.4, 1 GHz   1.4, 800 MHz
=========== ============ ============ ============
ingress     0.526        0.526        0.421
sequencer   0.051        0.067        0.054
expander    1.906        1.917        1.537
merge       1.546        1.579        1.266
merge lanes 3.755        3.732        2.994
sorter      7.121        7.320        5.885
traceback   1.182        1.179        0.945
ring node   0.073        0.076        0.065
top         0.033        0.252        0.202
all         16.192       16.649       13.370
=========== ============ ============ ============

By class the 1 GHz layout draws 3.641 mW of clock power, 6.149 mW in
the flops and 6.860 mW in the combinational cells, and at 800 MHz
2.918, 4.935 and 5.517 mW. Both goals hold, 16.649 mW against 17.69 and
13.370 mW against 14.156. The static drop is 2.72% at 1 GHz and 2.19%
at 800 MHz on the worst rail, against 3%, so the grid stays as it is.

8 Routing and margins
=====================

The final layout is built by ``make signoff`` with the flow of commit
7c07bc2 at a density of 0.56. Its global route has no overflow on any
layer, and its tightest area, at the south-east corner of the upper
traceback row (52.4 to 54.7 um, 55.9 to 58.1 um), is at 100% of what
detailed routing can fill, with no gcell above (91% in run 018). Its
detailed route and the ECO's have no violation, and sign-off's routing
and DRC checks pass.

The stage margins were fitted again on trials 020A to 020D, none of them
the final layout, and committed (4b9a5bc) before the sign-off runs that
judge it (flow results, section 3.3). On the final layout no endpoint
that met its margin failed at final or after the ECO, and the largest
optimism was +44.0 ps at placement (margin 90), +50.4 ps after the tree
(95) and +4.5 ps after global routing (20) for setup, and at most +7.3 ps
for hold (15).

The fitted RC table was timed again on the final layout's 1,000 worst
setup paths (``make check-rc-correlation``). The 884 paths between
registers lie within -1.25% to +3.74% of extraction, but three port
paths lie outside 5%, all estimated slow: ``s_axis_tvalid`` into the
ingress's capture gate (+7.21%, 131.1 ps extracted, 140.5 estimated) and
the outputs ``m_axis_tuser[22]`` (+6.87%) and ``m_axis_tuser[4]``
(+5.31%). The spread of all 1,000 is -2.39% to +7.21%, and the item over
all paths is an open row of ``signoff/pending``. Why the estimate prices
these port nets higher was not examined.

9 Sign-off
==========

The release run, ``signoff run signoff/bsd_slice_1g.toml --release`` at
commit 982665d on the build of this tree, gave::

    SIGNOFF PASS bsd_slice_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with faults 23 of 23 caught and the record's 20 figures within 2%. The
1 GHz grade's figures had been written by runs of its power, slack,
routing, size and goals checks with ``--record``. The run of the 800 MHz
grade on the same layout, ``signoff run signoff/bsd_slice.toml
--record``, gave::

    SIGNOFF PASS bsd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with faults 23 of 23 caught. Both grades' figures stand in
``runs/signoff.csv``. The own checks passed on the same build, at 1 GHz
all of them and at 800 MHz the two that read the grade's period (targets
and views), with the RC correlation's item over all paths open (section
8). ``make layout-paths`` wrote the worst paths of both grades.

10 Not done
===========

The stage margins' trials were built to the final stage and not through
the ECO. The RC correlation's three port paths stay open (section 8).
``make releases`` was not run for this release, so releases 1.0 to 1.3
were not rebuilt, and the rule that rebuilds release 1.3 was checked
only with ``make -n`` and a tree laid at its commit. The list blocks 4 to
7 still arrive before block 3 (section 4). The power's activity comes
from a zero-delay run, so glitch power is not counted, and the macro
power and the drop rest on the estimates.
