Agena-FFE interface
===================

The feature engine takes packet descriptors from the flow table, builds a 16-bit record per
packet in the packet's flow slot, and exports one vector per flow to the classifier when the
flow ends. This document gives everything that can be seen at the ports and registers. It is
written so that the engine can be verified from it alone. The internal design is in the plan
(Agena-FFE plan).

Ports
-----

======================  =====  =====  ======  ============================================
Port                    Dir    Width  Clock   Function
======================  =====  =====  ======  ============================================
``clk``                 in     1      --      main clock, 943 ps
``rst_n``               in     1      clk     synchronous reset of the clk domain, active low
``desc_valid``          in     1      clk     descriptor valid
``desc_data``           in     64     clk     descriptor (format below)
``desc_ready``          out    1      clk     descriptor ready, driven by a flop
``exp_valid``           out    1      clk     export beat valid, driven by a flop
``exp_data``            out    256    clk     export beat, driven by flops
``exp_ready``           in     1      clk     export beat ready
``pclk``                in     1      --      APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn``         in     1      pclk    synchronous reset of the pclk domain, active low
``apb_psel``            in     1      pclk    APB3 select
``apb_penable``         in     1      pclk    APB3 enable
``apb_pwrite``          in     1      pclk    APB3 write
``apb_paddr``           in     12     pclk    APB3 byte address
``apb_pwdata``          in     32     pclk    APB3 write data
``apb_prdata``          out    32     pclk    APB3 read data
``apb_pready``          out    1      pclk    APB3 ready
``apb_pslverr``         out    1      pclk    APB3 error
``scan_en``             in     1      both    scan shift enable, 0 in functional operation
``scan_in``             in     17     both    scan chain inputs (chains 0 to 15 on clk, 16 on pclk)
``scan_out``            out    17     both    scan chain outputs
======================  =====  =====  ======  ============================================

No combinational path runs from an input port to an output port. ``scan_en`` must be 0 in
functional operation. In the RTL the scan outputs are tied low and ``scan_in`` is unread;
the chains are stitched in the layout.

Descriptor stream
-----------------

A descriptor is transferred on the rising edge of ``clk`` at which ``desc_valid`` and
``desc_ready`` are both high. The flow table holds ``desc_data`` stable and ``desc_valid`` high
until the transfer. ``desc_ready`` may rise and fall at any time and does not depend on
``desc_valid``.

===========  =====  ==============================================================
Bits         Field  Meaning
===========  =====  ==============================================================
[31:0]       ts     packet timestamp, in free-running ticks, wrapping at 2^32
[41:32]      slot   flow slot, 0 to 1023
[55:42]      len    frame length in bytes
[56]         dir    direction (0 or 1)
[57]         end    end flag: this packet ends its flow
[63:58]      --     reserved, ignored
===========  =====  ==============================================================

``desc_ready`` is low:

* while the clk domain is in reset, and for at least 256 clocks after the reset ends at the
  pin (the slot-state sweep),
* until the first configuration transfer after ``rst_n`` has completed,
* while the clk copy of ``enable`` is 0,
* while the engine's queues are full.

Record
------

Each accepted descriptor appends one record to its slot.

==========  ============================================================================
Bits        Field
==========  ============================================================================
[10:0]      saturated length, ``min(len, 2047)``
[11]        direction
[15:12]     gap code
==========  ============================================================================

The gap code is 0 for the first record of a flow. For any later record, let
``d = (ts - ts_prev) mod 2^32``, where ``ts_prev`` is the timestamp of the flow's previous
record, and let ``u`` be the gap unit. The code is 0 when ``d = 0`` or ``floor(log2(d)) < u``,
and ``min(15, floor(log2(d)) - u + 1)`` otherwise. This equals
``min(15, floor(log2(d >> u)) + 1)`` for ``d >> u > 0``. For example, with ``u = 4``, a gap of
40 ticks (log2 is 5.3) gives code 2, a gap of 15 ticks gives 0, and a gap of 2^31 gives 15.
A gap across the timestamp wrap, from 0xFFFF_FFF0 to 0x0000_0010, is ``d = 32``.

Flows and their end
-------------------

A slot holds at most one flow. A flow starts with the first record appended to an empty slot.
It ends at the append of a record when any of these holds:

* the descriptor has the end flag,
* the slot's record count after the append is at least N,
* the record count after the append is 32.

The count rule uses the value of N in force when the record is appended, so lowering N below
a slot's count ends that slot's flow at its next append, with the count that it then has
(for example, a slot holding 20 records when N is lowered to 8 ends at 21 records). At the
end, the engine exports the flow's vector and the slot is empty again. A slot never holds
more than 31 records.

