.. =====================================================================
.. 003_macro_track_phase.rst : macros moved against the M3 tracks
.. =====================================================================

======================================
Run 003: macros moved on the M3 tracks
======================================

1 Purpose
=========

The banks' signal pins are 24 nm M4 stubs on one edge, entered by V3
cuts on M3 tracks of 36 nm pitch. In run 002 the two faulty banks had
their pin edge 7 nm (lane 3) and 31 nm (lane 0) past an M3 track, while
clean banks sat at other distances. This run tested whether that
distance decides the route, by moving macros by less than one pitch.

2 Runs
======

Two placements were routed, each from the floorplan onwards. The
results are given in the following table.

===== =============================================== ========== ===================================
Try   Macros moved                                     Faults     Where
===== =============================================== ========== ===================================
a     all 13, pin edge 17 nm (MY) or 19 nm (R0)        851        set A banks of lanes 0 and 1
      inside the last M3 track
b     the 8 banks, set A edge 3 nm past a track,       386        both banks of lane 0
      set B edge 19 nm
===== =============================================== ========== ===================================

In try b, lane 0's banks failed although lanes 1 to 3 stood at exactly
the same track distances and routed clean. Most faults were
``Lef58EolKeepOut`` and spacing between a signal wire and a bank supply
pin on M4::

    violation type: Lef58EolKeepOut
        srcs: net:_008915_ net:VDD
        bbox = (50.5480, 2.6400) - (50.5690, 2.6400) on Layer M4

3 Diagnosis
===========

The distance to the M3 track alone does not decide the route. Moving
the set B banks, which all routed clean in run 002, spoiled lane 0 in
try b. The global route showed no congestion near lane 0 (11 gcell
edges over their adjusted capacity in the whole die, none there). Both
tries were dropped and the floorplan went back to run 002's positions.

4 Figures
=========

The figures of both tries are given in the following table. Neither
reached extraction, so timing is not given.

===== =========== ========== ========== ========== =========== ===== ============ ===========
Try   Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC   Area (um2)   Instances
===== =========== ========== ========== ========== =========== ===== ============ ===========
a     route       not run    not run    not run    0           851   16,724       not counted
b     route       not run    not run    not run    0           386   not read     not counted
===== =========== ========== ========== ========== =========== ===== ============ ===========
