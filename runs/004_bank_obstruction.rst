.. =====================================================================
.. 004_bank_obstruction.rst : M4 obstruction and wider halo at the banks
.. =====================================================================

=====================================================
Run 004: M4 obstruction and wider halo at the banks
=====================================================

1 Purpose
=========

The faults of runs 002 and 003 were signal wires that ran from the bank
pins into the 52 nm band between the pin stubs and the bank's own M4
obstruction, where the M4 supply pins end. This run tried two ways of
keeping the router out of that band, each from the floorplan onwards.

2 Runs
======

The two tries and their results are given in the following table.

===== ========================================================= ========== ===============================
Try   Change against run 002                                    Faults     Where
===== ========================================================= ========== ===============================
a     M4 routing obstruction over the band, 48 to 100 nm         1,304      lane 3 set A and four other
      inside every bank's pin edge                                          banks, with 21 opens
b     row halo beside the macros of 2.5 um instead of 1 um      131        lane 3 set A
===== ========================================================= ========== ===============================

Try a made the route worse. The router reported the obstruction itself
as the cause::

    65 at ( 156.55 17.34 ) - ( 156.80 18.74 ): an obstruction takes the tracks
    Error: detail_route.tcl, 79 Design has unrouted nets.

Try b moved the cells away from the pin edge and left the faults at the
same bank, now also reported as more nets than tracks just outside it.

3 Diagnosis
===========

Neither the space in front of the pins nor the band inside them is the
cause. Both tries were dropped. Run 005 moved only the set A banks,
which had given all the faults of run 002.

4 Figures
=========

The figures of both tries are given in the following table. Neither
reached extraction.

===== =========== ========== ========== ========== =========== ======= ============ ===========
Try   Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC     Area (um2)   Instances
===== =========== ========== ========== ========== =========== ======= ============ ===========
a     route       not run    not run    not run    0           1,304   not read     not counted
b     route       not run    not run    not run    0           131     not read     not counted
===== =========== ========== ========== ========== =========== ======= ============ ===========
