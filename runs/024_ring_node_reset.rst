.. =====================================================================
.. 024_ring_node_reset.rst : ring node across a core reset, new layout
.. =====================================================================

====================================================
Run 024: the ring node across a core reset, laid out
====================================================

1 Cause
=======

Two faults of release 1.5's ring node sat on the same path. A core read
sent while the core was in reset was accepted, and after the release
the core acknowledged it without performing it and loaded its read data
with 0. The ring took that as a completed read, so the reconfiguration
check of the integration notes, section 8, read EVENTS as 0x0000 after a
core reset and missed it, while DEPTH had returned to D_MAX. The same
stale acknowledge also reloaded the read data after a short core reset
while the ring could still capture the data of a read that it had
caught before the reset. In a simulation of the slice with resets of 8
to 10 cycles the reload came one ``clk`` cycle before the capture edge,
and READBACK took 0 where it should have held the value read.

2 Change
========

The RTL takes release 1.5's patch into ``rtl/`` and ``tb/`` and changes
the ring node in three ways (interface specification, sections 3.4 and
4.2, specification, section 8.2).

* The ring refuses a core register access (response 00) while STATUS.busy
  is 1 or its synchronized copy of ``core_ready`` is 0, so a core access
  is refused once the ring node sees ``core_ready`` low (interface
  specification, section 4.2).
* The core acknowledges no request before ``core_ready``, which rises
  129 edges after a core reset is released. An acknowledge that the
  ring caught before the reset is captured within three ring cycles, so
  the read data, which loads only in a cycle in which the core takes a
  request, holds still from the acknowledge to the capture at every
  legal reset length.
* A new register beside the read data, ``core_read_done_q``, holds
  whether the core performed the access. The ring loads READBACK and sets
  STATUS.readback_valid only for a performed read, so a read that a core
  reset cancelled leaves READBACK as it was and readback_valid at 0.

Synthesis at 1.0 ns gives 44,343 cells by sign-off's count, against
44,262 for release 1.5's patched RTL, and 8,244 registers against 8,243.
The minimum length of ``rst_n`` stays 8 ``clk`` cycles.

3 Checks of the change
======================

The checks of the change and their outcome on the mended RTL and on
release 1.5's ring node are given in the following table.

============================= ======================================= =======================================
Check                         Mended ring node                        Release 1.5's ring node
============================= ======================================= =======================================
testbench, ``reset_core``     pass at 1.0 and 1.25 ns: 1 check        47 errors at 1.25 ns and 54 at 1.0 ns:
run, reconfiguration and      refused, 22 cancelled and repeated, 24  every check completes with EVENTS 0000
refusal checks                caught reads complete, 9 refused        while DEPTH reads 72, caught reads lose
                              accesses without effect                 READBACK in 4 and 11 of 24 placements
``make ring-capture``         capture, readback, transfers and        capture 143 of 1,819 and 57 of 2,198
(1,320 and 1,128 placements)  refusal pass at both grades, smallest   edges, readback 616 and 481 reads,
                              distance 19.213 and 19.238 ns (two      refusal 59 of 59 and 694 of 694
                              ring periods)
ring node's proof (below)     prove and capture tasks pass, both      both tasks fail with a counterexample
                              covers reached
``make equiv-r14-hold``       slice at W = 32 against release 1.4,    not run
                              8,240 register bits paired, induction
                              3 of 3, both faults caught
============================= ======================================= =======================================

The ring node's proof is ``make equiv-bsd_ring_node_mend``. The twelve
testbench runs pass at both periods with the figures 51.88
and 65.96 cycles per timestep, as before. Accesses that the bench sends
right after a reset now wait for STATUS.core_ready, as firmware must.
The function run of sign-off at 800 MHz covered 99.876% of lines (808 of
809) and 98.498% of branches (328 of 333), and caught mutants 28 of 30
and 19 of 20, with the survivors 5, 21 and 95 of before. Four hand-made
changes that each undo one part of the mend were caught by the
``reset_core`` run at both periods, and each of the three lines of the
planted fault of ``make ring-capture`` alone fails that bench.

4 Layout
========

The layout is built from synthesis by the flow of release 1.4, with no
setting changed. Its setup and hold at each stage, from the stage
reports at 1.0 ns, are given in the following table beside release 1.4's
layout, built again by release 1.5's commit in the same session.

============ =================== ===================
Stage        Run 024, setup/hold Release 1.4
============ =================== ===================
place        +53.4 / -13.5 ps    +51.2 / -15.7 ps
cts          +57.0 / +10.1 ps    +48.6 / +10.0 ps
grt          +50.1 / +9.9 ps     +49.5 / +10.2 ps
final        +66.3 / +4.5 ps     +59.7 / +10.0 ps
eco          +66.3 / +9.0 ps     +59.7 / +10.0 ps
============ =================== ===================

