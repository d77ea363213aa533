.. =====================================================================
.. 022_queue_full_seen.rst : release 1.5's metal-only change
.. =====================================================================

=====================================================
Run 022: EVENTS.queue_full_seen in spare cells (1.5)
=====================================================

1 Change
========

Run 022 lays release 1.5's change, EVENTS bit 1 and STATUS bit 6
(interface specification, sections 3.2 and 3.3), on a copy of release
1.4's final database (run 020) in M2 to M7 and their vias alone. ``make
metal-eco`` held the mainline's views to ``runs/release_1.4.rst`` (16 of
16 equal, the manifest apart), applied ``eco/queue_full_seen.patch`` to a
copy of the RTL and testbench, synthesized that copy as the reference of
the equivalence check, and rewired the spares of
``eco/queue_full_seen.connections`` (58 pin connections) with an
incremental global route and a detailed route of the 40 touched nets,
which ended with no violation. The same stage built again from the same
inputs gave the same DEF, netlist and database bytes.

The change takes 16 spares of islands g01, ring_a and ring_b, which
stand within 10 um of the ring node's core registers and frame
registers (specification, section 10.8): three flops and 13 gates. The
plan had about ten gates. The register's next state takes four gates
because the flop gives only QN and the set, the held value and the core
reset meet in one AOI21. The read data bit takes four, because its old
next value must stay exact for every select, stale and TIMESTEPS
included. Two of the gates serve as NOR2 (an OAI21 with B on the one tie
and an AOI21 with its A inputs joined), because the three islands hold
three NOR2 cells and the change needs five NOR functions. No buffer or
delay cell was needed. The old driver of ``read_value_q[6]``'s D pin
(``_049090_``) stays in place, open, and so do the TIEHI cells of g01
and ring_b, whose loads the change took.

2 Scan
======

``spare_g01_flop1`` joins chain 0 between ``acknowledge_q`` and the
request synchronizer's first stage, on the ungated leaf
``clknet_leaf_22_clk`` that it shares with ``acknowledge_q``. The
synchronizer joins chain 7 between ``start_pending_q`` and
``send_data_q`` on ``clknet_leaf_0_ring_clk``, its first stage
(``spare_ring_a_flop2``) directly ahead of its second. Chain 0 grows from
1,162 to 1,163 flops and its ``scan_out`` now inverts, chain 7 from 89 to
91 with its polarity kept (scan view ``bsd_slice_scan.txt``). ``make
metal-eco-scan`` shifted patterns through all eight chains of the changed
netlist, ``SCAN RESULT PASS`` (scan 10 items, scan bench 2). The own
floorplan check holds, with ``spare_ring_a_flop2`` added to its first
stages, that every first stage shifts into its own second stage and that
no chain ends on one (33 items).

The clock arrivals of the new flops and their chain neighbours, from
``make metal-eco-paths`` on the sign-off parasitics of each layout, are
given in the following table, in ps.

=================================== ================== ==================
Clock pin                           SS, late, 1.4/1.5  FF, early, 1.4/1.5
=================================== ================== ==================
``spare_g01_flop1``                 223.7 / 223.8      120.1 / 120.1
``acknowledge_q``                   223.9 / 223.9      120.2 / 120.2
``u_request_sync.sync_first_q``     225.6 / 225.7      120.9 / 121.0
``spare_ring_a_flop2``              65.3 / 65.4        33.8 / 33.8
``spare_ring_a_flop3``              63.4 / 63.5        32.2 / 32.2
``start_pending_q``                 63.4 / 63.6        32.2 / 32.3
``send_data_q``                     63.4 / 63.5        32.2 / 32.3
=================================== ================== ==================

3 Timing of the new and lengthened paths
========================================

The worst slack at each new pin and through the driver of each net that
the change lengthened, at SS (setup) and FF (hold), is given in the
following table at 1 GHz, in ps, beside release 1.4 where the pin was
timed there. A dash marks a pin that was tied or unused in release 1.4.
The 800 MHz grade adds 250 ps to every setup slack on ``clk`` and leaves
hold and the ``ring_clk`` paths as they are.

