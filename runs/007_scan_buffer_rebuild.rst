.. =====================================================================
.. 007_scan_buffer_rebuild.rst : rebuild with the scan port buffer fix
.. =====================================================================

===========================================
Run 007: rebuild with the scan buffer fix
===========================================

1 Purpose
=========

This run rebuilt the slice with the corrected scan port buffers of run
006, to close ``structure`` in a third sign-off run. The traceback RTL
had changed in the checkout meanwhile, so synthesis ran again and gave
41,643 cells (42,032 before), and the floorplan sized a slightly
different core.

2 Failure
=========

Detailed routing did not close, and the final report stopped at
extraction, so no sign-off run was made::

    Violations left: 293 Metal Spacing on M4, 148 Lef58SpacingEndOfLine on M4, 77 Lef58EolKeepOut on M4,
      52 Corner Spacing on M4, 47 Short on M4, 10 Lef58EolKeepOut on M5, 5 Lef58SpacingEndOfLine on M5,
      3 Cut Spacing on V4.
      27 at ( 75.04 15.94 ) - ( 75.11 17.26 ): pins or wires hemmed in by obstructions or supply wires
    [WARNING DRT-9910] 636 violations are left after 5 rounds; this layout does not close.
    [ERROR RCX-0577] 47 faults of the layout; no parasitics are kept.

Of the 636 faults, 458 lie at the pin edge of lane 1's set A bank and 175
at lane 2's set A bank. Both banks stood 3 nm inside an M3 track, as in
runs 005 and 006, which routed clean.

3 Diagnosis
===========

The faults are the same kind as in runs 002 to 004: signal wires on M4
that run from a pin stub into the macro, past the end of the bank's M4
supply pins, 35 to 48 nm inside its edge. The distance of the pin edge
from the M3 tracks does not decide them, since it was the same here as
in the clean runs. The set A alignment of run 005 is therefore not a
fix, only a placement that happened to route. The cause is still open.
The next step is to read one faulty pin's access in the router's own
report and to try the router's pin-access and via-in-pin settings on
this placement, before any change of floorplan.

4 Figures
=========

The run's figures are given in the following table.

=========== ========== ========== ========== =========== ===== ============ ===========
Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC   Area (um2)   Instances
=========== ========== ========== ========== =========== ===== ============ ===========
route       not read   not read   not read   not read    636   not read     not counted
=========== ========== ========== ========== =========== ===== ============ ===========

The routed database of run 006, with its ECO, stays in the flow variant
``eco`` of the build folder and is the best layout so far.
