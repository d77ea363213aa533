.. =====================================================================
.. 017_speed_analysis.rst : release 1.2's layout timed at 1 GHz
.. =====================================================================

================================================
Run 017: speed analysis of release 1.2's layout
================================================

1 Purpose and inputs
====================

Release 1.3 must close the slice at 1 GHz with release 1.2's function,
outline, pins and abstract (Architecture Plan, section 11). This record
measures release 1.2's layout at a ``clk`` period of 1.0 ns, bounds the
clock order of the sorter's list by the hold room at FF, and budgets each
lever of the Architecture Plan, section 11.3, in slack and in cell power
before any RTL change.

The layout is release 1.2's final layout (run 016, commit cf8cf0a), with
the DEF of its ECO stage. It was signed off under the 1 GHz configuration
at commit 434ad5c by::

    signoff run signoff/bsd_slice_1g.toml --only timing,power,ir,goals -j 8 --out build/r13/an_1g

The run gives ``SIGNOFF FAIL``. Its slack check fails at SS in ``func``,
and its power, IR, corner, parasitics, clock, electrical and constraint
checks pass. Of the goals, ``cell_power_mw`` passes at 16.092 mW against
17.69 mW, and the others have no figure, because the run left out the
bench and the layout checks. Release 1.2's release run at 800 MHz (run
016) is the reference for every figure given at both clocks.

The tables of this record come from::

    make speed-analysis SPEED_RUN=build/r13/an_1g SPEED_DEF=DEF SPEED_REFERENCE=RUN

with the DEF of release 1.2's ECO stage and the folder of release 1.2's
release run. Without these settings the target first signs off the
layout that ``make releases`` rebuilds for release 1.2, in the same way.
It runs ``scripts/speed_analysis.py``. The script reads the run's
report, timing facts, power rows and IR items, and times the layout in
OpenROAD (``flow/speed_paths.tcl``) from the DEF, the kit's LEF and
Liberty of the corner, the run's parasitics and the ``func`` constraints
with ``CLK_PERIOD_PS=1000``. One session at SS reads setup and one at FF
reads hold, with three threads each. The counts and bins below are
sign-off's own, from its list of every endpoint with its worst start. The
timer's list agrees with it endpoint for endpoint (1,976 endpoints, none
more than 0.5 ps apart, worst -164.0 ps, and +9.6 ps for hold at FF). The
timer gives the worst path of each class, the slack of every endpoint that
each sorter register group reaches, and the cells with a failing output.
The script's 12 checks passed, among them the Liberty delays of every
worst path against the timer's (within 5%). ``make speed-analysis-faults``
saw each kind fail on a planted input: a failing endpoint in no class, a
list path from a lower block, a slack 2 ps off sign-off's, a power row a
thousand times too large and cell delays read at FF each gave a miss, and
a timing file without its end line stopped the script as an error.

2 Setup at 1 GHz
================

At 1.0 ns only the slow corner fails. Sign-off's worst setup slack in
``func`` is -164.0 ps at SS, +85.7 ps at TT and +155.7 ps at FF, and hold
is unchanged at +25.8, +15.8 and +9.6 ps at the same corners. The failing
``clk`` setup endpoints at SS are given in the following table by class
and slack bin, in ps. A class is the endpoint's unit and its worst start,
and a bin holds its lower bound.