============================================== ================ ================
Pin                                            Setup, 1.4/1.5   Hold, 1.4/1.5
============================================== ================ ================
``spare_g01_flop1/D`` (the flag)               - / +715.8       - / +46.0
``core_read_data_q[1]/D``                      +752.8 / +698.8  +37.6 / +51.3
``spare_ring_a_flop2/D`` (crossing)            - / +811.4       - / +99.6
``spare_ring_a_flop3/D``                       - / +9,621.5     - / +39.2
``read_value_q[6]/D`` (STATUS bit 6)           +5,131.4 /       +12.2 / +19.8
                                               +5,104.4
``u_request_sync.sync_first_q/SI`` (shift)     +867.2 / +817.4  +14.2 / +28.5
``send_data_q/SI`` (shift)                     +9,831.8 /       +24.5 / +20.8
                                               +9,841.7
through ``_049213_`` (perform and write)       +517.1 / +510.7  +81.1 / +85.3
through ``_045812_`` (core reset)              +447.4 / +440.7  +74.4 / +76.8
through ``_049167_`` (TIMESTEPS select)        +464.1 / +457.2  +62.7 / +64.6
through ``rebuffer10632`` (ring reset)         +9,414.5 /       +87.6 / +90.1
                                               +9,408.1
through ``transfer_data_q[1]/QN``              +536.5 / +526.0  +21.4 / +24.6
through ``full_q/QN`` (queue full)             +860.8 / +844.1  +19.2 / +26.5
through ``acknowledge_q/QN``                   +855.7 / +853.2  +14.2 / +19.8
============================================== ================ ================

The nets of the scan enable tree that the new flops' SE pins joined
(``net1080``, ``net1081``) are constant in ``func`` and are timed only in
``shift``, where sign-off's slack check passed at both grades.

The flag's first stage is bounded like the first stages of the existing
STATUS synchronizers, by the constraints' one-``clk``-period maximum delay
with no hold check. At 1 GHz it has +811.4 ps of the 1,000 ps bound,
where the first stages of ``u_queue_full_sync`` and
``u_reset_seen_sync`` have +844.1 and +849.7 ps (+860.8 and +849.7 ps in
release 1.4). Sign-off's
crossings check found the new synchronizer and the qualified write into
the flag under the two entries that the change's configurations add
(219 crossings, 215 in release 1.4).

4 Wiring
========

The 40 rerouted nets, by the half-perimeter of their pins on the base and
the changed DEF (``make metal-eco-nets``), add 102.9 um of wire (420,813
to 420,916 um by sign-off) and 107 vias. The longest new net is the
flag's QN, ``queue_full_seen_n``, 10.7 um to its inverter, the read data
NOR2, the synchronizer's first gate and chain 0. The ring reset net
``net10632`` grew from 33.8 to 39.2 um and the ingress's full flag
``_008235_`` from 1.8 to 11.6 um.

5 Testbench
===========

The patch gives the testbench the new bits within its twelve runs. The
queue-full run checks the flag set by a full queue in STATUS and EVENTS,
a clearing write while the queue is full (the flag stays), the flag held
after the queue drains, a write of bit 0 alone and writes of DEPTH and
TIMESTEPS with data bit 1 (the flag stays), a clearing write while the
queue is not full (it clears), a core reset (EVENTS from 0x0003 to
0x0001), and STATUS bit 6 after a ring reset, 0 in the first frame and 1
later. It also sends one chunk after each of three core resets, whose
queue stops being full 509 cycles after the first beat each time, and
holds the core clock while a clearing write crosses, so that the write
lands in the last full cycle (the flag stays) and in the cycle after (it
clears), with STATUS read one and two ring cycles after the clear (bit 6
not yet and then following). The ring-reset run checks that a ring
reset leaves EVENTS bit 1. The STATUS unused bits are now 15 to 7.

