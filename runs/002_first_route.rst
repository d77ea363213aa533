.. =====================================================================
.. 002_first_route.rst : first clock tree and detailed route
.. =====================================================================

===================================
Run 002: first clock tree and route
===================================

1 Purpose
=========

This run took the placement of run 001 through the clock tree, global
and detailed routing with the project's own clock scripts (``make
final``). It showed whether the floorplan routes as drawn.

2 Clock tree and global route
=============================

The tree was built with the macros' clock pins taken off and joined onto
the nearest register leaf afterwards. It came out as follows.

====================================== ==================================
Figure                                 Value
====================================== ==================================
``clk`` sinks, buffers, levels         8,117 registers, 193 buffers, 6
``clk`` latency, slow corner           227 to 240 ps (13 ps tree skew)
largest register clock-pin slew        61 ps, slow corner
``ring_clk`` latency                   63 to 64 ps, 4 buffers
hold buffers after the tree            1,769
====================================== ==================================

Global routing ended with 20 gcell edges over their adjusted capacity,
all of them with free tracks, and at the slow corner with global-route
parasitics setup WNS was +23.2 ps (TNS 0) and fast-corner hold +10.6 ps.

3 Failure
=========

The router stopped with faults it could not remove::

    Violations left: 36 Metal Spacing on M4, 25 Cut Spacing on V3, 18 Lef58SpacingEndOfLine on M4,
      7 Lef58EolKeepOut on M4, 4 Short on M3, 1 Cut Short on V3, 1 Short on M4.
      9 at ( 156.55 12.15 ) - ( 156.69 12.98 ): pins or wires hemmed in by obstructions or supply wires
    [WARNING DRT-9910] 92 violations are left after 4 rounds; this layout does not close.

All 92 lay at the pin edge of one register file, the set A bank of lane
3, apart from three at lane 0's set A bank. The final report then
stopped, because extraction refuses a layout with shorts
(``RCX-0577 74 faults of the layout``), so no GDS was written. The run
is deterministic and gave the same 92 faults when repeated.

4 Diagnosis
===========

The faults were V3 cuts placed on the first M3 track outside the bank's
east edge and M4 wires that ran from the pin stubs into the gaps between
the bank's own M4 supply pins. Neither taking the faulty nets up and
routing them again (three rounds, 99 faults left), nor routing with
off-track wires allowed or with vias kept inside the M4 pins, changed
the count. The other six banks have the same pins and routed clean, so
the cause is local to where that bank stands. Runs 003 to 005 looked for
it.

5 Figures
=========

The run's figures are given in the following table.

=========== ========== ========== ========== =========== ===== ============ ===========
Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC   Area (um2)   Instances
=========== ========== ========== ========== =========== ===== ============ ===========
route       +23.2      0          +10.6      0           92    16,681       not counted
=========== ========== ========== ========== =========== ===== ============ ===========

WNS and hold are those of the global route. Area is the flow's design
area (cells and macros). The instance count was not taken in this run.
