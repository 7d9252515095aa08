Integration notes
=================

The block is one feature engine. The chip places four of them, one per 400GbE port, each
beside its flow table and classifier. This page is what the chip team works from: the outline,
the pins, the clocks and budgets, resets, power, scan, the spare cells and the views that we
hand off. The block comes in two speed grades: clk at 833 ps (1.20 GHz) and at 943 ps (1.06
GHz). Each layout is closed at 833 ps, and every check at 943 ps is looser, so a chip of either
grade takes the same views of a layout.

From Release 1.4 there are two layouts of the same netlist. The base layout is Release 1.3's,
unchanged. The compact derivative fits the chip's smaller place for each engine (die at most
55,000 um2), with the same pin edges, the same function and the same targets; its outline,
pin spans, feed phase, clock arrivals, power and drop differ, and each section below gives both.
Figures of both layouts come from the sign-off of Release 1.8 (run record of the cut transfer
after ``apb_presetn``), unless a line names another run.

Release 1.8 mends a fault of the APB unit, so both layouts are built anew from a new netlist.
For the chip it changes, against Release 1.7:

* the behaviour at the ports: a transfer set up at once after ``apb_presetn`` has cut another,
  with ``apb_psel`` kept high, gets its own response (interface, Resets);
* the clock arrivals: the base layout's mean register arrival is 12.1 ps later at SS and 8.0 ps
  later at FF, the compact layout's 0.2 ps and 0.8 ps earlier (Clocks), so a chip balanced to
  Release 1.7 must move the base block's clock pin earlier by that much;
* the drop: the compact layout's VDD drop at 833 ps is 2.542%, inside its 2.55% share, and its
  VSS drop rises to 1.73% (Power);
* power at the workload: 90.9 and 80.2 mW (base), 90.9 and 80.2 mW (compact) per engine;
* the hand-off views, the spare maps and the manifests of both layouts, all renewed.

The outlines, every pin (place, layer and shape) and the feed points are those of Release 1.5;
``make check-interface`` compares them with the released layouts' references.

Outline
-------

Both outlines are 4:3 with the long side east-west, and the core's origin is at (2.916, 2.160)
in both. Each outline is fixed and does not move between builds. The block uses M1 to M7
only. Nothing is drawn above M7, so the chip owns M8 and M9 over the block.

.. list-table::
   :header-rows: 1

   * - Layout
     - Die (um)
     - Core (um)
     - Sized by
   * - base (``make``, ``signoff/ffe.toml``, ``signoff/ffe_1g2.toml``)
     - 292.086 x 218.160 (63,722 um2)
     - 286.254 x 213.840
     - the netlist's cells and macros at 52% at RTL freeze (plan, Floorplan)
   * - compact (``make OUTLINE=compact``, ``signoff/ffe_compact.toml``,
       ``signoff/ffe_compact_1g2.toml``)
     - 270.864 x 203.040 (54,996 um2)
     - 265.032 x 198.720
     - the chip's place of at most 55,000 um2; the netlist fills 59.4% of the core

In both, bank 0's ten SRAMs form a band along the north edge and bank 1's along the south edge,
each 84 um tall. The four export-buffer register files are stacked at the south-east corner,
up to 114.4 um from the south edge. The logic sits in the band between, 45.8 um tall in the
base layout and 30.7 um in the compact one.

Pins
----

Exact pin positions are in each layout's LEF abstract. Every signal pin has a buffer beside it.
Spans are in die coordinates, and the pins lie inside them with the macro halo and a 1 um
margin at each end.