Run against release 1.4's RTL with the simulator and with Verilator, the
queue-full run failed with 15 messages and the ring-reset run with one,
one for each new check, and the other ten runs passed. On release 1.5's
RTL all twelve runs passed at both periods in both simulators, with
``cycles_per_timestep 51.88`` and ``forced_cycles_per_timestep 65.96``.
Eighteen mutants of the ring node's new logic, written by hand (a
flipped set and clear priority, no clear, a clear by bit 0, no core
reset, a synchronizer stage skipped or added, and twelve more), each
failed the queue-full run. Sign-off's draw on the patched RTL left the
same three survivors as on release 1.4's.

6 Sign-off
==========

The change is signed off under ``signoff/bsd_slice_1g_r15.toml`` and
``signoff/bsd_slice_r15.toml``, with the locked limits, a frozen table
that keeps the base layers, pins, pin order and outline (and M8, M9 and
the pad layer) against the copy of release 1.4's DEF, and goals of no
cell added, removed, moved or resized. The runs are given in the
following table.

================================= ==============================================
Run                               Outcome
================================= ==============================================
1 GHz, ``--record``, all checks   28 passed, antenna, levels, rebuilt and record
but the design-rule deck and the  not applicable; figures recorded
faults
800 MHz, ``--record``             ``SIGNOFF PASS``, 30 checks, faults 23 of 23,
                                  goals 8 of 8
1 GHz, ``--release``, clean clone ``SIGNOFF PASS``, 31 checks, faults 23 of 23,
by ``make signoff``               record 20 of 20, goals 9 of 9
800 MHz, ``--release``, clean     ``SIGNOFF PASS``, 31 checks, faults 23 of 23,
clone by ``make signoff``         record 19 of 19, goals 8 of 8
================================= ==============================================

In every run frozen passed 7 of 7 with 40 nets rerouted and no cell
added, removed, moved or resized, equiv and rtl 6 of 6 each with 8,243
registers against the patched RTL's synthesis and the patched RTL,
crossings 9 of 9 with 219 crossings (215 in release 1.4), gatesim 24 of
24, coverage 99.88% of lines and 98.50% of branches, and mutants 28 of
30 and 19 of 20 (the survivors of release 1.4, 5, 21 and 95, listed in
the README). The slacks, slews, power and IR drop are those of release
1.4 within 0.4 ps and 0.01 mW: setup +76.6 and +326.6 ps at SS, hold
+9.8 ps at FF, cell power 16.649 mW of 17.69 (by class 3.641, 6.149 and
6.860 mW at 1 GHz), and IR 2.72% and 2.19%. The 800 MHz runs above held
no cell-power goal, so their 8 goals leave it out. A later run of the
800 MHz grade, whose limits hold the goal, gave 13.370 mW of 14.156 on
the same layout (release 1.5's record, section 2.1).

The own checks passed on the changed layout at both grades, with the
change's connection list and first stage: floorplan 33, targets 14,
scan 10, four-state 6 x 8 on the patched RTL and its synthesis, spares
14 with its five faults caught, clock gates 3, stage margins 12 (with
the changed layout's extracted endpoints as a final stage), views 46 and
the unit benches. The RC correlation stays ``CHECK OPEN`` with the same
three port paths (-2.39% to +7.21%, run 023). The four-state check was
also tried on the changed layout's own netlist, where ``scan_out`` was
unknown after reset because the chains hold data registers without
reset. That is why it runs on the synthesis, as for release 1.4.

7 Pictures
==========

``022_layout.png`` is the changed layout, and ``022_final_units.png``
its cells by unit. ``022_change.png`` (``make metal-eco-picture``) shows
the ring node's corner, from 0 to 26 um in x and 36 to 56 um in y, with
the used spares in red, the idle spares in blue and the change's nets in
yellow. The reset and scan-enable nets show over their whole length.

.. image:: 022_change.png
   :width: 500

8 Not done
==========

The change's sign-off configurations plant the own checks' faults on
release 1.4's layout, as the release configurations do. The used-spare
faults run on the changed layout in the own checks, not as sign-off
fault entries. No buffer or delay cell was tried, since no new path
needed one.
