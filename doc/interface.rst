.. =====================================================================
.. interface.rst : bsd_slice ports, registers and resets
.. =====================================================================

==============================
bsd_slice interface
==============================

1 Ports
=======

The slice has the ports below. Budgets are in mode ``func`` and count from
the mean clock arrival at the registers. The ``clk`` period in ``func`` is
1.0 ns in the 1 GHz grade and 1.25 ns in the 800 MHz grade (specification,
section 8.6), and the budgets are the same in both.

=================== ===== ===== ========= ===== ==================================
Port                Dir   Width Clock     Edge  Budget
=================== ===== ===== ========= ===== ==================================
clk                 in    1               south 1.0 or 1.25 ns (func), 10 ns (shift)
rst_n               in    1     async     south core reset, active low
s_axis_tvalid       in    1     clk       north input delay 500 ps
s_axis_tready       out   1     clk       north output delay 625 ps
s_axis_tdata        in    320   clk       north input delay 500 ps
s_axis_tuser        in    24    clk       north input delay 500 ps
s_axis_tlast        in    1     clk       north input delay 500 ps
m_axis_tvalid       out   1     clk       north output delay 625 ps
m_axis_tready       in    1     clk       north input delay 500 ps
m_axis_tdata        out   64    clk       north output delay 625 ps
m_axis_tuser        out   30    clk       north output delay 625 ps
m_axis_tlast        out   1     clk       north output delay 625 ps
ring_clk            in    1               west  10 ns, asynchronous to clk
ring_rst_n          in    1     async     west  ring reset, active low
ring_in_data        in    8     ring_clk  west  input delay 4.5 ns
ring_in_frame       in    1     ring_clk  west  input delay 4.5 ns
ring_out_data       out   8     ring_clk  west  output delay 4.5 ns
ring_out_frame      out   1     ring_clk  west  output delay 4.5 ns
scan_en             in    1     clk       south 0 in func, 1 in shift
test_mode           in    1     static    south 0 in func, 1 in shift
scan_in             in    8     see 5     south chains 0 to 6 on clk, 7 on ring_clk
scan_out            out   8     see 5     south chains 0 to 6 on clk, 7 on ring_clk
=================== ===== ===== ========= ===== ==================================

Every stream output leaves a flop. Every stream input is captured in a
flop, except ``m_axis_tready``, which drives the load enable of the
two-entry output buffer directly.

2 Streams
=========

Both streams follow AXI4-Stream. A beat transfers on a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. Both streams stall
and never drop a beat.

2.1 Posterior stream
--------------------

One beat is one timestep. Its fields are given in the following table.

====================== ==================================================
Field                  Content
====================== ==================================================
s_axis_tdata[8k+7:8k]  transition score ``k``, ``k`` = 0 to 39, in the
                       destination-major order of the specification (2.2)
s_axis_tuser[23:0]     channel and chunk markers, taken from a chunk's
                       first beat and returned with its bases
s_axis_tlast           the beat is the chunk's last timestep
====================== ==================================================

``s_axis_tready`` is low while the posterior queue is full, in each cycle
in which the queue's macros are read, and while ``core_reset`` or the port
reset is asserted, and high in every other cycle.

2.2 Base-call stream
--------------------

A beat carries up to 32 bases. Its fields are given in the following table.

====================== ==================================================
Field                  Content
====================== ==================================================
m_axis_tdata[2i+1:2i]  base ``i`` of the beat (A = 0, C = 1, G = 2, T = 3),
                       zero beyond the base count
m_axis_tuser[29:24]    base count, 0 to 32
m_axis_tuser[23:0]     ``s_axis_tuser`` of the chunk's first beat
m_axis_tlast           the chunk's last beat
====================== ==================================================