.. list-table::
   :header-rows: 1
   :widths: 32 27 27 14

   * - Interface
     - Base layout
     - Compact layout
     - Layer
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - north, 136.0 to 156.0 um (gap in bank 0's band)
     - north, 125.4 to 145.4 um
     - M5
   * - ``exp_valid``, ``exp_data``, ``exp_ready``
     - east, from 114.4 um up to the north edge (216.0 um)
     - east, from 114.4 um up to the north edge (200.9 um)
     - M4
   * - ``pclk``, ``apb_*``, ``scan_*``
     - south, 107.8 to 139.8 um (gap in bank 1's band)
     - south, 107.8 to 131.8 um
     - M5
   * - ``clk``, ``rst_n``
     - south, west end (within 14 um of the corner)
     - the same
     - M5

Clocks
------

``clk`` (833 ps at 1.20 GHz, or 943 ps at 1.06 GHz) and ``pclk`` (10 ns) are asynchronous to
each other. Inside the block ``clk`` reaches its registers after this insertion delay from the
pin, with the board-side driver of the constraints (a BUFx2) in front of the pin. It does not
depend on the grade, but it does on the layout:

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Mean (registers)
     - Latest register
     - Earliest sink (an SRAM)
   * - base, SS
     - 259.2 ps (Release 1.7: 247.1)
     - 302.7 ps (300.4)
     - 237.9 ps (225.4)
   * - base, FF
     - 176.1 ps (168.0)
     - 209.7 ps (205.6)
     - 164.1 ps (156.5)
   * - compact, SS
     - 247.2 ps (247.4)
     - 288.0 ps (287.2)
     - 228.4 ps (232.7)
   * - compact, FF
     - 166.9 ps (167.7)
     - 194.1 ps (201.5)
     - 155.1 ps (159.2)

The SRAM clock pins are clocked ahead of the latest register on purpose, to cover the SRAMs'
55 ps hold time: between 34.1 and 64.8 ps at SS (19.5 and 47.1 ps at FF) in the base layout,
and between 12.1 and 59.5 ps at SS (7.3 and 39.0 ps at FF) in the compact one; the spread of all
clock pins stays within the 80 ps skew limit. For ``pclk`` the mean arrival is 87.9 ps at SS and
58.3 ps at FF in the base layout, and 111.9 and 72.0 ps in the compact one. The spare flops are ``clk``
sinks and lie within the registers' spread. Mean arrivals are from
``make try-views`` on the sign-off build, the others from the project's clock check on the
same layouts.

The chip's tree should deliver ``clk`` to this pin earlier than to the flow table's and the
classifier's registers by the mean insertion of the layout it places, so that those registers and the block's
port registers see the edge together. The port budgets below assume exactly that.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, as sign-off measures them.
They are absolute and the same at both grades, so at 833 ps the block keeps 110 ps less of each
than at 943 ps (plan, Port budgets). The port registers lie within 17.4 ps (base) and 19.3 ps
(compact) of the mean arrival at every corner.
An input budget is the time after that edge by which the chip delivers the signal at the pin,
and an output budget is the time that the chip takes from the pin to the next edge at its
registers, and the block has the rest of the period less the uncertainty. Minimum
delays are 0 ps on both sides, so the chip's registers must hold their outputs until its own
hold margin is met.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Budget
     - Clock
   * - ``desc_valid``, ``desc_data`` in
     - 425 ps
     - ``clk``
   * - ``desc_ready`` out
     - 425 ps
     - ``clk``
   * - ``exp_ready`` in
     - 470 ps
     - ``clk``
   * - ``exp_valid``, ``exp_data`` out
     - 470 ps
     - ``clk``
   * - ``rst_n`` in
     - 425 ps
     - ``clk``
   * - ``scan_en`` in
     - 425 ps
     - ``clk`` and ``pclk``
   * - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - 425 ps, 470 ps
     - ``clk``
   * - ``apb_*`` in and out but ``apb_presetn``, ``scan_in[16]``, ``scan_out[16]``
     - 4,000 ps
     - ``pclk``
   * - ``apb_presetn`` in
     - none (asynchronous; the block keeps one clk period from the pin to each of its two
       synchronizers)
     - neither

The SDC of each mode is written from the committed constraints (``constraints/ffe_func.sdc``
and ``ffe_shift.sdc``) by ``make handoff`` and carries every budget, the clocks, their
uncertainty (setup 28 ps on ``clk``, 300 ps on ``pclk``, hold 8 ps) and the 5% derate. They
are written at 833 ps. For the 943 ps grade the chip sets the clk period to 943 ps and the
crossings' bound (the ``set_max_delay`` between ``clk`` and ``pclk``) to 943 ps; the committed
constraints do both from ``CLK_PERIOD_PS``. The
constraints assume a BUFx2 driving each input and 5 fF on each output.

Resets
------

``rst_n`` and ``apb_presetn`` are synchronous and active low. Each is captured by two flops
beside its pin, so neither needs a timed release from the chip. ``apb_presetn`` is also taken
into a synchronizer on ``clk``, so it may change at any time relative to either clock. Both
resets must be asserted from power-up (interface, Resets). ``rst_n`` must last at least 8
``clk`` cycles and ``apb_presetn`` at least 8 ``pclk`` cycles. After ``rst_n`` the engine clears
its slot state (256 clocks) and takes one configuration transfer before ``desc_ready`` can rise.
The export stream has no framing bit, so a ``rst_n`` can cut a vector in the middle: the
classifier must share ``rst_n`` with the engine so that both restart their beat count together.
``enable`` resets to 0, and software writes CTRL after each ``apb_presetn``. The rest is in the
interface document (Resets).

Power
-----

VDD and VSS are fed from M7. The block's M7 straps pass through the chip's feed points, which
lie on a 30 um grid, each at y = 2.160 + 30 j um, with a phase in x that differs between the
layouts (die coordinates):

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD columns
     - VSS columns
     - Rows
   * - base
     - x = 32.916 + 30 k um (k = 0 to 8)
     - x = 17.916 + 30 k um (k = 0 to 9)
     - j = 0 to 7 (72 and 80 points)
   * - compact
     - x = 11.716 + 30 k um (k = 0 to 8)
     - x = 26.716 + 30 k um (k = 0 to 8)
     - j = 0 to 6 (63 and 63 points)

The compact layout's phase is agreed with the chip floorplan so that the export buffer stack,
the densest load, lies 12.05 um from its VDD column (x = 251.716 um) with a VSS column
(x = 266.716 um) over it, as in the base layout. The static drop inside the block, fed at those
points with the workload's power, and the power at the workload at TT, with the SRAMs at their
stated figures (scaled by 1.20/1.06 for the faster grade), are:

.. list-table::
   :header-rows: 1

   * - Figure
     - base, 833 ps
     - base, 943 ps
     - compact, 833 ps
     - compact, 943 ps
   * - IR drop, VDD, of the 3% per rail that block and chip share
     - 2.43% (17.0 mV)
     - 2.15% (15.0 mV)
     - 2.54% (17.8 mV)
     - 2.24% (15.7 mV)
   * - IR drop, VSS
     - 2.08% (14.6 mV)
     - 1.84% (12.9 mV)
     - 1.73% (12.1 mV)
     - 1.53% (10.7 mV)
   * - power, total / SRAMs / standard cells (mW)
     - 90.9 / 72.8 / 18.08
     - 80.2 / 64.3 / 15.99
     - 90.9 / 72.9 / 17.93
     - 80.2 / 64.3 / 15.85
   * - standard cells: clock network / sequential / combinational / leakage (mW)
     - 6.68 / 6.72 / 4.68 / 0.10
     - 5.91 / 5.94 / 4.14 / 0.10
     - 6.33 / 6.73 / 4.87 / 0.09
     - 5.59 / 5.95 / 4.31 / 0.09

Both layouts' worst VDD drop is at the lowest export buffer macro
(``u_export.g_lane[0].u_rf.u_macro``, at the south-east corner). In the compact layout it is
2.542% (17.8 mV), inside the 2.55% share given in Release 1.4. Both layouts' worst VSS drop is at
a buffer of the clock tree between the SRAMs of the south band, a leaf buffer in the base
layout (2.08%) and a trunk buffer in the compact one (1.73%). The chip's grid down to the feed points may drop 0.458% on
VDD and 0.919% on VSS at 1.20 GHz (3% less the larger drop of the two layouts on each rail),
against the 0.45% and 0.67% given in Release 1.4.
Four engines draw about 363 mW at 1.20 GHz and 321 mW at 1.06 GHz.

Clock gates
-----------

From Release 1.2 each bank has, beside its bank gate on ``clk``, a gate of its own for each of
the four flow-end store entries, for the loaded row and for the result row: 16 gates in the
RTL, which the layout copies by place into 291 (base) and 337 (compact) gates of at most 28
registers each, and 28 more beside the SRAM clock pins.
All are the kit's latch-based ICGs. The store entries and the two rows hold 7,036 registers
that load in under half the clocks at the workload, and a register clocked in every cycle
draws about 1.3 uW whether it loads or not.

For test, every gate and every copy takes its test enable from the ``scan_en`` tree, so with
``scan_en`` high all gates are open and every chain shifts whatever the functional enables
hold. In capture (``scan_en`` low) a gated register takes the edge only when its group's
enable is true, as in functional mode; pattern generation at the chip must model the gates
with their enables, not as buffers. The block has one supply pair and no power domain,
retention or isolation, so the chip's power intent takes it as one always-on instance of the
chip's domain.

Scan
----

There are 17 chains: 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``, 600 or 601 flops) and
one on ``pclk`` (``scan_in[16]`` to ``scan_out[16]``, 77 flops), shifted at 100 MHz on both clocks
with ``scan_en`` high. The scan flops have inverting outputs, so a chain of odd length gives
the complement at its output. ``ffe_scan.txt`` in the hand-off lists each chain's ports, length
and polarity. The chains are stitched by place and then by clock leaf, so the order of flops
in a chain changes with the layout; the chain record of the build (``scan_chains_cts.json``)
gives it. In functional mode a scan output follows the last flop of its chain, which has no
reset, so it is unknown in a four-state simulation until that flop is written: treat the scan
outputs as data, not as control.

Spare cells
-----------

The base layers of each layout carry 48 clusters of spare cells for metal-only changes, spread
so that every cell site lies within 40 um of a cluster (plan, Spare cells): within 39.5 um in
the base layout and 32.4 um in the compact one, whose 8 x 6 grid of cluster centres has a
33.1 um pitch. The smaller core needs fewer clusters for that reach, and it keeps 48, the last
at its worst-covered point, so that a change has the same stock of spares on either layout. A cluster holds two NAND2, two
NOR2, two inverters, an AO21, an XOR2, a BUFx2, a BUFx4 and an SDFHx1 flop, all with inputs
tied low by the cluster's own TIELO and outputs open. The spare flops are clocked by ``clk``
leaves like any register and stand outside the scan chains, so a spare flop taken by a change
is neither loaded nor observed by scan. ``ffe_spares.txt`` in the hand-off lists every spare
with its type, place, cluster and state (free or used, with the nets of a used one); it is
written from the final layout.

Release 1.1 used two spares for the STALL_COUNT change below. Release 1.2 is an all-layer
revision with that change in the RTL, so all 528 spares are free again, and they stay free in
the Release 1.3 layout and in the compact layout of Release 1.4, which are placed afresh with
them. Each layout has its own spare map, since the clusters stand at other places. The compact
layout of Release 1.5 keeps Release 1.4's placement, so its clusters stand where they stood;
65 of the 576 cells moved by at most 0.7 um when the new tree's and hold repair's cells were
legalized, and all are free. Release 1.6 keeps both layouts' placements, and each spare map is
written again from its layout's final DEF. Release 1.7 places both layouts anew on the netlist
of the reset fix, in the same 48 clusters: 240 of the base's and 402 of the compact layout's 576
cluster cells stand elsewhere, by up to 16.2 and 33.8 um, and all 528 spares of each layout are
free. Release 1.8 places both layouts anew again: 239 of the base's and 400 of the compact
layout's cluster cells stand elsewhere than in Release 1.7, by up to 16.7 and 46.3 um, and all
528 spares of each layout are free.

Metal-only changes
------------------

A late fix on the base layers of either layout is made the way Release 1.1 was, so that only
metal and via masks change. ``OUTLINE`` selects the layout, as for every layout target, and
the change's patches are given on the command line (``ECO_PATCHES``, by default the patches in
``eco/``):

