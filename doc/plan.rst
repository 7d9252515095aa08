Agena-FFE plan
==============

The feature engine turns a stream of packet descriptors into one fixed-size vector per flow.
Each packet of a flow becomes a 16-bit record in that flow's slot, and when the flow ends (end
flag, N records, or 32 records) the engine exports a header beat and the 32 records to the
classifier. The chip has four engines, one per 400GbE port. This block is one engine,
implemented flat as a single level named ``ffe``, on ASAP7 with the metal stack cut to M7. It
comes in two speed grades, clk at 943 ps (1.06 GHz) and at 833 ps (1.2 GHz), from one RTL and
one layout, which is closed at 833 ps and signed off at both periods.

What is seen at the ports and registers (formats, handshakes, reset behaviour, order and
latency) is specified in Agena-FFE interface. This document is the rest of the specification:
how the engine is built, its floorplan and clocking, and the sizes and margins that follow.

Sizes and rates
---------------

============================  ==================================================================
Item                          Value
============================  ==================================================================
clk                           943 ps (1.06 GHz) or 833 ps (1.2 GHz), entering at the southwest
                              corner
pclk                          10 ns, asynchronous to clk, APB only
slots                         1,024; bank = ``slot[0]``, row = ``slot[9:1]`` (512 rows)
NUM_BANKS                     2 (the RTL also builds 4: bank = ``slot[1:0]``, 256 rows)
macros per bank               two ``fakeram_256x64`` (slot state), eight ``fakeram_256x128``
                              (vector rows); row bit 8 selects the upper set
shared macros                 four ``fakeregfile_64x64`` (export buffer)
macros in all                 24
planned size                  about 50,000 placed cells, with scan, clock and hold buffers
rate target                   0.6 descriptors per clock, 64-byte frames, uniform slots, N = 32
============================  ==================================================================

The rate target follows from 400GbE. A 64-byte frame takes 84 byte times on the wire
(preamble and inter-frame gap included), which is 672 bit times, or 595 Mpps at 400 Gb/s. At
1.06 GHz that is 0.561 descriptors per clock, so 0.6 leaves 7% margin. A bank takes one
descriptor per clock on a run of one slot and one per two clocks otherwise, so two banks give
one descriptor per clock of bank capacity against an ingress of one per clock. Uniform slots
load each bank with 0.5 per clock at full ingress rate, so the banks run near their capacity
and the four-entry bank queues absorb the short-term imbalance; a queue model and the unit
benches give about 0.88 accepted descriptors per clock.

The bank count was fixed at the first synthesis: 70,000 cells at four banks against 37,300 at
two, and the planned size is about 50,000 placed cells with clock, repair and hold buffers
(see the run records). 1,024 slots over two banks is 512 rows a bank, two macros deep, so each
bank has two state macros and eight vector macros, and the total stays at 24.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - ingress
     - ``ffe_ingress``
     - registers the descriptor port, two-entry skid so that ``desc_ready`` comes from a flop, dispatch to the banks
   * - bank pipeline
     - ``ffe_bank``
     - four-entry queue, issue, macro read, compute, write-back, four-entry flow-end store
   * - hazard unit
     - ``ffe_hazard``
     - slot tags of the descriptors in flight, forward select, issue spacing and store credits
   * - record builder
     - ``ffe_record``
     - record, burst counters, pointer, flow-end decision
   * - flow-end assembler
     - ``ffe_assembler``
     - round robin over the banks' stores, gather register, header, zeroing of unused records, beats
   * - export buffer
     - ``ffe_export``
     - 64 x 256 FIFO over four ``fakeregfile_64x64``, a bypass for the first beat, registered output stage
   * - APB
     - ``ffe_apb``
     - APB3 slave on pclk: CTRL, FLOW_LIMIT, GAP_UNIT, STATUS, counter reads
   * - crossings
     - ``ffe_cdc``
     - configuration pclk to clk, counter snapshot clk to pclk, by four-phase handshakes
   * - counters
     - ``ffe_counters``
     - the five event counters on clk
   * - wrappers
     - ``ffe_sram_256x128``, ``ffe_sram_256x64``, ``ffe_rf_64x64``, ``ffe_clock_gate``, ``ffe_sync``
     - the only places where macros, ICG cells and synchronizer flops are instantiated

Slot state
----------

The slot-state row is 64 bits. Every stored count fits in 5 bits because a stored slot never
holds more than 31 records: the 32nd record always ends the flow.

=========  ==========================================
Bits       Field
=========  ==========================================
[31:0]     timestamp of the last record
[36:32]    write pointer (records stored, 0 to 31)
[37]       direction of the current burst
[42:38]    length of the current burst
[47:43]    bursts in direction 0
[52:48]    longest burst in direction 0
[57:53]    bursts in direction 1
[62:58]    longest burst in direction 1
[63]       zero
=========  ==========================================

