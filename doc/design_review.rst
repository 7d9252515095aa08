Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported faults that
they could show. A second reading of the plan later added S1 to S3. The plans for spare cells
and the metal-only change (Release 1.1) and for power recovery (Release 1.2) were each read once
against the block, which added E1 to E5 and G1 to G5, and the bench's survivors of Release 1.2
added M1 to M5. Each row gives the failing case, its severity, the fix now in the plan, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Single-packet flows on one bank at one per two clocks: a flow end reaches compute while
       a single flow-end register is still full, and one vector is lost.
     - high
     - A flow-end store per bank; issue only while the store has room for the new descriptor
       and every descriptor past issue (now four entries, see S3).
     - bank model (Murphi); bench run ``bursts``; RTL assertion on store overflow
   * - R2
     - Slot at pointer 7, then records 7 and 8 of it and another slot: the record-8 result
       replaces the pending record-7 write and macro 0 never gets record 7.
     - high
     - Dirty mask over the five rows, ORed on replacement; every dirty row is written.
     - bank model; bench run ``sameslot`` (runs ending on 7/8, 15/16, 23/24)
   * - R3
     - After a reset of one domain, the clk copy of the configuration differs from the
       registers and nothing sends it again.
     - high
     - Back-to-back configuration transfers, so every reset end is followed by a transfer;
       ``desc_ready`` waits for the first one after ``rst_n``.
     - bench runs ``resets`` and ``reset_sweep``
   * - R4
     - A double-width clock rule is illegal on M5 to M7 (widths 0.048 and 0.064 um are not in
       the width tables).
     - high
     - Minimum width with double spacing and SLVT clock buffers, about 315 ps.
     - DRC of the routed layout; the insertion and skew script
   * - R5
     - x, x, y, z on one bank with y issued right after the forwarded x: two results meet in the
       write-back register.
     - medium
     - Another slot issues at least two clocks after the bank's previous issue, read or
       forwarded.
     - bank model; bench run ``sameslot``
   * - R6
     - The state row needs 67 bits, and a 33rd record selects a fifth macro.
     - medium
     - The 32nd record always ends the flow, count at or above N ends it, N outside 1 to 32 is
       refused; stored fields fit 5 bits (63 bits in all).
     - bench run ``config`` (N lowered, N = 0 and 33, 32-record flows)
   * - R7
     - Port behaviour at resets breaks valid/ready (a lost handshake, a withdrawn valid).
     - medium
     - ``desc_ready`` and ``exp_valid`` follow the clk domain's registered reset; ``exp_valid``
       stays until taken except under ``rst_n``; descriptors before the reset acts are
       discarded; the classifier shares ``rst_n``.
     - bench runs ``resets``, ``reset_sweep`` with protocol assertions
   * - R8
     - Macro Liberty power is counted on top of the stated SRAM power, giving 26 to 35 mV of drop
       at the buffer stack.
     - medium
     - Derived macro views without power groups; gated buffer clocks; extra M7 straps.
     - sign-off power and ir on the routed layout
   * - R9
     - ``rst_n`` has one cycle to reach 12,500 flops 510 um away.
     - medium
     - Two capture flops at the pin and one distribution register per unit.
     - sign-off timing; bench runs ``reset_sweep`` and ``counter_sweep`` at the minimum length
   * - R10
     - The one-clock forward loop with subtract, shifter and leading one takes about 880 ps.
     - medium
     - Gap code from the unshifted difference; the difference of a forwarded descriptor is
       computed in the read stage.
     - placed timing at SS; bench run ``gap``
   * - R11
     - A ``rst_n`` during a counter read tears the value.
     - low
     - ``rst_n`` does not clear the snapshot or its acknowledge; the acknowledge falls after the
       request.
     - bench run ``counter_sweep`` (reset in each cycle of a counter read)
   * - R12
     - The read bypass from the write-back register can never be selected.
     - low
     - No bypass; the invariant is proved in the bank model and asserted in the RTL.
     - bank model; RTL assertion in every bench run
   * - R13
     - Hold buffers on 3,072 macro inputs are missing from the cell estimate.
     - low
     - Macros clocked slightly ahead of their drivers, delay cells for the rest, room kept in
       the pin channels.
     - hold at SS and FF at sign-off; cell count of the routed layout
   * - S1
     - ``enable`` = 0 is undefined; if it discards descriptors, a flow's end is lost and the next
       flow on the slot is appended to it.
     - high
     - ``enable`` = 0 holds ``desc_ready`` low, lets accepted descriptors complete and keeps slot
       state; it resets to 0, so ``apb_presetn`` alone stops intake until software enables.
     - bench run ``config`` (enable = 0 mid-traffic)
   * - S2
     - With 350 ps of insertion, ``exp_*`` outputs have 78 ps left after a 470 ps output delay.
     - medium
     - Not a fault of the plan: port budgets count from the mean clock arrival at the port
       registers, so insertion delay does not consume them; an early branch would break the
       port-register skew rule.
     - sign-off timing of the output ports after the clock tree (passes, run r05)
   * - S3
     - A three-entry store stalls a same-slot run at N = 4 to four descriptors per five clocks.
     - medium
     - Four entries per bank.
     - bench run ``sameslot`` (N = 4 run at one per clock); bank model