Global routing ended without overflow (20.2% of the tracks used, M4 the
fullest at 29.7%), and detailed routing without violation. Hold repair
added 1,461 buffers where release 1.4's layout took 2,231, so the layout
has 55,459 cells and macros against 56,066. The picture of the final
layout by unit is ``024_final_units.png``.

.. image:: 024_final_units.png
   :width: 600

5 Sign-off
==========

``make signoff`` ran the whole sign-off of both grades with
``--record`` in this tree on 2026-12-27, and the own checks after each.
Both gave ``SIGNOFF PASS`` with 29 checks passed (frozen, antenna,
rebuilt, levels and record not applicable), faults included. The main
figures of both grades are given in the following table beside release
1.5's (release 1.5's record, section 3).

=================================== ================================ ================================
Figure                              1 GHz grade, 1.5 in brackets     800 MHz grade, 1.5 in brackets
=================================== ================================ ================================
setup WNS, func, SS / TT / FF       +79.2 / +204.4 / +235.7 ps       +329.2 / +454.4 / +485.7 ps
                                    (+76.6 / +193.8 / +233.7)        (+326.6 / +443.8 / +483.7)
hold WNS, func, SS / TT / FF        +27.4 / +16.8 / +8.6 ps          the same
                                    (+24.6 / +14.9 / +9.8)
setup WNS, shift, SS                +4,854.7 ps (+4,857.4)           the same
cell power at the workload, TT      16.827 mW of 17.69 (16.649)      13.512 mW of 14.156 (13.370)
clock, flops, combinational         3.838, 6.222, 6.768 mW           3.076, 4.993, 5.443 mW
                                    (3.641, 6.149, 6.860)            (2.918, 4.935, 5.517)
static drop, worst rail             2.72% (2.72%)                    2.19% (2.19%)
clock-pin slew, port skew (SS)      36.8 ps, 14.8 ps (38.1, 15.0)    the same
cells and macros without fill,      55,459 (56,066)                  the same
decap and tap
registers                           8,244 (8,243)                    the same
crossings found by sign-off         236 (219)                        the same
wire length, vias                   426,849 um, 623,790              the same
                                    (420,916 um, 618,679)
coverage                            99.88% lines, 98.50% branches    the same
mutants caught                      28 of 30, 19 of 20               the same
=================================== ================================ ================================

A clean clone of commit ce3c12c ran its own ``make signoff`` from
synthesis, without ``--record``. Both grades gave ``SIGNOFF PASS`` with
30 checks passed, record included against the rows of this run, and all
99 figures of each report equal those of this tree's runs.

The worst paths of both grades, from ``make layout-paths`` on the same
parasitics, are these lines of ``build/flow/layout_paths/1g/excerpt.txt``::

    mode   corner spef         clk    setup     hold  worst setup endpoint / worst hold endpoint
    func   SS     SS.spef   1000.0    +79.1    +27.4  u_merge.g_lane[3].u_lane.write_score[2]$_DFF_P_/D / u_sorter.g_group_slot[3].slot_entry[15]$_DFF_P_/SI
    func   TT     TT.spef   1000.0   +183.1    +16.7  m_axis_tuser[16] / u_sorter.g_group_slot[3].slot_entry[15]$_DFF_P_/SI
    func   FF     FF.spef   1000.0   +218.7     +8.6  s_axis_tready / u_sorter.g_list_block[4].block_entry[203]$_DFF_P_/SI

At TT and FF the path report's worst setup endpoints are output ports,
and its slack there, +183.1 and +218.7 ps, lies 21.3 and 17.0 ps below
sign-off's +204.4 and +235.7 ps. Release 1.4's record shows the same kind
of difference in the other direction, and its source was not traced.

The views check of both grades passed 46 items. The worst port slacks of
the timing models at 1 GHz are +162.6 ps setup at ``s_axis_tvalid`` and
+3.6 ps hold at ``s_axis_tdata[13]`` on the posterior stream (release
1.5: +124.1 and +15.2 ps), +107.2 and +32.8 ps on the base-call stream
(+84.5 and +29.7 ps), and +4,862 ps in and +5,276 ps out on the ring
ports. The hold room at the posterior stream's inputs is the smallest
of the block's ports and was not examined further.

The own checks passed on the layout: floorplan 33, targets 14 at both
grades, scan 10 and scan bench 2, four-state 6 x 8 on the RTL and on the
placed netlist, spares 10 with 4 not applicable (no spare is in use),
clock gates 3, stage margins 12, views 46 at both grades, and the unit
benches (row gate, ingress ready, sorter merge, lane saturation, ring
capture) at both periods. RC correlation stays open: four of the 1,000
worst setup paths, all output ports at the north edge driven from the
traceback's flops, lie at +5.54% to +8.68%, and all 924 paths between
registers within -0.44% to +4.06% (``signoff/pending``). The cell power
rose by 0.18 and 0.14 mW against release 1.5, most of it in the clock
tree of this new build, which was not examined further. Global
placement, the tree and hold repair are not repeatable across a change
of netlist, and this build took 770 fewer hold buffers.

