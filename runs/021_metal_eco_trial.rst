.. =====================================================================
.. 021_metal_eco_trial.rst : STATUS write-done bit from spare cells
.. =====================================================================

===================================================
Run 021: a metal-only change built from spare cells
===================================================

1 Purpose
=========

Release 1.4 carries 460 spare cells in 40 islands (run 020). This trial
builds one change of the likely class on a copy of release 1.4's final
layout, from spare cells and wiring on M2 to M7 alone, and signs it off
at both grades. The change adds bit 6 of STATUS, a write-done flag in
the ``ring_clk`` domain, which is set in the cycle in which a write
transfer completes (``request_q``, the synchronized acknowledge and
``transfer_write_q``) and cleared by the ring reset. The trial is not
released, and the mainline RTL does not change. The field is a patch of
the RTL and the testbench (``eco/write_done.patch``) that ``make
metal-eco`` applies to a copy, and the rewiring is a list of pin
connections (``eco/write_done.connections``) that ``flow/metal_eco.tcl``
makes on a copy of the release database before it routes the touched
nets incrementally. The same stage serves the next metal-only change
with another patch and list.

2 Spare cells and wiring
========================

The spare cells that the change takes are given in the following table.
The register's next state and the status path each take three gates,
because the islands hold no three-input gate, and one AOI21 serves as a
NAND2 with its third input left on the island's zero tie.

====================== ====== ====== ============================================
Instance               Kind   Island Function
====================== ====== ====== ============================================
spare_ring_b_flop1     flop   ring_b the write-done register, on the ``ring_clk``
                                     leaf of ``readback_q[6]``
spare_ring_b_nor21     NOR2   ring_b ``request_q`` and the acknowledge, from their
                                     inverted outputs
spare_ring_b_nand21    NAND2  ring_b the completed write, inverted
spare_ring_b_aoi211    AOI21  ring_b next state with the ring reset
spare_ring_a_nor21     NOR2   ring_a write done where STATUS is selected
spare_ring_a_nand21    NAND2  ring_a the same at byte 1
spare_ring_a_aoi211    AOI21  ring_a next value of ``read_value_q[6]``, as a NAND2
spare_g10_buf1         BUFx2  g10    nine pins of the merge's ``fill_set`` net
====================== ====== ====== ============================================

The old driver of ``read_value_q[6]``'s D pin stays in place and drives
nothing, and so do the two islands' TIEHI cells, whose loads the change
took. The flop joins scan chain 7 between ``readback_q[2]`` and
``readback_q[6]``, which share its clock leaf, with its scan enable on
the nearest net of the ``scan_en`` tree.

The nets that the change makes or lengthens are given in the following
table, by the half-perimeter of their pins on the trial DEF and the
release DEF. The longest new connection is the buffered ``fill_set``
net, 15.1 um, and in the register's logic ``write_done_n``, 12.3 um from
the flop in ``ring_b`` to the NOR2 of ``ring_a``. The reset net of the
ring node doubled, to 14.2 um.

======================== ============ ============ ====================================
Net                      Release (um) Trial (um)   Role
======================== ============ ============ ====================================
``fill_set_buffered``    new          15.1         the nine pins behind the spare buffer
``_010165_``             10.6         14.1         ``fill_set``, now to the buffer's
                                                   input and seven pins
``_014170_``             7.3          14.2         the ring reset, to the register's AOI21
``write_done_n``         new          12.3         the register's QN, to both islands
                                                   and chain 7
``_008139_``             30.4         33.6         the acknowledge, to the NOR2
``net1081``              9.0          9.2          ``scan_en``, to the flop's SE
``_014112_``             4.1          7.1          STATUS selected, to ``ring_a``
``_014134_``             0.2          3.8          the old next value of bit 6
======================== ============ ============ ====================================

3 Checks
========

The trial was built by ``make metal-eco`` on a copy of release 1.4's
final database (run 020) at commit b401c1a, and checked by the commands
of the following table.

============================================ ==================================================
Command                                      Result
============================================ ==================================================
``signoff run signoff/bsd_slice_1g_trial``   ``SIGNOFF PASS bsd_slice_1g-trial``, 29 passed,
``.toml --record``                           antenna, rebuilt, levels, faults and record not
                                             applicable
``signoff run signoff/bsd_slice_trial.toml`` ``SIGNOFF PASS bsd_slice-trial``, 29 passed,
                                             antenna, rebuilt, levels, faults and record not
                                             applicable