#. The RTL and bench change is a set of patches; ``make eco-src`` applies them to a copy of
   the design under ``build/eco/src`` (``build/compact/eco/src`` for the compact layout), and
   the released RTL stays as it is.
#. ``make eco-synth`` and ``make eco-equivalence`` synthesize the patched copy and prove it
   equal to the patched RTL. ``make eco-sim`` runs the bench on the copy.
#. ``make eco-patch`` compares the copy's synthesis with the layout's final netlist register
   by register, takes the changed registers' fan-in cones, cuts them where a net of the layout
   already carries the same function, and decomposes the rest onto the spare types. The
   mapping is in ``eco/pnr/patch_mapping.txt`` of the layout's build folder.
#. ``make eco-layout`` rewires the nearest free spare of each type (near the pins it joins,
   the register pin it drives and the spares already taken for its inputs), removes the wires
   of the touched nets only, routes them again, compares every other net's wires with the
   layout's, and times both modes at SS and FF. It stops if a spare type is not within 60 um
   of the pins it joins, if the router leaves a violation, or if any slack is negative. ``make
   eco-stops`` shows each of those stops once.
#. The change's own sign-off configuration (``ECO_CONFIG``; ``signoff/ffe_eco.toml`` for the
   base, which the change brings with it as Release 1.1 did, and
   ``signoff/ffe_compact_eco.toml`` for the compact layout) signs the result off against the
   layout's final database as its frozen start, with the locked limits of the layout's 1.2
   GHz grade and its own targets; ``make eco-signoff`` runs it with the own checks on the ECO's
   layout.

