.. =====================================================================
.. release_1.0.rst : release run of bsd_slice 1.0
.. =====================================================================

===========================
bsd_slice release 1.0
===========================

1 Commit and build
==================

Release 1.0 is commit a684f61. The layout is that of run 013, built by
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
85a4147. The checkout was then brought to commit 5130039 and the same make
target ran again, rebuilding nothing of the layout and views, because no
input of theirs had changed, and giving the recorded sign-off run. After
the records of run 013 were committed, the checkout was brought to commit
a684f61 with a clean work tree, and the release run was made there on the
same build.

2 Verdicts
==========

The verdicts of the release run are given in the following table.

=============================== ====================================================
Step                            Verdict
=============================== ====================================================
sign-off, ``--release``         ``SIGNOFF PASS bsd_slice: 30 passed``, release bars
                                applied, ``record`` 19 of 19 within 2%
fault entries of sign-off       18 of 18 caught
``make own-checks``             all 13 checks pass: floorplan 32, targets 13, scan
                                10, four-state 6 x 8, RC 2, margins 12, views 26
``make check-views``            ``CHECK PASS views: 26 items passed``, within the
                                own checks
``make widths``                 ``CHECK PASS widths: 24 items passed``, at commit
                                5130039, whose inputs to it are the same
``make ci``                     passed in 7 min 30 s, at commit 5130039 in a clean
                                clone with an empty home
=============================== ====================================================

The sign-off command was ``signoff run signoff/bsd_slice.toml --release``.
The checks not applicable in the release run were ``frozen`` (nothing is
frozen), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view
is committed) and ``levels`` (no hardened sub-block). The DRC deck ran on
63 of the die's 315 windows, as the sign-off command draws them.

3 Figures
=========

The main figures of the release run are given in the following table.
Figures that rest on the macros' typical-only views and their estimated
power are estimates.

=================================== =============================
Figure                              Value
=================================== =============================
setup WNS, func, SS / TT / FF       +123.3 / +382.1 / +442.1 ps
hold WNS, func, SS / TT / FF        +26.0 / +18.1 / +11.0 ps
setup WNS, shift, SS                +4,833 ps
clock-pin slew, clock skew          42.4 ps, 16.3 ps
port skew                           7.6 ps
static drop, worst rail             2.18% (estimate)
power at the workload               94.6 mW (estimate)
placed instances                    55,132
cell area, utilization              7,655 um2, 58.2%
die                                 206.946 x 148.903 um, 30,815 um2
wire length                         414,888 um
router and deck violations          0 and 0
global-route overflow               0
RC estimate against extraction      -0.11% to +3.12%
largest stage optimism, place       +34.3 ps setup (margin 35)
cycles per timestep, W = 32         51.88, 65.96 forced at D_MAX
mutants caught                      28 of 30, 19 of 20
coverage                            100% lines, 98.1% branches
=================================== =============================

4 Views
=======

The views were built by ``make views`` at commit 85a4147 from a clean
work tree, as their manifest says. The SHA-256 of each is given below.

::

    784f711298f75e28f888422083dd2d8f09aed7e9f0071c69bd864401c3728d03  bsd_slice.gds
    b07ee3f64ed6a947607bd9ef2d8f41bf7ca1a52fe08a157b14b0815df564137d  bsd_slice.lef
    5d58ec713d3efc832879e1e3cc955c3d805ef6fc86b5614dbac70cb821a28ab4  bsd_slice.v
    f64eeb1dc96e3d6921db29e2f9738c050b29132799eefac94b71a78e24f6c17d  bsd_slice.def
    f60e14f8cee45328f380515df7c796f752aa50dc6103773f89484b41b54df920  bsd_slice.odb
    f044360d4a1aff85a1d3f72ab13357b455b4838fd68228ca6379240578f76953  bsd_slice_slow.lib
    722d8518fc3c99dcc88dbfd42584199093d9f8e546aef7bb91a924f46169f948  bsd_slice_fast.lib
    04da9af8f64beea7255c6416f1456d47f037e7f7b7175201f6f99f20f4258874  bsd_slice_func.sdc
    1e6670b42ca5b776718573933066394015875539b5987bf916ee73c4cd480e14  bsd_slice_shift.sdc
    3e8b21e07aaafd6ef65f81686ca83c5df6bb86e8c3e338c056729091d4934a95  bsd_slice_SS.spef
    3e8b21e07aaafd6ef65f81686ca83c5df6bb86e8c3e338c056729091d4934a95  bsd_slice_TT.spef
    3e8b21e07aaafd6ef65f81686ca83c5df6bb86e8c3e338c056729091d4934a95  bsd_slice_FF.spef
    c8634274b35eee297f6fb58dace5a103c9d4bf16f4924b1ba04df1dfe626f02c  bsd_slice.manifest

