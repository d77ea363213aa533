.. =====================================================================
.. release_1.1.rst : release run of bsd_slice 1.1
.. =====================================================================

===========================
bsd_slice release 1.1
===========================

1 Commit and build
==================

Release 1.1 is commit 8ea808a. Its layout is that of run 014, the
TIMESTEPS ECO on the layout of release 1.0. In this session the build
was made from synthesis on: ``make eco`` rebuilt release 1.0, whose
database, DEF and netlist equal the hashes of the release 1.0 record,
and the ECO stage, its views and its sign-off were then made by ``make
signoff-1.1 SIGNOFF_ARGS=--record`` at commit ed836b5, which recorded the
rows of ``bsd_slice-timesteps`` in ``signoff.csv``. Commits ed836b5 to
8ea808a changed records, documents and the make targets that follow
sign-off, and no input of the layout, so the layout was not rebuilt. The
release run was made at commit 8ea808a with a clean work tree, on the
same build.

2 Verdicts
==========

The verdicts of the release are given in the following table.

=============================== ====================================================
Step                            Verdict
=============================== ====================================================
sign-off, ``--release``         ``SIGNOFF PASS bsd_slice-timesteps: 31 passed``,
                                release bars applied, ``record`` 19 of 19 within 2%
fault entries of sign-off       15 of 15 caught, ``frozen_start_cell_moved`` among
                                them
release 1.0 by its target       ``make -j4 signoff`` at commit 19d56f2 on the same
                                build: ``SIGNOFF PASS bsd_slice: 30 passed``,
                                faults 18 of 18, record 19 of 19, every own check
                                passing
own checks of the ECO           floorplan 32, targets 13, scan 10, four-state 6 x 8,
                                views 26 with 5 of 5 view faults caught (``make
                                signoff-1.1`` at ed836b5)
patch tests                     ``make eco-verif``: 17, 2, 13 and 12 items pass;
                                ``make eco-widths``: 24 items pass
start database                  ``START PASS``: release 1.0's database, byte for byte
``.ci/run``                     passed in 10 min 36 s at commit 8ea808a, in a clean
                                clone with an empty home; its ``ci-timesteps``
                                gave lock, design and bench on the patched copy
=============================== ====================================================

The sign-off command was ``signoff run signoff/bsd_slice_timesteps.toml
--release``. The checks not applicable were ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no view is committed) and ``levels`` (no
hardened sub-block). The DRC deck ran on 63 of the die's 315 windows, as
the sign-off command draws them. The own checks of release 1.0 that judge
stages the ECO does not rerun (the placed database, the RC correlation
and the stage margins) were not run on release 1.1, for the reason given
in the record of run 014, section 6.

3 Figures
=========

The main figures of the release run are given in the following table.
Figures that rest on the macros' typical-only views and their estimated
power are estimates.

=================================== =============================
Figure                              Value
=================================== =============================
setup WNS, func, SS / TT / FF       +122.9 / +382.3 / +443.0 ps
hold WNS, func, SS / TT / FF        +26.0 / +18.1 / +11.0 ps
setup WNS, shift, SS                +4,757 ps
clock-pin slew, clock skew          42.4 ps, 19.7 ps
port skew                           7.5 ps
static drop, worst rail             2.18% (estimate)
power at the workload               94.6 mW (estimate)
placed instances                    55,208
cell area, utilization              7,670 um2, 58.3%
die                                 206.946 x 148.903 um, 30,815 um2
wire length                         419,175 um
router and deck violations          0 and 0
ECO cells added, removed, moved     161, 72, 0 (0 resized)
ECO nets rerouted                   350
cycles per timestep, W = 32         51.88, 65.96 forced at D_MAX
mutants caught                      27 of 30, 19 of 20
coverage                            100% lines, 98.1% branches
=================================== =============================

4 Views
=======

The views were built by ``make eco-views`` at commit 8ea808a from a
clean work tree, as their manifest says, after the views and their
sign-off parasitics had been removed. The SHA-256 of each is given
below. They equal, byte for byte, the views that ``make signoff-1.1``
built from the same layout at commit ed836b5 with a new extraction, GDS
copy and timing sessions; only the manifest, which names the commit, the
state of the tree and the time of the run, differs. On these views
``make eco-check-views`` gave ``CHECK PASS views: 26 items passed`` and
``make eco-check-views-faults`` caught all 5 of its faults.

::

    77d8bce0aace9c2bfc608705f4d74935d8481e8e99d6a115e5a5ca1f7119f9fc  bsd_slice.gds
    b07ee3f64ed6a947607bd9ef2d8f41bf7ca1a52fe08a157b14b0815df564137d  bsd_slice.lef
    7db424c5b29e0ff03e75f7df255f0c36c1f10914d55308b86757423c38f2038a  bsd_slice.v
    629158abc1b292c7690ad59e000e6815e5836175fab639fd8fb39f2745448df7  bsd_slice.def
    1c8c03d09deac9a124888bc1cbdb78f829b4be394ea450409c80054e8f10e065  bsd_slice.odb
    9b2599ad9981e8631ccfef50becfa9d9a70dc6aae3e608195b7fd796d401866a  bsd_slice_slow.lib
    236eed1963d28ed1351b6e7b5d184b1a8868483855edc1bd28177821278520d7  bsd_slice_fast.lib
    12b36f88ca8c29fcbb2759c0417996d8cd1fbbbbc2d5d31b82cdb831475731df  bsd_slice_func.sdc
    97b678e6c310def7ec03be38501db00f78dc50ef9256de133243998733b5b2f2  bsd_slice_shift.sdc
    801f7e3a943487476c98140305034737a3a6d5b92040701c5fb7ad4c04547641  bsd_slice_SS.spef
    801f7e3a943487476c98140305034737a3a6d5b92040701c5fb7ad4c04547641  bsd_slice_TT.spef
    801f7e3a943487476c98140305034737a3a6d5b92040701c5fb7ad4c04547641  bsd_slice_FF.spef
    5f254c2a9828b10e826535614a7fd94de9b0d233b3bd8f9ecec1f9884c452d5f  bsd_slice.manifest

The GDS has zero dates and the SPEF files a fixed ``*DATE`` line, as for
release 1.0 (record of release 1.0, section 6). The three SPEF files are
equal because the kit has one set of extraction rules. The LEF is that of
release 1.0. What changed between the views of the two releases is given
in the integration notes, section 11.

5 Open
======

The items that stay open are listed in the README's section 4: among
them mutant 12, which survived this release's mutant run, and two weak
checks of the patch's testbench. The two mutant proofs of
``signoff/pending`` are the project's own rows, and the sign-off
command's release bars do not read them.