=============================== ========= ====== ========== ============ ============ =========== ========== ========== ========
Class                           Endpoints Worst  below -150 -150 to -125 -125 to -100 -100 to -75 -75 to -50 -50 to -25 -25 to 0
=============================== ========= ====== ========== ============ ============ =========== ========== ========== ========
list from a group slot          1181      -149.9 0          68           404          470         199        38         2
list from an upper block        391       -164.0 2          47           115          146         70         11         0
list from its own block         41        -112.5 0          0            3            25          13         0          0
group slots from lane writes    188       -134.6 0          1            21           36          27         56         47
lane write from the lane        133       -162.9 13         14           32           12          25         22         15
expander candidate hash         21        -126.8 0          1            3            8           5          2          2
traceback from m_axis_tready    16        -14.4  0          0            0            0           0          0          16
m_axis_tuser outputs            2         -36.6  0          0            0            0           0          1          1
ingress full from s_axis_tvalid 1         -63.2  0          0            0            0           1          0          0
core reset third stage          2         -8.0   0          0            0            0           0          0          2
all                             1976      -164.0 15         131          578          697         340        130        85
=============================== ========= ====== ========== ============ ============ =========== ========== ========== ========

The sorter's list holds 1,613 of the endpoints. Of the 391 that start in
an upper block, 385 start in the block directly above and 6 four blocks
above, and only 41 start in their own block, which is the loop of the
one-cycle merge. No failing list path starts below its endpoint, and no
setup path of any slack runs from a list block's registers to the data
pins of an upper block. The group slots' 188 start in the lanes'
``write_hash`` (183) and ``write_score`` (5). The lane class runs to the
write stage from ``compare_source`` (62), ``hold1_score`` (49) and
``stored_score`` (22). The last class ends at the enable of list block 7's
gate and at the merge's sweep address. These counts agree with the
Architecture Plan, section 11.2, which gives 392 paths from an upper block
where its total of 1,613 holds 391, and counts the endpoint at exactly
-125.0 ps in the bin below.

3 Worst paths
=============

The worst path of each class at SS is given in the following table: stages
from the start register or port, cell and wire delay in ps, cells by
threshold (RVT, LVT and SLVT), and the clock arrival at launch and at
capture, in ps after the edge, with the late and early derates. For a path
from a port the launch is the input's arrival. The last column is the
reconvergence credit, in ps.

=============================== ====== ====== ====== ===== ======= ====== ======= ====
Class                           Slack  Stages Cells  Wires R/L/SL  Launch Capture CRPR
=============================== ====== ====== ====== ===== ======= ====== ======= ====
list from a group slot          -149.9 30     1039.5 12.8  4/17/9  248.3  202.1   9.5
list from an upper block        -164.0 28     1059.7 19.7  4/10/14 242.3  206.8   9.5
list from its own block         -112.5 29     1037.2 6.1   3/20/6  243.7  204.3   31.3
group slots from lane writes    -134.6 27     1026.6 11.3  3/17/7  250.5  210.7   9.5
lane write from the lane        -162.9 26     1063.4 6.1   13/11/2 245.8  210.2   9.5
expander candidate hash         -126.8 31     1034.3 2.9   0/23/8  238.2  202.0   9.5
traceback from m_axis_tready    -14.4  9      404.0  5.4   8/0/0   742.8  212.4   0.0
m_axis_tuser outputs            -36.6  7      346.9  15.1  6/1/0   254.3  242.8   0.0
ingress full from s_axis_tvalid -63.2  12     419.8  11.3  4/7/0   742.7  190.7   0.0
core reset third stage          -8.0   14     771.2  45.7  12/0/2  219.7  112.6   9.5
=============================== ====== ====== ====== ===== ======= ====== ======= ====

The internal paths are long in logic, not in distance. They have 26 to 31
stages, 1,026 to 1,063 ps of cells and at most 20 ps of wire. Every list
path has the same three parts. A ripple of 14 to 18 stages, mostly OA332x1
and OA222x2 in series (431 to 602 ps), compares the keys and gives the
candidate's place, repeaters carry the slot's select, and the 51-bit
source multiplexer, of AO222, AO221 and AO332 cells and mostly RVT, takes
193 to 230 ps. On the worst path, from block 6 to block 7, the select is
driven by an INVx2 and a BUFx2, both RVT, as the timer reports::

     3   12.3   96.8   49.4  946.4 ^ rebuffer5653/Y (INVx2_ASAP7_75t_R)
                97.9    6.1  952.6 ^ load_slew13083/A (BUFx2_ASAP7_75t_R)
     2   14.3  114.1   95.2 1047.8 ^ load_slew13083/Y (BUFx2_ASAP7_75t_R)

