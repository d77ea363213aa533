.. =====================================================================
.. 018_speed_layout.rst : release 1.3 layout at the 1 GHz grade
.. =====================================================================

=============================================
Run 018: the layout of release 1.3 at 1 GHz
=============================================

1 Purpose
=========

Release 1.3 closes the slice at 1 GHz with release 1.2's function,
outline, pins and abstract, and the same layout is signed off at 800 MHz.
The failing classes and the lever budgets come from the analysis of run
017. This record gives the RTL levers and their proofs, the trials that
set the flow, the clock tree, the final layout's timing by class and by
corner, its power at both periods and its sign-off.

2 RTL levers and proofs
=======================

The levers of run 017 that were taken into the RTL are given in the
following table, with the class that each serves. No register was added,
removed or renamed except the copies of the core reset's last stage, and
no pipeline stage was added.

=================================== ====================================================== ==========================
Lever                               Change                                                 Class
=================================== ====================================================== ==========================
prefix key compares                 the sorter's merge and presort compares as a           list from a slot, list
                                    parallel prefix of greater and equal terms              from above, presort
one-hot selects                     rank, shift and landing counts one-hot, each slot's    list
                                    select decoded from its own terms
lane log-add                        parallel-prefix subtractors, the low sum built for     lane write
                                    each late index and chosen last, saturation in
                                    parallel
ingress control                     next values of ``full_q``, ``empty_q``, ``tready_q``   ``s_axis_tvalid``
                                    and ``capture_valid_q`` for each level of
                                    ``s_axis_tvalid``, selected at the flop
reset copies                        the core reset's third stage copied once per unit      core reset
                                    from the second stage (seven copies)
=================================== ====================================================== ==========================

Two levers were left out with their figures. The expander's hash as a
parallel-prefix network was built and then taken back: synthesized for 1
GHz without it, the hash paths kept +180 ps at SS (trial 018A), and the
network cost about 430 cells, which took the synthesized netlist to 53.0%
of the core against the outline's 52% + 1. Copies of the group slots' key
bits were budgeted at 0.502 mW in run 017 and not made. The lane's
``update_valid`` was briefly driven by ``write_changed`` alone, which
holds only through an invariant of the lane's states, and was put back
so that the lane is proved with its registers paired.

``make equiv-r12`` proves the sorter, the merge lane, the expander and
the ingress equal to release 1.2's RTL (commit 05c35be) with every
register paired by name, at W = 24, 32, 36 and 40 (the ingress has no
width). Each unit is synthesized alone with its registers kept, and its
netlist is proved against the working tree's RTL and against release
1.2's, each a complete proof. All 24 proofs passed, and a wrong copy of
the sorter with one compare taken as greater or equal failed its
release-side proof at W = 32 (``equiv-r12-faults``). The sorter of
release 1.3 therefore maps register for register onto release 1.2's, and
its proof against release 1.2 is complete at every width. Its proof of
release 1.2 against release 1.1 stays bounded at W = 32 (run 016). Each
reset copy is proved equal to the third stage by a one-step induction
(``make equiv-bsd_reset_copies``), which a copy fed from the first stage
fails. The slice top, which only wires the copies to the units, was
proved equal to release 1.2's with the copies mapped onto the third stage
at each width in a development run, which is not a make target.

The locked testbench's twelve runs pass at 1.0 ns and at 1.25 ns with the
figures 51.88 and 65.96, and ``make widths`` passes at 24, 36 and 40.
Sign-off's function check on release 1.3's RTL catches 26 of 30 mutants
(one more proved equivalent) and 19 of 20 in control logic, and covers
99.88% of the lines and 98.48% of the branches. Two survivors of that draw
are new, and each is caught by a bench of the project's own (README,
section 4).

3 Layout trials
===============

The trials are given in the following table. Timing is the flow's at each
stage, setup at SS in ps, the overflow that of global routing after its
repair, in M6 gcell edges at the 15% reserve. The sign-off columns come
from ``--only timing,power`` runs under ``signoff/bsd_slice_1g.toml``.

====== ========================================== ======= ======= ======== ========= ========= =======
Trial  Netlist and flow                           grt     final   overflow sign-off  cell      SLVT
                                                                           setup     power mW
====== ========================================== ======= ======= ======== ========= ========= =======
018A   release 1.2's RTL synthesized at 1.0 ns,   +20.8   +32.7   2        +43.4     16.090    7.9%
       flow of commit 434ad5c
018B   018A without the repairs' finish           +43.0   +59.2   1        +64.3     16.286    12.4%
018C   release 1.3's RTL, lane channels 20 um     +50.9   +71.0   3        n/a       n/a       n/a
       with 8 um gaps, density 0.56