Every chunk gives at least one beat. A beat is not presented until its
``tlast`` is known, and its contents never change while it waits. While
``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` carry no beat. From release 1.2 they keep the last beat
sent, where release 1.1 showed the base packer's partial beat. A core
reset sets them to 0 until the next beat.

3 Register ring
===============

3.1 Frames
----------

The ring passes bytes from ``ring_in_*`` to ``ring_out_*`` through one
register stage. A frame is four consecutive bytes with ``ring_in_frame``
high, given in the following table.

====== ===================== ==============================================
Byte   In                    Out from the addressed node
====== ===================== ==============================================
0      hop count H           H - 1 modulo 256
1      op[7:6], reg[5:0]     response[7:6], reg[5:0]
2      write data [7:0]      read data [7:0] or byte 2 unchanged
3      write data [15:8]     read data [15:8] or byte 3 unchanged
====== ===================== ==============================================

A node addresses the frame whose byte 0 is 0 on arrival. Every node
forwards byte 0 decremented, so the frame is taken by the node H hops
downstream. Other nodes forward bytes 1 to 3 unchanged. Bytes outside a
frame are forwarded unchanged. A frame that ends before its fourth byte
has no effect. Its bytes leave as those of a full frame would, because
the node cannot know in advance that the frame is short: byte 0
decremented, byte 1 with the response of a full frame, and byte 2 with
the read data of a ring register or unchanged. Bytes after the fourth
are forwarded unchanged.

The operations are given in the following table.

==== ========= ===============================================================
op   Name      Effect at the addressed node
==== ========= ===============================================================
00   status    response 11, bytes 2 and 3 carry STATUS
01   write     core register: a transfer starts (response 01) or, while one
               is in progress or STATUS.core_ready is 0, nothing happens
               (response 00); other registers: response 10
10   read      ring register: response 11, bytes 2 and 3 carry it; core
               register: a transfer starts (01) or is refused (00), and its
               result is later found in READBACK
11   (none)    response 10
==== ========= ===============================================================

The responses are 00 refused (a transfer in progress, or the core not
ready), 01 accepted, 10 error (no such register or operation) and 11
data.

3.2 Registers
-------------

The registers are given in the following table. Ring registers answer
within the frame. Core registers exist only in the core domain and are
reached by a four-phase transfer.

===== ========= ====== ======= ===============================================
Reg   Name      Domain Reset   Content
===== ========= ====== ======= ===============================================
0x00  STATUS    ring   see 3.3 read only
0x01  READBACK  ring   0       data of the last core read that the core
                               performed
0x02  IDENT     ring   const   [15:8] BEAM_WIDTH, [7:0] D_MAX
0x10  DEPTH     core   D_MAX   [6:0] traceback depth D; the 16-bit written
                               value is clamped to 1 to D_MAX; read
                               returns the value held
0x11  EVENTS    core   0x0001  [0] reset_seen, set by every core reset.
                               [1] queue_full_seen, set in every cycle in
                               which the posterior queue is full (new in
                               release 1.5). Each bit is cleared by writing
                               1 to it
0x12  TIMESTEPS core   0       [15:0] count of finished timesteps, cleared
                               by writing any value (new in release 1.1)
===== ========= ====== ======= ===============================================

Other addresses are errors. Unused bits read 0. Release 1.0 has no
TIMESTEPS and answers a write or read of 0x12 with response 10. Releases
1.0 to 1.4 have no queue_full_seen. They read EVENTS bit 1 and STATUS bit
6 as 0 and ignore a write of EVENTS bit 1, so software written for
release 1.4 runs unchanged on release 1.5.

A timestep is finished in the cycle of its handover, in which the
traceback writes the timestep's row (``row_write``). TIMESTEPS counts the
timesteps finished since the last core reset or the last write to it, and
wraps from 65,535 to 0. A timestep that finishes in the cycle in which a
clearing write is performed is counted before the write, so the register
holds 0 after that write. A read returns the count held in the cycle in
which the core performs the access. Timesteps still in the posterior
queue or in progress are not yet counted.

EVENTS.queue_full_seen records that the posterior queue has been full.
The queue counts as full in a cycle in which the ingress's full flag, the
source of STATUS.queue_full, is 1. The flag is set at the end of every
such cycle, so it reads 1 from one ``clk`` cycle after the full flag
rises. A write with data bit 1 set clears it at the end of the cycle in
which the core performs the write. If the queue is full in that cycle,
the set wins and the flag is 1 after the write, so that no event is lost.
Each bit of EVENTS is cleared only by a 1 in its own place. A write of
0x0001 clears reset_seen alone, 0x0002 clears queue_full_seen alone and
0x0003 clears both. A read returns both bits as held in the cycle in
which the core performs the access.

3.3 STATUS
----------

STATUS bits are given in the following table. Bits 2 to 6 come from the
core domain as levels through two-flop synchronizers.

===== =============== =========================================================
Bit   Name            Meaning
===== =============== =========================================================
0     busy            a core transfer is in progress (request or acknowledge
                      still high)
1     readback_valid  a core read that the core performed has completed
                      since the last transfer began
2     core_ready      core out of reset and its start-up sweep finished
3     core_idle       no timestep in flight, posterior queue empty, no base
                      waiting
4     queue_full      posterior queue full
5     reset_seen      copy of EVENTS[0]
6     queue_full_seen copy of EVENTS[1] (new in release 1.5)
===== =============== =========================================================

Bits 4 and 6 pass through separate synchronizers, and EVENTS[1] is set one
``clk`` cycle after the full flag rises. One STATUS read can therefore show
bit 4 set and bit 6 clear while the queue fills. Once the queue drains, bit
4 follows the level and falls, while bit 6 stays set until a clearing
write, so a read then shows bit 6 set and bit 4 clear.

3.4 Core transfer
-----------------

The ring node holds the register address, the write data and the
direction, raises a request, and keeps all of them until the acknowledge
is seen. The core performs the access when it sees the request, holds the
read data and raises the acknowledge. For a read, the ring captures the
read data into READBACK. A write leaves READBACK unchanged. The ring then
drops the request, and the core drops the acknowledge. Request and
acknowledge each cross through ``bsd_sync_2ff``. A transfer takes about 3
ring cycles and 3 core cycles.

The ring node refuses a core register access (response 00) while a
transfer is in progress (STATUS.busy) and while STATUS.core_ready is 0.
The core takes no request until ``core_ready`` rises at the end of the
start-up sweep that follows a core reset (4.1). A request that is
pending when the core leaves reset belongs to an access that the reset
cancelled. It is acknowledged after the sweep without being performed,
and for a read the ring then leaves READBACK unchanged and
STATUS.readback_valid at 0.

The core loads its read data register, and a flag that tells whether it
performed the access, only in a cycle in which it takes a request, and
never clears them on reset, so the ring never samples them while they
change. Without a reset the core takes no further request until the ring
has captured the data and dropped the request. A core reset clears the
acknowledge, and an acknowledge that the ring caught before the reset is
captured, and its request dropped, within three ring cycles, while the
core takes no request for at least the 128 cycles of the sweep
(specification, section 8.2).

4 Resets
========

4.1 Reset of each domain
------------------------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each passes through
``bsd_reset_sync``, which synchronizes both its assertion and its release
with two flops. The port flops of the domain are reset from the second
flop, one cycle before the rest of the domain, which is reset from a third
flop. In the ``clk`` domain the third flop is copied once for each unit
that takes ``core_reset`` (ingress, sequencer, expander, merge, sorter,
traceback and the ring node's core side). Every copy loads the second
flop on the same edge as the third, so the copies and the third flop hold
the same value from the first edge on. Both resets must be held low for
their minimum length with their clocks running, as given in the following
table.

============ ======================= =====================================
Reset        Minimum length          Reason
============ ======================= =====================================
rst_n        8 clk cycles            3 synchronizer flops, clock-gate
                                     latch, one cycle of reset, margin
ring_rst_n   6 ring_clk cycles       3 synchronizer flops, one cycle of
                                     reset, margin
============ ======================= =====================================

At power-up the ring node's transfer request is random until its own
reset has acted, and a core out of reset would take a request that rises
then. ``rst_n`` must therefore be released no earlier than the end of the
minimum length of ``ring_rst_n`` after power-up. A later reset of either
domain alone has no such rule.

In ``test_mode`` both synchronizers are bypassed and the pins drive the
resets directly.

A core reset alone empties the posterior queue, the timestep in flight,
the traceback history, the reversal buffer and the output buffer, returns
DEPTH to D_MAX, sets EVENTS.reset_seen, and clears EVENTS.queue_full_seen
and TIMESTEPS. Beats in the queue and bases not yet sent are lost. The
next beat accepted starts a new chunk. After release the start-up sweep
runs for 128 cycles. ``s_axis_tready`` may rise before the sweep ends.
The ring node refuses core register accesses until STATUS.core_ready
reads 1, and a transfer that the reset met ends as given in 4.2.

A ring reset alone clears the frame logic, READBACK, STATUS.readback_valid
and the request. The core keeps decoding and keeps its registers, and
TIMESTEPS goes on counting. The ring reset also clears the status
synchronizers, and with them STATUS bit 6, but EVENTS.queue_full_seen
keeps its value. Bit 6 shows the flag again two ``ring_clk`` cycles after
the ring reset ends, when the synchronizer has copied it.

4.2 Requests that meet a reset
------------------------------

The outcome of a core transfer that meets a reset in each phase is given
in the following table. A clearing write is a write of EVENTS with data
bit 1 set, and the flag is EVENTS.queue_full_seen.

======================= ====================================================
Phase                   Outcome
======================= ====================================================
ring reset, request     the core may or may not have seen the request. If
high, no acknowledge    it saw it, the access completes with the held
                        address and data, which a ring reset does not clear,
                        and the ring forgets it. The register holds the old
                        or the new value, never another.
ring reset, acknowledge the access has happened. The core sees the request
high                    fall and drops the acknowledge. STATUS.busy stays
                        1 until it has.
core reset, before the  the register returns to its reset value. A
core saw the request    request that is already high at the release is
                        acknowledged after the start-up sweep without being
                        performed, so EVENTS.reset_seen stays 1, and a read
                        leaves READBACK unchanged and STATUS.readback_valid
                        at 0. The ring node refuses new core accesses while
                        STATUS.core_ready is 0, which follows the core
                        with a delay of up to two ring cycles. A frame
                        taken in that delay raises its request two ring
                        cycles after its byte 1. If the request rises
                        before the release, it is treated as above. After
                        a short reset it can rise later. Within the
                        synchronizer delay of the release it can then be
                        taken either way, performed or acknowledged without
                        being performed. After that delay it is performed
                        once the sweep has finished, on the register as it
                        stands after the reset.
core reset, after the   the register returns to its reset value. If the
access                  ring caught the acknowledge before the reset
                        cleared it, the transfer completes as it would
                        without the reset. Otherwise the request is still
                        pending at the release and is acknowledged after
                        the sweep without being performed, as in the row
                        above.
both resets             the ring node acts on ring frames for up to three
                        ring cycles after ``ring_rst_n`` falls, and the
                        ring reset then withdraws any request that it
                        took. The core takes no request between its reset
                        and the end of its sweep, so a write taken in that
                        window is performed after the core reset only
                        where the sweep had ended before the ring node
                        took it, and then as in the row on a ring reset
                        with the request high. Otherwise every register
                        takes its reset value.
ring reset, TIMESTEPS   the register is unchanged, because a read has no
or EVENTS read in any   effect in the core. The result is lost: READBACK
phase                   is 0 and STATUS.readback_valid is 0 until a later
                        read completes.
core reset, TIMESTEPS   the register returns to its reset value (TIMESTEPS
or EVENTS read          0, EVENTS 0x0001). If the ring caught the
                        acknowledge before the reset cleared it, READBACK
                        holds the value of the cycle in which the core
                        performed the read and STATUS.readback_valid is 1.
                        Otherwise the request is acknowledged after the
                        sweep without being performed, READBACK keeps its
                        earlier value and readback_valid stays 0. A read
                        sent while STATUS.core_ready is 0 is refused. One
                        that the ring node took in the delay of
                        STATUS.core_ready is cancelled or performed as in
                        the row on a core reset before the core saw the
                        request, and if performed returns the register's
                        value after the reset.
clearing write, queue   the flag is 1 after the write, because a full
full in the cycle in    queue sets it in the same cycle and the set wins.
which it is performed   A ring reset in any phase does not change this.
ring reset, clearing    the core may or may not have seen the request, so
write, request high,    the write may or may not be performed. The flag is
no acknowledge          cleared or keeps its value, never another. If the
                        write is performed in a cycle in which the queue
                        is full, the flag is 1 after it.
ring reset, clearing    the write has been performed, and the flag was
write, acknowledge high cleared unless the queue was full in its cycle.
                        The ring reset does not change the flag.
core reset, clearing    the flag is 0 after the reset. A clearing write
write in any phase      that is pending at the release is acknowledged
                        after the sweep without being performed. One that
                        the ring node took in the delay of
                        STATUS.core_ready and whose request rises after
                        the release may instead be performed after the
                        sweep, as in the row on a core reset before the
                        core saw the request, and then acts as any other
                        clearing write.
both resets, clearing   the flag is 0 after the core reset. A clearing
write in any phase      write taken by the ring node after ``ring_rst_n``
                        falls is performed after the core reset only where
                        the core's sweep had ended before the ring node
                        took it, as in the row on both resets, and then
                        acts as any other clearing write.
======================= ====================================================

4.3 Ports in reset
------------------

``s_axis_tready`` and ``m_axis_tvalid`` fall within three ``clk`` cycles
of ``rst_n`` falling and stay low until the cycle after the rest of the
domain leaves reset. ``ring_out_frame`` behaves likewise for a ring reset.
Every port changes only on its own clock.

5 Test
======

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 100 MHz. Scan inputs have an input delay of 2.0 ns and scan outputs an
output delay of 2.0 ns, on ``clk`` for chains 0 to 6 and on ``ring_clk``
for chain 7. In mode ``func`` both are 0. Each chain ends on a flop that
is not a synchronizer's first stage. Clock gates take ``scan_en`` on their
test enable. In the RTL the scan outputs are 0; chains are stitched in the
layout.