The presort path runs from ``write_hash`` through a compare ripple of 14
stages (473 ps), the rank adder, and repeaters of fanout 12, 20 and 9 into
the slot's routing multiplexer. The lane path leaves ``compare_source``
through a BUFx4 of fanout 19 (69 ps) and the old-value select, then the
log-add, whose three full adders in ripple and MAJ chain make a run of 12
stages and 448 ps. Half of its cells are RVT. The expander's hash runs
through a MAJ and ten full adders in ripple (441 ps), all LVT.

The port paths are short in stages but start late. ``m_axis_tready`` and
``s_axis_tvalid`` arrive at about 743 ps, their 500 ps budget counted from
the clock's arrival at the registers, so the traceback's output registers
and the ingress's full flag have 395 and 368 ps for their logic.
``m_axis_tready`` reaches the output registers through a delay cell, an
OR3 and three BUFx3 in series (163 ps). The ``m_axis_tuser`` outputs leave
their flop (SDFHx2, 123 ps) through a delay cell and five repeaters (175
ps) to the pin. The reset path leaves the third stage through two gates
and eight repeaters (419 ps) to the enable of list block 7's gate, which is checked
at the gate's own clock pin, 112.6 ps after the edge.

The clock columns carry the derates, so a late launch and an early capture
of the same 220 ps tree differ by about 22 ps before the reconvergence
credit. On the worst list path from a group slot the launch comes 46.2 ps
after the capture. Slot 1's gate hangs under a second leaf buffer
(``clkbuf_leaf_15_clk``, 21.6 ps), where block 2's gate hangs under a
first one, and the derates add the rest. From block 6 to block 7 the
difference is 35.5 ps, with the two blocks' gates under different leaf
buffers.

4 Clock order of the list
=========================