Bursts are maximal runs of consecutive records of one flow with the same direction. For each
direction the engine counts the bursts and the length of the longest burst, over the records
of the vector.

Vector
------

A vector is three 256-bit beats on ``exp_data``, in this order: the header, records 0 to 15,
records 16 to 31. Record ``i`` of a record beat sits in bits ``[16*i+15 : 16*i]`` of its beat
(``i`` counted from 0 within the beat). Records at and beyond the record count are zero.

Header beat:

==========  ===============================================================================
Bits        Field
==========  ===============================================================================
[31:0]      timestamp of the last record
[41:32]     slot
[47:42]     record count, 1 to 32
[48]        ended by the end flag
[49]        ended by the record count (N reached, or 32 records), without the end flag
[55:50]     number of bursts in direction 0
[61:56]     longest burst in direction 0
[67:62]     number of bursts in direction 1
[73:68]     longest burst in direction 1
[255:74]    zero
==========  ===============================================================================

Exactly one of bits 48 and 49 is set. The stream carries no framing bit: the classifier counts
beats from reset, which is why it must share ``rst_n`` (see the integration notes).

Export stream
-------------

A beat is transferred on the rising edge of ``clk`` at which ``exp_valid`` and ``exp_ready`` are
both high. Once ``exp_valid`` is high, it stays high with ``exp_data`` unchanged until the beat
is transferred, except when the clk domain is reset. The three beats of a vector leave
together, with no beat of another vector between them. ``exp_valid`` may be low between
beats. The engine never loses a vector to backpressure: when ``exp_ready`` is held low, the
export buffer (64 beats), the flow-end stores and then the descriptor queues fill, and
``desc_ready`` falls.

Order:

* Vectors of one slot leave in the order in which their flows ended.
* Vectors of slots in one bank leave in the order in which their flows ended. A bank appends
  descriptors in transfer order, so this is also the order of the descriptors that ended them.
* Vectors of different banks leave in an order that is free.

The bank of a slot is ``slot mod 2`` (``slot mod 4`` when the RTL is built with four banks).

Rates and latency
-----------------

* A run of descriptors on one slot is accepted at one per clock.
* Descriptors on different slots of one bank are processed at one per two clocks. Over the
  two banks, minimum-size frames on uniformly random slots are accepted at 0.6 descriptors
  per clock or more.
* Flow ends are drained at one vector per three clocks for the whole engine. Flows that end
  faster than that (for example N = 1 on every slot) slow down acceptance, and no vector is lost.
* With the engine idle and ``exp_ready`` high, a descriptor that ends a flow and is transferred
  at a rising edge k has its header beat on the port, with ``exp_valid`` high, at the rising edge
  k + 7. The limit is k + 8.

Registers
---------

APB3, 32-bit data, byte addresses with ``apb_paddr[1:0]`` ignored. Writes and reads of the
configuration registers and of STATUS, and accesses refused with ``apb_pslverr``, complete in
the first access cycle (``apb_pready`` high). Reads of the event counters insert wait states
(``apb_pready`` low) while the counter is sampled in the clk domain, usually 6 to 9 pclk cycles.

=======  ================  ======  ======  ==========================================
Offset   Name              Access  Reset   Content
=======  ================  ======  ======  ==========================================
0x000    CTRL              RW      0       [0] enable
0x004    FLOW_LIMIT        RW      32      [5:0] N, 1 to 32
0x008    GAP_UNIT          RW      0       [4:0] gap unit u, 0 to 31
0x00C    STATUS            RO      0       [0] applied: the clk domain holds the values of the
                                           last write
0x010    DESC_COUNT        RO      0       descriptors accepted
0x014    VECTOR_COUNT      RO      0       vectors whose third beat has been transferred
0x018    FLAG_END_COUNT    RO      0       flows ended by the end flag (header bit 48)
0x01C    LIMIT_END_COUNT   RO      0       flows ended by the record count without the end
                                           flag (header bit 49)
0x020    STALL_COUNT       RO      0       clocks with ``desc_valid`` high and ``desc_ready`` low
                                           while the clk copy of ``enable`` is 1
=======  ================  ======  ======  ==========================================

Unused bits read as 0. The counters are 32 bits, wrap, and are cleared by ``rst_n`` only.

The firmware reads STALL_COUNT as back-pressure from the engine. A disabled engine is not
back-pressure, so from Release 1.1 a clock counts only while the clk copy of ``enable`` is 1.
Clocks with ``enable`` at 0 are left out, and so are the clocks after ``rst_n`` until a
configuration transfer has brought the copy back to the register's value. Release 1.0 counted
these clocks as well.

``apb_pslverr`` is raised, with ``apb_pready``, and the access has no effect when:

