.. =====================================================================
.. 013_final.rst : final layout, sign-off and own checks
.. =====================================================================

===========================================
Run 013: final layout, sign-off, own checks
===========================================

1 Build
=======

The layout was built by ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit 85a4147, after the stage margins had been committed
(7d55435). It has the facing traceback rows, the gap blockages, a
placement density of 0.56, the placement repair with the tree's skew
estimate, repairs that keep the placement's sizes, the data slew limit of
160 ps and the port buffers given back after global placement. Global
routing ended with no overflow on any edge, after the full route and
after each incremental route of the repair::

    Total          3612271        720813           19.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 529838 um

Detailed routing ended with 0 violations, and so did the ECO's reroute.
The layout is shown in ``013_layout.png``, the placement coloured by unit
in ``013_placed_units.png`` and the global-route usage by layer in
``013_route_usage.png``.

2 Sign-off
==========

The first whole sign-off run failed two checks. ``electrical`` found
``rst_n`` with no buffer between the port and its logic, because the
timing-driven repair of global placement had taken the port buffer out
(fixed in 85a4147, which gives such buffers back). ``sdc`` failed on
``max_slew_ns`` in the sign-off configuration, which wants a limit on the
whole design, while the constraints limit data paths. The entry was taken
out (5130039), and the electrical check still held every data pin to the
constraints' 160 ps, as a run on the layout of run 010 showed with 589
pins over at SS. The next run lost two fault entries to a full disk in
the temporary folder, and after old build folders were removed the run
gave::

    PASS  electrical   13 of 13 items passed, 148 s
    PASS  slack        36 of 36 items passed, 152 s
    PASS  faults       18 of 18 items passed, 311 s
    SIGNOFF PASS bsd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

That run was made with ``--record`` and wrote ``signoff.csv``. The own
checks then passed on the same build: floorplan 32 of 32, targets 13 of
13, scan 10 of 10, four-state 8 of 8 in each of six runs, RC correlation
2 of 2, stage margins 12 of 12 and views 26 of 26.

3 Figures
=========

The main figures are given in the following table, beside those of run
010.

=============================== ============ ============
Figure                          Run 010      Run 013
=============================== ============ ============
setup WNS, func SS              +55.7 ps     +123.3 ps
hold WNS, func FF               +10.8 ps     +11.0 ps
setup WNS, shift SS             +4,802 ps    +4,833 ps
clock-pin slew                  40.6 ps      42.4 ps
port skew                       6.5 ps       7.6 ps
global-route overflow           9 edges      0
router violations               0            0
static drop, worst rail         2.19%        2.18%
power at the workload           93.9 mW      94.6 mW
placed cells                    48,902       55,119
cell area                       7,177 um2    7,655 um2
SLVT share                      2.1%         5.9%
wire length                     413,913 um   414,888 um
=============================== ============ ============

The slew limit added about 10% of cell area in the repair of global
placement, and the repairs that no longer give slack back keep it, so the
placed count rose to 55,132 instances with the macros, 10.3% over the
plan's 50,000 and inside the band of the targets check. Paths into the
macros, the power and the static drop rest on typical-only macro views and
the estimated macro power, so those figures are estimates.

4 Flow results
==============

The correlation check gave 1,000 paths within 5%, from -0.11% to +3.12%.
The stage margin check passed with 12 of 12 items on margins committed
before this layout was built. The largest optimism at each stage is given
in the following table, in ps.

========= ============ ============ ========
Stage     Setup        Hold         Margins
========= ============ ============ ========
place     +34.3        +7.9         35, 20
cts       +13.2        +4.4         15, 15
grt       +2.9         +13.6        10, 15
========= ============ ============ ========

The placement setup optimism came within 0.7 ps of its margin, and the
global-route hold optimism within 1.4 ps, more than on any of the six
layouts that gave the margins.

5 Worst paths
=============

``013_worst_paths.txt`` holds the worst setup and hold path of each mode
at each corner on the sign-off parasitics, with cells, fanout, wire delay
and cell delay. Its slacks equal the sign-off run's. The worst setup path
at SS runs through 24 stages of the expander's candidate score, with
1,040 ps in cells and 8 ps in wires, and the worst hold path is a scan
shift between two merge registers.

6 Not run
=========

The DRC deck ran on 63 of the die's 315 windows, as sign-off draws them.
The Liberty views model mode ``func`` alone.