6 Release 1.5
=============

Release 1.5 is now built from commit 9d784dc by ``make release-1.5``.
``RELEASE_SCOPE=views make release-1.5`` laid that commit's tree under
``build/releases``, rebuilt release 1.4's layout, held its views to
release 1.4's record, laid the change and wrote its views, and
``scripts/release_views.py`` then found all 16 views, the manifest
apart, equal to the hashes of ``runs/release_1.5.rst`` (17 items passed).
The sign-off runs of that target were not made in this tree. A clean
clone of the same commit signed release 1.5 off at 800 MHz with
``--record``, with the cell-power goal that the 800 MHz limits now hold
(``runs/release_1.5.rst``, section 2.1).

7 Not run or open
=================

The following were not run or stay open.

* No release run (``--release``) was made, and the layout is no release.
* The testbench's reconfiguration checks run in sign-off's bench at
  W = 32 only, inside the ``reset_core`` run, since sign-off takes at
  most twelve bench runs. ``make widths`` runs them alone
  (``+test=reconfigure``) at W = 24, 36 and 40. They passed there at
  1.0 ns, and by hand at 1.25 ns, and failed on release 1.5's ring node
  at W = 24 and 40 at both periods with 21 errors each (the first: the
  check 20 cycles into a reset accepted, then completed with EVENTS 0000
  while DEPTH read D_MAX). ``make widths-reconfigure-fault`` holds the
  catch at W = 40.
* ``make ring-capture`` is an RTL bench with ideal clocks and a modelled
  ``core_ready``, and the ring node's proof assumes that ``core_ready``
  stays low for two ring edges after a core reset ends. Neither models
  metastability. The README lists their limits.
* The proof against release 1.4 catches its swapped-bits fault only as
  an inconclusive result of the equivalence checker.
* RC correlation stays open, with four north-edge output paths of this
  layout outside 5% (``signoff/pending``).
* ``.ci/run`` passed on clean clones of 661f1bd (27.5 minutes), ce3c12c
  (25.0) and d079bdd (22.9, the machine otherwise idle), against an aim
  of 20 minutes.
* ``make releases`` was not run whole. Of its targets only ``make
  release-1.5`` with ``RELEASE_SCOPE=views`` was run (section 6).

8 Views
=======

The views were built in this tree and again in a clean clone of commit
ce3c12c by its own ``make signoff``. Every view but the manifest was
byte for byte the same in both. The LEF equals that of releases 1.2 to
1.5. The SHA-256 of each view is given below.

::

    45bc21328df6ae90a00f0a4fbe97f8d91c16d42a23fd12c33da418a0de35cf75  bsd_slice.gds
    b07ee3f64ed6a947607bd9ef2d8f41bf7ca1a52fe08a157b14b0815df564137d  bsd_slice.lef
    21de6d2fc431937012be5d0417b42ea77ec4de560a1bd832c24e4b4f28de85c7  bsd_slice.v
    b191fa670d4fc1d20d72ae64077b5562f2815ec93595c296254e6e0ff8d8b0b1  bsd_slice.def
    9217b846ba6f91059ce963416127b7b739e03aa2bbc893861ae2779977c84b61  bsd_slice.odb
    90b779595069fc7b40891670743a58eaddea127e3ba339ade283309b992cf009  bsd_slice_slow.lib
    86b7348dfec5c2e8c167c40fba79e469a8ddfe875f9295f676645e6ee967121d  bsd_slice_fast.lib
    4af396e71b17fbfac03d970d2a93237e27e1baa4edb8d51a25a4f67db6cb2183  bsd_slice_shift_slow.lib
    b63837400e613c684648e73fdae46884a1ace6e75e84e5e73b657e692b9b1c9d  bsd_slice_shift_fast.lib
    79a62b53307f8839f96095982df9f009700af5324346a934425b090cb42db397  bsd_slice_func.sdc
    8daa977624b0fcc913e463a64abaafb9b381866e2245123c2293366ce93e1e25  bsd_slice_func_800.sdc
    9f423576c8386884b3c1b21f5e0ae885f09f9f4dcd9e602d5bfbe47edd6ab65a  bsd_slice_shift.sdc
    23a60219083eb718c40726a0a14922319c2215f578dde8646ec1bf86dc4c3275  bsd_slice_SS.spef
    23a60219083eb718c40726a0a14922319c2215f578dde8646ec1bf86dc4c3275  bsd_slice_TT.spef
    23a60219083eb718c40726a0a14922319c2215f578dde8646ec1bf86dc4c3275  bsd_slice_FF.spef
    f49b59ad21fd4c931cbb4337a60c5b27d801cd833770e7dd5db1758cde4eee58  bsd_slice_scan.txt