* FLOW_LIMIT is written with a 32-bit value outside 1 to 32 (0x108, for example, is refused),
* a read-only register is written,
* an address outside the table is read or written (``apb_prdata`` is then 0).

A register write is applied in the clk domain by a transfer that follows it. STATUS bit 0 falls
at the write and rises once a transfer that began after the write has completed, so that a read
that completes 8 or more pclk cycles after the write completes reads 1. Every descriptor
transferred after STATUS bit 0 rises uses the new values. A descriptor transferred before that
may use the old or the new value: the order is free, and a test must accept either. STATUS bit 0
reads 0 after ``apb_presetn`` until the first write has been applied. After ``rst_n`` alone it
can read 1 while the clk domain is in reset and for up to 8 pclk cycles after the reset ends,
while the clk copy is still at its reset values. ``enable = 0`` holds ``desc_ready`` low;
descriptors already accepted are completed, slot state is kept, and vectors keep draining. Flows
in progress continue when ``enable`` returns to 1.

A counter value read is whole: it is the counter's value at one clock edge between 16 clocks
before the read's setup phase and its completion. The counters register each event once
before counting it, so they lag their events by up to two clocks.

Resets
------

Both resets are synchronous and active low, each sampled by its own clock. A reset takes
effect three clock edges after it is sampled low at the pin, and ends three edges after it is
sampled high.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 clk cycles
     - Clears every clk-domain register: queues, bank pipelines, flow-end stores, assembler, export buffer and output stage, counters, and the clk copy of the configuration (to enable 0, N 32, gap unit 0). After it ends, every slot-state row is cleared (256 clocks), a configuration transfer brings the clk copy back to the register values, and ``desc_ready`` can then rise.
   * - ``apb_presetn``
     - 8 pclk cycles
     - Clears the registers (CTRL, FLOW_LIMIT and GAP_UNIT to their reset values) and the pclk side of both crossings. ``apb_pready`` is low while it is in effect. The reset values then reach the clk domain by the next transfer, so ``desc_ready`` falls (enable is 0) within 12 pclk cycles after the reset ends. Slot state and vectors in flight are kept.

Port behaviour at ``rst_n``: ``desc_ready`` and ``exp_valid`` are low while the clk domain is in
reset. A descriptor transferred in the clocks between ``rst_n`` falling at the pin and the reset
taking effect is discarded. A vector whose beats were partly transferred is cut. Flows held in
slots are lost (no vector is exported for them). ``rst_n`` does not clear the counter snapshot
of a counter read in progress, so that read completes with a whole value (possibly 0 if the
counter was cleared first). A counter read that has not been answered from the clk domain when
its reset takes effect waits (``apb_pready`` low) until the reset has ended, and then returns the
counter's value after the reset.

Port behaviour at ``apb_presetn``: an APB transfer in progress is abandoned; a transfer whose
setup phase starts during the reset or in the cycles after it ends waits (``apb_pready`` low)
until the reset is no longer in effect, and then completes normally. A transfer whose setup
phase starts in the two pclk cycles after ``apb_presetn`` is first sampled low, before the reset
takes effect, may complete before it, with or without a wait state (a write is then cleared by
the reset) or wait like one set up during the reset. Either is correct. A write abandoned after
its setup phase may already be applied, and the clk domain may use its value until the reset
values arrive.

The two resets can be asserted at any time relative to each other, each at least for its
minimum length. Any state in which the engine was left then returns to the behaviour above.

At power-up both resets must be asserted, each for at least its minimum length. The engine then
stays closed until software has written CTRL.enable = 1 after ``apb_presetn``, whichever reset
ends first and whichever clock starts first: ``desc_ready`` is low, no flow is started, no
vector is exported and STALL_COUNT stays 0. Its copy of N and of the gap unit are then the
register values. Either clock can start after the other. Each reset takes effect once its own
clock runs.

Where requests meet
-------------------

==========================================  ===================================================
Meeting                                     Outcome
==========================================  ===================================================
Descriptors on one slot                     appended in transfer order; one per clock
Flow ends of one slot                       vectors leave in flow-end order
Flow ends of one bank                       vectors leave in flow-end order
Flow ends of different banks                order free
A flow end while the export buffer is full  held in the bank's flow-end store; issue stops
                                            before the store can overflow
Register write during a transfer            applied by the next transfer; STATUS[0] tells
Register write meeting a descriptor         old or new value, free, within the window above
Counter read meeting a counted event        the value before or after the event, free
Two APB writes to one register              the second wins
``rst_n`` meeting a counter read            the read completes with a whole value
``apb_presetn`` meeting a counter read      the read is abandoned
==========================================  ===================================================