018D   018C with three list roots resized         +49.2   +67.2   3        n/a       n/a       n/a
018E   018C at density 0.54                       +52.7   +68.3   0        n/a       n/a       n/a
018F   018C at density 0.58                       +46.7   +68.4   0        n/a       n/a       n/a
018G   018C with 4 um gaps                        +81.8   n/a     3        n/a       n/a       n/a
018H   018G with a 3 um keep-out east of the      +67.4   n/a     0        n/a       n/a       n/a
       upper traceback row
====== ========================================== ======= ======= ======== ========= ========= =======

Trials 018C to 018H carry the expander's prefix hash, which was taken
back before the final layout (section 2), and the macro clock buffers on
the macros' pins, which the final flow moved beside their leaf drivers
after three of them switched in 166 to 186 ps against the 160 ps data
limit.

Trial 018A showed that synthesis and repair at 1.0 ns close release 1.2's
RTL with +43.4 ps at sign-off, for 16.090 mW. Its placement slack was up
to 79.9 ps better than its final slack, because the repair after the tree
ends with a finish that gave the spare slack of 5,528 cells back as slower
thresholds. Without the finish (018B) the optimism fell to 34.4 ps and
sign-off setup rose to +64.3 ps, for 0.196 mW more cell power and 12.4%
SLVT in place of 7.9%, and the flow leaves it out since.

Global routing of release 1.3's netlist with release 1.2's 16 um lane
channels overflowed by a track on four M6 edges in the lanes. At 20 um it
overflowed nowhere in the lanes at densities of 0.54, 0.56 and 0.58, but
by a track on up to three M6 edges at the east edge of the upper
traceback row macro, where the nets between the traceback channel and the
sorter come down from M6 beside the sorter's cells. A 3 um soft keep-out
there removed those (018H, and a 6 um keep-out lost 41 ps). With 8 um
gaps between the lane groups the wider channels moved six south pins and
changed the LEF, so the gaps give up the 4 um and the pins stay (018G). A
wider traceback channel, 26 um, overflowed on 11 edges. Raising the M6
reserve to 20% left three edges, and lowering it to 10% removed them, so
the edges at the macro were set by the macro's own blockage rather than
by the reserve.

The clock step of run 017 (lever 3) was tried in the flow and left out.
The finest delay in front of a list block's gate, a BUFx2, adds about 28
ps at SS and 17 ps at FF, more than the 5.6 to 10.4 ps of hold room on the
scan paths that enter the list blocks out of index order (run 017,
section 4), and a smaller root buffer under the gate moved a block by
less than 1 ps (018D). The tree as built already clocks the group slots
before every list block (section 4).

4 Clock tree
============

The tree builder was given ``clk`` and ``ring_clk`` with the buffers
BUFx12f, BUFx16f and BUFx24, a BUFx24 root, a slew limit of 60 ps and a
skew limit of 40 ps (``CTS_ARGS``), with the macros' clock pins taken off
the tree and joined to leaf nets after it (``flow/clock_tree.tcl``,
``flow/clock_repair.tcl``). It balances the gated branches against the
rest of the tree. It built the tree given in the following table.

============================================ ================================
Figure                                       Run 018
============================================ ================================
clock gates on ``clk``                       87
tree buffers, ``clk`` and ``ring_clk``       345 and 3
levels, ``clk`` and ``ring_clk``             7 and 2
leaf buffers on ``clk``                      305 (339 in trial 018H)
latency and skew at the tree step, ``clk``   220.6 to 251.9 ps, skew 31.3 ps
skew at the registers, sign-off              31.5 ps (38.4 in release 1.2)
largest clock-pin slew, sign-off             38.4 ps at TT
mean clock arrival, ``clk``, SS / TT / FF    218.6 / 164.8 / 135.3 ps
mean clock arrival, ``ring_clk``, SS/TT/FF   61.5 / 46.3 / 37.7 ps
clock power above the gates, 1 GHz           0.945 mW (1.077 for release 1.2 at 1 GHz)
clock power of the gates and below, 1 GHz    2.464 mW (2.522)
hold buffers at the tree and global route    2,148 and 913 (1,051 and 1,419 in release 1.2)
============================================ ================================

The arrival of each register group of the sorter, from ``make
list-clocks`` on the extracted ECO layout, is given in the following
table, in ps: the mean and range over its flops at SS (latest arrival) and
FF (earliest).

