.. =====================================================================
.. README.rst : table of layout runs
.. =====================================================================

===========
Layout runs
===========

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures. Setup figures are at the
slow corner, hold at the fast corner, both in mode ``func``.

===== ============ ========= ========= ========= ========== ===== ========== =========== =======
Run   Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area (um2) Instances   Commit
===== ============ ========= ========= ========= ========== ===== ========== =========== =======
001   placement    +12.6     0         -5.4      0.099      n/a   16,427     46,900      64de492
002   route failed +23.2 GR  0         +10.6 GR  0          92    16,681     not counted d659656
003   route failed not run   n/a       n/a       0          386   16,724     not counted d659656
004   route failed not run   n/a       n/a       0          131   n/a        not counted d659656
005   sign-off     +24.4     0         +10.2     0          2,515 16,705     50,477      d659656
006   sign-off     +57.6     0         +9.1      0          0     16,650     50,031      d659656
007   route failed not run   n/a       n/a       n/a        636   n/a        not counted d659656
008   sign-off     +66.9     0         +11.6     4 edges    0     16,461     49,231      33b9ee7
009   sign-off     +66.9     0         +11.6     4 edges    0     16,461     49,231      33b9ee7
010   sign-off     +55.7     0         +10.8     9 edges    0     16,446     48,915      33b9ee7
011A1 global route +65.4 GR  0         n/a       5 edges    n/a   n/a        not counted 6dd8a45
011B1 global route +23.4 GR  0         n/a       4 edges    n/a   n/a        not counted 6dd8a45
011A2 global route +24.6 GR  0         n/a       0          n/a   n/a        not counted 6dd8a45
011B2 global route +32.1 GR  0         n/a       2 edges    n/a   n/a        not counted 6dd8a45
011A3 global route +20.1 GR  0         n/a       2 edges    n/a   n/a        not counted 6dd8a45
011B3 global route +19.6 GR  0         n/a       0          n/a   n/a        not counted 6dd8a45
012A1 ECO          +78.2     0         +10.4     1 edge     0     n/a        not counted 80cfe3f
012B1 ECO          +109.7    0         +11.1     8 edges    0     n/a        not counted 80cfe3f
012A2 ECO          +91.9     0         +9.4      0          0     n/a        not counted 80cfe3f
012B2 ECO          +126.8    0         +9.2      2 edges    0     n/a        not counted 80cfe3f
012A3 ECO          +81.5     0         +9.7      1 edge     0     n/a        not counted 80cfe3f
013   sign-off     +123.3    0         +11.0     0          0     16,925     55,132      85a4147
014A  ECO views    not run   n/a       n/a       n/a        0     n/a        not counted d06a88d
014B  sign-off     +123.3    0         +9.3      n/a        0     16,944     55,275      1c7efa2
014C  ECO          not run   n/a       n/a       n/a        0     n/a        not counted 85f2ad5
014D  sign-off     failed    n/a       n/a       n/a        0     n/a        not counted a63bb03
014E  sign-off     failed    n/a       n/a       n/a        0     n/a        not counted 091051c
014   sign-off     +122.9    0         +11.0     n/a        0     16,939     55,208      ed836b5
015A  power        +101.1 E  0         +8.2 E    0          0     n/a        not counted 1a164bd
015B  power        +101.1 E  0         +8.2 E    0          0     n/a        not counted 1a164bd
015C  power        +58.8 E   0         +10.1 E   0          0     n/a        not counted 1a164bd
015D  power        +71.2 E   0         +8.6 E    0          0     n/a        not counted 1a164bd
016A  power        +81.9 E   0         +9.6 E    9 edges    0     n/a        not counted b159a36
016B  reports      +127.8 E  0         +9.3 E    2 edges    0     n/a        not counted f6befe8
016C  reports      +120.5 E  0         +9.3 E    1 edge     0     n/a        not counted f6befe8
016D  reports      +107.0 E  0         +9.8 E    0          0     n/a        not counted f6befe8
016E  reports      +86.3 E   0         +10.0 E   3 edges    0     n/a        not counted f6befe8
016   sign-off     +86.0     0         +9.6      0          0     16,906     53,298      cf8cf0a
017   1 GHz timing -164.0    -173,524  +9.6      n/a        n/a   n/a        not counted 434ad5c
018A  timing part  +43.4     0         +9.3      2 edges    0     n/a        not counted 434ad5c
018B  timing part  +64.3     0         +9.6      1 edge     0     n/a        not counted 434ad5c
018C  reports      +71.0 E   0         +9.5 E    3 edges    0     n/a        not counted c4bae85
018D  reports      +67.2 E   0         +9.7 E    3 edges    0     n/a        not counted c4bae85
018E  reports      +68.3 E   0         +10.1 E   0          0     n/a        not counted c4bae85
018F  reports      +68.4 E   0         +6.0 E    0          0     n/a        not counted c4bae85
018G  global route +81.8 GR  0         n/a       3 edges    n/a   n/a        not counted c4bae85
018H  global route +67.4 GR  0         n/a       0          n/a   n/a        not counted 4d87e99
019   hold buffers +42.0     0         +9.9      n/a        n/a   n/a        not counted 117db44
020E  sign-off     +61.3     0         +10.1     0          0     7,926      56,700      3509c91
020A  reports      +52.3 E   0         +9.8 E    0          0     n/a        not counted 7c07bc2
020B  reports      +43.4 E   0         +8.2 E    0          0     n/a        not counted 7c07bc2
020C  reports      +61.3 E   0         +9.3 E    0          0     n/a        not counted 7c07bc2
020D  reports      +32.0 E   0         +10.3 E   0          0     n/a        not counted 7c07bc2
020   sign-off     +76.6     0         +9.8      0          0     7,875      56,079      982665d
021   metal ECO    +76.6     0         +9.8      0          0     7,875      56,079      b401c1a
022   metal ECO    +76.6     0         +9.8      0          0     7,875      56,079      4aad802
023   RC check     n/a       n/a       n/a       n/a        n/a   n/a        not counted dba0a1e
024   sign-off     +79.2     0         +8.6      0          0     7,898      55,459      da24bb8
===== ============ ========= ========= ========= ========== ===== ========== =========== =======

