.. =====================================================================
.. 001_trial_netlist.rst : first full synthesis and placement
.. =====================================================================

=======================================
Run 001: trial netlist through placement
=======================================

1 Purpose
=========

This run took the full RTL at ``BEAM_WIDTH = 32`` through synthesis at the
slow corner, the floorplan, scan replacement, global placement and scan
stitching (``make place``). It set the beam width and decided whether the
RTL needed more pipelining before the clock tree.

2 Cell count and beam width
===========================

Synthesis at the slow corner against 1.25 ns gave the counts below. The
counts at 24 and 40 come from unit and top synthesis runs of the same
RTL in a scratch folder.

========== ============ =========== ================================
W          Cells        Registers   Note
========== ============ =========== ================================
24         35,614       7,367       top synthesis, scratch run
32         42,032       8,207       ``make synth``, this run
40         49,790       9,176       top synthesis, scratch run
========== ============ =========== ================================

The architecture plan adds 6,000 to 8,000 instances for the clock tree,
repair and hold buffers. At ``W = 32`` that gives 48,000 to 50,000 placed
instances, which is the nearest the plan's 50,000 of any width whose
traceback row fits one macro address. ``W = 33`` would add about 900
cells but needs two reads a row, which halves the traceback depth
(``D_MAX`` falls from 72 to 37). The beam width stays at 32.

The placed design already holds 46,887 standard cells (without taps) and
13 macros, so 46,900 placed instances before the clock tree and hold
repair. The scan swap and the port buffers account for the growth since
synthesis. With the plan's hold allowance (DR-8) the routed count is
estimated at 52,000 to 55,000, above the plan's aim. Run 002 measures it.

3 Placement
===========

The floorplan is a 202.9 x 144.7 um core (29,384 um2) at 52.1%
utilization, 56% after global placement. Timing at the slow corner with
placement parasitics, ideal clocks, scan flops, clock gates, 5% OCV and
38 ps uncertainty is given in the following table.

==================================== ================ =================
Figure                               Value            Limit
==================================== ================ =================
Setup WNS, slow corner, func         +12.6 ps         -62 ps or better
Setup TNS, slow corner, func         0 ps
Hold WNS, fast corner, before repair -5.4 ps          repaired after CTS
SLVT share                           7.0% (3,301)     28% at most
Overflow after global placement      0.099
==================================== ================ =================

The worst setup endpoints are the merge lanes' ``write_score`` bits. The
path runs from the forwarding hold register through the source select,
the 16-bit compare and the log-add table into the saturating sum::

    u_merge.g_lane[1].u_lane.write_score[14]$_DFF_P_/D   1171.74  1159.16   12.58 (MET)
    u_merge.g_lane[1].u_lane.write_score[15]$_DFF_P_/D   1170.05  1152.92   17.12 (MET)
    u_merge.g_lane[2].u_lane.write_score[14]$_DFF_P_/D   1171.85  1138.72   33.13 (MET)

The crossings into the core registers have 689 ps to spare against their
1.25 ns bound.

4 Fixes before this run
=======================

Unit synthesis at the slow corner found the long paths listed below,
each mended in the RTL rather than by flow settings.

=============================== ============= ============= ======================================
Path                            Before        After         Fix
=============================== ============= ============= ======================================
ingress count to ``tready``     -8 ps         +166 ps       ``s_axis_tvalid`` only selects between
                                                            two results taken from registers
sorter busy to traceback write  +58 ps        +530 ps       handover decision registered, one
                                                            cycle per timestep
placed merge lane loop          -10.5 ps      +12.6 ps      final lane and sorter RTL (an earlier
                                                            snapshot of the RTL, same flow)
=============================== ============= ============= ======================================

5 Not checked in this run
=========================

The clock tree, routing, hold repair and sign-off were not run. Hold at
the fast corner is reported before any repair. The layout picture is
``001_placed.png``, drawn from the placed DEF and reduced for the
repository.