============== ===== =================== ===================
Group          Flops SS mean (range)     FF mean (range)
============== ===== =================== ===================
group slot 0   51    235.6 (232.9-237.8) 119.9 (117.6-121.7)
group slot 1   51    234.8 (233.3-236.7) 120.1 (118.6-121.2)
group slot 2   51    235.4 (232.5-238.1) 120.3 (117.9-122.2)
group slot 3   51    233.5 (231.0-235.9) 119.7 (117.9-121.5)
list block 0   208   241.5 (238.0-244.0) 124.5 (121.6-126.9)
list block 1   208   244.7 (242.0-247.7) 126.1 (123.0-128.7)
list block 2   208   243.4 (239.7-245.7) 125.6 (122.0-127.9)
list block 3   208   245.2 (241.5-247.8) 126.8 (123.5-129.7)
list block 4   208   233.8 (230.6-238.9) 121.1 (117.9-125.8)
list block 5   208   231.1 (227.7-235.3) 119.2 (116.4-122.4)
list block 6   208   232.6 (228.8-237.3) 120.5 (117.1-125.3)
list block 7   208   232.1 (228.8-235.4) 119.4 (117.2-122.8)
============== ===== =================== ===================

The group slots arrive before list blocks 0 to 3, which come 6 to 10 ps
after them, in order but for block 2. Blocks 4 to 7 sit on another
branch that arrives 11.4 ps before block 3 and up to 4.3 ps before the
latest group slot, so the paths from block 3 into block 4 and from the
slots into blocks 5 to 7 lose that much, and the list is not in index
order there. Release 1.2's layout had
the capture block 35.5 ps before the launch block on its worst path (run
017).

The skew at the port registers of ``clk`` is given in the following
table, in ps, from sign-off's clock check (limit 50 ps in ``func`` at 1
GHz).

====== ====== ====== ======
Mode   SS     TT     FF
====== ====== ====== ======
func   7.3    9.1    12.3
shift  11.8   10.0   12.5
====== ====== ====== ======

On ``ring_clk`` it is within 1.2 ps at every corner. The tree above the
gates drew 0.945 mW at 1 GHz, and the gates and the branches below them
2.464 mW, by the clock-tree table of ``scripts/power_analysis.py``.

5 Timing by class and corner
============================

The worst setup slack at SS in ``func`` of each class of run 017 is given
in the following table, in ps, for release 1.2's layout at 1 GHz (run 017)
and the final layout (``scripts/class_slack.py`` on sign-off's endpoint
files), with the count of endpoints in each class.

================================== ======= ========= ======= =========
Class                              017     017       018     018
                                   worst   endpoints worst   endpoints
================================== ======= ========= ======= =========
list from a group slot             -149.9  1,235     +108.3  296
list from an upper block           -164.0  399       +95.9   1,172
list from its own block            -112.5  1,666     +112.1  1,828
group slots from lane writes       -134.6  212       +64.1   212
lane write from the lane           -162.9  3,432     +91.9   3,443
expander candidate hash            -126.8  196       +117.2  174
traceback from ``m_axis_tready``   -14.4   97        +114.1  97
``m_axis_tuser`` outputs           -36.6   30        +138.0  30
ingress from ``s_axis_tvalid``     -63.2   5         +42.0   5
core reset last stage              -8.0    3,593     +216.3  3,521
all other endpoints                +7.9    7,028     +124.0  7,119
================================== ======= ========= ======= =========

Every class of run 017 now meets 1 GHz. The endpoint counts follow each
endpoint's worst start, which moved between classes as the list paths
changed. The worst path of the layout, +42.0 ps, runs from
``s_axis_tvalid`` into the enable of the ingress's capture gate, which
the 500 ps input budget leaves 460 ps of the 1 ns period to reach. The
control flops that took the failing path of run 017 now select at the
flop. The expander's hash, left as in release 1.2, has +117.2 ps from
synthesis at 1 ns alone.

Sign-off's worst slacks in both grades are given in the following table,
in ps.

====== ====== ============ ============ ============ ============
Mode   Corner Setup, 1 GHz Setup, 800   Hold, 1 GHz  Hold, 800
====== ====== ============ ============ ============ ============
func   SS     +42.0        +292.0       +28.1        +28.1
func   TT     +165.3       +415.3       +16.4        +16.4
func   FF     +224.2       +474.2       +9.9         +9.9
shift  SS     +4,865       +4,865       +28.1        +28.1
shift  TT     +5,066       +5,066       +16.4        +16.4
shift  FF     +5,173       +5,173       +9.9         +9.9
====== ====== ============ ============ ============ ============

Setup at SS rose from -164.0 ps to +42.0 ps at 1 GHz, and hold at FF
stays at +9.9 ps against release 1.2's +9.6 ps. At 800 MHz the same
layout has +292.0 ps of setup at SS. The worst setup path at SS is
``s_axis_tvalid`` into the enable of the ingress's capture gate, which is
timed at the gate's own clock pin and has no select of its own (+42.0
ps). The next are the presort, from lane 2's ``write_score`` into group
slot 1 (+64.1 ps), where that slot's gated branch arrives before the
lane's write branch.

6 Levers against their budgets
==============================

The budget of each lever of run 017 and what it gave on the final
layout are given in the following table. The gains are those of each
class's worst path at SS, from run 017 to run 018, with all levers
together, so they are not separable by lever.