The clock arrival at the sorter's register groups, from sign-off's clock
facts, is given in the following table, in ps (minimum, mean and maximum
over each group's registers).

====== ====== ======= ====== ====== ======= ======
Group  SS min SS mean SS max FF min FF mean FF max
====== ====== ======= ====== ====== ======= ======
slot0  223.6  226.8   229.3  133.5  136.6   138.9
slot1  225.6  228.2   230.2  134.9  137.8   139.7
slot2  218.8  221.7   225.7  129.6  132.4   135.9
slot3  214.6  219.2   223.1  126.5  130.9   134.4
valid  200.9  205.2   210.0  126.3  130.5   132.9
block0 218.3  223.7   227.0  133.0  138.6   142.1
block1 218.8  224.2   228.4  131.6  137.4   141.9
block2 219.7  224.4   229.0  132.5  137.6   142.5
block3 220.8  225.1   230.1  133.2  138.1   143.4
block4 215.2  222.5   227.5  130.3  136.9   142.0
block5 216.7  222.2   226.3  130.9  136.1   140.6
block6 216.7  222.2   225.3  130.9  136.3   139.8
block7 220.3  225.0   228.5  132.6  137.7   141.3
====== ====== ======= ====== ====== ======= ======

The groups' mean arrivals lie within 9 ps of each other, the group valid
bits apart at 205 ps, and in no order. The worst hold slack at FF of the
data pins that each group reaches is given in the following table, in ps,
for each list block, for the enables of the list gates and for the list's
readers, which are every other register that the list feeds, chiefly the
traceback's row and live bits and the expander's previous list. The row
``outside`` is every other register and input of the slice.

======= ====== ====== ====== ====== ====== ====== ====== ====== ======= =======
From    block0 block1 block2 block3 block4 block5 block6 block7 enables readers
======= ====== ====== ====== ====== ====== ====== ====== ====== ======= =======
slot0   +25.8  +51.9  +49.9  +68.6  +50.8  +61.6  +76.1  +70.8  -       -
slot1   +44.8  +56.8  +52.5  +75.8  +48.5  +64.1  +71.4  +70.4  -       -
slot2   +45.9  +43.5  +55.7  +52.0  +44.9  +48.8  +48.4  +56.1  -       -
slot3   +46.6  +39.6  +34.2  +48.0  +37.0  +39.2  +43.5  +50.0  -       -
valid   +51.4  +81.9  +86.3  +116.0 +116.1 +136.8 +124.3 +146.1 +171.2  +153.3
block0  +49.3  +32.3  +152.1 +180.4 +186.5 +194.3 +199.9 +195.2 +170.5  +35.6
block1  -      +54.3  +38.2  +156.0 +171.3 +175.4 +175.5 +190.5 +182.3  +24.9
block2  -      -      +49.6  +36.9  +170.8 +177.3 +183.0 +196.2 +213.0  +30.8
block3  -      -      -      +48.7  +23.2  +169.7 +169.8 +184.9 +178.6  +30.5
block4  -      -      -      -      +49.9  +35.6  +172.4 +164.9 +188.9  +39.7
block5  -      -      -      -      -      +45.5  +39.1  +158.6 +182.7  +42.6
block6  -      -      -      -      -      -      +43.2  +27.4  +202.3  +29.6
block7  -      -      -      -      -      -      -      +45.8  +234.4  +25.5
outside +52.1  +52.1  +45.6  +80.8  +84.8  +71.5  +75.4  +49.0  -       -
======= ====== ====== ====== ====== ====== ====== ====== ====== ======= =======

A list block's clock may come later than a group's by that pair's hold
slack less what is kept. Into the list the tightest data pairs are the
neighbouring blocks (+23.2 to +39.1 ps, worst from block 3 to block 4) and
slot 0 into block 0 (+25.8 ps). Two or more blocks apart the room is above
150 ps. The worst setup slack at SS of the same pairs is given in the
following table, in ps.

======= ====== ====== ====== ====== ====== ====== ====== ====== ======= =======
From    block0 block1 block2 block3 block4 block5 block6 block7 enables readers
======= ====== ====== ====== ====== ====== ====== ====== ====== ======= =======
slot0   -129.5 -137.9 -120.3 -129.6 -114.8 -121.5 -107.2 -150.2 -       -
slot1   -138.1 -126.9 -149.9 -142.7 -138.4 -135.9 -116.6 -104.4 -       -
slot2   -119.5 -119.9 -92.9  -98.6  -134.5 -107.7 -101.1 -100.5 -       -
slot3   -121.1 -112.4 -98.6  -111.6 -121.3 -112.6 -119.4 -95.0  -       -
valid   +71.0  +48.4  +28.5  -31.4  -38.2  -43.8  -46.0  -50.3  +218.9  +332.9
block0  -106.5 -145.1 -27.0  -65.1  -68.6  -55.7  -70.5  -79.3  +312.0  +492.9
block1  -      -128.9 -121.3 -67.4  -77.8  -76.3  -59.7  -70.8  +332.0  +501.3
block2  -      -      -136.8 -107.6 -72.9  -67.3  -49.8  -46.0  +326.3  +583.0
block3  -      -      -      -127.3 -150.9 -63.4  -66.5  -79.9  +288.5  +552.6
block4  -      -      -      -      -107.9 -110.4 -27.9  -48.9  +361.9  +587.9
block5  -      -      -      -      -      -100.3 -113.3 -63.0  +283.5  +563.4
block6  -      -      -      -      -      -      -100.8 -164.0 +316.1  +546.0
block7  -      -      -      -      -      -      -      -118.7 +221.3  +605.4
outside +91.6  +109.7 +86.1  +86.9  +81.7  +163.4 +154.2 +133.0 -       -
======= ====== ====== ====== ====== ====== ====== ====== ====== ======= =======

The scan paths bind before the data paths. The chains run through the list
blocks out of index order, and the worst hold slack at FF into each
block's scan pins is well below that of its data pins, as the following
table gives, in ps.

====== ===== ===== ========
Block  Data  Scan  Sign-off
====== ===== ===== ========
block0 +25.8 +12.0 +12.0
block1 +32.3 +12.8 +12.8
block2 +34.2 +14.4 +14.4
block3 +36.9 +11.9 +11.9
block4 +23.2 +10.6 +10.6
block5 +35.6 +12.5 +12.5
block6 +39.1 +12.7 +12.7
block7 +27.4 +15.4 +15.4
====== ===== ===== ========

As stitched, a block's clock can therefore come only 5.6 to 10.4 ps later
than the registers that feed its scan pins, once 5 ps are kept back. The
tree's delay at SS is 1.628 times its delay at FF (mean arrival 223.0 ps
against 137.0 ps), so a step of ``d`` at FF gains 1.63 ``d`` on a setup
path at SS.