Review of the two-bank plan
---------------------------

The change to two banks, with its new floorplan, was reviewed the same way, by a reader who had
only the requirements and the changed plan and interface.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Slots 2, 4, 2 on one bank: if a write-data register sat between the result register and
       the macros, the first slot-2 write would slip behind the second slot-2 read, which then
       reads a stale row.
     - high
     - The plan now says that the macros are written straight from the result register; the
       RTL has no register between.
     - bank model (read spacing); bench run ``cases`` (``bank_read_spacing``)
   * - T2
     - Clocking the macros ahead of their drivers for hold adds 46 to 52 ps at SS to the far
       write-data flops, which takes insertion past 350 ps.
     - medium
     - Settled on the layout: each macro clock pin has its own gate copy, which puts the
       macros about 20 ps ahead of their registers, and delay cells take the rest of the hold.
       The latest sink arrives at 298.9 ps at SS, within 350 ps.
     - insertion and skew script; hold at sign-off
   * - T3
     - A bank whose clock gate is off during ``rst_n`` keeps a random slot tag, and a later
       descriptor forwards a random image.
     - medium
     - Every unit's clock gate is enabled while its unit reset is active (already in the RTL);
       now stated in the plan.
     - bench runs ``reset_sweep`` and ``counter_sweep`` from a random start
   * - T4
     - If bank 0's band reached the east edge, the ``exp_*`` pins would have 17.8 um.
     - medium
     - Not a fault of the layout: the band ends 22 um short of the east edge and the pins take
       98 um; the plan now says so.
     - floorplan pin-gap check; the floorplan and scan check
   * - T5
     - A counter read that starts during ``rst_n`` completes with the value of counters held in
       reset, so the port answers while the logic behind it is in reset.
     - medium
     - The clk side acknowledges a new read only outside reset; a read already acknowledged
       still completes (R11).
     - bench run ``counter_sweep``
   * - T6
     - The kit's model of ``fakeregfile_64x64`` has a single port and does not match the view.
     - medium
     - Already handled: the project's own model has the view's pins; now stated in the plan.
     - sign-off's macros check; every bench run
   * - T7
     - ``exp_ready`` reaching the buffer's read pins would make the macros port registers.
     - medium
     - Already handled: the output stage is a three-entry queue and the read pins come from
       flops; now stated in the plan.
     - sign-off's clocks check on port registers
   * - T8
     - The clock section misquoted the kit's width tables.
     - low
     - Corrected; the conclusion stands.
     - --
   * - T9
     - With the power groups stripped, SRAM power is zero unless something adds it.
     - low
     - Sign-off adds the specification's per-instance figures; now stated in the plan.
     - sign-off power and ir
   * - T10
     - The stated reason for the 8-clock ``rst_n`` minimum (settling the pclk synchronizers)
       cannot hold, since 8 clocks are shorter than one pclk period.
     - low
     - The reason is corrected: the clk side acts on the request level and recaptures held
       data, so a cut transfer recovers at any phase. It answers neither handshake while
       ``apb_presetn`` is low at its pin, so it never recaptures from a pclk side that has not
       been reset.
     - bench runs ``reset_sweep`` (``rst_n`` at each cycle of a transfer) and ``powerup``
       (both resets from power-up); the four-state power-up case

Review of the Release 1.1 plan
------------------------------

