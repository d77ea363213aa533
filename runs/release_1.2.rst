.. =====================================================================
.. release_1.2.rst : release run of bsd_slice 1.2
.. =====================================================================

===========================
bsd_slice release 1.2
===========================

1 Commit and build
==================

Release 1.2 is commit cf8cf0a, with the layout of run 016. The build was
made from synthesis on by ``make eco`` and ``make -j4 signoff
SIGNOFF_ARGS=--record`` on the tree of commit 0f7e748, whose later
commits up to cf8cf0a changed the views check and the recorded figures,
and no input of the layout. The views' manifest was then written again
at cf8cf0a with a clean tree, and the release run was made there on the
same build.

2 Verdicts
==========

The verdicts of the release are given in the following table.

=============================== ====================================================
Step                            Verdict
=============================== ====================================================
release run of sign-off         SIGNOFF PASS, 30 checks passed, frozen, antenna,
command (``--release``)         rebuilt and levels not applicable, faults 19 of 19,
                                record 20 of 20, goals 5 of 5
own checks, ``make own-checks`` floorplan 32, targets 13, scan 10, four-state 6 x 8,
                                RC correlation 2, stage margins 12, views 40, clock
                                gates 3, row-gate bench 5: all ``CHECK PASS``
``make equiv``                  every unit job passes, and the judge's 3 faults are
                                caught (run 016, section 2)
``make widths``, ``make wrap``  24 items and 2 items pass
``make releases``               releases 1.0 and 1.1 rebuilt from c2de7df with
                                ``SIGNOFF PASS`` (29 and 30 checks, lock not
                                applicable in their tree), and all their views equal
                                their records
``.ci/run``                     passed in a clean clone of 0f7e748 in 18.7 minutes
=============================== ====================================================

3 Figures
=========

The main figures of the release run are given in the following table.
Figures that rest on the macros' typical-only views and their estimated
power are estimates.

=================================== ===============================
Figure                              Value
=================================== ===============================
setup WNS, func, SS / TT / FF       +86.0 / +335.7 / +405.7 ps
hold WNS, func, SS / TT / FF        +25.8 / +15.8 / +9.6 ps
setup WNS, shift, SS                +4,620 ps
clock-pin slew, clock skew          34.3 ps, 38.4 ps
static drop, worst rail             2.18% (estimate)
cell power at the workload, TT      12.918 mW, goal 14.156 mW
clock / flops / combinational       2.885 / 4.830 / 5.202 mW
power at the workload               90.8 mW (estimate)
placed instances                    53,298
cell area, utilization              7,636 um2, 58.2%
die                                 206.946 x 148.903 um, 30,815 um2
wire length                         422,317 um
router and deck violations          0 and 0
global-route overflow               0
RC estimate against extraction      -0.15% to +2.86%
largest stage optimism, place       +50.8 ps setup (margin 55)
cycles per timestep, W = 32         51.88, 65.96 forced at D_MAX
mutants caught                      28 of 30, 19 of 20
coverage                            100% lines, 98.2% branches
=================================== ===============================

4 Views
=======

The views were built by ``make signoff`` and their manifest written by
``make views`` at commit cf8cf0a from a clean work tree. A second build
of the same tree from synthesis in another folder (``make eco views
FLOW_BUILD=...``) gave every view byte for byte the same, the manifest
apart, which names the run. The LEF equals release 1.1's. The SHA-256
of each view is given below.

::

    8a82f683cd88b8244948327ccf97c1528fcbc0a263c73eee9593363e58d6cdb5  bsd_slice.gds
    b07ee3f64ed6a947607bd9ef2d8f41bf7ca1a52fe08a157b14b0815df564137d  bsd_slice.lef
    4f8dd2a2ad14dc7b76198c7ab15cc348bf59b004133704f6bf4c458b5c9df363  bsd_slice.v
    2a4044c68215ae444e134b7c2c6f2cbb623eacde097f41117fc516ca93d0c58c  bsd_slice.def
    11d86042b6531e750853d3c314e520377896b9a2eba6ca12429049917476e9eb  bsd_slice.odb
    4b4c92d5a3833d3ed06bdbb96739ca7b085ffe6328cc47a0357d41048ca60b56  bsd_slice_slow.lib
    195272576222b4a29541f44a6c053fbcc00c1f102b373644c8e30e76a0835ba4  bsd_slice_fast.lib
    5dd7b4f35f20a5479ab6567b31a8812da7cbf06a0acd1223907586383c4382d3  bsd_slice_shift_slow.lib
    088c62e2480b9571edeae0fd2bc2e2a0d53dd6f88bcc8a750ce0f159e56dd020  bsd_slice_shift_fast.lib
    5714b5de747db76925b8930f43bd3ceb3a179a81443208c9a3c7e2e506b05d79  bsd_slice_func.sdc
    9ad05d134818b657d63496a401f4d99ca5a435bc81395ba7a2266f06b2e5ea24  bsd_slice_shift.sdc
    0e85e0d7e69f5b437cdc35d2ebbfcb433d78e375f43bd7545f9e25336a18899c  bsd_slice_SS.spef
    0e85e0d7e69f5b437cdc35d2ebbfcb433d78e375f43bd7545f9e25336a18899c  bsd_slice_TT.spef
    0e85e0d7e69f5b437cdc35d2ebbfcb433d78e375f43bd7545f9e25336a18899c  bsd_slice_FF.spef
    917c79a650e781651c7f42be0cbc3e14f846036428c222435398262070f715fb  bsd_slice.manifest

The differences between the views of releases 1.1 and 1.2 are given in
the integration notes, section 12.

5 Open
======

The items that stay open are listed in the README's section 4. The two
mutant proofs of ``signoff/pending`` are the project's own rows, and the
sign-off command's release bars do not read them.
