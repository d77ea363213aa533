.. =====================================================================
.. release_1.4.rst : release run of bsd_slice 1.4
.. =====================================================================

===========================
bsd_slice release 1.4
===========================

1 Commit and build
==================

Release 1.4 is commit 982665d, with the layout of run 020, which serves
the 1 GHz and the 800 MHz grades. The build was made from synthesis on
by ``make eco views reports pictures unit-picture unit-picture-final
list-clocks`` in this tree, its layout inputs those of commit 7c07bc2,
whose later commits changed the records, the own checks' reporting and
the metal-only stage alone. Both grades' figures were recorded on that
build (``--record``, the 1 GHz grade's by runs of its power, slack,
routing, size and goals checks), and the release run of the 1 GHz grade
was made at the release commit on the same build.

2 Verdicts
==========

The verdicts of the release are given in the following table.

=============================== ====================================================
Step                            Verdict
=============================== ====================================================
release run of the 1 GHz        ``SIGNOFF PASS``, 30 checks passed, antenna,
grade (``--release``)           frozen, levels and rebuilt not applicable, faults
                                23 of 23, record 20 of 20, goals 5 of 5 with the
                                cell power 16.649 mW of 17.69
run of the 800 MHz grade        ``SIGNOFF PASS``, 29 checks passed, antenna,
(``--record``)                  frozen, levels, rebuilt and record not applicable,
                                faults 23 of 23, goals 5 of 5 with the cell power
                                13.37 mW of 14.156
own checks at 1 GHz             floorplan 32, targets 14, scan 10, four-state
                                6 x 8, spares 10 with 3 faults, clock gates 3,
                                row gate 5, ingress ready, sorter merge and lane
                                saturation at both periods, stage margins 12,
                                views 43: ``CHECK PASS``; RC correlation
                                ``CHECK OPEN`` (the item over all paths pending,
                                the paths between registers passing)
own checks at 800 MHz           targets 14, views 43: ``CHECK PASS``
``.ci/run``                     passed in a clean clone of b401c1a in 29.9 minutes
trial metal-only change         ``SIGNOFF PASS`` under
(run 021)                       ``signoff/bsd_slice_1g_trial.toml`` and
                                ``signoff/bsd_slice_trial.toml``, 29 checks each,
                                on a copy of this layout; not released
``make releases``               not run
=============================== ====================================================

3 Figures
=========

The main figures of both grades are given in the following table.
Figures that rest on the macros' typical-only views and their estimated
power are estimates.

=================================== =============================== ===============================
Figure                              1 GHz grade                     800 MHz grade
=================================== =============================== ===============================
setup WNS, func, SS / TT / FF       +76.6 / +226.2 / +284.9 ps      +326.6 / +476.2 / +534.9 ps
hold WNS, func, SS / TT / FF        +24.6 / +14.9 / +9.8 ps         +24.6 / +14.9 / +9.8 ps
clock-pin slew, port skew (SS)      38.1 ps, 15.0 ps                the same
static drop, worst rail             2.72% (estimate)                2.19% (estimate)
cell power at the workload, TT      16.649 mW, goal 17.69 mW        13.37 mW, goal 14.156 mW
power at the workload               113.6 mW (estimate)             91.3 mW (estimate)
cells without fill, decap and tap   56,066 with 460 spares, 9.0%    the same
                                    SLVT
spare cells                         50 flops, 330 gates, 80 ties    the same
                                    in 40 islands
hold buffers                        2,267                           the same
die                                 206.946 x 148.903 um, 30,815    the same
                                    um2
wire length                         420,813 um                      the same
global-route overflow               0, tightest area 100%           the same
RC estimate against extraction      -1.25% to +3.74% between        the same
                                    registers, port paths to +7.21%
largest stage optimism, place       +44.0 ps setup (margin 90)      the same
cycles per timestep, W = 32         51.88, 65.96 forced at D_MAX    the same
mutants caught                      28 of 30, 19 of 20              28 of 30, 19 of 20
coverage                            99.88% lines, 98.48%            the same
                                    branches
=================================== =============================== ===============================

4 Views
=======

The views were built in this tree at commit 4558ad1 with the macro clock
feed of commit 7c07bc2 in its work tree, which the manifest records as
modified. The SHA-256 of each view is given below. A second build from
synthesis in another folder (``make views FLOW_BUILD=...``) at commit
0ad6235 gave every view byte for byte the same, the manifest apart,
which names the build and the state of the tree. The LEF equals release
1.2's.

::

    5c0e7ac0e9b3b0099fc1f476726f0cb7be020723a4cb89fda76302cfa707da03  bsd_slice.gds
    b07ee3f64ed6a947607bd9ef2d8f41bf7ca1a52fe08a157b14b0815df564137d  bsd_slice.lef
    46bf9976abba0b5b6fc87f341883dfe8ef898fc99f16a1292cebcbd46bca544d  bsd_slice.v
    884ef2e1f48a9ceb0f72c66735e14f841ba7bae26938de6c779820cc88bde93b  bsd_slice.def
    4422ca20e041bc7999d82cde127424fcf3b4740798c38a4d6d289c009c9e84e9  bsd_slice.odb
    bd355e9d9fe9c5ffc1a207d216d24ac78224dcffe1222c4850242f2c5e20556f  bsd_slice_slow.lib
    2fc4ad92bd12ebe56b58ebb495a9c23cd511436579833fedd208e179dd094a62  bsd_slice_fast.lib
    cb564a17df9f3911c4bf1c76d60f47e9a27ce8cb2dc1b535583575051e5be569  bsd_slice_shift_slow.lib
    1c3b0bd972501eb0055ea84d99c094aaf8db8c70fccd1e6febc8c460ade161f4  bsd_slice_shift_fast.lib
    aa64066b50fac5b1ee93821f6bce727168f31dba34de4272cdb9a0b1c95c4f4e  bsd_slice_func.sdc
    a60c1096953f3882df2642443bd319ab0cc3eea620852c8126728ca14589f6a1  bsd_slice_func_800.sdc
    c3adbf812988d2748deeda032c39e23010fd7206216d387ce2ed0f4767e0645c  bsd_slice_shift.sdc
    f7142da5fecd88382a6ce523829f19342cdcf2ee6728455fc2d0b5ddabbcb14a  bsd_slice_SS.spef
    f7142da5fecd88382a6ce523829f19342cdcf2ee6728455fc2d0b5ddabbcb14a  bsd_slice_TT.spef
    f7142da5fecd88382a6ce523829f19342cdcf2ee6728455fc2d0b5ddabbcb14a  bsd_slice_FF.spef
    79d4d6058f4b5fae0dd685d07f65b7a909b55a802a882a19caf84f88a8276851  bsd_slice.manifest

Until release 1.5, the hash lines above had no space between the hash and
the file name. The spaces were added then, and no hash changed.

The differences between the views of releases 1.3 and 1.4 are given in
the integration notes, section 14.2.

5 Open
======

The items that stay open are listed in the README's section 4 and in
``signoff/pending``.
