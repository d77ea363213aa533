.. =====================================================================
.. 010_fitted_rc.rst : the flow on the fitted wire values
.. =====================================================================

=======================================
Run 010: the flow on fitted wire values
=======================================

1 Change
========

The fitted table of per-layer resistance and capacitance now stands in
for the kit's table in every estimate of the flow. The flow settings
name it as the layer parasitics file, and the floorplan stage reruns
when it changes. Everything else is as in run 009. Note that the
detailed placement step of the stock flow still reads the kit's table
after loading, but it makes no timing decision.

2 Result
========

The layout routed without a fault, and the ECO repaired the same two
``scan_en`` inverters and added 9 hold buffers. The stage figures are
given in the following table, setup at the slow corner and hold at the
fast corner in ``func``.

============ ========== ========== ========== ========== ===== ============ ===========
Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC   Area (um2)   Instances
============ ========== ========== ========== ========== ===== ============ ===========
placement    +64.7      0          -5.9       n/a        n/a   16,425       n/a
clock tree   +39.4      0          +9.3       n/a        n/a   16,480       n/a
global route +29.2      0          +10.8      9 edges    n/a   16,618       n/a
final        +46.9      0          +9.9       9 edges    0     16,618       48,905
ECO          +46.9      0          +9.9       9 edges    0     16,618       48,915
sign-off     +55.7      0          +10.8      n/a        0     16,446       48,915
============ ========== ========== ========== ========== ===== ============ ===========

The whole run (``signoff run signoff/bsd_slice.toml --record --out
build/so_final``, 11 minutes) ended ``SIGNOFF PASS bsd_slice: 28
passed`` and wrote this run's figures to ``runs/signoff.csv``. The
project's own checks passed on it, and the views and pictures were
built from this layout. A further whole run without ``--record``
(``--out build/so_check``) gave ``SIGNOFF PASS bsd_slice: 29 passed``,
with ``record`` comparing 19 of 19 items to that row. The figures
against run 009 are given in the following table.

============================== ============ ============
Figure                         Run 009      Run 010
============================== ============ ============
setup slack, all modes         +66.9 ps     +55.7 ps
hold slack, all modes          +11.6 ps     +10.8 ps
slew at SS, worst pin          292.9 ps     295.0 ps
clock-pin slew at TT           41.2 ps      40.6 ps
clock skew, port skew          28.5, 9.3 ps 17.2, 6.5 ps
static drop, worst rail        2.19%        2.19%
placed cells                   49,218       48,902
cell area                      7,191 um2    7,177 um2
SLVT share                     3.4%         2.1%
wire length                    420,140 um   413,910 um
============================== ============ ============

The sign-off area is ``cell_area_um2`` plus 9,270 um2 of macros, and
the instances are the placed cells plus the 13 macros. Paths into the
macros, the power and the static drop rest on typical-only macro views
and the estimated macro power, so those figures are estimates.

3 Flow results
==============

The correlation check of the table ran on this layout. All 1,000 worst
setup paths lay within 5% of extracted delay (-0.36% to +3.00%). The
stage margin check failed on one item::

    FAIL  stage_margins_place_setup_bound stage slack over final, margin 190 ps;
          final: +191.67 ps at most over 546 matched endpoints

An endpoint's placement slack exceeds its final slack by 1.67 ps more
than the written placement setup margin allows. The margins were written
on the layout before the table was in the flow, and they must be set
again on this one. Every other margin held, and no endpoint that met
its stage margin failed at the final or ECO stage.

4 Continuous integration
========================

The CI entry ran from a clean clone with this run's flow and passed.
The lock check had nothing to compare there, because no shared lock
folder stood beside the clone. The planted fault of swapped scan flops
was caught at ``scan_chain0`` on this placement, while on the placement
of run 009 it was caught only by ``scan_result``. Which chain that fault
reaches depends on the placement, so its check can fail on a later
layout with no fault of the scan checks.
