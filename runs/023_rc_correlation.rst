.. =====================================================================
.. 023_rc_correlation.rst : estimate against extraction on port paths
.. =====================================================================

==========================================================
Run 023: RC correlation of release 1.4's three port paths
==========================================================

1 Purpose and inputs
====================

The correlation check of the fitted table left three of the 1,000 worst
setup paths of release 1.4's layout outside 5%, all estimated slower than
extracted. This record finds the stages that carry the difference, and
tries a changed table fit for the next base-layer revision.

The layout is release 1.4's base stage (``6_final.odb``, sha256
6c3fea77916ab06a), copied from release 1.4's build and timed in a build
folder of its own with ``make check-rc-correlation``. The paths were also
timed stage by stage in two further sessions with the check's own set-up
(``report_checks -fields {slew cap input_pins nets fanout} -digits 2``
and ``report_net`` on every net of the path), once on extraction and once
on the global-route estimate. The trial layout of section 4 was built by
``make final`` from release 1.4's netlist with the refitted table, in a
separate build folder (sha256 5fadd5fb2ac4eeca, 4 minutes 41 seconds from
the floorplan at 8 threads).

2 Cause
=======

Both sessions read the same ``6_final.sdc``, so the port paths see the
same driving cell (``BUFx4_ASAP7_75t_L``), the same 10 fF load and the
same 500 ps and 625 ps port delays. Every net of the three paths is
annotated in both sessions, the port nets included, and both report the
same 559 unannotated drivers, none of them on these paths. The delay of
an input path starts after the port's driving cell in both sessions. The
set-up of the check is therefore not the cause.

The difference sits in the stages that drive long nets near the north
edge of the core, where the stream pins and the port logic are placed.
The stages are given in the following table, in ps at the slow corner,
with the wire capacitance of the driven net in fF.

==================== ============================= ========= ========= ====== ==========
Path                 Stage (driven net)            Extracted Estimated Change Wire C, fF
==================== ============================= ========= ========= ====== ==========
``s_axis_tvalid``    ``rebuffer10663`` (M6, 58 um) 14.97     16.67     +1.70  7.78, 9.22
``s_axis_tvalid``    ``_048700_`` (M6, M7, 55 um)  58.05     64.79     +6.74  6.34, 7.46
``s_axis_tvalid``    port net, through slew        19.80     20.38     +0.58  1.94, 2.82
``s_axis_tvalid``    other stages and wires                            +0.44
``s_axis_tvalid``    path                          131.06    140.52    +9.46
``m_axis_tuser[22]`` flop QN (M4, 30 um)           83.81     91.30     +7.49  3.02, 5.07
``m_axis_tuser[22]`` its wire                      1.15      2.21      +1.06
``m_axis_tuser[22]`` port buffer and port net      49.92     50.72     +0.80  0.29, 0.44
``m_axis_tuser[22]`` other stages                                      +0.99
``m_axis_tuser[22]`` path                          150.53    160.86    +10.33
``m_axis_tuser[4]``  flop QN (M6, 30 um)           87.10     91.50     +4.40  3.87, 5.19
``m_axis_tuser[4]``  its wire                      1.46      1.98      +0.52
``m_axis_tuser[4]``  port buffer and port net      52.18     54.71     +2.53  0.87, 1.47
``m_axis_tuser[4]``  other stages                                      +0.85
``m_axis_tuser[4]``  path                          156.59    164.91    +8.32
==================== ============================= ========= ========= ====== ==========

The QN net of ``m_axis_tuser[22]`` runs 22 um on M4 at y = 147.0 um, in
the strip between the top row and the die edge, where no cell and few
wires lie beside it. Extraction gives the net 0.10 fF/um over its
length, against the table's 0.177 for M4. The estimate also puts this
net on M2, where the router took M4, and its wire delay rises from 1.15
to 2.21 ps. The sign-off extraction of the same layout (OpenRCX) gives
these three paths 133.8, 149.7 and 157.7 ps, within 2.1% of the check's
extraction, so the extracted side is sound.

The same bias holds over the whole layout. The global-route capacitance
against the extracted capacitance of the signal nets above 1 fF is given
in the following table as medians, grouped by the top edge of each net's
pins, with the port nets apart.

=========================== ====== ============== ====================
Nets (top edge of the pins) Count  Estimate       Table on routed wire
=========================== ====== ============== ====================
y from 30 to 120 um         11,830 +2.1 to +2.4%  -1.5 to -2.5%
y from 130 to 146.9 um      1,563  +7.1 to +11.1% +7.5 to +18.6%
port nets, north edge       290    +16.8%         +21.1%
all                         16,380 +3.0%          +0.1%
=========================== ====== ============== ====================

The error is not new, but it now weighs more. In release 1.3's layout,
by its correlation files, the same input path ran through two hold
buffers, took 217.0 ps and came out at +4.32%, and the 1,000 worst
paths held only 3 output paths, from -1.00% to +0.10%. In release 1.4's
layout the input path has no hold buffer and takes 131.1 ps, and the
1,000 worst paths reach a slack of 148.0 ps instead of 123.9 ps, so they
take in 83 output paths of the traceback.

The table has one capacitance per layer, fitted over the whole block,
where the dense middle of the core weighs most. It can't follow the
sparser surroundings at the north edge. A path between registers crosses
many nets and averages the error out, while a port path of 130 to 180 ps
takes most of its delay from one or two such nets. The fit was also made
on the routed lengths, while the estimate prices the global routes, which
carry 4.4% more capacitance with the same values.

3 Changes
=========