A change must keep the ports, pins and their order, the outline, the clock tree and the base
layers: no cell is added, removed, moved or resized, and the fill stays. The router also moves
a few wires of nets that were not touched, clock nets among them; the ECO's report lists each
with the wire it lost and gained, and the timing of both modes covers them. A change that needs
a new register takes a spare flop, which scan does not reach; a change that needs a clock gate,
a new port or more cells than one or two clusters hold is not a metal-only change.

The flow was last run on the base layout for Release 1.1. On the compact layout of Release 1.5
it was rehearsed to a sign-off verdict with a change that is kept under ``tests/eco_rehearsal``
and not released (run record of the rehearsal). A real change on the compact layout takes
``signoff/ffe_compact_eco.toml`` as it stands, with the count of rerouted nets restated from
its own run.

STALL_COUNT from Release 1.1
----------------------------

From Release 1.1, STALL_COUNT counts the clocks in which ``desc_valid`` is high, ``desc_ready``
is low and the clk-domain copy of CTRL.enable is 1. Release 1.0 also counted every clock in
which the flow table held ``desc_valid`` high while the engine was disabled (CTRL.enable at 0,
or the copy not yet applied after ``rst_n``), which firmware read as back-pressure. Nothing
else changes at the ports or in the register map.

Hand-off views
--------------

