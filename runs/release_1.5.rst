.. =====================================================================
.. release_1.5.rst : release run of bsd_slice 1.5
.. =====================================================================

=====================
bsd_slice release 1.5
=====================

1 Commit and build
==================

Release 1.5 is commit a67f12a, with the layout of run 022: release 1.4's
layout (run 020) with the metal-only change of EVENTS.queue_full_seen,
serving the 1 GHz and the 800 MHz grades. It was built in a clean clone
of this repository by its own ``make signoff SIGNOFF_ARGS=--release``,
which built release 1.4's layout from synthesis on, held its views to
``runs/release_1.4.rst`` (16 of 16), laid the change on a copy, and
signed it off at both grades with ``--release``. The layout and views
were built in that clone at commit dbde3b8, and the clone was then
brought to a67f12a, which changed ``runs/signoff.csv`` alone, so that
make rebuilt nothing before the sign-off runs. Both runs and the own
checks passed, but the last step of that ``make signoff``, the change's
pins timed on the base layout, stopped because it read release 1.4's
own sign-off parasitics, which ``make signoff`` no longer makes. Commit
344f10c takes them from release 1.4's views, and ``make metal-eco-paths
metal-eco-scan metal-eco-nets`` then passed in the same clone, with the
same figures as in this tree. The figures of both
grades were recorded (``--record``) by earlier runs on the same layout
in this tree, the 1 GHz grade's without the design-rule deck and the
faults.

2 Verdicts
==========

The verdicts of the release are given in the following table.

=============================== ====================================================
Step                            Verdict
=============================== ====================================================
release run of the 1 GHz        ``SIGNOFF PASS``, 31 checks passed, antenna,
grade (``--release``)           levels and rebuilt not applicable, frozen 7 of 7,
                                faults 23 of 23, record 20 of 20, goals 9 of 9
                                with the cell power 16.649 mW of 17.69 and no cell
                                added, removed, moved or resized
release run of the 800 MHz      ``SIGNOFF PASS``, 31 checks passed, antenna,
grade (``--release``)           levels and rebuilt not applicable, frozen 7 of 7,
                                faults 23 of 23, record 19 of 19, goals 8 of 8,
                                without the cell-power goal (section 2.1)
run of the 800 MHz grade        ``SIGNOFF PASS``, 30 checks passed, antenna,
with the cell-power goal        levels, rebuilt and record not applicable, faults
(``--record``, clean clone of   23 of 23, goals 9 of 9 with the cell power 13.370
9d784dc)                        mW of 14.156 and no cell added, removed, moved or
                                resized
own checks at 1 GHz, changed    floorplan 33, targets 14, scan 10 and scan bench
layout                          2, four-state 6 x 8 on the patched RTL and its
                                synthesis, spares 14 with 5 faults, clock gates
                                3, row gate 5, ingress ready, sorter merge and
                                lane saturation at both periods, stage margins 12,
                                views 46: ``CHECK PASS``; RC correlation ``CHECK
                                OPEN`` (the item over all paths pending, the paths
                                between registers passing)
own checks at 800 MHz           targets 14, views 46: ``CHECK PASS``
``make equiv-r15-hold``         ``CHECK PASS``, 6 items at W = 32 and the
                                induction 3 of 3; both planted faults caught
``.ci/run``                     passed in clean clones of 34a2f33 in 32.4
                                minutes, beside a whole sign-off run, and of
                                4d7a484 in 27.3 minutes, beside another
views over three builds         every view but the manifest the same in this
                                tree, in a second build folder and in the clean
                                clone
``make releases``               views of releases 1.0 to 1.4 rebuilt from their
                                commits, all equal to their records; of the
                                sign-off runs only release 1.4's 1 GHz run was
                                made (section 5)
=============================== ====================================================

2.1 Cell power at 800 MHz
-------------------------

The release run of the 800 MHz grade judged no cell-power goal. Its
configuration took the 800 MHz limits, the shared settings, the faults
and release 1.5's own file, and none of them held the goal, which stood
only in the mainline and trial configurations. The 800 MHz limits now
hold it. A clean clone of commit 9d784dc, which holds those limits and
release 1.5's change, built release 1.4's layout, held its views to
release 1.4's record, laid the change and signed it off under
``signoff/bsd_slice_r15.toml`` with ``--record`` on 2026-12-27. It gave
``SIGNOFF PASS`` with goals 9 of 9, and cell power 13.370 mW against
14.156 (clock 2.918, flops 4.935, combinational 5.517 mW). Every other
figure of that run equals the release run's, and the own checks at 800
MHz (targets 14, views 46) and the base views' comparison (16 of 16)
passed again. The 800 MHz figure of the following table is that run's.

3 Figures
=========

The main figures of both grades are given in the following table beside
release 1.4's, which are the same where only one is given. Figures that
rest on the macros' typical-only views and their estimated power are
estimates.

=================================== =============================== ===============================
Figure                              1 GHz grade                     800 MHz grade
=================================== =============================== ===============================
setup WNS, func, SS / TT / FF       +76.6 / +193.8 / +233.7 ps      +326.6 / +443.8 / +483.7 ps
                                    (1.4: FF +234.1)                (1.4: FF +484.1)
hold WNS, func, SS / TT / FF        +24.6 / +14.9 / +9.8 ps         +24.6 / +14.9 / +9.8 ps
clock-pin slew, port skew (SS)      38.1 ps, 15.0 ps                the same
static drop, worst rail             2.72% (estimate)                2.19% (estimate)
cell power at the workload, TT      16.649 mW, goal 17.69 mW        13.370 mW, goal 14.156 mW (2.1)
clock, flops, combinational         3.641, 6.149, 6.860 mW          2.918, 4.935, 5.517 mW
leakage                             1.755 mW                        the same
cells without fill, decap and tap   56,066 with 460 spares, 16 in   the same
                                    use
