.. =====================================================================
.. integration.rst : notes for placing bsd_slice in the chip
.. =====================================================================

==============================
bsd_slice integration notes
==============================

1 Block
=======

``bsd_slice`` decodes one stream of transition scores into base calls by
beam search (specification, section 1). The chip places it as a hard block
of 206.946 um by 148.903 um, with a core of 202.9 um by 144.7 um and a
margin of 2 um on every side. Both streams enter and leave on the north
edge, the register ring on the west edge, and the core clock, core reset
and test pins on the south edge. Every figure below comes from the final
layout of run 013 (built from commit 85a4147), which is the layout of
release 1.0. Sections 11 to 14 give what releases 1.1 to 1.4 change.

2 Views
=======

``make views`` builds the hand-off views from the ECO layout, and ``make
signoff`` builds them too. They are not kept in the repository. The file
``bsd_slice.manifest`` beside them names the commit, the state of the work
tree and the run that built them, and gives a SHA-256 of every view. The
views and the steps that they serve are given in the following table.

========================== ========================================= ==============================
View                       Content                                   Serves
========================== ========================================= ==============================
``bsd_slice.gds``          layout, with the kit's cells merged       chip GDS merge, DRC and LVS
``bsd_slice.lef``          abstract: outline, signal pins, M9 supply chip floorplan, placement and
                           pins, obstructions                        routing
``bsd_slice_slow.lib``     timing model at the slow corner, func     chip synthesis and setup
``bsd_slice_fast.lib``     timing model at the fast corner, func     chip hold
``bsd_slice_shift_*``      timing models of mode shift (``.lib``),   chip scan-shift timing
                           slow and fast corners
``bsd_slice.v``            routed netlist, scan chains stitched      chip netlist, flat timing,
                                                                     gate-level simulation
``bsd_slice_*.spef``       parasitics of the routed block, one file  flat timing at the chip top
                           for each extraction corner of sign-off,
                           SS, TT and FF
``bsd_slice_func.sdc``     the block's constraints in mode func,     flat timing and block reruns
                           ``clk`` at 1.0 ns                         at 1 GHz
``bsd_slice_func_800.sdc`` the block's constraints in mode func,     flat timing and block reruns
                           ``clk`` at 1.25 ns                        at 800 MHz
``bsd_slice_shift.sdc``    the block's constraints in mode shift     flat timing and block reruns
                                                                     in scan shift
``bsd_slice.def``          routed database as DEF                    ECOs and re-extraction
``bsd_slice.odb``          routed database of the layout tool        ECOs in the layout tool
``bsd_slice_scan.txt``     each chain's ports, clock, length and     chip scan chains and patterns
                           flops in shift order, with the polarity
                           at each element and at ``scan_out``
========================== ========================================= ==============================

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. The Liberty views are written one corner a session, from
constraints without the driving cells, so that the chip's own drivers
count once. The ``func`` views model the functional mode, and from
release 1.2 the ``shift`` views model scan shift, with the arcs of the
scan ports. Their
clock-to-output arcs carry no clock reconvergence credit, so they are up
to 34 ps pessimistic at the outputs. Timing through the macros rests on
their typical view, and the Liberty views are estimates to that extent
(specification, section 7.5). ``make check-views`` compares the views with
the layout, the netlist and the port budgets.

One layout serves both speed grades, and so do all views but the func
constraints. The timing models are written at 1.0 ns, and their arcs do
not depend on the clock period, so a chip of either grade times them
against its own ``clk``. At 800 MHz the setup slack at the ports timed
on ``clk`` is 250 ps larger than at 1 GHz. The func constraints carry the
period of ``clk``, which also bounds the paths between ``clk`` and
``ring_clk`` and those from the reset pins, so the chip must take the
file of its grade. The views that serve each grade are given in the
following table.

========== ============ ================================ ==========================
Grade      ``clk``      Constraints                      Other views
========== ============ ================================ ==========================
1 GHz      1.0 ns       ``bsd_slice_func.sdc``,          every other view, the
                        ``bsd_slice_shift.sdc``          same files for both grades
800 MHz    1.25 ns      ``bsd_slice_func_800.sdc``,      the same
                        ``bsd_slice_shift.sdc``
========== ============ ================================ ==========================