The plan for spare cells and a metal-only change of STALL_COUNT was read once against the
released block in the same way. It found five faults, and the sound points it checked were the
spares' area against the fit stop and the die goal, a combinational patch that keeps the base
layers and the clock tree, the clk-domain enable that the ingress already holds (reset to 0),
and the bench change belonging in the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A spare flop or clock gate with its clock pin tied is a register that no clock reaches,
       so sign-off's constrained-timing check fails for the base and the ECO.
     - high
     - Spare flops hang on clk leaves like any sink, with D, SI and SE tied; no dont_touch on
       them (the tree builder stops on one); no spare clock gate.
     - the base's sign-off run (timing checks clean with the spares); the clock tree check,
       which counts the spare flops as sinks
   * - E2
     - Scan swap, stitch and restitch, the tree's gate handling and the floorplan and scan
       check select cells by master, so a spare flop would be stitched into a chain or stop
       the stitch, and the check would fail on a scan flop outside the chains.
     - high
     - Each of these skips names starting ``spare_``; the plan's full-scan statement says why
       spare flops stand outside the chains.
     - the floorplan check's case of a spare in a chain; the scan shift simulation on the base
   * - E3
     - An incremental detailed route also moves neighbouring wires and clock trunks, so a
       goal of nets rerouted set at the touched count fails, and moved clock wires take hold
       margin that no new cell may repair.
     - high
     - What moved is measured against the base's DEF; the ECO's goals come from a measured
       run; negative setup or hold at SS or FF in either mode stops the stage.
     - the ECO stage's report (nets rerouted, wire moved, slack through the change) and the
       ECO's sign-off
   * - E4
     - The base netlist carries scan, gate copies, the tree and repair cells, and names differ
       after resynthesis, so a whole-netlist difference lists thousands of changes, and a
       complex cell of the new cone may be a type that no spare offers.
     - medium
     - The patch is the changed registers' fan-in cones from the patched copy's synthesis,
       found by register name, cut where a base net already carries the same function, and
       decomposed onto the spare types, with the mapping written down.
     - the ECO's equivalence and RTL checks at sign-off
   * - E5
     - A configuration must include the locked limits file of its own name, so an ECO
       configuration that includes only the base's limits fails the lock check in its release
       run.
     - medium
     - The ECO's configuration includes its own locked limits, which equal the base's, and
       keeps its own targets.
     - the ECO's release run
   * - G1
     - Synthesis runs from its script, where command-line options do not apply, and the
       script bars every ICG cell, so gating inferred by synthesis would stop on the barred
       gate cell or come out with no gates at all.
     - high
     - The gates are written in the RTL through ``ffe_clock_gate`` (plan, Power recovery),
       so synthesis needs no gating of its own and equivalence no hints.
     - the first synthesis's count of 16 clock gates (4 before); equivalence of synthesis
       and of the final netlist with the RTL
   * - G2
     - An inferred gate behind its bank's gate gives a gated register two gate stages, about
       25 ps more insertion at SS, over the 350 ps limit from Release 1.1's 328.9 ps.
     - high
     - Each new gate sits on clk beside the bank gate and takes the bank gate's enable into
       its own; the bank gate keeps the SRAMs and the registers without a gate of their own.
     - the project's clock check at SS and FF in both modes; sign-off's clocks check and
       gating slack
   * - G3
     - A gate's test enable left tied low clocks its registers in shift only when the
       functional enable is 1, and equivalence and gate simulation hold scan_en at 0.
     - high
     - Every gate takes ``scan_en`` in the RTL and each copy the scan-enable net of its own
       registers; the floorplan and scan check fails on any gate, RTL gate or copy, whose test
       enable is not on the ``scan_en`` tree.
     - the check's case of a gate tied low; the scan shift simulation through every chain
   * - G4
     - The clock check takes skew over every sink, SRAM clock pins included, and the SRAMs are
       clocked up to 64 ps ahead of the registers on purpose, so a 65 ps all-sink target would
       fail or bring back the delay cells at the SRAM inputs.
     - medium
     - No new all-sink skew target; the 80 ps limit stands, and sign-off's skew over
       registers is reported.
     - the project's clock check and sign-off's clocks check
   * - G5
     - With the STALL_COUNT change rolled into the RTL, the metal-only change's configuration
       names a patched copy that make no longer builds, and its locked limits file would have
       to be kept.
     - medium
     - The change's configuration, its limits copy and its patches leave; the patch script,
       the ECO stage, its stops, the wire comparison and the spare map stay for the next
       change, which gets its own configuration then.
     - the lock check in CI and in the release run; the scripts' cases in CI

