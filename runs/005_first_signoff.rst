.. =====================================================================
.. 005_first_signoff.rst : first GDS, ECO and whole sign-off run
.. =====================================================================

=========================================
Run 005: first GDS, ECO and sign-off run
=========================================

1 Purpose
=========

This run took the layout to GDS with the set A banks moved onto the M3
tracks, ran the ECO stage on the sign-off parasitics, and gave the
result to one whole sign-off run. It decided what the flow still had to
mend.

2 Route
=======

Each set A bank was moved east by under one M3 pitch (36 nm), so that an
M3 track lies 3 nm inside its pin edge. The set B banks and the SRAMs
stayed where run 002 had them. The router then closed::

    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

A second placement with the set A pin edge 1 nm short of a track also
routed clean. Global routing ended with 11 to 16 gcell edges over their
adjusted capacity, all with free tracks (``005_congestion.png`` marks
them, drawn 2 um wider than they are). The layout is shown in
``005_routed.png``.

3 Timing by stage
=================

The stage reports (``make reports``) gave the figures below, setup at
the slow corner and hold at the fast corner in ``func``. The final and
ECO stages use the flow's own extraction, read once for each corner.

=========== ========== ========== ========== ================================
Stage       WNS (ps)   TNS (ps)   Hold (ps)  Parasitics
=========== ========== ========== ========== ================================
placement   +40.3      0          -5.5       placement estimate, ideal clock
clock tree  +18.8      0          +10.0      placement estimate
global route +18.9     0          +10.5      global routes
final       +24.4      0          +7.0       extracted
ECO         +24.4      0          +10.2      extracted
=========== ========== ========== ========== ================================

The ECO read the sign-off parasitics of the routed layout. It found
setup at +34.4 ps and hold at +6.3 ps, inserted 61 hold buffers for its
2 ps hold margin, and routed them in without faults.

4 Sign-off
==========

The whole run (``signoff run`` with [files] on the ECO layout, 11
minutes) ended ``SIGNOFF FAIL`` with 21 checks passed. Routing, LVS,
placement, grid, power, parasitics, corners, equivalence, gate-level
simulation, sdc, exceptions and constrained passed. The failures that
belong to the layout flow are listed below.

====================== ================================================= ===========================================
Check                  Report                                            Cause and fix
====================== ================================================= ===========================================
slack, hold in shift   -54.6 ps at SS, ``scan_in[2]`` to the first SI    ``func`` made ``scan_in`` a full false path,
                       of chain 2, 8 of 17,653 endpoints                 so the flow never repaired their hold. It
                                                                         is now a setup-only false path.
electrical             14 scan ports meet a flop with no buffer          the flow buffers ports before the chains
                                                                         exist. The stitch script now buffers them.
clocks, slew at TT     126 ps (at most 60), 391 of 8,207 clock pins      leaves that carried macro clock pins
                                                                         (25 fF each, up to four on one leaf). Each
                                                                         macro now has a clock buffer of its own.
drc                    2,515 ``V6.S.1-2-3`` in the grid's via arrays     the M5 to M8 stack gets a cut pitch of
                                                                         78 nm.
ir                     4.74% on VDD, 4.86% on VSS (at most 3%), at the   one or two core M5 straps cross a bank. A
                       register files, under 1.5% in the rows            macro grid of M5 straps at 1.08 um is added.
====================== ================================================= ===========================================

The other failures are not the flow's: ``mutants`` (the bench fails
``test=workload`` on the RTL as Yosys reads it), ``crossings`` (160
crossings with no [[crossing]] entry) and ``record`` (no row in
``runs/signoff.csv`` yet).

5 Figures
=========

The run's figures are given in the following table. Area is the flow's
design area, cells and macros. Instances are standard cells without
fill, decap and tap cells, plus the 13 macros.

=========== ========== ========== ========== =========== ===== ============ ===========
Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC   Area (um2)   Instances
=========== ========== ========== ========== =========== ===== ============ ===========
final       +24.4      0          +7.0       0           0     16,701       50,416
ECO         +24.4      0          +10.2      0           0     16,705       50,477
sign-off    +36.7      0          -54.6      n/a         2,515 16,533       50,477
=========== ========== ========== ========== =========== ===== ============ ===========

The sign-off row gives its setup and hold slack over both modes and all
corners, its DRC markers outside the classes that stock blocks break,
and its die figures (``cell_area_um2`` 7,263 plus 9,270 um2 of macros).
The SLVT share was 1.0% (486 cells).