The three SPEF files are equal, because the kit has one set of extraction
rules.

5 Open
======

The items that stay open are listed in the README's section 4. The two
mutant proofs of ``signoff/pending`` are the project's own rows, and the
sign-off command's release bars do not read them.

6 Views without dates
=====================

The GDS and SPEF hashes of section 4 carried the time at which each file
was written, in the GDS library and structure headers and in the SPEF
``*DATE`` line, so no rebuild could give them again. ``views.mk``, as
changed in the commit that adds this section, now copies the GDS through
``scripts/gds_undated.py``, which writes zero dates and checks that the
copy holds the same cells, shapes, texts and properties as the flow's GDS.
It gives each SPEF the fixed line ``*DATE "00:00:00 Thursday January 1,
1970"``. The other views are written as before and keep the hashes of
section 4. The layout is unchanged, because the ODB, DEF and netlist are
among them.

Two GDS merges of the same DEF, and two extractions of the same layout,
differed only in those dates (291 headers of the GDS, one line of the
SPEF). The library name, the units, the order of the records and the
SPEF header's program, version and flow lines were equal. The three SPEF
files are equal because sign-off extracts once with the kit's only rules
file and writes that result for each corner, so the corners differ in
their Liberty files alone.

The views were built twice, as follows, and both builds gave the hashes
below.

* The first build rebuilt the layout from synthesis with ``make eco`` and
  ``make views`` at commit c0ed7d1 with a modified work tree. Its
  manifest gives the run 2026-12-25T11:46:55Z.
* The second build took a copy of the first build's databases into
  another checkout, ran the flow's GDS merge of the ECO variant
  (``do-gds``) and the sign-off parasitics (``signoff run
  signoff/bsd_slice.toml --only parasitics``) again, and then ``make
  views``. Its manifest gives the run 2026-12-25T12:01:05Z.

::

    577527c38e9d015020de2d1ce94dc3c8a8a411215832c0e56d5d8d0e2ffef880  bsd_slice.gds
    b07ee3f64ed6a947607bd9ef2d8f41bf7ca1a52fe08a157b14b0815df564137d  bsd_slice.lef
    5d58ec713d3efc832879e1e3cc955c3d805ef6fc86b5614dbac70cb821a28ab4  bsd_slice.v
    f64eeb1dc96e3d6921db29e2f9738c050b29132799eefac94b71a78e24f6c17d  bsd_slice.def
    f60e14f8cee45328f380515df7c796f752aa50dc6103773f89484b41b54df920  bsd_slice.odb
    f044360d4a1aff85a1d3f72ab13357b455b4838fd68228ca6379240578f76953  bsd_slice_slow.lib
    722d8518fc3c99dcc88dbfd42584199093d9f8e546aef7bb91a924f46169f948  bsd_slice_fast.lib
    04da9af8f64beea7255c6416f1456d47f037e7f7b7175201f6f99f20f4258874  bsd_slice_func.sdc
    1e6670b42ca5b776718573933066394015875539b5987bf916ee73c4cd480e14  bsd_slice_shift.sdc
    c069904c1881697f9b43a85dafe989468125f920d70c665d6f5d1c6dc3dc8e65  bsd_slice_SS.spef
    c069904c1881697f9b43a85dafe989468125f920d70c665d6f5d1c6dc3dc8e65  bsd_slice_TT.spef
    c069904c1881697f9b43a85dafe989468125f920d70c665d6f5d1c6dc3dc8e65  bsd_slice_FF.spef

The seven timing reports and constraint copies that the manifest also
hashes were equal too. The manifest itself holds the commit, the state
of the work tree, the time and host of the run and the layout's path, so
it differs from build to build. On the second build ``make check-views``
gave ``CHECK PASS views: 26 items passed`` and ``make
check-views-faults`` caught all 5 of its faults. Given the flow's GDS
alone, ``scripts/gds_undated.py`` counts 291 dated headers and fails, and
it counts none in the view. Both builds wrote the GDS with the KLayout
Python module 0.30.12, which orders the cells anew, and no other version
was tried.