5 IR drop and power
===================

The static drop at the workload, with the macro estimates scaled to 3.75
and 2.5 mW, is given in the following table, in % of the supply, against
the release run at 800 MHz.

==== ======= ===== ==== ===== ===========================================
Rail 800 MHz 1 GHz mV   Limit Worst at
==== ======= ===== ==== ===== ===========================================
VDD  2.18    2.72  19.0 3     u_merge.g_lane[0].u_lane.u_bank_b.u_regfile
VSS  2.16    2.68  18.8 3     u_merge.g_lane[0].u_lane.u_bank_a.u_regfile
==== ======= ===== ==== ===== ===========================================

The drop stays 0.28 points below the limit, at the banks of lane 0, near
the Architecture Plan's expectation of about 2.75%. The cell power at the
workload, TT, is given in the following table by sign-off's classes, in
mW.

==================== ======= ====== =====
Class                800 MHz 1 GHz  Ratio
==================== ======= ====== =====
clock tree and gates 2.885   3.599  1.247
flops                4.830   6.019  1.246
combinational cells  5.202   6.474  1.245
cell power           12.918  16.092 1.246
goal                 14.156  17.690 1.250
room                 1.238   1.598
==================== ======= ====== =====

Every class scales with the clock, so the energy a cycle is unchanged and
the goal holds with 1.598 mW to spare. The cells and their leakage at TT
are given in the following table by threshold, in uW, for the cells
without fill, decap and tap.

========= ===== ===== ======= ============
Threshold Cells %     Leakage % of leakage
========= ===== ===== ======= ============
RVT       42054 78.9  5.2     11.2
LVT       8452  15.9  11.8    25.7
SLVT      2779  5.2   29.1    63.1
all       53285 100.0 46.1    100.0
========= ===== ===== ======= ============

Leakage is 0.3% of the cell power. An SLVT cell leaks 10.5 nW on average,
an LVT cell 1.4 nW and an RVT cell 0.12 nW, so the 5.2% of cells that are
SLVT give 63.1% of it.

6 Lever budgets
===============

6.1 Method
----------

Each lever of the Architecture Plan, section 11.3, is budgeted on the
worst path of each class and in cell power at 1 GHz, as follows.

* RTL structure (lever 1). The ripple of a path is its longest run of
  logic stages of fanout two or less, single inverters included. A
  parallel-prefix compare or adder of ``n`` such stages is taken as
  ``ceil(log2 n) + 1`` levels at the run's mean stage delay, so the
  14-stage compare from block 6 to block 7 (431 ps) becomes 5 levels of 31
  ps. Its cells are taken as ``levels / 2`` times the ripple's at the
  run's measured power, for 128 compares in the list, 6 in the presort,
  one log-add a lane and one hash a move. Each select repeater after the
  ripple is driven at drive 6 of its own threshold, by its Liberty delay
  at the stage's load and a 30 ps input slew, and costs its power times
  ``6 / drive - 1`` for 32 slots. Copies of the group slots' key bits are
  taken as three more copies of the 100 key bits (300 flops), each driving
  a quarter of the loads, the flop and its repeaters timed at that load by
  Liberty, at 1.675 uW a flop (1.34 uW at 800 MHz, times 1.25).
