# Agena-FFE feature engine

Agena-FFE is the per-flow packet-sequence feature engine of a traffic-monitoring ASIC. It takes
packet descriptors from the flow table, keeps a 16-bit record per packet in the packet's flow
slot (1,024 slots), and exports a header beat and 32 records per flow to the classifier when
the flow ends. The block is one flat level, `ffe`, on ASAP7 with the metal stack cut to M7, at
1.06 GHz (943 ps), with two bank pipelines and 24 SRAM macros. The chip carries four engines,
one per 400GbE port.

![Placed layout of Release 1.2 with its standard cells in grey: bank 0's SRAM band along the north edge with the descriptor pin gap in its middle, bank 1's band along the south edge with the APB and scan pin gap and the clk pins at its west end, the export buffer stack at the south-east corner, the logic in the centre band and the pin channels, and the 48 spare-cell clusters as numbered red dots](runs/placed.png)

**Release 1.2.1** changes the testbench and the project's own checks, and nothing of the design:
the RTL, constraints, flow and layout are those of Release 1.2. Its commit is 8d6dd51. A whole
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of 8d6dd51 with an empty build folder
rebuilt the design from synthesis to GDS, gave a final database (def, v and odb) identical to
Release 1.2's and hand-off views with Release 1.2's checksums (all but the GDS, which carries
its date), ran the project's own checks and ended in **SIGNOFF PASS** (`signoff/ffe.toml`, 28
passed) in 34 minutes on this machine's 15 cores. No recorded figure moved, so
`runs/signoff.csv` is unchanged. `signoff run --release` on that build ended in **SIGNOFF PASS**
with 29 checks passed, `lock` and `record` among them, in 25 minutes. Commits after 8d6dd51
change documents and run records only, and the clock-gate check's cases run four at a time (same
cases and verdicts). An earlier build, of 71508f7, which had the new first step in the two sweep
runs, passed both runs as well. The record is `runs/r14_bench_survivors.rst`.

**Release 1.2** is an all-layer revision for power: the banks' wide register groups get clock
gates of their own, with the function of Release 1.1 and every locked target unchanged. It
stays at commit c050b8d, and its design is that of commit ec39bfd: a whole `make signoff` from
a clean checkout with an empty build folder rebuilt it from synthesis to GDS, ran the project's
own checks, wrote the hand-off views and ended in **SIGNOFF PASS** (`signoff/ffe.toml`, 28
passed) in 31 minutes on this machine's 15 cores. `signoff run --release` on that build, from a
checkout of 1383dec (the renewed `runs/signoff.csv`), ended in **SIGNOFF PASS** with 29 checks
passed, `lock` and `record` among them, in 22 minutes. Commits after ec39bfd change documents
and run records only. A second build of the same flow in another folder gave a final database
(def, v and odb) identical to it. The records are `runs/r10_power_recovery.rst`,
`runs/r11_clock_tree.rst`, `runs/r12_flow_timing_and_hold.rst` and `runs/r13_timing_views.rst`.

**Release 1.1** (the STALL_COUNT change in metal only) stays at commit 6d2925d, whose design is
that of 7d4763e, and **Release 1.0** at commit 286f764 (design of 322e977). A checkout of either
commit rebuilds that release with `make signoff`.

The specification is in `doc/` (the plan with floorplan, clocking, power recovery and spare
cells, the interface, the design review and the integration notes), the run records in
`runs/`.

## What changed in Release 1.2.1

Only the bench and the project's own checks, so that the bench can be frozen for the next
all-layer revision with the tests that it lacked (`tb/README.rst`, Mutant survivors, Release
1.2.1):

* A descriptor case fills the export buffer to all 64 beats while vectors wait in the stores,
  which backpressure alone never does. It catches sign-off's survivor 14 (export-buffer lane 0
  written in idle clocks).