The fit now takes its lengths and cuts from the global-route estimate
itself (``flow/rc/extract_routed.tcl``, ``flow/rc/fit_rc.py``,
``make rc-fit``). The estimate is run once for each layer and each cut
layer with one unit there and zero elsewhere, so that each net's
capacitance reads as its global-route length on that layer and its
resistance as its cuts. Resistance is fitted to the lengths read from
the resistance of the same estimate, because the pin ends of a global
route carry resistance and no capacitance.

The extraction of the fit and of the check's extracted session took its
via resistance from the table in force, which loading had set from the
flow's table. Both now set the kit's values first, which sign-off also
extracts with, so that the extracted side never follows a table under
test. On release 1.4's layout this moved the spread by 0.01%.

The refitted table is not committed. The table is a layout input (the
floorplan stamp holds it), and ``make rc-fit`` writes it only when run by
hand. The script changes alone leave every input of release 1.4's layout
as it is. The table is to be refitted with ``make rc-fit`` on the first
layout of the next base-layer revision and committed with that
revision, with the flow results document (sections 1.1 and 1.2) written
again for it.

4 Results
=========

The check's figures before and after the changes are given in the
following table, in percent of extracted delay. The via column tells
where the extraction took its via resistance.

====================== ============ ===== ============== ======= ====== ===== ===================
Layout                 Table        Via R All 1,000      Outside Median Sigma Between registers
====================== ============ ===== ============== ======= ====== ===== ===================
6c3fea77916ab06a (1.4) committed    table -2.39 to +7.21 3       +1.25  1.00  884, -1.25 to +3.74
6c3fea77916ab06a (1.4) committed    kit   -2.40 to +7.20 3       +1.24  1.00  884, -1.26 to +3.73
6c3fea77916ab06a (1.4) global route table -2.79 to +6.57 2       +0.70  1.00  884, -1.66 to +3.31
5fadd5fb2ac4eeca       global route kit   -0.48 to +6.87 6       +1.10  0.78  868, -0.48 to +2.53
====================== ============ ===== ============== ======= ====== ===== ===================

The third row is in-sample, because that table was fitted on the same
layout. The fitted values are given in the following table beside the
committed ones.

===== ============= ============= ============= =============
Layer C (fF/um)     C (fF/um)     R (ohm/um)    R (ohm/um)
      committed     global route  committed     global route
===== ============= ============= ============= =============
M2    0.191         0.189         29.7          27.7
M3    0.177         0.163         31.3          28.9
M4    0.177         0.173         18.0          18.2
M5    0.160         0.155         19.0          17.6
M6    0.160         0.156         11.9          13.8
M7    0.158         0.146         12.5          15.2
===== ============= ============= ============= =============

The global-route fit removes the capacitance bias (0.04% over all fitted
nets, against 4.4%) and narrows the paths between registers, but the
trial layout still has six port paths at the north edge outside 5%::

    +6.87     152.4     162.8  u_traceback.m_axis_tuser[23]$_DFFE_PP_/QN -> m_axis_tuser[23]
    +6.80     161.3     172.3  s_axis_tvalid -> u_ingress.capture_gate.u_icg/ENA
    +6.51     266.8     284.2  s_axis_tvalid -> u_ingress.full_q$_DFF_P_/D
    +5.77     173.9     183.9  u_traceback.m_axis_tuser[19]$_DFFE_PP_/QN -> m_axis_tuser[19]
    +5.63     155.5     164.2  u_traceback.m_axis_tuser[1]$_DFFE_PP_/QN -> m_axis_tuser[1]
    +5.45     161.7     170.5  u_traceback.m_axis_tuser[8]$_DFFE_PP_/QN -> m_axis_tuser[8]
    FAIL  rc_correlation_delay         6 of 1000 paths outside +-5 %, spread -0.48 .. +6.87 %

Their long nets run on M4 and M6 along the north edge, priced 21% to
55% above extraction, as in release 1.4's layout. The trial therefore
does not meet the limit, and the row ``rc_correlation_delay`` stays open
for release 1.4's layers and for the refitted table.

The planted faults of ``make check-rc-faults`` were run again on release
1.4's layout with the changed extracted session, and each was caught::

    PASS  fault_rc_table_scaled        caught: rc_correlation_register_delay 273 of 884 paths between registers outside +-5 %, spread +1.24 .. +7.61 %
    PASS  fault_stage_margin_zero      caught: stage_margins_grt_hold_bound stage slack over final, margin 0 ps; final: +5.27 ps at most over 921 matched endpoints
    PASS  fault_final_endpoint_fails   caught: stage_margins_grt_setup      margin 20 ps; final: 1 fail, 1000 listed at or above the margin

5 Not done or not checked
=========================

* No correction that meets the limit on the north-edge port paths was
  found. A value per layer can't hold both the middle of the core and the
  north edge. The router's own estimate from the extraction rules was
  tried once on release 1.4's layout, and it still priced the QN net of
  ``m_axis_tuser[22]`` at 4.44 fF against 3.02 fF. A layout that places
  the port registers beside their pins was not tried.
* A fit that lowers M4 and M6 until the port paths pass was not taken,
  because it would make the estimate of the middle of the core, and with
  it the flow's repairs, optimistic.
* The refitted table of the trial was fitted before the extraction took
  the kit's via values. The final scripts give the same capacitances and
  resistances within 1.1%, and the trial was not rebuilt with them.
* Over all nets above 1 fF the sign-off extraction gives 7% less total
  capacitance than the router's extraction that the check and the fit
  use, while the three paths agree within 2.1%. The cause was not looked
  into.
* The trial was built from the floorplan on, from release 1.4's netlist,
  and was taken no further than the final stage and the check. Its
  sign-off, stage margins and ECO were not run.
