.. =====================================================================
.. 006_flow_fixes.rst : flow fixes after the first sign-off run
.. =====================================================================

===========================================
Run 006: flow fixes after the first sign-off
===========================================

1 Purpose
=========

This run rebuilt the slice from synthesis with the five fixes that run
005 called for, and gave the ECO layout to a second whole sign-off run.

2 Changes
=========

The changes against run 005 are listed below.

========================= =============================================================
File                      Change
========================= =============================================================
func constraints          ``scan_in`` is a setup-only false path, so its hold is timed
                          and repaired in the flow
scan stitch               a buffer between each scan port and its chain
clock repair              each macro gets its own clock buffer, fed from the parent of
                          the nearest register leaf, instead of sitting on that leaf
power grid                cut pitch of 78 nm on the M5 to M8 stack, and a macro grid
                          of M5 straps at 1.08 um over every SRAM and register file
========================= =============================================================

The macro clock buffers stood 5 to 26 um from the leaf drivers that
they were matched with. The flow's own drop analysis at the slow corner
fell from 80.5 mV to 19.1 mV on its worst rail.

3 Results
=========

Every check of the layout, timing and decks passed. The figures of the
sign-off run that bear on the flow are given in the following table.

================================ ========================= ===================
Figure                           Run 005                   Run 006
================================ ========================= ===================
setup slack, all modes, corners  +36.7 ps                  +57.6 ps
hold slack, all modes, corners   -54.6 ps (shift, scan_in) +9.1 ps
clock-pin slew at TT             126 ps                    40.3 ps (at most 60)
clock skew, port skew            not read                  21.7 ps, 7.6 ps
DRC outside stock classes        2,515 (V6.S.1-2-3)        0
router violations                0                         0
static drop, worst rail          4.86%                     2.19% (at most 3%)
ports without a buffer           14                        0
================================ ========================= ===================

One new failure came with the scan port buffers. ``structure`` found
eight undriven buffer inputs (``scan_in_0_buffer.A`` and seven more) and
eight ports whose drivers fight (``scan_in[0]`` and seven more). The
stitch script had left each ``scan_in`` port on a new net and the chain
on the old one, which kept the port's name, so the written netlist drove
the port from the buffer. The script now keeps each port on its own net
and moves the chain to a new one. Run 007 rebuilt the slice with that
fix.

The static drop is read with every M9 pin shape as an ideal source. The
real bumps of the chip were not given to sign-off, so the figure is a
lower bound, and it rests on the estimated macro power.

The other failures are not the flow's: ``mutants`` (the bench fails
``test=workload`` on the RTL as Yosys reads it), ``crossings`` (160
crossings with no [[crossing]] entry) and ``record`` (no row in
``runs/signoff.csv``).

4 Figures
=========

The figures by stage are given in the following table, from ``make
reports`` and the flow logs. Overflow is the global route's count of
gcell edges over their adjusted capacity, all of which had free tracks.

============ ========== ========== ========== =========== ===== ============ ===========
Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC   Area (um2)   Instances
============ ========== ========== ========== =========== ===== ============ ===========
placement    +41.8      0          -5.2       n/a         n/a   n/a          n/a
clock tree   +41.3      0          +9.6       n/a         n/a   n/a          n/a
global route +30.8      0          +10.2      8 edges     n/a   n/a          n/a
final        +46.8      0          +3.8       8 edges     0     16,645       49,947
ECO          +46.8      0          +9.5       8 edges     0     16,650       50,031
sign-off     +57.6      0          +9.1       n/a         0     16,478       50,031
============ ========== ========== ========== =========== ===== ============ ===========

Stage setup is at the slow corner and hold at the fast corner in
``func``. The sign-off row gives the worst over both modes and all
corners, and its area is ``cell_area_um2`` (7,208) plus 9,270 um2 of
macros. The SLVT share was 4.4% (2,205 cells).