Record ``i`` of a slot is kept in vector macro ``i / 8`` of the slot's bank, at the slot's row,
in bits ``[16*(i mod 8)+15 : 16*(i mod 8)]``. A write pointer of 0 marks an empty slot, so the
next record starts a flow and gets gap code 0. The header takes its 6-bit count and its final
burst counters from the compute stage, not from the stored row.

Bank pipeline
-------------

The bank macros are single-port and have no write mask, so every append reads, merges and
writes back the slot's state row and one vector row. We read the state row and all four vector
rows of the slot in one cycle for every append that reads. That gives the five macros one port
schedule, hands the flow end its four rows without a second read, and lets the hazard unit
forward a complete slot image. It costs three extra 128-bit reads per append, which the stated
SRAM powers already cover. Reading one row only is left as a later power-recovery job.

Cycle of an end descriptor in each stage (cycle 0 is its handshake at ``desc_*``):

=====  =============  =======================================================================
Cycle  Stage          What happens
=====  =============  =======================================================================
1      dispatch       ingress register to the bank's queue, or straight to issue when the
                      queue is empty
2      issue          hazard check; address and chip enable to all five macros, or no read
                      when forwarded
3      read           macro outputs captured in the read register; timestamp difference and
                      its leading one
4      compute        record, counters, pointer, merge into the row image, flow-end decision;
                      result register and, at a flow end, the flow-end store
5      gather         head of the flow-end store to the assembler's gather register
6      export         header beat into the export output stage, bypassing the buffer when
                      both are empty
7      port           ``exp_valid`` high with the header beat
=====  =============  =======================================================================

That is 7 clocks against the limit of 8. Without the bypass the buffer's write and read would
add two clocks and miss it.

Hazard rules:

* A descriptor on the same slot as the bank's previous issued descriptor does not read. Its
  compute stage takes the previous result directly from the result register (the one-clock
  forward).
* Any other descriptor reads, and it issues at least two clocks after the bank's previous
  issue, whether that one read or was forwarded.
* The result goes into a write-back register with a dirty mask over the state row and the
  four vector rows. It is written on the next cycle in which the bank does not read. A newer
  result of the same slot replaces a pending one and ORs its dirty rows into the mask, so a
  run that crosses from one vector row to the next still writes both rows. Each macro has its
  own port, so the rows go in the same cycle.

With these rules a read never meets a pending write of its own slot, so there is no read
bypass from the write-back register. The bank model proves this and the RTL asserts it.
Different slots go at one per two clocks and a run on one slot at one per clock.

The forward loop runs from the result register through the forward select, the counters, the
pointer and the merge, back to the result register, in one clock. The timestamp difference is
kept out of it. A forwarded descriptor's last timestamp is its predecessor's own timestamp,
which is known at issue, so its difference and leading-one position are computed in the read
stage. A descriptor that read takes its last timestamp from the read register. The gap code is
formed without a shifter: with L the leading-one position of the unshifted difference and u the
gap unit, the code is 0 when the difference is 0 or L < u, and ``min(15, L - u + 1)`` otherwise.

At 833 ps the read stage is the bank's longest: the state macro's output comes about 240 ps
after its clock (derated), the 32-bit subtract takes about 400 ps and the leading-one search
about 110 ps, against 805 ps less setup. A prefix subtractor and a carry-select search by bytes
were tried in its place and gained no more than the spread between netlists, so the stage
keeps the subtract that synthesis builds, and placement repair sizes the path. The forward loop
has about 150 ps to spare at 833 ps and the compute stage's worst path into the flow-end store
about 15 ps. The event counters carry into their upper bits through a parallel-prefix network,
so an increment is about eight gates deep.

Decisions settled by the bank model:

* The result register is also the write-back register, with a pending flag. A forward takes its
  image whether or not its write has gone.
* The forward compares the slot with the bank's last issued descriptor, however long ago it
  issued.
* A read has priority over the pending write, which goes in the next clock without a read.
* A flow end writes the cleared state row, the vector row of its last record, and any row still
  dirty from a result that it replaced.

Flow-end store
--------------

Each bank has a flow-end store of four entries. A descriptor issues only while the store has a
free entry for it and for every descriptor already past issue, since up to three descriptors
(in issue, read and compute) can end flows after the store was last seen to have room. The
assembler drains one vector per three clocks for all banks together, so flows that end faster
than that hold issue back and never overwrite a vector.

Three entries would be enough for safety, but not for rate. Take N = 4 and a continuous run on
one slot. The fourth record issues in clock 0 and takes a store entry in clock 3. In clock 3 the
descriptors issued in clocks 1 and 2 are past issue, so the next one needs three free entries;
with three entries only two are free and it stalls, which gives four descriptors per five
clocks. The fourth entry keeps the run at one per clock. It costs about 590 flops a bank.