``--record``
frozen (both runs)                           7 of 7: base layers, pins, pin order, outline
                                             and M8, M9 and the pad layer unchanged, no cell
                                             added, removed, resized or moved, 24 nets
                                             rerouted
equiv and rtl (both runs)                    8,241 of 8,241 registers, 106 outputs and 1,863
                                             macro inputs proved equal to the patched RTL
                                             and its synthesis
bench, coverage, mutants (1 GHz run)         the patched testbench's 12 runs pass, 99.88%
                                             lines, 98.49% branches, 28 of 30 mutants and 19
                                             of 20 in control logic
``make metal-eco-scan``                      all eight chains shift, chain 7 with 90 flops,
                                             0 of 2,301 scan-out bits wrong
============================================ ==================================================

The configurations hold M8, M9 and the pad layer frozen, and leave M1 to
the base layers' check. A first frozen run that also held M1 failed on
the 22 new vias from M1 to M2, since the check counts a via against both
its layers and every newly joined pin needs one. The router drew no M1
wire. The faults of the own checks stay with the release
configurations, because each plants into the release layout, which the
trial does not read. The patch also teaches the testbench the new bit,
and the patched testbench fails release 1.4's RTL at its first write
(STATUS bit 6 reads 0). The own spare check knows no used spare and was
not run on the trial.

4 Timing
========

Both trial runs give release 1.4's worst slacks again: setup +76.6 ps
at SS and hold +9.8 ps at FF at 1 GHz, and +326.6 ps and +9.8 ps at 800 MHz. The pins of the change
are given in the following table, in ps, from ``make metal-eco-paths`` on
each layout's sign-off parasitics, at 1 GHz and, for setup, at 800 MHz.
Hold does not depend on the period.

========================================== ========== ========== ========== ==========
Pin                                        setup,     setup,     setup,     hold FF,
                                           1 GHz,     1 GHz,     800 MHz,   release /
                                           release    trial      trial      trial
========================================== ========== ========== ========== ==========
write-done register, D                     tied       +9,666.9   +9,666.9   - / +47.2
write-done register, SI                    tied       +9,853.3   +9,853.3   - / +15.0
``read_value_q[6]``, D                     +5,131.4   +5,103.4   +5,103.4   +12.2 /
                                                                            +20.7
``readback_q[6]``, SI                      +9,862.4   +9,831.2   +9,831.2   +15.7 /
                                                                            +28.7
worst of the nine buffered ``fill_set``    +456.1     +417.7     +667.7     +66.0 /
pins                                                                        +84.5
``_045103_/B2`` on ``fill_set``            +157.4     +169.1     +419.1     +47.2 /
                                                                            +42.6
``_045109_/B2`` on ``fill_set``            +159.6     +171.1     +421.1     +34.2 /
                                                                            +29.5
========================================== ========== ========== ========== ==========

The ring-side pins have the ring clock's 10 ns. The buffer took the nine
pins with the most slack off the INVx2 that drives ``fill_set``, and the
two of the seven pins that stay on it, which were timed, gained 11.7 and
11.5 ps of setup, for 35 to 39 ps of the slack of the nine, which keep
over 400 ps. That is a local fix of
the kind the spares serve. The first build of release 1.4's layout, with
release 1.3's macro clock feed, had ``_045103_/B2`` on its worst flow
path, but the final layout's worst path, in lane 2 of the merge, lies 7
to 23 um from every spare buffer, and a deep cone like it needs new base
layers (review finding DR-31).

The clock arrival of the joined flop and its chain neighbours, on the
same ``ring_clk`` leaf, is given in the following table, in ps.

================================= ============= =============
Clock pin                         SS, latest    FF, earliest
================================= ============= =============
``readback_q[2]``                 64.7          34.2
write-done register               64.3          32.9
``readback_q[6]``                 64.3          32.9
================================= ============= =============

The joined flop is clocked with its neighbours, within 1.3 ps, so the
scan links into and out of it keep +15.0 and +28.7 ps of hold at FF.

5 What metal alone could not do
===============================

The change could not remove the driver that it left open, rename the
register, which keeps its spare name, or resize the inverter that drives
``fill_set``. Each three-input term took two spares, since the islands
hold no three-input gate, and no stronger buffer or one nearer the sinks
could be had. Chain 7 grew by one flop and the polarity of its
``scan_out`` changed, so the chip's scan patterns for that chain must be
written again. Neither ring island has a NAND2 or NOR2 left.