=================== ============================ =========== ===================================
Lever               Budget (run 017)             Power, mW   Result (run 018)
=================== ============================ =========== ===================================
1 prefix compares   240 to 401 ps on list,       0.839       list +244 to +272 ps, presort
and adders          presort, lane and hash                   +199 ps, lane +255 ps; the hash
                                                             lever left out (section 2)
1 select trees      22 to 92 ps on the list      0.018       in the list's gains above
1 slot key copies   28 ps on the slot path       0.502       left out, as budgeted
2 threshold, size   97 to 310 ps                 0.117       synthesis and repair at 1 ns,
                                                             SLVT 7.8% of cells
3 list clock order  35 and 36 ps                 0.236       left out (section 3)
4 placement and     41 to 167 ps on port and     0.012       ``s_axis_tvalid`` +105 ps, core
control             reset paths                              reset +224 ps
5 grid              none                         0           left out, drop 2.72%
=================== ============================ =========== ===================================

Cell power at 1 GHz came to 16.192 mW against run 017's 16.092 mW for
release 1.2's layout and the budget's 17.314 mW with the kept levers.

7 Power and IR drop
===================

The cell power at the workload, TT, is given in the following table by
unit at 1 GHz, in mW, by the attribution of ``scripts/power_analysis.py``
(its register-group checks were not read, because its load rates belong
to release 1.1's RTL), for release 1.2's layout (run 017) and release
1.3's.

=========== =========== =========== ========
Unit        Release 1.2 Release 1.3 Change
=========== =========== =========== ========
ingress     0.486       0.526       +0.040
sequencer   0.066       0.051       -0.015
expander    1.952       1.906       -0.046
merge       1.492       1.546       +0.054
merge lanes 3.665       3.755       +0.090
sorter      7.095       7.121       +0.026
traceback   1.227       1.182       -0.045
ring node   0.090       0.073       -0.017
top         0.019       0.033       +0.014
all         16.092      16.192      +0.100
=========== =========== =========== ========

By class the clock power is 3.409 mW (3.599 for release 1.2 at 1 GHz),
the flops 6.027 mW (6.019) and the combinational cells 6.756 mW (6.474).
At 800 MHz the same layout draws 13.001 mW (clock 2.733, flops 4.836, combinational 5.431) against 14.156 mW, and release 1.2 drew 12.918 mW. The static drop at 800 MHz is 2.18%. The static drop with the macro estimates of the 1 GHz grade is
2.72% on the worst rail, against the limit of 3%, so the grid stays as it
is and the LEF is release 1.2's byte for byte.

8 Routing and margins
=====================

The final layout is built by ``make signoff`` with the flow of commit
63ff00c at a density of 0.56. Its global route has no overflow at the 15%
M6 reserve, and its tightest area is at 91% of what detailed routing can
fill, which is the margin of the lane channels and of the keep-out. Its
detailed route has no violation. The stage margins held on it: no
endpoint that met its margin failed at final or after the ECO, and the
largest optimism was +16.4 ps at placement (margin 45), +12.8 ps after
the tree (45) and +6.7 ps after global routing (25) for setup, and at
most +8.3 ps for hold (15). The fitted RC table held on the 1 GHz layout,
with the 1,000 worst setup paths within -1.17% to +4.32% of extraction.
Hold repair added 2,148 buffers after the tree and 913 after global
routing. Of those whose chain ends at a register, 19 end in the sorter,
against 29 in release 1.2. The cells are 55,816 without fill, decap and tap cells, 7.8% of them SLVT.

9 Sign-off
==========

The release run, ``signoff run signoff/bsd_slice_1g.toml --release`` at
commit 18337f6 on the build of commit 63ff00c, gave::

    SIGNOFF PASS bsd_slice_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with faults 19 of 19 caught. The run of the 800 MHz grade on the same
layout, ``signoff run signoff/bsd_slice.toml --record``, gave::

    SIGNOFF PASS bsd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both grades' figures stand in ``runs/signoff.csv`` (``bsd_slice_1g`` and
``bsd_slice``). The own checks passed on the same build, at 1 GHz all of
them and at 800 MHz the two that read the grade's period (targets and
views). The worst-path reports of the layout tool (``make layout-paths``)
were not made for this release.

10 Not done
===========

The list blocks are not clocked in index order (section 4), and the
planned clock step was left out. The stage margins were fitted on
layouts with 8 um lane gaps and before the keep-out and the macro clock
buffers' new place, though the final layout kept within them. The slice
top's proof with the reset copies mapped is a development run, not a
make target. Two mutants of sign-off's draw survive in its runs and are
caught by benches of the project's own, and sign-off's bench does not
reach the lane's saturation arm (README, section 4). The power's
activity comes from a zero-delay run, so glitch power is not counted, and
the macro power and the drop rest on the estimates.