Release 1.2.1: the bench's survivors
------------------------------------

Sign-off's mutant run of Release 1.2 left five survivors, and the ``stalls`` run was held not to
tell the two STALL_COUNT definitions apart after ``rst_n``. Before the bench is frozen for the
next all-layer revision, each was worked through against the interface, with the design
unchanged. Each row gives the case, its severity, the outcome and what covers it now.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Mutant 14, export-buffer lane 0 written in every clock of the assembler's clock: with
       the buffer at all 64 beats the write lands on the oldest beat still to be read. The
       bench never filled the buffer, since a port held low stops it at 63.
     - medium
     - A case opens the port for 1 to 5 clocks between long holds, so that 2 or 5 beats leave
       and the next vector fills the buffer while the stores still hold vectors.
     - ``export_full.txt`` in the run ``cases``; sign-off's mutant run (caught)
   * - M2
     - Mutant 97, the assembler's gate closed in reset: from a power-up state with a take
       pending and nothing to send, the assembler is never reset and a bank loses its first
       vector.
     - medium
     - The runs ``latency`` and ``gap`` start from seeds that draw such a state and end one
       flow on each bank first. The catch depends on the start the seed draws (tb/README,
       Random start).
     - runs ``latency`` and ``gap``; the gate check; sign-off's mutant run
       (caught)
   * - M3
     - Mutants 22 and 108, entry 3's tail term of its gate enable stuck at 1 and inverted:
       entry 3 loads while it is empty.
     - low
     - None possible at the ports: the loads reach no vector that leaves, because a compute
       never meets a full store. They cost power only.
     - the bank proofs (no bank output can differ); the gate check; ``tb/pending``
   * - M4
     - Mutant 102, bank 0's gate held open by its store-valid term: registers behind it reload
       the values they hold.
     - low
     - None possible at the ports; power only.
     - the bank proofs; the gate check; ``tb/pending``
   * - M5
     - The ``stalls`` run's last read allowed the whole unsure stretch after ``rst_n``, so it
       was held not to tell Release 1.0's count from 1.1's there.
     - low
     - The range already left out the clock in which the clk domain leaves ``rst_n``. The run
       now also counts the held clocks at the ports and requires at most one fewer.
     - run ``stalls``; ``make bench-fail-cases`` (a copy with 1.0's count after ``rst_n``)

Review of the Release 1.3 plan: a 1.2 GHz grade
-----------------------------------------------

The plan closes one layout at clk 833 ps and signs it off at both 833 and 943 ps. It was read
once against the Release 1.2.1 block, its sign-off records, the locked testbench and the sign-off
rules. Each row gives the failing case, its severity, the fix taken into the plan and what
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A registered ``exp_ready`` breaks the export handshake. A beat is taken at every edge
       where ``exp_valid`` and ``exp_ready`` are both high, so ``exp_ready`` sampled at an edge
       must already steer every output-stage flop. Registered, the same beat leaves twice and
       the drain rate halves, which the ``cases`` run and ``export_refill`` fail. The path keeps
       only 335 ps at 833 ps with the 470 ps budget.
     - high
     - ``exp_ready`` stays a same-clock input and is the last select of every output-stage
       flop, whose two next states (head beat taken, head beat held) come from flops. The
       export's registers are unchanged and proved equal to Release 1.2.1's.
     - the export runs of the locked testbench; ``make rtl-equal``; sign-off's setup and hold
       on ``exp_ready`` at both periods
   * - S2
     - No stage can be added between issue and compute. In ``bank_read_spacing`` (slots 4 and
       8 alternating) a third descriptor on a slot would read the old row, and the store would
       stall once per flow (``bank_store_rate``, ``sameslot``).
     - high
     - No stage is added. The timestamp difference and its leading one stay in the read stage;
       a prefix subtractor and a carry-select leading-one search were tried there and gained
       no more than the spread between netlists, so the subtract stays as synthesis builds it
       and placement repair closes the path.
     - the locked testbench's ``sameslot``, ``cases`` and ``latency`` runs; sign-off's setup
       at 833 ps
   * - S3
     - Port budgets scaled with the period would leave the chip's side 12% faster, which the
       wire between blocks is not, and figures written by the project would be held by no
       locked file. A shared design description would run the grade's bench, gate simulation,
       mutants and power at 943 ps.
     - medium
     - The specification's absolute budgets (425 and 470 ps) stand at 833 ps. The grade's
       limits are locked, and its configuration has its own design description at 0.833 ns.
       The constraints take the period from the configuration's mode variable.
     - the lock check; sign-off's sdc, slack and power checks of both configurations; the test
       that the grade's design description differs from the base's only in clk
   * - S4
     - A counter split at bit 16 with a registered carry adds a pending-carry state that no run
       of the locked testbench reaches (the workload ends at 59,550 clocks), and the high half
       would lag three clocks against the interface's two.
     - medium
     - No split and no new register. The increment carries into the upper bits through a
       parallel-prefix (Sklansky) network of kept nets, proved equal to the plain 32-bit sum.
       The network above bit 16 is still out of the testbench's reach, so mutants there can
       survive.
     - equivalence of synthesis with the RTL; ``make rtl-equal`` (counters against Release
       1.2.1's); the arithmetic proof's failing cases

Review of the Release 1.4 plan: a compact derivative
----------------------------------------------------

The plan lays Release 1.3's netlist out again on the chip's smaller place for each engine (die at
most 55,000 um2, 4:3, the same pin edges) and signs the derivative off at 833 and 943 ps. It was
read once against the Release 1.3 block, its floorplan settings, power grid, sign-off
configurations and records. Each row gives the failing case, its severity, the fix taken into
the plan and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - On the widest core within the area (265.032 x 198.720 um) the south band with the 32 um
       APB gap leaves 10.19 um in front of the export buffer stack after both halos, under the
       12 um room stop. A state column cannot move into the 30.7 um centre band, since a state
       macro is 42 um tall and macros are never rotated.
     - high
     - Two sketches were judged through global route: the APB gap at 20 um (22.19 um in front
       of the stack) and the stack raised up the east edge beside the north band (12.65 um in
       front of it). The first was chosen and its gap then widened to 24 um (18.19 um), where
       the 20 um column's congestion had detoured the clock nets of bank 1's gate copies.
     - the floorplan and scan check on the derivative (room in front of the stack with the
       halos, with a case that fails); the feasibility and closure records' congestion maps
   * - C2
     - With feeds at core x0 + 30k the derivative keeps 56 VDD and 63 VSS points, and the
       buffer stack lies 20.9 um from its VDD column with no VSS column over it, about 3.3% of
       drop at 833 ps by estimate.
     - high
     - The feed phase is VDD at core x0 + 8.8 + 30k and VSS at x0 + 23.8 + 30k (63 points
       each), which puts the stack 12.05 um from its VDD column with a VSS column over it, as
       in the base layout. It is an outline setting and stated in the integration notes. Each
       candidate had a drop run at the 833 ps SRAM powers; no local M6 pairs were needed.
     - sign-off's drop check in both derivative configurations; the feed-point rule of the
       floorplan check against ``signoff/ffe_compact_power.toml`` (with cases that fail)
   * - C3
     - The frozen netlist fills 59.4% of the derivative's core, so the 52% utilization and the
       53% fit stops of the floorplan, spares and floorplan check end the run at its first step.
     - medium
     - For the derivative the chip's outline replaces the starting utilization, and its fit
       stop is 61%, both outline settings. The base keeps 52% and 53%.
     - the floorplan check of each layout; the derivative's case fails on the base's 53% stop
   * - C4
     - The shared sign-off file set the final database, netlist, DEF and GDS paths, and included
       files cannot override one another, so a derivative configuration including it would
       judge the Release 1.3 layout. The base's feed points lie partly outside the derivative's
       die.
     - high
     - ``signoff/ffe_block.toml`` keeps only what both layouts share (platform, macros,
       allowances, inserted ports, workload, crossings). Each layout has its own file of paths
       (``signoff/ffe_layout.toml``, ``signoff/ffe_compact_layout.toml``) and of feed points,
       the derivative's written by ``scripts/power_sources.py`` from its grid.
     - ``signoff validate`` of the four configurations; a ``--only layout`` run of each with its
       own output folder, showing its die and feed points

Review of the Release 1.5 plan: the compact layout's tree and room
------------------------------------------------------------------

The plan revises the compact layout on all layers with Release 1.3's netlist: it settles the
north band's empty west end, finds the tree's cause on one frozen placement and fixes it there,
and rehearses a metal-only change on the compact layout to a sign-off verdict. The outline,
pins and feed phase stay as Release 1.4 gave them. It was read once against the Release 1.4
block, its compact floorplan, tree step, integration notes and records.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The chip drives each engine's clk early by the compact layout's mean register arrival
       (269.9 ps at SS, 181.5 ps at FF). Taking the latest register to 300 ps moves the mean
       by 15 to 19 ps at SS, and a chip balanced to Release 1.4 would lose that much of the
       input budgets and about 13 ps of hold at its own registers, while a check of pins,
       outline and feed points alone would pass.
     - high
     - The clock arrival is part of the interface: the release gives the new mean arrivals at
       SS and FF in the views and the integration notes, with the change against Release 1.4,
       for the chip to balance again. Pins, outline, feed phase, drop shares and power stay as
       given.
     - ``make try-views OUTLINE=compact`` on the new views; the integration notes' arrivals
       against Release 1.4; ``make check-interface`` for pins, outline and feed points
   * - T2
     - The chip's grid keeps 0.45% on VDD and 0.67% on VSS at 1.20 GHz, 3% less the worst
       block drop of both layouts. A compact drop of 2.70% would pass the 3% limit while the
       chip's total reached 3.15%.
     - high
     - The compact layout is held to the shares already given out (VDD at most 2.55%, VSS at
       most 2.33% at 833 ps) and to the 91.5 and 80.8 mW per engine stated at 833 and 943 ps.
     - sign-off's drop and power checks in both compact configurations, against the targets
       table
   * - T3
     - The plan's first tree experiment, the base's group size on the compact placement, is
       null, since both use 28 registers per copy. Using the room after the tree fix moves the
       placement, and small placement changes have moved insertion by about 20 ps.
     - medium
     - The room was settled first with the tree step as it was (not used: the port classes
       lost about 20 ps of placed slack and the tree gained a level), and the placement stayed
       Release 1.4's. Every tree run started from that placement and was judged by per-copy and
       per-region figures.
     - the room record and the tree record (``scripts/clock_tree_figures.py`` before and
       after); the project's clock check on the released layout
   * - T4
     - The skew covers the SRAM clock pins, which the tree step holds up to 64 ps ahead of the
       latest register on purpose; a 70 ps skew target would measure that lead, and meeting it
       would cut the lead that keeps the SRAM-input hold cells at 128.
     - medium
     - Skew over every sink stays at most 80 ps; the tighter target is the registers' spread
       (at most 35.0 ps at SS), the SRAM lead is stated as a window, and the hold cells are
       capped at 700 beside the 1.2 ratio.
     - the project's clock check (spread, lead window) and ``make hold-report`` with its count
       bound
   * - T5
     - The metal-only targets have been run on the base only, and a compact ECO configuration
       needs the compact paths and feed points, the 55,000 um2 goal and a frozen start on the
       compact final layout; a rehearsal that stops at the layout leaves that set-up to the
       first real fix.
     - medium
     - A rehearsal change with its bench patch is kept under ``tests/eco_rehearsal``, and
       ``signoff/ffe_compact_eco.toml`` includes the locked limits with the compact final
       layout as frozen start; ``make eco-signoff OUTLINE=compact`` runs it through the ECO
       stops, the own checks and sign-off.
     - the rehearsal record with its verdict and the ECO stops' report

Review of the Release 1.6 plan: the chip's drop shares, dead clock cells and the hand-off
-----------------------------------------------------------------------------------------

The plan keeps Release 1.3's netlist, both outlines, the pins and both feed phases, removes the
clock buffers that drive nothing from the tree step that both layouts run, brings the compact
layout's drop back within the shares given to the chip, and shortens the hand-off. It was read
once against Release 1.5 (both layouts, the tree and grid steps, the integration notes and the
records).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - A drop fix that rebuilds the placement or the tree moves the arrival that the chip
       balanced to: straps added at the grid stage can re-place every cell, and tree-step
       changes on one placement have moved the latest sink by up to 23 ps, against 9.7 ps in
       hand under 300 ps.
     - high
     - The cause record came first. The fix is a tree-step setting on the frozen placement
       (``spares.def`` equal by SHA-256): clock cells over 3 um of rail from a via column move
       beside it. An attempt that moves a mean arrival by more than 4 ps or the latest sink
       over 300 ps counts as failed (attempt 2 did, at 317.1 ps).
     - the drop record's before-and-after table with the mean arrivals, insertion and the
       placement's checksum
   * - U2
     - The dead-cell change is in the tree step that both layouts run, so the base redoes its
       taps, routing and hold repair, against bounds that equal its Release 1.3 figures (1,036
       hold cells, 2.44% VDD, 6.86 mW clock power).
     - medium
     - The drop fix is compact-only. The base is held to its own targets (insertion at most
       320 ps, hold cells at most 1.2 times the need, drop within 2.55% and 2.33%, clock power
       no higher than 6.86 mW, setup at least +50 ps at 833 ps, hold at least +10 ps at FF).
     - the closure record's base table against Release 1.3 and its sign-off at both grades
   * - U3
     - "No worse" bounds equal to Release 1.5's figures fail on rebuild noise: hold cells moved
       from 655 to 591, 631 and 616 with the macro lead alone, and the spread from 43.3 to 56.6
       ps across tree runs.
     - medium
     - The dead-cell change was built first and the drop attempts judged against it. The
       listed items may be worse than Release 1.5's by 1 ps (spread, views) or 2% (hold
       cells); clock power stays within the job's 6.79 mW.
     - the dead-cell record and the closure record's before-and-after tables
   * - U4
     - The VDD share of 2.55% is Release 1.4's figure at the lowest export buffer macro, so
       once the leaf buffer's node is fixed that node may set VDD at 2.55% or above.
     - medium
     - The cause record lists the worst places of each rail before an attempt was chosen. M6
       and M7 additions were allowed within the plan's 15% track share, away from the export
       gather's routes; none was made. VDD is now set by that macro at 2.544%, 0.006% inside
       the share, which the integration notes state.
     - the drop record's place list and layer split, and the strap share of the grid stage
   * - U5
     - Port registers may sit 37.2 ps from the mean arrival; a 5 ps move of the mean that the
       chip is not told about puts one 42.2 ps from the edge it aligned to, past the 41.65 ps
       bar at 833 ps.
     - low
     - Each layout's mean register arrival stays within 4 ps of the published figure
       (37.2 + 4 = 41.2 ps).
     - ``make try-views`` on the release build, in the closure record

Review of the Release 1.7 change: an abandoned APB access and power-up
----------------------------------------------------------------------

The change mends two faults at the resets in the APB unit and the crossings, and adds a
crossing: the clk side takes ``apb_presetn`` from its pin and answers neither handshake while it
is low. It was read once against the RTL, the constraints and the documents of the change, with
edges counted on pclk from E0, the first edge that samples ``apb_presetn`` low, and on clk from
C0, the first edge after clk starts.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The ``rst_n`` pin gated the enable of all 32 snapshot bits and the acknowledge: synthesis
       read -202.9 ps at 833 ps on those paths, the timer -55.1 ps, and the plan's rule that
       only the capture flop is a ``rst_n`` port register no longer held.
     - medium
     - The pin gates the acknowledge alone. A snapshot taken at C0 to C2 is never read, since
       no acknowledge tells of it, and the edge that raises one takes it again. The plan names
       the acknowledge as the second ``rst_n`` port register.
     - sign-off's slack and port-register checks on both layouts; the bench runs
       ``counter_sweep`` and ``resets``
   * - V2
     - Row T10 named a bench run ``powerup`` and a four-state power-up case that did not exist
       yet, and no run started the clocks apart.
     - medium
     - The runs ``apb_abandon`` and ``powerup`` (pclk 100 ns late, and both clocks from
       power-up) and the four-state case ``+powerup`` are in. Still not run: clk starting late
       under a pending counter read, and a read abandoned with ``apb_psel`` dropped at E1 or E2.
     - the extra bench's runs; ``make control-x``; the bench notes' weaknesses
   * - V3
     - With the pin's 4 ns pclk budget kept, the crossing's bound started at a buffer behind the
       pin whose arc was cut, so the net from the pin to that buffer was bounded by nothing.
     - low
     - ``apb_presetn`` is now an asynchronous input: one clk period from the pin to both
       synchronizers and no hold check, with no buffer.
     - sign-off's ``constrained``, ``sdc`` and ``crossings`` checks
   * - V4
     - STATUS reads 1 from 8 pclk cycles after the write only when counted from the write's
       completion: a write decoded at W, with a transfer begun at W-1, is read as applied by a
       read that completes at W+9.
     - low
     - The interface counts from the write's completion.
     - --