* Threshold (lever 2). The delay ratio is measured on one cell type,
  OA332x1 from pin C2 at 0.7 fF and 18.8 ps at SS, rising. SLVT takes
  0.638 of the RVT delay and 0.835 of the LVT delay. The flops take
  SDFHx1's ratio from CLK at 4.6 fF, 0.580 and 0.787. 18,892 cells have a
  failing output, 16,352 of them RVT or LVT, and all of them as SLVT would
  make 35.9% of the cells SLVT, above the limit of 28%. The project's
  budget of 20% of cells takes 7,878, first the 38 cells of the port and
  reset paths and then every cell below -85.4 ps, so that every path below
  -85.4 ps is SLVT throughout. Their leakage rises by 117.0 uW at TT, from
  Liberty, averaged over the input states.
* Clock order (lever 3). Each list block's clock is delayed below its
  gate, with the group slots, the valid bits and the rest of the slice
  fixed. The schedule gives the list paths between groups the best worst
  slack, with every hold path into a block keeping 5 ps at FF after the
  step for the faster cells of lever 2, and the list's readers and the
  gate enables keeping +100 ps at SS (Architecture Plan, section 11.3). It
  is solved as difference constraints. The delay is costed as buffers like
  the list's gated root buffers, 21.4 uW and 37.9 ps each at SS.
* Placement and control (lever 4). The gain is the path's wire delay, and
  on the port and reset paths also the repeaters driven at drive 6 (a
  planned tree under the pins), delay cells kept. The reset copies are one
  flop a unit, seven in all.
* Grid (lever 5). The drop scales with the total power.

6.2 Budget
----------

The slack gained on the worst path of each class is given in the following
table, in ps at SS, with a dash where the lever does not reach the class.
The last two columns add the levers kept, levers 1, 3 and 4 and then lever
2 as well, its gain scaled to the cell delay that lever 1 leaves.

=============================== ====== ======== ======== ======== ====== ============= =========== ====== ============= ============
Class                           Slack  1 prefix 1 select 1 copies 2 SLVT 3 clock order 4 placement 5 grid After 1, 3, 4 After 1 to 4
=============================== ====== ======== ======== ======== ====== ============= =========== ====== ============= ============
list from a group slot          -149.9 401      22       28       173    35            13          -      +321          +424
list from an upper block        -164.0 277      92       -        171    36            20          -      +261          +373
list from its own block         -112.5 346      60       -        190    -             6           -      +300          +415
group slots from lane writes    -134.6 304      -        -        172    -             11          -      +181          +302
lane write from the lane        -162.9 261      -        -        310    -             6           -      +105          +338
expander candidate hash         -126.8 240      -        -        151    -             3           -      +116          +232
traceback from m_axis_tready    -14.4  -        -        -        143    -             41          -      +26           +170
m_axis_tuser outputs            -36.6  -        -        -        123    -             64          -      +28           +151
ingress full from s_axis_tvalid -63.2  -        -        -        97     -             41          -      -22           +75
core reset third stage          -8.0   -        -        -        254    -             167         -      +159          +414
=============================== ====== ======== ======== ======== ====== ============= =========== ====== ============= ============

The cell power of each lever at 1 GHz is given in the following table, in
mW.

==================== ====== ==========
Lever                Power
==================== ====== ==========
1 prefix             0.839  kept
1 select             0.018  kept
1 copies             0.502  left out
2 SLVT               0.117  kept
3 clock order        0.236  kept
4 placement          0.012  kept
5 grid               0.000  left out
levers kept          1.222
cell power at 1 GHz  16.092
with the levers kept 17.314 goal 17.69
==================== ====== ==========