A flow end writes a cleared state row. Vector rows are not cleared: the first record of a row
writes zeros to the other seven records of the row, and the assembler zeroes the records at
and beyond the count. After ``rst_n`` each bank writes zeros to every slot-state row before
``desc_ready`` can rise. Its two state macros are swept in parallel, so this takes 256 clocks.

Assembler and export buffer
---------------------------

The assembler picks the banks' store heads in round robin and loads the chosen vector into its
gather register. The far macros of each bank are about 250 um from the assembler, so the
gather register gives that wire a whole cycle. It then writes three beats in three clocks: the header, records 0
to 15 and records 16 to 31, each with the records at and beyond the count zeroed. It takes a
vector only while the export buffer has room for three beats, counting beats in flight.

The export buffer is a 64-entry, 256-bit FIFO over four ``fakeregfile_64x64``, each holding 64
bits of every beat. A beat that reaches an empty buffer with an empty output stage goes straight
into the output stage, which drives ``exp_valid`` and ``exp_data`` from flops. The output stage
is a three-entry queue, so the buffer's read address and enable come from flops and
``exp_ready`` stops at the queue: the buffer macros are not port registers. The kit's model of
``fakeregfile_64x64`` has a single port, so the project has its own model with the view's pins
(separate read and write clocks and addresses, write mask held at ones); a read and a write of
one entry never meet at one edge, since an entry is read only once its write has gone.

Issue credits count every descriptor in the read and compute stages, end flag or not, against
the store's count at the start of the clock; a pop in the same clock is not credited. The store
may pop at the assembler's take or one clock later, and both are safe with four entries.

The hand-off model found one sizing rule for the export buffer. Because its read is synchronous,
the export stage holds a skid register, and the assembler takes a vector only with three free
places while the last beat of the previous vector is still owed. A buffer of four beats then
drains at one vector per four clocks once backpressure has left a beat in it; five beats keep
one vector per three clocks, and the 64-beat buffer has ample room. The room check is the
buffer depth less its count and the beats that the gather register still owes, and the round
robin restarts after the bank just taken.

Configuration and counters
--------------------------

The configuration registers live on pclk. Their clk copy is refreshed by back-to-back
four-phase transfers of every field: the pclk side holds a copy stable while its request is
high, and the clk side captures it on the synchronized request and acknowledges. A write is
therefore applied by the next transfer that starts after it, within 8 pclk cycles, and STATUS
bit 0 tells software when. Because the transfers never stop, the clk copy returns to the register
values after a reset of either domain without any special start-up.

A counter read raises a request with the counter's index. The clk side samples the counter into
a snapshot register on the synchronized request and acknowledges; the pclk side returns the
snapshot and completes the APB access. ``rst_n`` does not clear the snapshot register or its
acknowledge, and the acknowledge falls only after the request falls, so a read in progress
returns a whole value.

Every signal that crosses goes through a two-flop ``ffe_sync``, or is data held stable while a
synchronized request or acknowledge qualifies it. Synchronizer flops have no reset, so they
settle during the minimum reset length.

Clocks, resets and modes
------------------------

