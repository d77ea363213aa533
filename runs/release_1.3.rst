.. =====================================================================
.. release_1.3.rst : release run of bsd_slice 1.3
.. =====================================================================

===========================
bsd_slice release 1.3
===========================

1 Commit and build
==================

Release 1.3 is commit 18337f6, with the layout of run 018, which serves
the 1 GHz and the 800 MHz grades. The build was made from synthesis on by
``make eco views reports pictures unit-picture unit-picture-final
list-clocks`` on the tree of commit 63ff00c, whose later commits changed
the records alone and no input of the layout. Both grades were signed off
with ``--record`` on that build and the own checks run, and the release
run of the 1 GHz grade was made at the release commit on the same build.

2 Verdicts
==========

The verdicts of the release are given in the following table.

=============================== ====================================================
Step                            Verdict
=============================== ====================================================
release run of the 1 GHz        ``SIGNOFF PASS``, 30 checks passed, antenna,
grade (``--release``)           frozen, levels and rebuilt not applicable, faults
                                19 of 19, goals 5 of 5 with the cell power
                                16.19 mW of 17.69
run of the 800 MHz grade        ``SIGNOFF PASS``, 29 checks passed, antenna,
(``--record``)                  frozen, levels, rebuilt and record not applicable,
                                faults 19 of 19, goals 5 of 5 with the cell power
                                13.00 mW of 14.156
own checks at 1 GHz             floorplan 32, targets 14, scan 10, four-state
                                6 x 8, clock gates 3, row gate 5, ingress ready,
                                sorter merge and lane saturation at both periods,
                                RC correlation 2, stage margins 12, views 40: all
                                ``CHECK PASS``
own checks at 800 MHz           targets 14, views 40: ``CHECK PASS``
``make equiv-r12``              24 proofs pass, the planted sorter fault caught
``make releases`` (release 1.2) ``SIGNOFF PASS``, 29 checks (lock not applicable
                                in its tree), own checks pass, 15 of 15 views
                                equal their record
``.ci/run``                     passed in a clean clone of b756ef4 in 32.7 minutes
=============================== ====================================================

3 Figures
=========

The main figures of both grades are given in the following table.
Figures that rest on the macros' typical-only views and their estimated
power are estimates.

=================================== =============================== ===============================
Figure                              1 GHz grade                     800 MHz grade
=================================== =============================== ===============================
setup WNS, func, SS / TT / FF       +42.0 / +165.3 / +224.2 ps      +292.0 / +415.3 / +474.2 ps
hold WNS, func, SS / TT / FF        +28.1 / +16.4 / +9.9 ps         +28.1 / +16.4 / +9.9 ps
clock-pin slew, clock skew          38.4 ps, 31.5 ps                the same
static drop, worst rail             2.72% (estimate)                2.18% (estimate)
cell power at the workload, TT      16.192 mW, goal 17.69 mW        13.00 mW, goal 14.156 mW
power at the workload               113.2 mW (estimate)             90.9 mW (estimate)
cells without fill, decap and tap   55,816, 7.8% SLVT               the same
die                                 206.946 x 148.903 um, 30,815    the same
                                    um2
wire length                         408,506 um                      the same
global-route overflow               0                               the same
RC estimate against extraction      -1.17% to +4.32%                the same
largest stage optimism, place       +16.4 ps setup (margin 45)      the same
cycles per timestep, W = 32         51.88, 65.96 forced at D_MAX    the same
mutants caught                      26 of 30, 19 of 20              26 of 30, 19 of 20
coverage                            99.88% lines, 98.48%            the same
                                    branches
=================================== =============================== ===============================

4 Views
=======

The views were built at commit 63ff00c. The SHA-256 of each view is given
below. A second build of the same tree from synthesis in
another folder (``make eco views FLOW_BUILD=...``) gave every view byte
for byte the same, the manifest apart, which names the build and the
state of the tree (seven record files were modified when it was
written). The LEF equals release 1.2's.

::

    31c197a394414172cec3907ff8c2bfc5742cb422a7e30ffb34f18a35d48b39fa  bsd_slice.gds
    b07ee3f64ed6a947607bd9ef2d8f41bf7ca1a52fe08a157b14b0815df564137d  bsd_slice.lef
    fd4276d080dd44cceeb0f12d1f4f833fe6a5742ef7108279f272e95a847518b8  bsd_slice.v
    0f1691fd24e8f66ae917448d6476742a8cb58120b8ded921b91c12ff20627528  bsd_slice.def
    befb1ab7f39bd336413ed7e6f28c407b1845538d2777c046bba915dccc123819  bsd_slice.odb
    0d9be80778517753267d6aa9982d8a10d20270d0382fba5d1f2b0a8c0f2dc4b5  bsd_slice_slow.lib
    4a5045d63aab20947909cfe2abad38ad679d9e8c2a9243a952719eef7755db8f  bsd_slice_fast.lib
    61370056fc5239277392dab2e84232806f0a0877eacd037698baf2b04a7282d7  bsd_slice_shift_slow.lib
    df9a09e6e3a046a2c73afea43ae94cc580406b767c7c75f4bc99997802116213  bsd_slice_shift_fast.lib
    3988c96cc8699cc1e62be2829817b4c73cf68f3ca2b9333c1ba1b38e25134bdf  bsd_slice_func.sdc
    1b992f1d1cdaa85dd8eeb94514c32b2563133b11e28fbd74f54cdded035d6a78  bsd_slice_shift.sdc
    b19daa74e16c35497933c18112cf05333d268f6700066fa4e6211add69745887  bsd_slice_SS.spef
    b19daa74e16c35497933c18112cf05333d268f6700066fa4e6211add69745887  bsd_slice_TT.spef
    b19daa74e16c35497933c18112cf05333d268f6700066fa4e6211add69745887  bsd_slice_FF.spef
    cc608539d82ecad8b6b32ace1c695f1daa14f6998cf62be1f2c17765d74e550f  bsd_slice.manifest

The differences between the views of releases 1.2 and 1.3 are given in
the integration notes, section 13.

5 Open
======

The items that stay open are listed in the README's section 4.
