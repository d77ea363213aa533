.. =====================================================================
.. 011_floorplan_pin_order.rst : macro arrangement against the pin order
.. =====================================================================

==================================================
Run 011: macro arrangement against the pin order
==================================================

1 Cause
=======

The network engine's pin order puts the 97 base-call pins at the west end
of the north edge, from x = 7.8 um to 49.2 um, and the 347 posterior pins
east of them, to x = 199.1 um. Runs 001 to 010 had the three posterior
macros north-west, under the base-call pins, and the two traceback macros
north-east. Every base-call bit then ran from the traceback logic in the
north-east to its output flop in the west, and most score bits ran west
to the posterior macros.

Arrangement A is that of run 010. Arrangement B follows the pins: the two
traceback macros north-west (MY, pins east) under the base-call pins, and
the three posterior macros north-east (R0, pins west) under most of the
score pins. Both keep the outline of run 010 (206.9 x 148.9 um), the lane
groups, the ring on the west edge and the south pins.

2 Trials
========

Each trial ran synthesis, floorplan, placement, tree and global route
with the flow of commit 6dd8a45 (data slew limit of 160 ps and setup
repair of the placement) and with the floorplan of the arrangement named.
Round 1 had the floorplan of run 010. Round 2 added soft placement
blockages over the three gaps between the lane groups (section 3), and
round 3 lowered the placement density from 0.60 to 0.56 (section 4). The
figures are given in the following table: wire length and overflow from
the global-route log, setup WNS at the slow corner from the stage reports,
and the worst setup slack of the stream paths at global route. Overflow is
given as the edges over their adjusted capacity after the first full
route, and after the incremental routes of the repair.

===== ===== ======= ========== ========= ========== ========== ========== ==========
Trial Gaps  Density Wire (um)  Overflow  WNS place  WNS tree   WNS GR     Stream in
                                         (ps)       (ps)       (ps)       / out (ps)
===== ===== ======= ========== ========= ========== ========== ========== ==========
A1    no    0.60    534,805    6, 5      +54.0      +79.5      +65.4      +260.8 /
                                                                          +305.6
B1    no    0.60    504,878    21, 4     +77.8      +31.2      +23.4      +162.1 /
                                                                          +318.6
A2    yes   0.60    546,950    0, 0      +67.8      +41.7      +24.6      +250.0 /
                                                                          +307.0
B2    yes   0.60    519,034    2, 2      +91.3      +41.0      +32.1      +192.6 /
                                                                          +272.8
A3    yes   0.56    556,793    4, 2      +76.2      +69.8      +20.1      +179.5 /
                                                                          +310.2
B3    yes   0.56    511,417    0, 0      +71.8      +28.8      +19.6      +212.2 /
                                                                          +282.0
===== ===== ======= ========== ========= ========== ========== ========== ==========

Stream in is the worst of the inputs ``s_axis_*`` and ``m_axis_tready``,
stream out the worst of the outputs ``m_axis_*`` and ``s_axis_tready``.
Placement slack includes the 40 ps of estimated skew of the placement
repair. Setup after the tree and at global route followed the area that
those stages' repair gave back, which varied from trial to trial by more
than the arrangement did (runs 012 and later no longer give it back).

B used 5.6% less wire than A in round 1, 5.1% in round 2 and 8.1% in
round 3. Every stream path kept more than 160 ps of slack in both
arrangements. The base-call outputs, which are registered next to their
pins in both, kept 299 ps to 323 ps.

3 Overflow at the banks
=======================

The global-route usage of run 010 by layer is shown in
``011_route_usage_010.png`` (route guides per track and gcell). The
overflowed gcells lay on M6, in a band across the lane groups at the
height of the banks. The bank macros obstruct M1 to M4, so that over a
bank M6 is the one free east-west layer. The congestion report named the
nets of the cells that global placement had put into the 8 um gaps
between the lane groups, which reach their lane's channel only across a
bank::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (107.1600, 18.2400) - (107.7300, 18.8100) on Layer -

Soft placement blockages over the gaps, up to the bank tops, keep global
placement out of them, while the south pins' buffers can still be
legalized there. In round 2 no overflow was left at the banks in either
arrangement.

4 Overflow in the middle
========================

The two edges that B2 still overflowed lay in the sorter, at y = 102 um,
where the global router rated the tightest area at 101% of what detailed
routing can fill. The logic in the middle of the core was packed to the
target density of 0.60, while the channels beside the posterior macros
and the west of the core stayed sparse. At 0.56 global placement spread
it, B3 ended without overflow at any step, and its tightest area was 96%.
A3 still overflowed on four edges, at the west edge of the first traceback
macro (x = 161 um), where its pins face the channel. The usage of B3 is shown in ``011_route_usage_b3.png``.

5 Decision
==========

Arrangement B was kept, with the gap blockages and a density of 0.56
(commit 925e7f7). It used the least wire in every round and was the one
trial without overflow. The specification's floorplan table was brought
up to it.

6 Traceback rows facing each other
==================================

Rebuilt with the repair flow of run 012 (commit 80cfe3f), B3 overflowed
again, by one track on one edge::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (44.4600, 58.7100) - (45.0300, 59.2800) on Layer -

The gcell lies on the pin edge of the upper traceback row. Both rows had
their pins east, so that the nets of the lower row left its channel and
crossed the upper row on M6, through buffers such as ``rebuffer12971``
and ``rebuffer12972`` from x = 28.7 um to 46.5 um. Two floorplans were
placed and routed from the same netlist, as given in the following table.

============================== ========== ========= ========== ===================
Traceback rows                 Wire (um)  Overflow  WNS GR     Stream in / out
                                                    (ps)       (ps)
============================== ========== ========= ========== ===================
side by side, pins east (B3)   513,664    1, 1      +76.6      +249.3 / +286.7
side by side, channels 14 um   539,449    0, 0      +87.8      +216.9 / +265.1
facing, channel of 20 um       529,099    0, 0      +89.7      +202.5 / +272.0
============================== ========== ========= ========== ===================

The facing rows were kept (commit f60e008). The lower row stands in MY
with its pins east, the upper row in R0 with its pins west, and the
traceback logic lies in the 20 um channel between them, under the
base-call pins. Only the traceback logic's own connections to the rest of
the core now cross the upper row, and no gcell of M6 reached 90% of its
tracks.

7 Not run
=========

Each setting was placed once. The flow's seed reaches only the detailed
router, so no other draw of the same placement was made. Trial B3 at
eight threads gave the same global placement and wire length as at four,
so the thread count does not draw either. The figures after global route
were not taken further for the choice. A1, B1, A2, B2 and A3 were rebuilt
with the flow of commit 80cfe3f and taken through the ECO, and with B3 of
section 6 they gave the stage margins (flow results document, section
3.3).