``make handoff`` writes the views of the base layout into ``build/handoff``, and ``make handoff
OUTLINE=compact`` those of the compact layout into ``build/compact/handoff`` (``make
eco-handoff`` writes those of a metal-only change), rebuilding from the committed files and the installed
kit, from synthesis on if the build folder is empty, and writes ``MANIFEST.txt`` with each
view's size, SHA-256 and the commit it came from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``ffe.gds``
     - layout with the kit's cells merged, M1 to M7; the SRAMs as the kit's empty views
   * - ``ffe.v``
     - netlist of the final layout, without taps and fillers
   * - ``ffe.lef``
     - abstract on the reduced stack (``clk`` and ``pclk`` marked as clocks)
   * - ``ffe_ss.lib``, ``ffe_tt.lib``, ``ffe_ff.lib``
     - timing views, each written in a session of its own corner, without the board-side
       driver, with each port's arcs corrected to the block's own timing (below); one view
       serves both modes
   * - ``ffe.spef``
     - parasitics of the one extraction corner that ASAP7 has
   * - ``ffe_func.sdc``, ``ffe_shift.sdc``
     - constraints of each mode, written from the committed ones
   * - ``tech_m7.lef``, ``make_stack.py``
     - reduced technology LEF, and the script that builds it from the installed kit
   * - ``ffe_scan.txt``
     - scan chains and the shift mode's settings
   * - ``ffe_spares.txt``
     - every spare cell with its type, place, cluster and state (free or used)
   * - ``MANIFEST.txt``
     - size and SHA-256 of each view, and the commit

From Release 1.2 the timing views read no port better than the block's own sign-off timing,
and no port more than 15 ps worse, at SS setup and FF hold in both the functional and the shift
mode, with the budgets counted from the mean clock arrival without the board-side driver
(``clk`` 245.3 ps at SS and 169.6 ps at FF, ``pclk`` 73.2 and 51.6 ps, in the base layout;
``clk`` 232.2 and 160.0 ps, ``pclk`` 82.3 and 59.6 ps, in the compact one). In Release 1.8 the
views read at most 5.4 ps worse than the block (``apb_*`` outputs, setup at SS, base) and
11.9 ps (the scan outputs, setup at SS, compact); where they differ, the views' figure is the
one to use. ``make handoff`` measures each port against the block and adds the difference
to the port's arcs where the tool's model read it better, and ``make try-views`` reads the
written views back in both modes and fails on any optimistic port (run record of the timing
views). No extra margin at the inputs is needed. The clock-to-output arcs do not carry the
block's derate, so apply the same 5% early and late cell derate to the block instance as the
hand-off SDC does. With the budgets at an ideal clock edge the views read far better than the
block: the budgets only hold when counted from the mean arrival.

Known limits
------------

* The SRAM views are typical only; paths through the SRAMs are timed with a 10% derate, and
  their power and the IR drop rest on the specification's SRAM figures. These are estimates.
* DRC is judged by the sign-off's kit deck on a sample of windows, and some rules that stock
  blocks break are not judged. ASAP7 has no LVS deck: the GDS's metal is traced to the cells'
  pins and no device is extracted.
* The timing views leave out the board-side driver that the constraints assume (a BUFx2 on
  each input). Without it the block's own hold at FF falls by up to 12.4 ps at the inputs
  (``apb_*``, to 4.3 ps; ``exp_ready`` to 16.4 ps; ``make try-views`` on Release 1.3), so the chip should drive the
  inputs from cells no faster than a BUFx2 or time them with its own drivers.
* Scan outputs are unknown in functional mode until the chains' last flops are written.