``make check-views`` holds each grade's func constraints to its period of
``clk`` and the 800 MHz file to the 1 GHz file in every other statement,
at either grade.

3 Pins
======

The pins on each edge are given in the following table.

======== ===== ====================================================================
Edge     Layer Pins
======== ===== ====================================================================
north    M5    ``m_axis_*`` (97 pins) then ``s_axis_*`` (347 pins), west to east,
               at a pitch of 0.432 um from x = 7.8 um to 199.1 um

west     M4    ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_rst_n``,
               ``ring_clk``, ``ring_out_frame``, ``ring_out_data[0:7]``, at a
               pitch of 0.96 um, below the traceback macros

south    M5    ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` in the middle gap
               between the lane groups, and ``scan_in[7:0]`` and
               ``scan_out[7:0]`` in the two gaps beside it, at a pitch of 0.48 um
======== ===== ====================================================================

The north pins follow the score layout of the network engine, given in
``flow/north_pins.txt``, in which the 40 scores of ``s_axis_tdata`` are in
destination-major order (specification, section 2.2). The block puts each
row into lane order inside, so the chip needs no reordering between the
engine and the block. The LEF gives the position of every pin.

4 Supply and routing over the block
===================================

``VDD`` and ``VSS`` are the block's M9 straps, given in the following
table. They run the full height of the core.

====== ===== ========== ========== ===================================
Net    Layer Width (um) Pitch (um) Centres (um)
====== ===== ========== ========== ===================================
VDD    M9    1.2        16.0       x = 14.05 + 16 k, k = 0 to 11
VSS    M9    1.2        16.0       x = 6.05 + 16 k, k = 0 to 12
====== ===== ========== ========== ===================================

The block carries its own mesh on M8 and M9 and reaches the cell rails
and the macros' M4 supply pins from there. The chip continues the M9
straps at the same positions across the block, or feeds them from its
bumps, and routes no signal over the block on any layer, because the
block uses M2 to M7 for signals and M8 and M9 for its mesh. No halo is
needed, because the die edge lies 2 um outside the core on every side.

The static drop of the block is 2.18% on the worst rail at the power of
the workload, read with every M9 strap as an ideal source (run 013). The
chip's drop up to the straps adds to it, and the two together must stay
within the 3% of the specification, section 10.4, so the block leaves the
chip 0.82% of the supply. Power at the workload is 94.6 mW
(estimate, with 31 mW of estimated macro power).

5 Clocks
========

The block takes two clocks, given in the following table. It contains its
own clock trees, which serve both modes.

========== ========== ===================== =====================================
Pin        Edge       Source at the chip    Relation
========== ========== ===================== =====================================
clk        south      core clock            1.0 ns (1 GHz grade) or 1.25 ns
                                            (800 MHz grade) in func, 10 ns in
                                            shift
ring_clk   west       register ring clock   10 ns, asynchronous to clk
========== ========== ===================== =====================================

The insertion delay from each clock pin to the mean arrival at the
registers is given in the following table (run 013, sign-off). The tree
is the same in both modes, and so is the delay. The port budgets count
from that arrival, so the chip must balance ``clk`` at the block against
the network engine and the base-call consumer by that delay.

========== ========== ========== ==========
Clock      SS (ps)    TT (ps)    FF (ps)
========== ========== ========== ==========
clk        216.8      165.8      137.9
ring_clk   83.8       62.7       50.5
========== ========== ========== ==========

6 Port budgets
==============

The budgets of the ports and their worst slack on the final layout are
given in the following table (run 013, setup at the slow corner and hold
at the fast corner, in func, from the view sessions that ``make
check-views`` reads).

======================================= ==================== ============ ============
Ports                                   Budget               Setup (ps)   Hold (ps)
======================================= ==================== ============ ============
``s_axis_*`` and ``m_axis_tready`` in   input delay 500 ps   +261.9       +13.0
``m_axis_*`` and ``s_axis_tready`` out  output delay 625 ps  +247.5       +49.5
``ring_in_*``                           input delay 4.5 ns   +4,842.9     +42.3
``ring_out_*``                          output delay 4.5 ns  +5,127.5     +87.8
======================================= ==================== ============ ============

The block is closed with a minimum external delay of zero on every port,
and only the chip knows the real one. The stream ports and the clock
should be timed flat at the chip, with the netlist and SPEF of the block,
because their budgets split one ``clk`` cycle between the block and its
neighbours.

7 Resets and start-up
=====================

``rst_n`` and ``ring_rst_n`` are asynchronous, active low and synchronized
inside the block. The chip must hold each one low for at least its minimum
length with its clock running: 8 ``clk`` cycles and 6 ``ring_clk`` cycles
(interface specification, section 4.1). At power-up ``rst_n`` must be
released no earlier than the end of the minimum length of ``ring_rst_n``,
because the ring node's request is random until its own reset has acted.
After that either reset can be pulsed alone, with the outcome of interface
specification, section 4.2.

After the release of ``rst_n`` the block clears its bucket banks in 128
cycles before the first timestep. STATUS.core_ready reads 0 through the
reset and the sweep, and 1 once the core is ready. In mode ``shift`` both
synchronizers are bypassed, and the reset pins drive the resets directly.

8 Register ring
===============

The block is one node of the chip's register ring. A byte passes from
``ring_in_*`` to ``ring_out_*`` through one register stage, and a frame
advances one node per ``ring_clk`` cycle. A node takes the frame whose
byte 0 is zero on arrival, and every node, the addressed one included,
forwards byte 0 less one. A frame sent with hop count H therefore reaches
the node H hops downstream of the first node that receives it. After a
full turn of N nodes, byte 0 returns to the ring master as H - N modulo
256, which lets the master check the node count. IDENT (0x02) gives the
``BEAM_WIDTH`` and ``D_MAX`` of the slice at that position, and DEPTH
(0x10) sets the traceback depth.

A core register access is refused with response 00 while another is in
progress or while STATUS.core_ready is 0, and must be repeated once
STATUS.busy reads 0 and STATUS.core_ready reads 1. To reconfigure after a
core reset, software should clear EVENTS.reset_seen first, then write
DEPTH, and then read EVENTS again as a check. If the check's read is
refused, or completes with STATUS.readback_valid at 0 because a core
reset cancelled it, software repeats the read until it completes with
readback_valid at 1. A completed check shows reset_seen = 1 if any core
reset fell between the clear and the cycle in which the core performed
the check's read, and software then starts the sequence again (interface
specification, section 4.2).

9 Throughput by beam width
==========================

The cycles per timestep and the largest depth at each beam width are given
in the following table (``make widths`` and the sign-off bench, W = 32).
The budget is 2.5 W cycles, and the chip's slice count follows from the
figure at the width that it builds.

===== ======= ================== ======================== ==========
W     D_MAX   Workload (cycles)  Forced at D_MAX (cycles) Budget
===== ======= ================== ======================== ==========
24    52      42.03              53.48                    60
32    72      51.88              65.96                    80
36    41      68.95              83.80                    90
40    46      77.95              91.47                    100
===== ======= ================== ======================== ==========

The forced figures come from the testbench's forced run (``test=forced``),
in which not every timestep forces a row, so they are not the worst
case. A stretch that forces a row in every timestep at ``D_MAX`` takes up
to 2.5 W cycles a timestep (specification, section 9.3).

10 Scan
=======

Eight chains are brought out on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``, and each
must join a chip chain of the same clock. In mode ``shift``, ``scan_en``
and ``test_mode`` are 1 and the scan ports have budgets of 2 ns (interface
specification, section 5). ``scan_en`` is timed on ``clk`` and fans out to
every scan flop and clock gate through its own buffer tree, while
``test_mode`` must be static.

The chains are given in ``bsd_slice_scan.txt``, written from the final
DEF. Its first table gives each chain's ports, clock, length, count of
inverting elements and the polarity at ``scan_out`` against ``scan_in``.
The second gives every port, buffer, inverter and flop of each chain in
shift order, with the polarity at its input. Every scan flop of the kit
shifts out of QN, so a chain with an odd count of flops and inverters
inverts, and a metal-only change that adds a flop to a chain flips its
polarity. ``make check-views`` holds the view to the chains traced in the
DEF of the views.

11 Release 1.1
==============

Release 1.1 adds the core register TIMESTEPS at 0x12 (interface
specification, section 3.2). It is a 16-bit count of the timesteps that
the slice has finished, that is of the handovers in which the traceback
writes a timestep's row. It counts from the last core reset or the last
write to it, wraps from 65,535 to 0, reads 0 after reset, and is read
through the core transfer and READBACK like DEPTH and EVENTS. A write of
any value clears it and gets response 01. Release 1.0 answers 0x12 with
response 10, so firmware can tell the releases apart by a read of 0x12.
The outcomes where a count meets a clearing write, and where a core or
ring reset meets a read, are given in the interface specification,
sections 3.2 and 4.2. The firmware reads a slice's decode rate as the
change of TIMESTEPS over a known number of core clock cycles.

The change was made as an ECO on the routed layout of release 1.0, so
the outline, the pins, their order, the supply grid and the place of
every start cell are those of release 1.0. The differences between the
views of the two releases are given in the following table (runs 013 and
014).

======================== =====================================================
View                     Release 1.1 against release 1.0
======================== =====================================================
``bsd_slice.lef``        the same file
``bsd_slice.gds``,       the ECO's cells, the wires of the nets that it
``bsd_slice.def``,       rerouted and the fill cells that gave way to new
``bsd_slice.odb``        cells; nothing else moved
``bsd_slice.v``          18 scan flops more (``u_ring_node.timesteps_q``,
                         ``operation_timesteps_q`` and
                         ``transfer_timesteps_q``), 143 gates and buffers
                         more and 72 gates fewer; the new flops sit in scan
                         chains 0, 2 and 7
``bsd_slice_*.spef``     the new and rerouted nets
``bsd_slice_slow.lib``,  the same pins and arcs; the port timing moved as in
                         the table below
``bsd_slice_fast.lib``
``bsd_slice_*.sdc``      the same constraints; the reference registers of the
                         port budgets, which sit at the mean clock arrival,
                         are other registers of the same trees
======================== =====================================================

The worst port slacks of the block, as the views check gives them, are
given in the following table, in ps (runs 013 and 014).

=============================== =========== ===========
Port group, check               Release 1.0 Release 1.1
=============================== =========== ===========
posterior stream in, setup      +261.9      +262.4
base-call stream out, setup     +247.5      +248.0
ring in, setup                  +4,842.9    +4,766.9
ring out, setup                 +5,127.5    +5,132.2
posterior stream in, hold       +13.0       +14.1
base-call stream out, hold      +49.5       +50.6
ring in, hold                   +42.3       +38.7
ring out, hold                  +87.8       +87.6
=============================== =========== ===========

The ring inputs now also feed the new register decode of the ring node,
and their worst setup slack fell by 76 ps. The insertion delay to the mean
arrival at the registers is 216.9, 165.9 and 138.0 ps on ``clk`` and
84.2, 63.0 and 50.8 ps on ``ring_clk`` at SS, TT and FF, within 0.4 ps of
release 1.0's (section 5), so the chip's clock balance is unchanged.

12 Release 1.2
==============

Release 1.2 has release 1.1's function at the ports, clocks, outline,
pins and LEF, and draws less cell power. Its data registers load only on
the valid that qualifies them, and 87 clock gates hold the groups that
have no load (specification, section 8.3). One port field changes where
it carries no beat: while ``m_axis_tvalid`` is low, the base-call data
fields keep the last beat sent (interface specification, section 2.2).

The power figures of releases 1.0 and 1.1, 94.6 mW at the workload,
include the placeholder power tables of the kit's memory views, 46.9 mW,
on top of the specification's macro estimates, 31.0 mW, so they count
each macro twice. Release 1.2's sign-off figure, 90.8 mW, does the same.
For a chip budget the block draws its cell power plus the macro
estimates, as given in the following table, in mW (records of releases
1.1 and 1.2).

=================================== =========== ===========
Term                                Release 1.1 Release 1.2
=================================== =========== ===========
cells: clock, flops, combinational  16.65       12.92
macros, the specification's         31.0        31.0
estimates
block power for a chip budget       47.7        43.9
sign-off figure, with the tables    94.6        90.8
=================================== =========== ===========

The differences between the views of the two releases are given in the
following table (runs 014 and 016).

======================== =====================================================
View                     Release 1.2 against release 1.1
======================== =====================================================
``bsd_slice.lef``        the same file
``bsd_slice.gds``,       a new layout of the same outline, pins and macro
``bsd_slice.def``,       places, from synthesis on
``bsd_slice.odb``
``bsd_slice.v``          87 clock gates in place of 5, 8,233 flops in place
                         of 8,225, 53,285 cells in place of 55,208; the scan
                         chains run gate group by gate group
``bsd_slice_*.spef``     the new layout's parasitics
``bsd_slice_slow.lib``,  the same pins and arcs; port timing and clock
``bsd_slice_fast.lib``   latency as in the tables below
``bsd_slice_shift_*``    new: the views of mode shift
``bsd_slice_*.sdc``      the same constraints
======================== =====================================================

The worst port slacks of the block, as the views check gives them from
the slow and fast views, are given in the following table, in ps.

=============================== =========== ===========
Port group, check               Release 1.1 Release 1.2
=============================== =========== ===========
posterior stream in, setup      +262.4      +206.0
base-call stream out, setup     +248.0      +177.8
ring in, setup                  +4,766.9    +4,628.2
ring out, setup                 +5,132.2    +5,132.8
posterior stream in, hold       +14.1       +8.9
base-call stream out, hold      +50.6       +46.0
ring in, hold                   +38.7       +10.9
ring out, hold                  +87.6       +52.5
=============================== =========== ===========

The mean clock arrival at the registers moved, which a chip top that
balances its clocks to the block must take up. It is given in the
following table, in ps, at SS, TT and FF.

============ =================== ===================
Clock        Release 1.1         Release 1.2
============ =================== ===================
``clk``      216.9, 165.9, 138.0 223.0, 167.5, 137.0
``ring_clk`` 84.2, 63.0, 50.8    95.0, 72.3, 59.5
============ =================== ===================

13 Release 1.3
==============

Release 1.3 has release 1.2's function at the ports, outline, pins and
LEF, and one layout serves two speed grades. The chip may clock it at 1.0
ns or at 1.25 ns, and the figures of both grades are given in the
following table (run 018 and ``runs/release_1.3.rst``).

======================================= ================ ================
Figure                                  1 GHz grade      800 MHz grade
======================================= ================ ================
``clk`` period in ``func``              1.0 ns           1.25 ns
setup and hold slack, SS / FF           +42.0, +9.9 ps   +292.0, +9.9 ps
cell power at the workload, TT          16.19 mW         13.00 mW
cell power bound                        17.69 mW         14.156 mW
macro estimates, 256x128 and 128x64     3.75, 2.5 mW     3.0, 2.0 mW
block power for a chip budget           54.94 mW         44.00 mW
static drop, worst rail                 2.72%            2.18%
timesteps/s a slice at W = 32           12.5 M           10.0 M
slices for 288 M timesteps/s            24               29 (32 planned)
======================================= ================ ================

The port budgets are the same in absolute time in both grades, because
the neighbours' output and input times do not scale with the slice's
clock. The macros take the same accesses a cycle, so their estimates
scale with the clock. At 1 GHz, 24 slices carry the chip's 288 M
timesteps/s, or 32 slices with 39% headroom.

The differences between the views of releases 1.2 and 1.3 are given in
the following table (runs 016 and 018).

======================== =====================================================
View                     Release 1.3 against release 1.2
======================== =====================================================
``bsd_slice.lef``        the same file
``bsd_slice.gds``,       a new layout of the same outline, pins and macro
``bsd_slice.def``,       places, from synthesis at 1.0 ns on, with the lane
``bsd_slice.odb``        channels 4 um wider and the gaps between lane
                         groups 4 um narrower
``bsd_slice.v``          55,816 cells in place of 53,285, 8,240 flops in
                         place of 8,233 (seven copies of the core reset's
                         last stage), 87 clock gates
``bsd_slice_*.spef``     the new layout's parasitics
``bsd_slice_slow.lib``,  the same pins and arcs, timed at 1.0 ns; port
``bsd_slice_fast.lib``   timing and clock latency as in the tables below
``bsd_slice_shift_*``    the same pins and arcs
``bsd_slice_func.sdc``   ``clk`` at 1.0 ns in place of 1.25 ns
``bsd_slice_shift.sdc``  the same constraints
======================== =====================================================

The worst port slacks of the block, as the views check gives them from
the slow and fast views at each grade's period, are given in the
following table, in ps.

=============================== =========== =========== ===========
Port group, check               Release 1.2 1.3, 1 GHz  1.3, 800 MHz
=============================== =========== =========== ===========
posterior stream in, setup      +206.0      +57.6       +307.6
base-call stream out, setup     +177.8      +103.1      +353.1
ring in, setup                  +4,628.2    +4,872.3    +4,872.3
ring out, setup                 +5,132.8    +5,261.7    +5,261.7
posterior stream in, hold       +8.9        +11.8       +11.8
base-call stream out, hold      +46.0       +36.3       +36.3
ring in, hold                   +10.9       +8.3        +8.3
ring out, hold                  +52.5       +56.7       +56.7
=============================== =========== =========== ===========

The mean clock arrival at the registers moved, which a chip top that
balances its clocks to the block must take up. It is given in the
following table, in ps, at SS, TT and FF.

============ =================== ===================
Clock        Release 1.2         Release 1.3
============ =================== ===================
``clk``      223.0, 167.5, 137.0 218.6, 164.8, 135.3
``ring_clk`` 95.0, 72.3, 59.5    61.5, 46.3, 37.7
============ =================== ===================

14 Release 1.4
==============

14.1 Spare cells
----------------

Release 1.4 holds 460 spare cells in 40 islands (specification, section
10.7), so that a later fix can be made in M2 to M7 and their vias alone,
with every base-layer mask kept. Thirty-five islands stand on a 30 um
grid over the core and five beside the control logic (two beside the
ring node with flops on ``ring_clk``, and one each beside the sequencer
and the control of the ingress and the traceback). Every register lies
within 20 um of an island. The spares are named ``spare_ISLAND_KINDn``,
their inputs sit on the island's own tie cells and their outputs are
open, so they add no function and no port. The spare flops' clock pins
hang on ungated leaves of their own clock, and an idle spare flop is in
no scan chain.

A metal-only change reconnects spare pins with new wires on M2 to M7
(the metal-only stage of release 1.5's commit, with the connections
listed in a file under ``eco/``). It keeps every cell with its master, place and orientation,
the fill, the pins and their order, and the outline, so the LEF and the
chip's floorplan stay. The netlist, DEF, GDS and timing views of the
block change with it, and a spare flop that becomes a register joins the
nearest scan chain of its clock, which changes that chain's length and
may invert its ``scan_out`` polarity, so the chip's scan patterns must be
written again. A trial change of this kind was built and signed off on
a copy of release 1.4's layout and was not released (run 021).

14.2 Views
----------

From release 1.4 the func constraints of each speed grade are a view of
their own. Release 1.3 gave them at 1.0 ns alone, so a chip at 800 MHz
had to set the period of ``clk`` and the bounds of the crossings itself.
Every file name of release 1.3 is kept, and ``bsd_slice_func.sdc`` stays
the 1 GHz grade's. The differences between the view sets of the two
releases are given in the following table.

========================== =================================================
View                       Release 1.4 against release 1.3
========================== =================================================
``bsd_slice_func_800.sdc`` new: the func constraints at 1.25 ns, which
                           differ from ``bsd_slice_func.sdc`` in the period
                           of ``clk`` and in the three max delays set to it
``bsd_slice.lef``          the same bytes (release 1.2's)
``bsd_slice_func.sdc``,    the same name and periods, but the reference
``bsd_slice_shift.sdc``    registers of the port budgets, which sit at the
                           mean clock arrival, follow the new tree
``bsd_slice.v``,           the new layout, with the spare cells, their tie
``bsd_slice.def``,         nets and the macros' new clock feed
``bsd_slice.odb``,
``bsd_slice.gds``
Liberty views, SPEF        the new layout's timing and parasitics
``bsd_slice.manifest``     a hash of the new file as well
========================== =================================================

The port slacks of both grades by the views are given in the README's
target table. ``make views`` of release 1.4's tree on a copy of release
1.3's layout gave release 1.3's recorded bytes in every view but the
manifest and the new file, so only the layout changed them. That was a
check during development, with no run record of its own.

15 Release 1.5
==============

15.1 New bits
-------------

Release 1.5 adds ``queue_full_seen`` as EVENTS bit 1 and STATUS bit 6
(interface specification, sections 3.2 and 3.3). The flag tells the
accelerator's performance monitor that the slice has held the network
engine off with a full posterior queue since the flag was last cleared.
It is set in every ``clk`` cycle in which the queue is full and cleared
by writing 0x0002 to EVENTS. A write in a cycle in which the queue is
full leaves it set, so firmware that clears it and reads it back 1 has
met a full queue again. A write of 0x0001 clears ``reset_seen`` alone, as
in release 1.4. STATUS bit 6 answers within one ring frame without a
core transfer and lags EVENTS bit 1 by two ``ring_clk`` cycles, so a
STATUS read can show bit 4 (the level) and bit 6 apart. A core reset
clears the flag and a ring reset clears STATUS bit 6 alone.

Release 1.4 reads both bits as 0 and ignores a write of bit 1, and IDENT
is the same in both releases, so firmware written for release 1.4 runs
unchanged on release 1.5.

15.2 Scan chains
----------------

The flag's register and its synchronizer are spare flops joined to two
chains in metal, and they keep their spare instance names
(``spare_g01_flop1`` for EVENTS bit 1, ``spare_ring_a_flop2`` and
``spare_ring_a_flop3`` for the synchronizer). The chains that changed
are given in the following table. The other six chains keep their
flops, order and polarity.

===== ========= ============ ============ ========================================
Chain Clock     Length       scan_out     Inserted
===== ========= ============ ============ ========================================
0     clk       1162 to 1163 now inverted ``spare_g01_flop1`` after
                                          ``u_ring_node.acknowledge_q``
7     ring_clk  89 to 91     unchanged    ``spare_ring_a_flop2`` and ``_flop3``
                                          after ``u_ring_node.start_pending_q``
===== ========= ============ ============ ========================================

The chip's scan patterns for chains 0 and 7 must be written again from
the scan view ``bsd_slice_scan.txt``, which gives every chain's flops in
shift order with the polarity at each. The view is new in release 1.5
and is written for release 1.4's layout too.

15.3 Room for a later change
----------------------------

Release 1.5 leaves 444 spare cells, given by island in the log of the
spare check of release 1.5's commit (``make metal-eco-checks``). Every grid island but g01 keeps
its full set of one flop and one gate of each kind. The three islands
beside the ring node keep what the following table gives, so a later
change of the ring node's logic must take its gates from islands g02,
g06 or g00, 26 to 35 um away, or from the delay, buffer and XOR cells
left here.

========= =================================================================
Island    Left after release 1.5
========= =================================================================
g01       XOR2, BUFx4f, HB1, ties (no flop, NAND2, NOR2, AOI21, OAI21 or
          inverter)
ring_a    1 flop on ``ring_clk``, XOR2, INVx1, INVx3, BUFx2, BUFx6f, HB1
ring_b    3 flops on ``ring_clk``, OAI21, XOR2, INVx3, BUFx2, BUFx6f, HB1
========= =================================================================

The global route of release 1.4's layout, which release 1.5 keeps, has
its tightest area at the south-east corner of the upper traceback row,
at 100% of what detailed routing can fill. A later metal-only change
that needs new wires through that corner has no routing room there and
should be routed around it. The ring node's corner, where release 1.5
added its wires, routed without a violation.

15.4 Views
----------

The LEF of release 1.5 is release 1.4's byte for byte, and the scan view
``bsd_slice_scan.txt`` is new in both releases. The differences between
the view sets of releases 1.4 and 1.5 are given in the following table.

========================== =================================================
View                       Release 1.5 against release 1.4
========================== =================================================
``bsd_slice.lef``          the same bytes
``bsd_slice.v``,           16 spare cells joined to 40 nets, 16 of them
``bsd_slice.def``,         new, and the wires of those nets; no cell added,
``bsd_slice.odb``,         removed, moved or resized
``bsd_slice.gds``
``bsd_slice_scan.txt``     chain 0 of 1,163 flops with ``scan_out``
                           inverted, chain 7 of 91 flops
Liberty views              the changed layout's timing. The pins and arcs
                           are the same. The fast view's table values move
                           by 0.26 ps at most, and the slow view gained one
                           table template
constraints views          the same periods and budgets. The reference
                           register of the port budgets, which sits at the
                           mean clock arrival, is another register of equal
                           arrival
SPEF                       the changed layout's parasitics
``bsd_slice.manifest``     the hashes of the new files
========================== =================================================