6.3 Levers kept and left out
----------------------------

The prefix compares and adders carry the sorter, the presort, the lanes
and the hash, and cost the most, 0.839 mW, of which 0.763 mW are the
list's 128 compares. The select trees gain 92 ps on the worst path for
0.018 mW. The SLVT swap is the cheapest lever. Alone it lifts the worst
path of every class above zero, by 7.2 ps at least (block 6 to block 7),
for 0.117 mW. Apart from the port and reset paths it reaches no path above
-85.4 ps, though, where 802 of the failing endpoints lie, except where
they share cells with worse paths. With levers 1, 3 and 4 every class but
the ingress's full flag closes on its worst path, and that one needs lever
2 (97 ps on its 11 cells).

The clock order gains 35 ps on the worst path from a group slot (block 2
21.6 ps later at FF) and 36 ps from block 6 to block 7 (block 7 22.4 ps
after block 6), but only once the scan paths into the list are repaired
for hold, which at most 405 scan pins need and which is not costed. With
the scan as stitched the best schedule gives about 19 and 30 ps on the
same paths. Alone, lever 3 moves the list classes' worst endpoints only to
-136.8 and -128.9 ps, because those endpoints also have paths within their
own block (block 2 to block 2, block 1 to block 1), which no step reaches.
The list readers and the gate enables keep +177.7 ps.

Two levers are left out. The copies of the slot key bits gain 28 ps on the
path from a group slot for 0.502 mW. With the levers kept they would take
the cell power to 17.82 mW, above the goal, and the other levers close
that class without them. The grid needs no change. With the 1.222 mW of
the levers kept, the drop scaled by the total power (113.1 to 114.3 mW) is
2.75% on VDD, below the limit of 3%. No slack is counted for the grid,
because the timing views are at the corner's supply.

7 Spread between layouts
========================

The spread was measured after this record's budgets, on four layouts of
one netlist of release 1.3's RTL built with one flow (run 018, trials
018C to 018F). Two share their placement and differ from the tree on by
three resized list roots, and two were placed at densities of 0.54 and
0.58 in place of 0.56. Their worst setup slack at SS on the flow's
extracted final stage was +67.2 to +71.0 ps, a spread of 3.8 ps, and
their hold at FF +6.0 to +10.1 ps. The spread is small against every
lever's gain in section 6, so no budget here rests on it. Trials 018A and
018B (release 1.2's RTL, one flow setting apart) are not a measure of
spread.

8 What was not measured
=======================

The gains of lever 1 come from a model of the RTL change, not from a
synthesis. The levels of a prefix tree, its cells and the count of
compares are estimates. The lane's ripple holds the subtract and the add
of the log-add in series, so its gain is an upper bound. The netlist was
synthesized for 1.25 ns, and a synthesis at 1.0 ns alone may already take
part of the gain.

Each gain is that of the class's worst path, and the levers are added as
if independent, but for lever 2, whose gain is scaled. Other endpoints of
a class run other paths. The hold at FF of the cells that lever 2 swaps
was not timed, and 5 ps of every pair's room is kept back for it.

Lever 3 places each step below a list gate, so the enables keep their
timing. Steps above the gates were not tried. The group slots are held
fixed, although slot 1's gate sits one leaf level below block 2's. Moving
the slots earlier would gain the paths from the slots and cost the presort
as much. The hold repair of the scan paths is counted in pins, not in
power.

Lever 4's figures are bounds, the wires and repeaters that a placement at
the pins would remove. The activity of the power run comes from a
zero-delay simulation of the workload at 1 ns, so glitch power is not
counted, and the macro power is the scaled estimate. The leakage of the
swapped cells comes from Liberty, not from a power run, and the drop with
the levers kept is scaled from the run's. Setup was analysed at SS and hold
at FF alone, and the run's goals other than the cell power were not
evaluated.