* The runs `latency` and `gap` start from power-up states of their own seeds and end one flow
  on each bank first. They catch survivor 97 (the assembler's gate closed in reset).
* The `stalls` run counts the held clocks at the ports after `rst_n` and requires STALL_COUNT
  below them. A copy with Release 1.0's count after `rst_n` fails it (`make bench-fail-cases`).
* A clock-gate check outside sign-off's bench (`make gate-check`, `make gate-check-cases`)
  asserts every RTL gate against the plan's rule for it. It fails on survivors 22, 108 and 102,
  which change only when a gate opens, and on 97.
* Bank proofs (`make bank-proofs`) show that survivors 22, 108 and 102 change no bank output.

| Sign-off's bench checks | Release 1.2 | Release 1.2.1 |
|---|---|---|
| mutants caught, all modules (at least 85%) | 28 of 30 | 29 of 30 |
| mutants caught, control logic (at least 70%) | 17 of 20, 1 proved | 18 of 20, 1 proved |
| survivors | 14, 22, 97, 102, 108 | 22, 102, 108 |
| lines and branches covered | 100%, 100% | 100%, 100% |
| bench runs, simulation time in Verilator | 12, 2.1 s | 12, 2.3 s |

## What changed in Release 1.2

* Each bank's four flow-end store entries, its loaded row and its result row have a clock
  gate of their own in the RTL, on `clk` beside the bank gate, taking the bank gate's enable
  into their own: 16 gates in all, one gate stage on every clock path (plan, Power
  recovery). Standard-cell power at the workload fell from 26.43 to 15.65 mW.
* The STALL_COUNT change of Release 1.1 is in the RTL and in the bench (twelve runs), and the
  reference model defaults to it. The metal-only change's configuration and patches left;
  its scripts and their cases stay for the next such change.
* The flow extracts the routed layout and times it as sign-off does, and agrees with
  sign-off within 0.3 ps on FF hold and SS setup. Hold is repaired to 11 ps (the 10 ps promised
  to the chip and the measured 0.9 ps timer gap), and only at ends that miss: 391 delay cells
  where Release 1.1 had 1,717.
* The gate copies are SLVT, and the tree builder's downsized copies get their size back:
  insertion at SS is 302.9 ps (328.9 in Release 1.1). The 48 spare flops were not the cause
  of Release 1.1's rise (run record of the clock tree).
* The timing views read no port better than the block's own timing, and `make try-views`
  fails on one that does; the chip no longer needs 30 ps of margin at the inputs.
* The floorplan and scan check fails on a clock gate whose test enable is off the `scan_en`
  tree, and holds the fit to its 53% stop (50.83% now, with the outline of RTL freeze).

## Targets and results

Figures from the sign-off of Release 1.2.1 (clean build of 8d6dd51) and the project's own
checks in the same run, all equal to Release 1.2's, since the final database is the same. The rows from standard-cell power on are this release's own targets; the
others are the specification's.

| Target | Limit | Measured | Status |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 943 ps | no negative slack | +58.9 ps (func), +442.2 ps (shift) | met |
| hold at SS and FF, both modes | no negative slack | +27.4 ps (SS), +11.0 ps (FF) | met |
| clk insertion delay, every sink, SS and FF | at most 350 ps | 302.9 ps (SS), 213.9 ps (FF), project's check | met |
| clk skew, registers, spare flops and SRAM clock pins | at most 80 ps | 68.4 ps (SS), 53.1 ps (FF), project's check; sign-off over registers 42.4 ps | met |
| SLVT share of instances | at most 28% | 4.1% | met |
| static IR drop per rail | at most 3% | 2.13% VDD (14.9 mV), 1.64% VSS; estimate on stated SRAM powers | met |
| descriptor rate, 64-byte frames, uniform slots | at least 0.6 per clock | 0.888 | met |
| end descriptor to first export beat | at most 8 clocks | 7 | met |
| same-slot forward | 1 clock | a run on one slot is taken at one per clock | met |
| geometry above M7 in the GDS | none | none | met |
| port budgets (425 ps descriptors, 470 ps export, 4 ns APB) | as stated | in the constraints; sign-off sdc and slack pass | met |
| die area, outline fixed at RTL freeze | at most 63,722 um2 | 63,721.5 um2 (292.086 x 218.160 um) | met |
| fit at the floorplan, with the spares | stop at 53% | 50.83% | met |
| placed cells | about 50,000 (estimate) | 39,274, of them 576 spares and ties and 391 hold delay cells | -- |
| standard-cell power at the workload, TT | at most 22.5 mW | 15.65 mW (clock network 5.58, sequential 5.97, combinational 4.10) | met |
| clk insertion at SS, every sink | at most 320 ps | 302.9 ps, project's check | met |
| setup at SS, func | at least +40 ps | +58.9 ps | met |
| hold at FF, both modes | at least +10 ps | +11.0 ps | met |
| hold delay cells | at most 1.2 times the need for 10 ps | 391 against 389 (1.01), `make hold-report` | met |
| flow against sign-off, FF hold and SS setup | within 1 ps | 0.0 ps and 0.1 ps | met |
| timing views against the block's own timing, every port, SS setup and FF hold, both modes | none optimistic, none over 15 ps pessimistic | 0.05 to 9.36 ps pessimistic, `make try-views` | met |

Power at the workload is 79.9 mW, 64.2 mW of it the SRAMs at their stated figures.

## What is closed and what is open

Closed: everything of Release 1.0 (specification, review tables, reference and Murphi models,
the self-checking testbench with coverage and mutants, constraints, the layout flow to GDS,
hand-off views and integration notes, the project's own checks) and of Release 1.1 (spare
cells, the STALL_COUNT change and the metal-only ECO flow). For Release 1.2: the change rolled
into the RTL and bench, equal to the locked bench; the power plan with its load rates; the
RTL clock gates with their test enables checked, proved equal at synthesis and on the final
netlist, simulated at gate level and in scan shift; the standard-cell power target; the clock
tree traced and within 320 ps; the flow timed as sign-off and the hold padding traced to its
causes; setup margin; timing views that hold at the ports; the review table of the Release 1.2
plan (G1 to G5); sign-off and the hand-off views of the new layout. For Release 1.2.1: tests
that catch survivors 14 and 97; the `stalls` run's check after `rst_n`; the clock-gate check and
the bank proofs for the three survivors that only change a gate, with their reasons in
`tb/pending`; the review rows M1 to M5; sign-off of the unchanged design with the new bench.

Open, and the weaknesses known:

* Three mutants survive sign-off's run: 22 and 108 (entry 3's tail term of its gate enable)
  and 102 (bank 0's store-valid term of its gate enable). They change only when a clock gate
  opens, which no port shows, and the bench may not look inside the design. The bank proofs
  show that no bank output can differ, and the clock-gate check fails on all three. Sign-off's
  proof reports a difference (at a pin of a cut cell, clocks 362 and 259; 108 undecided) and
  its further analysis ends without a verdict, so they stand in `tb/pending` with reasons that
  start with 'tool:'.
* The runs `latency` and `gap` catch survivor 97 only from the power-up state that their seed
  draws in sign-off's mutant bench (16 of seeds 1 to 300 do). A change of the design's registers
  can move it, and the seeds must then be checked again.
* The new first step moves the rest of `latency` and `gap` in time. Both check two vectors
  more, and `latency` ends 11 clocks sooner (3,718 against 3,729), since its nine
  configuration changes and its counter reads, which wait on `pclk`, fall at other phases.
* The clock-gate check runs in the four-state simulator only, and the rules of the bank,
  assembler and read gates are written from the signals that form the RTL's enables. The bank
  proofs replace the assembler by its take rule and leave the SRAM read data free.
* The tree builder's top level depends on the placement: on one placement, small changes moved
  the insertion by about 20 ps either way. Release 1.2 meets 320 ps with 17.1 ps to spare; a
  change of netlist or placement should be judged at the final clock check.
* The SLVT gate copies cost about 0.5 mW against RVT ones, for 18 ps of insertion.
* Three of the project's own stops changed. The floorplan check held the fit to 52% within 1
  point and now only to the 53% stop, since the outline is fixed and the netlist shrank. The
  scan-enable fanout guard rose from 64 to 96 pins, after repair merged enable nets to 66. The
  hold ECO stops on any router violation instead of on any global-route overflow, after one
  gcell edge was one track short in a trial (none in the release).
* The flow's timer reads the SRAM inputs up to 0.9 ps better than sign-off's, which the hold
  margin covers, and an input port path about 1.5 ps better; where a port path is the worst,
  the flow's SS setup can read up to 2 ps high.
* The timing views are corrected by port from the same block timing that `make try-views`
  compares them with, so the check is not independent of the correction; corrections are
  measured at one slew and load. TT views are corrected but not checked.
* The routed layouts are extracted by OpenROAD, since the layout tool's own extraction read
  hold up to 4.4 ps better than sign-off's (`tools/README.rst`).
* DRC is sampled: the kit's deck runs on a sample of the die's windows, and markers in the 13
  rules that stock ASAP7 blocks also break are not judged. ASAP7 has no LVS deck, so LVS traces
  metal to the cells' pins.
* SRAM timing rests on typical-only views derated by 10%, and power and IR on the stated SRAM
  powers: these figures are estimates. Power is judged at TT only, without glitches.
* A spare flop taken by a later change would be outside the scan chains.
* In functional mode most scan outputs are unknown until their chain's last flop is written
  (integration notes).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks (`pytest` on the reference model and on the check scripts'
cases, the clock-gate check on the RTL and on its patched cases, `make gate-check` and `make
gate-check-cases`, and the bench's failing copies, `make bench-fail-cases`), `signoff run
signoff/ffe.toml --only lock,design,bench,coverage,mutants`, synthesis and the layout through
the spare cells, the equivalence of the synthesized and the placed netlists with the RTL, the
early sign-off on the placed design, and the floorplan and scan check. On a clean clone of
65d1cd6 with an empty home folder it took 5 minutes 30 seconds (4 minutes 36 seconds in
Release 1.2).

`make signoff` rebuilds everything from synthesis to GDS, runs the project's own checks
(floorplan and scan, clock tree with the 320 ps target, SLVT share, top layer, scan shift,
control outputs, the hold report with its 1.2 bound, the clock-gate check and its cases, the
bench's failing copies and the bank proofs), writes the hand-off views (`make handoff`), reads
them back (`make try-views`) and runs sign-off. On this machine's 15 cores
that took 31 minutes. `make hold-report` breaks the hold delay cells down by class,
`make try-views` reads the hand-off views back as a user would, `make bank-proofs` proves
whether a change of the bank (a patch listed in `formal/bank_changes.txt`) can show at any bank
output, and `make model` runs the Murphi models (outside CI). A metal-only change goes through `make eco-layout`, `make
eco-stops` and `make eco-signoff` with its own patches in `eco/` and its own sign-off
configuration (integration notes, Metal-only changes).

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the tools listed, with their
versions and the step each runs, in `tools/README.rst`. OpenROAD extracts the routed layout
and draws the layout pictures, KLayout merges the GDS, and Yosys with ABC runs the bank
proofs, where the equivalence checker gave no verdict (`tools/README.rst`). The kit is the ASAP7 platform of the installed OpenROAD flow scripts
(`$FLOW_HOME/platforms/asap7`), read in place; `apt-get install rumur` gives the model checker.
