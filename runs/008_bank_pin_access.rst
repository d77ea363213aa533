.. =====================================================================
.. 008_bank_pin_access.rst : register-file pin access and clean route
.. =====================================================================

==============================================
Run 008: register-file pin access, clean route
==============================================

1 Cause
=======

Run 007 was rebuilt unchanged and gave the same 636 router faults at
the set A banks of lanes 1 and 2. The routed wires of the faulty nets
show how each pin was entered::

    - _008978_ ( u_merge.g_lane\[1\].u_lane.u_bank_a.u_regfile rdata_out[2] ) ...
      + ROUTED M4 ( 75132 2508 ) RECT ( 11 -12 61 12 )
      NEW M4 ( 75132 2508 ) VIA45

The pin is a 24 nm M4 square from 75.120 to 75.144 um, and the router
put a V4 on the M5 track at 75.132 um, in its middle. The M4 enclosure
of that via reaches 23 nm either side, so it ends at 75.109 um, 13 nm
from the end of the bank's VDD pin at 75.096 um. The marker there is
the corner spacing of 40 nm between that enclosure and the supply pin::

    violation type: Corner Spacing
        srcs: net:_008978_ net:VDD
        bbox = (75.0960, 2.5200) - (75.1090, 2.5440) on Layer M4

Lane 2 had its M5 track on the inner edge of the pins, and the router
added an M4 patch inward that shorted the supply pins. The banks that
routed clean had their M5 track on the outer edge of the pins or
outside them, and the router then put the via there and reached it
over a short M4 stub. The pin stays clean as long as no routed metal
reaches further into the bank than the pin itself, which holds for an
M5 track at most 1 nm inside the pin edge. The M3 tracks do not enter
into it, because M3 is obstructed over the whole bank. The distance of
each bank's pin edge from the nearest M5 track inside it is given in
the following table, with the faults of each bank in runs 006 and 007.

====== ===== ========================= =========================
Lane   Set   Run 006 (track, faults)   Run 007 (track, faults)
====== ===== ========================= =========================
0      A     24 nm, 0                  0 nm (edge), 0
0      B     16 nm, 0                  1 nm, 3
1      A     outside, 0                12 nm, 458
1      B     0 nm (edge), 0            outside, 0
2      A     outside, 0                24 nm, 175
2      B     outside, 0                17 nm, 0
3      A     0 nm (edge), 0            outside, 0
3      B     16 nm, 0                  1 nm, 0
====== ===== ========================= =========================

A track well inside the pin does not always give faults, since the
router may still choose a track outside. With the tracks 24 nm either
side of the edge it took the outer one in run 006 and the inner one in
run 007.

2 Fix
=====

The floorplan now moves every bank, set A and set B, by under 144 nm so
that an M5 track lies 12 nm outside its pin edge. The next track inward
is then 36 nm inside the edge, beyond the pin, and the via enclosure
ends 11 nm inside the edge. Of the three such positions in one 144 nm
step, the one whose first usable M3 track (at least 27 nm out) is
nearest is taken. The floorplan also stops if the bank pins at the
core's base are off the M4 tracks. The earlier rule that put an M3
track 3 nm inside the set A pin edge is gone.

The scan port buffers that the stitch script adds had no supply
connection until a later stage, and the placed-database check of CI
failed on them (32 supply pins). The script now ends with the grid's
global connection.

3 Result
========

The layout routed without a fault after the first rounds::

    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Every one of the eight banks had its M5 track 12 nm outside its pin
edge in the routed DEF. A second placement with the core sized at 50%
utilization, which moved every bank by 2 um, also routed to no faults.
The ECO stage added 21 hold buffers and rerouted cleanly.

The whole sign-off run (``signoff run signoff/bsd_slice.toml --record
--out build/so_final``, 12 minutes) ended ``SIGNOFF FAIL`` with 27
checks passed and one failed::

    FAIL  electrical   11 of 13 items passed, 249 s
        fail slew/func/SS: 22 pins over; worst rebuffer1597/A 0.3594 ns (at most 0.32)
        fail slew/shift/SS: 22 pins over; worst rebuffer1597/A 0.3594 ns (at most 0.32)

The 22 pins lie on two branches of the ``scan_en`` buffer tree. Both
modes hold ``scan_en`` constant, and the layout tool does not time the
slew of a constant net (it reported 20 ps there), while sign-off does.
Run 009 repairs that tree in the ECO. Structure, crossings, mutants,
DRC, routing, IR drop, clocks and slack passed, and ``record`` wrote
its first row set to ``runs/signoff.csv``.

4 Figures
=========

The run's figures are given in the following table. Stage setup is at
the slow corner and hold at the fast corner in ``func``. Overflow is
the global route's count of gcell edges over capacity.

============ ========== ========== ========== ========== ===== ============ ===========
Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC   Area (um2)   Instances
============ ========== ========== ========== ========== ===== ============ ===========
placement    +3.8       0          -6.5       n/a        n/a   16,409       n/a
clock tree   +41.2      0          +10.0      n/a        n/a   16,458       n/a
global route +31.5      0          +11.2      4 edges    n/a   16,631       n/a
final        +57.1      0          +4.6       4 edges    0     16,631       49,210
ECO          +57.1      0          +11.8      4 edges    0     16,633       49,231
sign-off     +66.9      0          +11.6      n/a        0     16,461       49,231
============ ========== ========== ========== ========== ===== ============ ===========

The sign-off row gives the worst slack over both modes and all corners,
its area is ``cell_area_um2`` (7,191) plus 9,270 um2 of macros, and its
instances are its 49,218 placed cells plus the 13 macros. The static
drop was 2.19% on the worst rail, the clock-pin slew at TT 41.2 ps and
the clock skew 28.5 ps. Paths
into the macros and the drop rest on the typical-only macro views and
the estimated macro power, so those figures are estimates.