==========  =======  ============================================================================
Clock       Period   Sinks
==========  =======  ============================================================================
clk         833 ps   everything except the APB side; one ICG per bank pipeline (its flops and its
                     ten macros), and beside it on clk one for each of the bank's four store
                     entries, its loaded row and its result row (see Power recovery); one on the
                     assembler (its flops and the export buffer's write clock) and one on the
                     export buffer's read clock; ingress, the export output stage, the counters
                     and the clk side of the crossings are ungated
pclk        10 ns    APB slave, configuration registers, the pclk side of the handshakes
==========  =======  ============================================================================

Both resets are synchronous and active low. Each is captured in two flops beside its pin and
then distributed through one register stage in each unit, so the reset fan-out gets whole
cycles. A reset therefore acts three edges after the pin. The capture flop of ``rst_n`` and the
counter snapshot's acknowledge (below) are its port registers. ``apb_presetn`` is also taken
into a synchronizer on clk, so the constraints treat it as an asynchronous input: one clk
period from the pin to either synchronizer, and no budget on pclk. Each unit's clock gate is
enabled while its unit reset is active, so gated flops see the reset whatever state the enable
logic started in. The minimum lengths in the interface
(8 cycles of each clock) cover the three stages and one cycle of effect. They need not cover
the other domain's synchronizers: the clk side of the configuration transfer acts on the level
of the synchronized request and captures held data, so a transfer cut by ``rst_n`` at any phase
is captured again by the next one, and the acknowledges of both handshakes follow their
requests without reset.

That recapture is only safe once the pclk side has been reset. Before, its request and held
copy can hold any power-up value, and pclk may not run at all yet. So the clk side also
synchronizes ``apb_presetn`` from its pin (the pclk side's flops are no use while pclk is
stopped) and answers neither handshake while the pin is low. At power-up both resets are
asserted, so the clk copy leaves ``rst_n`` at its reset values and takes nothing until the reset
pclk side sends its first transfer, whichever reset ends first. The pin's synchronizer takes
two clk cycles, well inside the 8 pclk cycles of ``apb_presetn``.

A counter read that is not yet acknowledged waits while the clk domain is in reset, so no value
is taken from counters held in reset; a read already acknowledged completes with its snapshot.
The acknowledge also waits for the ``rst_n`` pin, because in the first clk edges after clk starts
the unit's reset copies still hold power-up values. A snapshot taken in those edges is never
read, since no acknowledge tells of it, and the edge that raises one takes it again.

When the master drops an access before it completes (as at ``apb_presetn``), the access ends in
the first cycle that is not an access phase, whether ``apb_psel`` is low or the next transfer's
setup phase has begun. Its snapshot handshake completes its four phases by itself, and no new
access is decoded until it has. A later read therefore never takes an earlier read's snapshot or
acknowledge.

Modes are ``func`` and ``shift`` (scan shift at 100 MHz on both clocks, ``scan_en`` = 1). Every
functional flop is a mux-D scan flop. There are 16 chains on clk and one on pclk, so no chain
mixes clocks and no lockup latch is needed. The spare flops (see Spare cells) stand outside the
chains: a metal-only change must be able to take one without stitching the chains again, and an
unused spare holds a constant that no test needs to load. ``scan_en`` also drives each ICG's test enable. No chain ends on a
synchronizer's first stage.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, which is how the chip
will balance the block's clock pin against its own tree. The clk budgets leave:

The budgets are absolute, the same at both grades, so what is left shrinks by 110 ps at 833 ps.
The layout is closed with the 833 ps figures, and every 943 ps check is looser.

==================  =====================  ==========================  ==========================
Path                Budget                 Left at 943 ps              Left at 833 ps
                                           (less 28 ps uncertainty)    (less 28 ps uncertainty)
==================  =====================  ==========================  ==========================
``desc_*`` in       425 ps input delay     490 ps to the ingress       380 ps
                                           register
``desc_ready`` out  425 ps output delay    490 ps from its flop        380 ps
``exp_*`` out       470 ps output delay    445 ps from the output      335 ps
                                           stage
``exp_ready`` in    470 ps input delay     445 ps into the output      335 ps
                                           stage and read control
``rst_n`` in        425 ps input delay     490 ps to the capture flop  380 ps
                                           and the snapshot's
                                           acknowledge
==================  =====================  ==========================  ==========================

At 833 ps ``exp_ready`` is the last select of every output-stage flop: both next states, with
the head beat taken and with it held, are formed from flops, so the port's 335 ps pay for its
buffer tree and one multiplexer. The descriptor data inputs pass one gate to the ingress
registers, about 25 ps at FF, while hold there needs about 45 ps (both clock paths' 5%
derates, 8 ps of uncertainty and the flop's hold), so their port buffers are delay cells
(HB2xp67). Padding them at the register inputs, which ``desc_valid`` shares, took the setup
slack of ``desc_valid``.

The export output stage, the ingress register and the reset capture flops sit beside their
pins (the snapshot's acknowledge, the other ``rst_n`` port register, lies with the crossing). Because the budgets count from the mean arrival, these registers must stay on the
balanced tree; an early branch for them would break the rule that port registers lie near the
mean arrival.

Floorplan
---------

The die is a 4:3 rectangle, long side east-west. Its size was fixed once, at RTL freeze, from
the frozen netlist: the macros take 26,217.0 um2 (16 x 1,404 + 4 x 702 + 4 x 234) and the cells
5,612.4 um2, 31,829.4 um2 in all. At 52% utilization that asks for a core of 61,210 um2. At 4:3
its height would be 214.3 um, which we round to 99 steps of 2.16 um (8 rows, so the north band's
macro pins land on M4 tracks), giving 213.84 um. The width is what remains of the area, 286.25
um, rounded to 5,301 sites of 0.054 um, giving 286.254 um. The core is therefore 286.254 x
213.840 um at 52.00%, and with margins of 54 sites and 8 rows on each side the die is 292.086 x
218.160 um (63,722 um2). These numbers stand in the layout settings. The outline, the pin
positions and the feed points are what the chip floorplan uses, so they stay fixed. The
floorplan stops if the netlist's cells and macros need more than 53% of this core, and the
floorplan check holds the die and core to these numbers. Release 1.2's netlist lost the
enables' hold multiplexers and fills the same core to 50.83%.

::

   north:                 desc_* pins (gap)
   +--------------------------------+---+------------------------------+
   |  bank 0 macros: vector pairs   | S |  vector pairs                |
   |------------------------------------------------------------+------|
   |  bank 0 logic     ingress, APB, CDC, counters              | asm, |  exp_* pins
   |  bank 1 logic                                              | exp. |  (east, M4)
   |---------------------------------------------------------+--+stage |
   |  bank 1 macros: vector pairs   | S |  vector pairs       | buffer  |
   +--------------------------------+---+---------------------+ stack --+
   clk, rst_n (SW corner)     south: apb_*, pclk, scan_* (gap)

Bank 0's ten macros form a band along the north edge and bank 1's along the south edge, both
84 um tall and flush with the core edge. The fakeram pins are on M4 along one vertical edge, so
each bank places its vector macros in facing pairs (FN and N) around a 12 um pin channel, with
the read register and the result register's row bits in the channel. The macros are written
straight from the result register, with no register between, so a write never lands a clock
later than the hazard rules assume. The two state macros of a bank (S) are
stacked in one 84 um column. Macros are never rotated by 90 degrees. The descriptor pins use a
20 um gap in the middle of the north band, so the ingress sits between the two banks, and APB
and scan use a 32 um gap in the south band, wide enough for their 118 pins at a legal M5 pitch.
The clk and rst_n pins sit in a 14 um gap at the west end of the south band, which also takes
the root buffer. The four export-buffer macros are stacked at the south-east corner, flush with
the east and south edges, with their pins facing west, and the assembler and export stage sit
in front of them. Bank 0's band ends about 22 um short of the east edge, so the ``exp_*`` pins
take the east edge from the top of the stack to the north edge (about 116 to 214 um). The
gather from each bank runs east in the 46 um center band and over the
macros on M5 to M7. Pins are on M4 (east edge) and M5 (north and south edges), and signals
route on M2 to M7.

Compact derivative
~~~~~~~~~~~~~~~~~~

From Release 1.4 the same netlist has a second layout for a chip whose floorplan gives each
engine at most 55,000 um2, still 4:3 with the long side east-west. There the chip's outline,
not a utilization, sizes the core. With the base's margins (5.832 x 4.320 um together) the
widest 4:3 die within the area has a core of 92 row pairs, 198.72 um, and 4,908 sites,
265.032 um, so the die is 270.864 x 203.040 um (54,996 um2). The netlist's 31,305 um2 of cells
and macros then fill 59.44% of the core, 59.55% with the spares, so the derivative's fit stop
is 61%, where the base keeps its 52% outline and 53% stop.

The bands stay 84 um tall, so the centre band is 30.72 um. A state column is 84.1 um tall and
cannot move into it, and macros are never rotated. The south band is 14 + 90.88 + APB gap +
107.6 um long, and the stack is 8.36 um wide, so the gap sets the room in front of the
stack's pins: 10.19 um after both halos at 32 um, under the 12 um room stop, 22.19 um at 20 um
and 18.19 um at 24 um. The derivative uses 24 um, which still holds the 118 pins (11.3 um at two
M5 tracks apiece) with room for their wires. A narrower gap crowded the APB column (run record
of the derivative's feasibility). The descriptor gap stays at the core's middle, which leaves
31.6 um at the north band's west end and 14.9 um at its east end, and the ``exp_*`` pins take
the east edge from the top of the stack (114.4 um) to the north edge (200.9 um).

The feed grid keeps its 30 um pitch, but its phase is agreed with the chip: VDD at core x0 +
8.8 + 30k um and VSS at x0 + 23.8 + 30k um, 63 points each. The stack's centre (x0 + 260.85 um)
then lies 12.05 um from its VDD column, as in the base layout, with a VSS column over the stack.
With the base's phase the stack would lie 20.9 um from VDD with no VSS column over it. The
plan's 8 x 6 grid of spare clusters stands at a 33.1 um pitch, and the derivative keeps the
base's 48 clusters. Every other figure of the plan holds for both layouts.

Clock tree
----------

The root buffer sits at the clk pin. A trunk of placed SLVT buffers runs to the die center on
M5 to M7, and a balanced tree fans out to the two bank ICGs, the assembler and export ICGs,
and the ungated sinks. Clock wires use minimum width with double spacing. The kit's width
tables allow 0.024 um and then steps of 0.096 um up to 0.984 um on M5, and 0.032, 0.16, 0.288,
0.416 and 0.544 um on M6 and M7, so a double-width rule (0.048 or 0.064 um) would break DRC. Macro clock pins hang on the same tree as the flops of
their bank.

Targets are insertion at most 350 ps and skew at most 80 ps over every clk sink at each corner,
the slow corner binding. The path from the corner to the far bank is about 500 um, which costs
about 315 ps with SLVT buffers, so the tree is judged at placement against 320 ps. Release 1.2
holds the finished layout to 320 ps by the project's clock check over every sink, a target of
its own inside the 350 ps limit. The skew over every sink stays at most 80 ps; it includes the
SRAM clock pins, which are clocked early on purpose (below), so sign-off's skew over the
registers is reported beside it and has no target of its own.

Every macro input needs about 55 ps of hold (50 ps typical, derated 10%) against a flop
clock-to-output of about 36 ps at FF. With 3,072 macro inputs, buffering each one would add
9,000 to 15,000 cells, so we clock each bank's macros a little ahead of the flops that drive
them, within the 80 ps skew budget, and use the kit's delay cells for what remains. The pin
channels keep room for them and the cell estimate counts them.

As built, the tree has these parts. One ICG per bank, on the assembler and on the buffer's
read port drove a whole region, and its clock pin arrived 185 ps before its last register, so
each gate is copied once for every 28 registers by place, and each copy takes its test enable
from its registers' scan enable (the least loaded of their nets). The copies are SLVT, like the
tree's buffers, since a copy is the last stage of every gated register's clock. Where the tree
builder puts a buffer behind a copy it also sizes the copy down, and such a copy takes the copy
size back (run record of the clock tree). Each SRAM clock pin gets a gate copy of its own beside it,
before the tree is built. After the tree, each of these macro gates gets a buffer of its own
up to two levels higher in the tree, placed beside the tree's buffer there, as high as keeps
every clock pin within 64 ps of the latest register at SS. The SRAMs are then clocked 25 to 50
ps ahead of the registers that feed them. The tree uses SLVT buffers and a double-spacing rule,
except on the nets into macro pins, where a double-spaced wire took three tracks of a pin edge
and overflowed.

Port budgets count from the mean register clock, so the port registers (ingress, export output
stage, reset capture) must sit near it: within 37.2 ps at 833 ps, inside sign-off's 41.65 ps
(5% of the period). After the macro taps, each leaf net of port registers that lies more than
8 ps from the mean at either corner gets a tap buffer beside one of its two drivers above it,
at the level that brings it nearest the mean. In the first 833 ps tree the ingress leaves came
up to 23 ps after the mean at FF.

Hold is repaired once, on the routed and extracted layout, as an ECO: the delay cells are
placed among the locked cells and only their nets are routed again, with 10 ps kept in hand
for the chip's flat timing. The repair reads the routed layout extracted as sign-off extracts
it, pads only the ends that miss, and aims at 11 ps, the 10 ps plus the 0.9 ps by which the
layout tool's timer reads the SRAM inputs better than sign-off's (run record of flow timing and
hold). The scan chains, first stitched by place, are stitched again
after the tree so that neighbours share a leaf net where they can (9,683 links, 732 of them
across leaves), and each chain takes its leaf groups from the latest clock to the earliest, so
that no link goes to a later clock. With these, hold repair needs 1,291 delay cells where it
took 5,982 (run record of hold by cause).

Spare cells
-----------

The base layers are committed before the chip's verification ends, so the block carries spare
cells and a late functional fix costs only metal and via masks. Spares are placed in clusters,
each holding one cell of every type, so that a small patch finds all it needs in one place.

=======================  =====  ===============================================================
Type                     Count  Use
=======================  =====  ===============================================================
NAND2x1 (R)              2      two-input NAND, and with an inverter AND, OR or any gate
NOR2x1 (R)               2      two-input NOR
INVx1 (R)                2      polarity
AO21x1 (R)               1      AND-OR
XOR2x2 (R)               1      compare and parity
BUFx2, BUFx4 (R)         1 + 1  drive and delay, two strengths
SDFHx1 (L)               1      a new register, in the scan flop that the flow uses
TIELOx1 (R)              1      holds every input of the cluster low
=======================  =====  ===============================================================

Every type is one the flow already uses, and there is no spare clock gate. The combinational
spares and the tie are dont_touch, so repair and resizing pass them by, and their outputs stay
open. The spare flop hangs on clk like any register, with D, SI and SE tied low. It carries no
dont_touch, because the tree builder stops on a dont_touch sink, and a flop whose clock pin is
tied would be a register that no clock reaches, which sign-off's timing check rejects.

A cluster is two rows of 2.54 um, so it fits the middle of a 12 um pin channel. Clusters stand
at the centres of an 8 x 6 grid over the core (35.8 x 35.6 um pitch). A centre that falls on a
macro moves to the nearest spot at least 4 um from every macro (its halo and pin keep-out) and
1 um from the core edge, which puts the band clusters into the pin channels and along the band
edges. Where two centres move into the same channel, the second is dropped if it lands within
10 um of the first (four were). One more cluster stands beside each interface's port buffers
(``desc_*``, ``exp_*``, ``apb_*``), where a late fix to a port path would land. Clusters are
then added at the worst point until every cell site of the core, outside the macros and their
halo, has a cluster within 40 um (Manhattan). One was needed, 48 in all. Measured on the placed
layout, the farthest cell site is 39.5 um from its nearest cluster, and the farthest point over
a macro 44.3 um.

The spares are 48 x 12 = 576 cells (528 spares and 48 ties), 60.9 um2, which is 1.2% of the
placed cells and 0.10% of the core. With them, the netlist's cells and the macros take 52.10% of
the core, within the floorplan's fit stop of 53%, which the spares stage also applies. The
outline is unchanged, so the die stays at 63,721.5 um2 against the goal of at most 63,722 um2.

The spares are added after detailed placement, ahead of the clock tree, and legalized with the
rest (the largest move was 0.6 um). Fill goes round them. Scan swap, stitch and restitch, the
clock-gate handling of the tree, the dead-cell cleanup and the floorplan and scan check take
cells by master, so each skips names starting ``spare_``. How a metal-only change uses them is
described in the integration notes.

Power recovery
--------------

Release 1.2 is an all-layer revision whose one job is power, with the function and every
locked target of Release 1.1 unchanged. Sign-off's power report of Release 1.1 (typical corner,
the activity of the bench's workload run) gives 90.7 mW in all: the SRAMs 64.28 mW at their
stated figures, and the standard cells 26.43 mW. The standard cells split as follows.

=====================  =========  =============================================================
Part                   mW         Comment
=====================  =========  =============================================================
Clock network          8.06       tree buffers, gate copies and wires
Sequential             12.40      10.7 of it in the two banks' wide register groups
Combinational          5.97
Leakage                0.06       so Vt swapping is no lever at the typical corner
Total                  26.43      target for Release 1.2: at most 22.5
=====================  =========  =============================================================

A register clocked in every cycle draws about 1.3 uW whether it loads or not (1.28 uW for a
store register that holds). The banks' wide groups are enable flops behind the bank's clock
gate, which is open in 96% of the clocks at the workload, so they take nearly every edge. The
assembler's 593 registers draw only 0.1 mW because its gate works. The 1,717 hold delay cells
draw 0.05 mW, so they matter for area and correlation, not power.

Each group's load rate comes from the same activity (the fraction of clocks in which its enable
is true, from the duty of the registers that form it, both banks alike within 1%). The saving
is the clock share of each register, 1.28 uW, for every clock in which the group holds.

==================================  =========  ===========  ==========  =======================
Group (both banks)                  Registers  Power 1.1    Load rate   Expected saving
==================================  =========  ===========  ==========  =======================
``store`` entry 0                   1,168      1.68 mW      0.441       0.84 mW
``store`` entry 1                   1,168      1.51 mW      0.037       1.44 mW
``store`` entry 2                   1,168      1.49 mW      0.016       1.47 mW
``store`` entry 3                   1,168      1.49 mW      0.000       1.50 mW
loaded row (records, fields,        1,150      1.61 mW      0.445       0.82 mW
position)
result row (records, state,         1,214      1.74 mW      0.444       0.86 mW
position)
``queue``                           456        0.61 mW      0.45 to 1   0.29 mW at most, not gated
Total                               7,036                               6.92 mW
==================================  =========  ===========  ==========  =======================

A store entry loads on a pop, when the entry takes its successor's vector, and in any clock in
which a compute could fill it (a compute writes the first free entry whether or not it ends a
flow, so that the late flow-end decision reaches only the valid bits). Entry 0 therefore loads
with every compute (0.447 of clocks) while the store is empty, and entries 1 to 3 only on the
rare pops and deep fills. The loaded row loads with every read that is not forwarded and the
result row with every compute. The queue's entries load at every issue and push, and its enable
would come from ``desc_valid`` through the 425 ps input budget and from the issue decision, so a
gate there would buy at most 0.29 mW with the latest enable of all. It stays behind the bank gate.

With 6.9 mW saved, the standard cells should draw about 19.5 mW. The enables also lose their
hold multiplexers (about 5,600 cells of synthesis), which lowers combinational power and the
floorplan's fit a little. Timing-driven growth, new gate copies and clock wires take some of it
back; the target of 22.5 mW leaves 3 mW for that.

We write the gates in the RTL, through ``ffe_clock_gate``, rather than let synthesis infer
them. Inferred gates would need the gate cell freed in the synthesis script and hints for
equivalence, and each would sit behind its bank's gate, so a gated register would see two gate
stages and about 25 ps more insertion at SS. In the RTL every group's gate sits on ``clk``
beside the bank gate and takes the bank gate's enable into its own (the group's load condition
implies it, so the AND costs nothing), which keeps one gate stage on every clock path. The bank
gate keeps the SRAMs and every register without a gate of its own, so the bank pipeline and the
assembler still gate as a whole. Each gate's test enable is ``scan_en``, as on the other gates.

There are six new gates a bank: one for each store entry, one for the loaded row and one for the
result row, so 16 RTL gates in all. The tree splits each gate's registers by place into copies
of at most 28 (see Clock tree), so a store entry of 584 registers gets 21 copies and the block
about 12 more copies than before, from rounding. Every copy takes the test enable of its own
registers, which lies on the ``scan_en`` tree. The floorplan and scan check fails on any clock
gate, RTL gate or copy, whose test enable is not on that tree (without an odd inversion), and it
has a failing case. The gates' enable paths are timed by sign-off's gating check. They start at
registers (``compute_valid``, ``read_valid``, ``take_pending`` and the store's valid bits), with
a few gates of logic.

The bank gate is open while anything in the bank is in flight or about to change: in reset (the
bank's ``rst_n`` or its own reset flop low), during the state sweep, while a descriptor is
offered to the bank or waits in its queue, while the read or the compute stage holds a
descriptor, while a write is pending, while the store holds a vector or a take is pending, and
in the clock after a flow end, so that the one-clock flag to the counters is cleared. In every
other clock it is closed. The assembler's gate is open in reset, while the three beats of a
vector are being sent and while any bank's store holds a vector, and closed otherwise. The
export buffer's read gate is open exactly in the clocks in which a read is issued, that is while
the buffer holds a beat and the output queue has room for it, counting a read still in flight.
Reset does not open it, because it clocks only the macros' read ports and the buffer's own
registers are on ``clk`` without a gate.

A gate that stays closed where its rule opens it loses a load, and one that opens where its rule
keeps it closed costs power that no port shows. Every gate is therefore checked against these
rules in both directions by assertions bound into the design, in runs of the bench that
sign-off does not see (Testbench, Gate check).

Power grid
----------

VDD and VSS rails on M1 and M2 follow the rows, with straps on M5 (vertical, also over the
macros, reaching their M4 supply pins), M6 (horizontal) and M7 (vertical). The chip feeds each
rail at M7 points on a 30 um grid, the VSS grid offset 15 um east of the VDD grid, so the M7
straps of each rail run on a 30 um pitch through those points. These points are the power
sources at sign-off. M6 and M7 straps together take at most 15% of those layers' tracks,
because the gather needs M6.

The static drop limit is 3% per rail, 21 mV at the typical corner's 0.7 V. The macros draw their
stated figures (3 mW per 256x128, 2 mW per 256x64, 1.5 mW per 64x64, 62 mW together), and the
logic an estimated 30 to 50 mW. The export-buffer stack (four macros in 8.36 x 112 um) is the
densest load, so the grid gets three extra M7 straps over it. Its nearest VDD feed column lies
12 um west of it, so its current reaches the stack's straps over M6. With M6 straps of 0.288 um
the stack dropped 3.03%; at 0.544 um it drops 2.26%, and M6 and M7 straps together take 8.4% of
those layers' tracks. The kit's macro views carry placeholder
power on every clock edge (2.85 mW per single-clock macro, 5.7 mW per buffer macro at 1.06 GHz),
which would be counted on top of the stated figures. The macro Liberty that the layout and
sign-off read is therefore derived at build time from the kit's without its power groups,
timing unchanged, and sign-off adds the stated power of each instance (3, 2 and 1.5 mW), so the
stated figures alone stand for SRAM power. These figures rest on
abstract macro models and are estimates.

Technology and flow
-------------------

A script builds the reduced technology LEF at build time from the kit's, removing M8, M9, V7
and V8 and everything that names them. Every layout step reads that LEF, so nothing can be drawn
above M7, and a check on the final GDS fails on any geometry above M7. Synthesis uses LVT first
(flops), with RVT and SLVT; clock buffers are SLVT, and SLVT stays at or below 28% of instances.
Timing is closed at SS (0.63 V, 100 C) with 5% OCV for setup and at SS and FF for hold, with
the macros' typical-only views derated by 10%.

The flow is our own Tcl, one script per stage (synthesis, floorplan, power grid, scan swap,
global placement, scan stitch, detailed placement, spare cells, clock tree, routing, ECO,
finish), each saving a checkpoint, driven by make. The routed layout is extracted with
sign-off's engine and rules, and the final timing takes each mode at each corner in a session
of its own, as sign-off does. The tools that run each step are listed in the tools
folder's README.

Verification
------------

The specification and a Python reference model (``model/``) come before the RTL. The bank
pipeline and the flow-end hand-off are model-checked in Murphi (``make model``). The top-level
testbench is written from the interface specification by someone other than the RTL's author
and runs in the simulator and in Verilator. Its runs and what each checks are listed in its
README. Sign-off runs the bench on RTL and netlists, with coverage and mutants. The clock gates
have a check of their own (see Power recovery).

RTL freeze
----------

The RTL is frozen at commit 8d97d49. Its last change came from the review of the two-bank plan
(T5: a counter read waits while the clk domain is in reset). The first whole sign-off runs on
the routed layout passed the bench, the netlist simulations, coverage, mutants, equivalence and
the RTL check with this RTL, and asked for no other change. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded with it.

Release 1.2 changes the RTL for two such reasons. The STALL_COUNT term of Release 1.1, made
there in metal only, is taken into the ingress (interface, Registers). The bank gets its
group gates (see Power recovery), whose reason is Release 1.1's power report; with them the
flow-end store is declared a packed array, since with a write clock for each entry an
unpacked one was read by sign-off's mutant proof as a memory that it could not map to flops.
