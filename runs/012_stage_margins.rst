.. =====================================================================
.. 012_stage_margins.rst : repairs that keep placement and new margins
.. =====================================================================

===================================================
Run 012: repairs that keep placement, stage margins
===================================================

1 Cause
=======

Run 010 needed a placement setup margin of 200 ps. Its worst case was the
path into ``u_sorter.list_entry[1546]``, read at each stage with its
cells, wire and clock::

    place   arrival  951.9 ps  ideal clocks                 slack +239.7 ps
    cts     arrival 1346.3 ps  launch 229.4, capture 190.1  slack  +41.1 ps

The data path grew by 165 ps between placement and the tree, and the
capture clock behind the sorter's clock gate came 39 ps early. The tree
stage's repair had resized 16,102 cells, 13,100 of them to a slower
threshold voltage and 840 to a smaller size::

    [INFO RSZ-0051] Resized 16102 instances: 2162 up, 0 up match, 840 down, 13100 VT
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack
                    and area, whichever ends fail: most of these are on paths that met.

The repair gave the spare slack of every met path back for area. The
placement stage was timed before any setup repair and on ideal clocks, so
it could not foresee either loss.

2 Fix
=====

Placement is now repaired for setup after it is sized, with the tree's
skew limit of 40 ps added to the setup uncertainty, and judged there
(commit 6dd8a45). Trial B3 of run 011 still lost 109 ps on the write
registers of the merge lanes between placement and the tree, again where
the tree's repair gave slack back. The repairs after the tree and after
global routing now keep the buffers and sizes that placement chose and
mend only what fails (commit 80cfe3f). The global-route repair is the
project's own hook for that reason.

The effect on trial B3 is given in the following table (stage reports,
setup at the slow corner in ``func``, final on the flow's own extraction).

=============================== ============ ============ ============ ============
Flow                            Place (ps)   Tree (ps)    GR (ps)      Final (ps)
=============================== ============ ============ ============ ============
repairs give slack back         +71.8        +28.8        +19.6        +36.9
repairs keep placement          +71.8        +84.1        +76.6        +92.1
=============================== ============ ============ ============ ============

The largest optimism of placement setup over final fell from +104.3 ps to
-11.0 ps, so that placement was pessimistic on every matched endpoint.

3 Margins
=========

Five trials of run 011 (A1, B1, A2, B2 and A3) were rebuilt with the flow
of commit 80cfe3f through the ECO, and with B3 of the side-by-side
traceback rows they gave the margins by the written rule (flow results
document, section 3.3): placement 35 ps setup and 20 ps hold, tree 15 and
15, global route 10 and 15 (commit 7d55435). None of these layouts is the
final one. Their figures after the ECO, from the flow's own extraction,
are given in the following table.

===== ============ ============ ============= ======= ==================
Trial Setup (ps)   Hold (ps)    Overflow GR   DRC     Place optimism (ps)
===== ============ ============ ============= ======= ==================
A1    +78.2        +10.4        1 edge        0       +6.1
B1    +109.7       +11.1        8 edges       0       -12.1
A2    +91.9        +9.4         0             0       -7.0
B2    +126.8       +9.2         2 edges       0       -11.0
A3    +81.5        +9.7         1 edge        0       +25.6
===== ============ ============ ============= ======= ==================

4 Not run
=========

The trials were not given to the sign-off command, and the correlation of
section 2 of the flow results document was checked on the final layout
alone. The shift mode and the typical corner are outside the stage
tables.