Runs 001 to 010 were built from the work tree that the commit named then
recorded, and run 010 was built again from a clean checkout of commit
0db7934 with the same sign-off figures. The trials of run 011 ran the
flow of the commit named with the floorplan variants of their record, and
the trials of run 012 took them through the ECO with the flow's own
extraction, so their setup and hold are not sign-off figures. Run 013 was
built from a clean checkout of commit 85a4147 and signed off at commit
5130039 on the same build.

Area is the placed cell and macro area. Instances are standard cells
without fill, decap and tap cells, plus the 13 macros. Rows that reached
sign-off give the sign-off command's figures; run 005's DRC count is the
deck's, the others the router's. Overflow at global route is given as
the count of edges used above their adjusted capacity where tracks were
still free. Run 013 is the signed-off layout of release 1.0, and
``signoff.csv`` holds its figures under ``bsd_slice``.

Runs 014A to 014E are the trials of the TIMESTEPS ECO on the layout of
run 013, and run 014 is the signed-off layout of release 1.1, whose
figures ``signoff.csv`` holds under ``bsd_slice-timesteps``. The ECO's
incremental route reports no overflow figure, so that column reads n/a.
Runs 014D and 014E were stopped after ``equiv`` and ``rtl`` failed, and
their timing was not kept. The commit of each ECO trial is that of its
stage's scripts.

Runs 015A to 015D are layouts of release 1.1's RTL by the whole flow,
signed off for power alone, to measure the spread of the power analysis
(run 015). Their setup and hold (E) are the flow's own at the ECO stage,
before its repair, and not sign-off figures.

Runs 016A to 016E are trials of release 1.2's gated RTL: 016A with the
flow of release 1.1, 016B to 016E at placement densities of 0.54, 0.55,
0.57 and 0.58 with the M6 routing reserve of the final flow. They set the
routing reserve and the stage margins (run 016). Run 016 is the
signed-off layout of release 1.2, and ``signoff.csv`` holds its figures
under ``bsd_slice``.

Run 017 is the layout of run 016 signed off under the 1 GHz configuration
for timing, power and IR alone, at commit 434ad5c, the speed analysis of
the 1 GHz grade. Its TNS sums the slack of all 1,976 failing endpoints.

Runs 018A to 018H are trials of the 1 GHz grade (run 018). 018A and 018B
lay release 1.2's RTL out, synthesized at 1.0 ns, with and without the
finish of the repairs after the tree and global route, and give sign-off
timing and power alone at 1 GHz. 018C to 018H lay release 1.3's RTL out
with lane channels of 20 um: 018C to 018F at densities of 0.56, 0.56 with
three list roots resized, 0.54 and 0.58, with 8 um gaps between the lane
groups, and 018G and 018H with 4 um gaps, without and with the keep-out
beside the upper traceback row. 018C to 018F set the stage margins.

Run 019 is an analysis of release 1.3's layout (run 018) and of release
1.2's, with no layout of its own, and its setup and hold are those of
release 1.3's sign-off, timed again by ``make hold-buffers``.

Run 020 is the signed-off layout of release 1.4 at 1 GHz, with the spare
islands, and its figures are in ``runs/release_1.4.rst``. 020E is its first build, with release 1.3's macro clock
feed, signed off at 1 GHz by a whole run that failed only its faults and
record (the stage margins and RC correlation before their refit). 020A to
020D are layouts of the final flow at densities of 0.54, 0.55, 0.57 and
0.58, built to the final stage, which set the stage margins. Its area is
the cell area of sign-off and its instances count cells and macros
without fill, decap and tap cells.

Run 021 is a trial metal-only change on a copy of run 020's layout,
signed off at both grades under its own configurations and not
released. ``signoff.csv`` holds its figures under ``bsd_slice_1g-trial``
and ``bsd_slice-trial``.

Run 022 is release 1.5, the metal-only change of EVENTS.queue_full_seen
on a copy of run 020's layout, signed off at both grades under
``signoff/bsd_slice_1g_r15.toml`` and ``signoff/bsd_slice_r15.toml``.
``signoff.csv`` holds its figures under ``bsd_slice_1g_r15`` and
``bsd_slice_r15``. Its area and instances are run 020's, since the
change adds no cell.

Run 023 times release 1.4's 1,000 worst setup paths on extraction and on
the global-route estimate and builds one trial layout to the final stage
with a refitted table, which is not released and has no sign-off figures.

Run 024 is the tree's own layout, release 1.5's sources with the ring
node's change across a core reset, built from synthesis and signed off
at both grades under ``signoff/bsd_slice_1g.toml`` and
``signoff/bsd_slice.toml``. ``signoff.csv`` holds its figures under
``bsd_slice_1g`` and ``bsd_slice``, where release 1.4's stood before. It
is no release.