registers                           8,243 (8,240)                   the same
crossings found by sign-off         219 (215)                       the same
nets rerouted                       40                              the same
wire length, vias                   420,916 um, 618,679 (420,813,   the same
                                    618,572)
die                                 206.946 x 148.903 um            the same
RC estimate against extraction      -1.25% to +3.74% between        the same
                                    registers, port paths to +7.21%
cycles per timestep, W = 32         51.88, 65.96 forced at D_MAX    the same
mutants caught                      28 of 30, 19 of 20              28 of 30, 19 of 20
coverage                            99.88% lines, 98.50% branches   the same
                                    (1.4: 98.48%)
=================================== =============================== ===============================

4 Views
=======

The views were built in this tree, in a second build folder from
synthesis on (``FLOW_BUILD`` and ``METAL_ECO_BUILD`` given on the command
line), and in the clean clone of section 1. Every view but the manifest
was byte for byte the same in all three. The LEF equals release 1.4's and
release 1.2's. The SHA-256 of each view is given below.

::

    474efee82c89e9f535b19b6688c0ac7a7380d7c75db9e0e90cba74a61f024685  bsd_slice.gds
    b07ee3f64ed6a947607bd9ef2d8f41bf7ca1a52fe08a157b14b0815df564137d  bsd_slice.lef
    41a6ca40b8065538692dfa0057f1dfba5724b9015defbf85688864806752708c  bsd_slice.v
    05f74e1f28672b2a6b61f74d979adfaabe691eef4ee7c37808c9c327174861bc  bsd_slice.def
    eecd2f9d42627e9706a705d060b7603df1191b50be35c6599cc126006b3f9e53  bsd_slice.odb
    4928b835bb6d44f54fa9c05a434e890c7da979d7939a29f9c7ca76eef66ce1e1  bsd_slice_slow.lib
    a52fc930ac48aed9f71fe32c57957cb9caa49b418e5718a7f9f19fbf053739a2  bsd_slice_fast.lib
    7cdc9be6ebf346738b84dab1b02fd2a2210224bace28c5be27c26cbeee5c8293  bsd_slice_shift_slow.lib
    1190a2fa844a20dc53ebd750df1e3d8c794e6adf684b48c58759db9f0dd70170  bsd_slice_shift_fast.lib
    24d6595cd1ab83ca27c73e6fe79643a6ad94ef27cd8165371ee8cfb971812f4b  bsd_slice_func.sdc
    ab0f012657909434eaa7162a5909cccb6096677b3cc815a638f7a4d4cc599030  bsd_slice_func_800.sdc
    744da81d26fec70699bc380a74a37be6c7f68f6796066d5192e63eef403da325  bsd_slice_shift.sdc
    524636307cabb14e2040fbd0d28ca31bb23f902cadc3fb75ae11d03aada47919  bsd_slice_SS.spef
    524636307cabb14e2040fbd0d28ca31bb23f902cadc3fb75ae11d03aada47919  bsd_slice_TT.spef
    524636307cabb14e2040fbd0d28ca31bb23f902cadc3fb75ae11d03aada47919  bsd_slice_FF.spef
    258817598ac57886f92a1e3603db17fc6c411891964afa47bdf9dcf43ef4af02  bsd_slice_scan.txt

The differences between the views of releases 1.4 and 1.5 are given in
the integration notes, section 15.4. Release 1.4's scan view, written by
the same rule from its layout, has the SHA-256 132053054e5be031.

The setup slacks at TT and FF are those of sign-off's report
(``setup_slack_func_TT_ns`` and ``_FF_ns``). Release 1.4's record and run
020 give +226.2 and +284.9 ps at 1 GHz for them, while the same report of
release 1.4's layout, in its original run and in its rebuild of section
5, gives +193.8 and +234.1 ps. Where the older figures came from was not
traced. The SS figures, which bind, agree.

5 Releases rebuilt
==================

``make releases`` gained release 1.4 for this release. Its trees were
laid at their commits under ``build/releases`` and built as given in the
following table. Release 1.4 ran its own ``make signoff``, which was
stopped after its 1 GHz run and before its own checks and its 800 MHz
run, so that the sign-off runs of release 1.5 could have the machine
(one whole sign-off run at a time). Releases 1.0 to 1.3 were built with
``RELEASE_SCOPE=views``, their layouts and views alone, without sign-off
runs, because a whole run of each would have taken about five hours
more. Then ``make release-views-faults release-views`` held every
release's views to its record.

======= ============ ============================== =============================
Release Commit       Built                          Outcome
======= ============ ============================== =============================
1.0     c2de7df      layout and views               13 of 13 views equal
1.1     c2de7df      ECO layout and views           13 of 13 views equal
1.2     05c35be      layout and views               15 of 15 views equal
1.3     117db44      layout and views               15 of 15 views equal
1.4     8d7ee67      make signoff, stopped after    ``SIGNOFF PASS``
                     its 1 GHz run                  bsd_slice_1g, 29 checks
                                                    (lock not applicable in the
                                                    tree); 16 of 16 views equal
======= ============ ============================== =============================

The planted wrong GDS hash failed the comparison, as it must.

6 Open
======

The items that stay open are listed in the README's section 4 and in
``signoff/pending``.
