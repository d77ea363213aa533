.. =====================================================================
.. integration.rst : notes for placing bsd_slice in the chip
.. =====================================================================

==============================
bsd_slice integration notes
==============================

1 Block
=======

``bsd_slice`` decodes one stream of transition scores into base calls by
beam search (specification, section 1). The chip places it as a hard block
with a core of about 210 um by 150 um (specification, section 11.2). Both
streams enter and leave on the north edge, the register ring on the west
edge, and the core clock, core reset and test pins on the south edge.

2 Views
=======

The views delivered with the block are given in the following table. They
are built from the checkout by make and are not kept in the repository.

========== ==================================================================
View       Content
========== ==================================================================
GDS        layout of the block, with the PDK cells merged

LEF        abstract with the outline, the signal pins, the M9 supply pins and
           the routing obstructions

Liberty    timing model of the block at the slow and fast corners, in modes
           func and shift

netlist    Verilog netlist of the routed block, with the scan chains stitched

SPEF       parasitics extracted from the final layout

SDC        the block's constraints for modes func and shift
========== ==================================================================

Timing through the macros rests on their typical view, and the Liberty
view of the block is an estimate to that extent (specification,
section 7.5).

3 Clocks
========

The block takes two clocks, given in the following table. Their periods in
each mode are given in the interface specification, sections 1 and 5.

========== ========== ======================== ========================================
Pin        Edge       Source at the chip       Relation
========== ========== ======================== ========================================
clk        south      core clock               shared with the network engine and the
                                               base-call consumer

ring_clk   west       register ring clock      asynchronous to clk
========== ========== ======================== ========================================

The block contains its own clock trees. Its port budgets count from the
mean arrival of the clock at its registers, and the Liberty view gives the
insertion delay from the clock pin to those registers. The chip tree must
account for that delay when it balances ``clk`` against the network engine
and the base-call consumer.

4 Resets and start-up
=====================

``rst_n`` and ``ring_rst_n`` are asynchronous, active low and synchronized
inside the block. The chip must hold each one low for at least its minimum
length with its clock running (interface specification, section 4.1). At
power-up ``rst_n`` must be released no earlier than the end of the
minimum length of ``ring_rst_n``, because the ring node's request is
random until its own reset has acted. After that either reset can be
pulsed alone, with the outcome of interface specification, section 4.2.

After the release of ``rst_n`` the block clears its bucket banks before
the first timestep. ``s_axis_tready`` can rise before that, and the core is
ready when STATUS.core_ready reads 1. In mode ``shift`` both synchronizers
are bypassed, and the reset pins drive the resets directly.

5 Pins
======

The pins on each edge are given in the following table.

======== ======================================================================
Edge     Pins
======== ======================================================================
north    ``s_axis_*`` and ``m_axis_*``, 444 pins

west     ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` and ``ring_out_*``

south    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
         ``scan_out[7:0]``
======== ======================================================================

The north pins follow the score layout of the network engine, in which the
40 scores of ``s_axis_tdata`` are in destination-major order
(specification, section 2.2). The block stores each row in pin order and
puts it into lane order inside, so the chip needs no reordering between
the engine and the block. The position of every pin is given by the
delivered LEF, and the engine's pins must follow the same order.

6 Power
=======

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block, and
the chip mesh connects to them from above. The block routes its signals on
M2 to M7 and its mesh on M8 and M9, and no chip signal is routed across
it.

The IR-drop limit of the block (specification, section 10.4) covers the
drop inside the block alone. The drop of the chip grid up to the M9 straps
adds to it, and the chip must budget that share separately.

7 Register ring
===============

The block is one node of the chip's register ring. A byte passes from
``ring_in_*`` to ``ring_out_*`` through one register stage, and a frame
advances one node per ``ring_clk`` cycle. A node takes the frame whose
byte 0 is zero on arrival, and every node, the addressed one included,
forwards byte 0 less one. A frame sent with hop count H therefore reaches
the node H hops downstream of the first node that receives it, and H = 0
addresses that first node. After a full turn of N nodes, byte 0 returns to
the ring master as H - N modulo 256, which lets the master check the node
count. IDENT (0x02) read at a position gives the ``BEAM_WIDTH`` and
``D_MAX`` of the slice there.

A core register access is refused with response 00 while another is in
progress, and must be repeated once STATUS.busy reads 0. To reconfigure
after a core reset, software should clear EVENTS.reset_seen first, then
write DEPTH, and then read EVENTS again. A reset that falls between the
clear and the check then shows as reset_seen = 1 rather than being lost.

8 Scan
======

Eight chains are brought out on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``, and each
must join a chip chain of the same clock. In mode ``shift``, ``scan_en``
and ``test_mode`` are 1 and the scan ports have the budgets of interface
specification, section 5. ``scan_en`` is timed on ``clk`` and fans out to
every scan flop and clock gate, while ``test_mode`` must be static.

9 Timing at the chip top
========================

The paths in the following table must be timed flat, with the netlist and
SPEF of the block read into the chip run, rather than on the Liberty view
alone.

======================================== ========================================================
Path                                     Reason
======================================== ========================================================
``s_axis_*`` in, ``s_axis_tready`` out   the port budgets split one ``clk`` cycle between the
                                         block and the adjacent network engine

``m_axis_*`` out, ``m_axis_tready`` in   ``m_axis_tready`` drives the load enable of the output
                                         buffer without a capture flop, so its path inside the
                                         block is longer than that of other inputs

``clk`` into the block                   the port budgets count from the mean arrival of ``clk``
                                         at the block's registers, which the chip tree must
                                         balance against the neighbours

hold at the stream ports                 the block is closed with a minimum external delay of
                                         zero, and only the chip knows the real one
======================================== ========================================================

The ring ports have wide budgets on a slow clock and can be timed on the
Liberty view. The crossings between ``clk`` and ``ring_clk`` lie inside
the block, and the chip adds none.

10 Status
=========

The views of section 2 are built by ``make signoff`` (``make views`` for
the views alone). The layout of run 010 passes the whole sign-off in both
modes at the slow, typical and fast corners (runs/010_fitted_rc.rst). Its
clock reaches the registers at a mean of 187 ps at the slow corner and
114 ps at the fast corner, with 17 ps of skew. The eight scan chains hold
seven chains of about 1,160 flops on ``clk`` and one of 87 flops on
``ring_clk``. The block's static drop of 2.19% is read with every M9
supply pin as an ideal source, so the chip's own drop to those pins adds
to it, within the specification's 3% shared between the levels.
