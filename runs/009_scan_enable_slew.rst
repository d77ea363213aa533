.. =====================================================================
.. 009_scan_enable_slew.rst : scan enable slew repaired in the ECO
.. =====================================================================

===========================================
Run 009: scan enable slew and sign-off pass
===========================================

1 Cause and fix
===============

The sign-off run of run 008 failed only on slew at the slow corner, at
22 pins of the ``scan_en`` buffer tree. Two inverters (``INVx1``) each
drove a branch of eleven or ten inverters::

    rebuffer1597/A    0.320000    0.359425   -0.039425 (VIOLATED)
    rebuffer1098/A    0.320000    0.324324   -0.004324 (VIOLATED)

Both modes set case analysis on ``scan_en`` and ``test_mode``, so the
layout tool timed no slew on their trees and its repair left them alone.
With that case analysis lifted on the same layout and the sign-off
parasitics, the tool reported exactly the 22 pins and values that
sign-off did. The ECO script now lifts it for its design repair, lists
what remains over a limit, and sets both inputs back to their
functional value before the timing repair. The repair resized the two
inverters to their SLVT twins::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 2 instances.

The supply connection of the scan port buffers (run 008) came into the
layout with this run. It changed no placement, and the stage figures
up to the final stage are those of run 008.

2 Sign-off
==========

The whole run (``signoff run signoff/bsd_slice.toml --record --out
build/so_final``, 11 minutes) ended ``SIGNOFF PASS bsd_slice: 28
passed``. Frozen, antenna, rebuilt, levels and faults had nothing to
judge, and ``record`` wrote 17 figures to ``runs/signoff.csv`` without
comparing them, because no earlier row was there. The project's own
checks (``make own-checks`` against that run's report) passed:
floorplan, targets, scan shift through all eight chains, and the
four-state checks on RTL and netlist. The views and pictures were
built from this layout. A further whole run without ``--record``
(``--out build/so_check``) compared its figures with that row and gave
``SIGNOFF PASS bsd_slice: 29 passed``, ``record`` with 19 of 19 items.
The layout was then rebuilt from the floorplan with the final scripts,
and the ECO stage's DEF and netlist came out identical to those signed
off.

The figures of sign-off that changed or bear on the fix are given in
the following table.

============================== ================== ==================
Figure                         Run 008            Run 009
============================== ================== ==================
verdict                        FAIL (electrical)  PASS
slew at SS, worst pin          359.4 ps           292.9 ps (at most 320)
pins over the slew limit       22 in each mode    0
setup slack, all modes         +66.9 ps           +66.9 ps
hold slack, all modes          +11.6 ps           +11.6 ps
clock-pin slew at TT           41.2 ps            41.2 ps (at most 60)
static drop, worst rail        2.19%              2.19% (at most 3%)
DRC and router faults          0 and 0            0 and 0
============================== ================== ==================

3 Figures
=========

The run's figures are given in the following table, with setup at the
slow corner and hold at the fast corner in ``func`` for the stages.

============ ========== ========== ========== ========== ===== ============ ===========
Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC   Area (um2)   Instances
============ ========== ========== ========== ========== ===== ============ ===========
final        +57.1      0          +4.6       4 edges    0     16,631       49,210
ECO          +57.1      0          +11.8      4 edges    0     16,633       49,231
sign-off     +66.9      0          +11.6      n/a        0     16,461       49,231
============ ========== ========== ========== ========== ===== ============ ===========

The sign-off area is ``cell_area_um2`` (7,191) plus 9,270 um2 of
macros, and its instances are 49,218 placed cells plus the 13 macros.
The SLVT share was 3.4% (1,664 cells). Paths into the macros, the
power and the static drop rest on typical-only macro views and the
estimated macro power, so those figures are estimates. The drop is read
with every M9 pin shape as an ideal source, so it is a lower bound.

4 Open items
============

The robustness of the bank placement rests on two placements (run 008
and one at 50% utilization). The fitted RC table was not yet wired into
the flow, so every estimate of this run uses the platform's values.

In a clean clone, the layout part of CI passed through placement, the
placed-database check, equivalence, the floorplan, scan and four-state
checks and the early sign-off. Its planted fault of swapped scan flops
was still caught by ``scan_result`` but no longer at ``scan_chain0``,
which that fault's check expects, because the bank move changed the
chains. The fault check then stopped CI, and its own four-state fault
and the targets check after it were not run there.
