# Agena-FFE feature engine

Agena-FFE is the per-flow packet-sequence feature engine of a traffic-monitoring ASIC. It takes
packet descriptors from the flow table, keeps a 16-bit record per packet in the packet's flow
slot (1,024 slots), and exports a header beat and 32 records per flow to the classifier when
the flow ends. The block is one flat level, `ffe`, on ASAP7 with the metal stack cut to M7, at
1.06 GHz (943 ps), with two bank pipelines and 24 SRAM macros. The chip carries four engines,
one per 400GbE port.

![Placed layout of Release 1.1 with its standard cells in grey: bank 0's SRAM band along the north edge with the descriptor pin gap in its middle, bank 1's band along the south edge with the APB and scan pin gap and the clk pins at its west end, the export buffer stack at the south-east corner, the logic in the centre band and the pin channels, and the 48 spare-cell clusters as numbered red dots](runs/placed.png)

**Release 1.1** is the layout of the STALL_COUNT change, made in metal and vias only on the
spare cells of a new base layout. Its design is that of commit 7d4763e: a whole `make signoff`
from a clean checkout with an empty build folder built the base, signed it off, made the ECO
on it and signed that off, and ended in **SIGNOFF PASS** for both configurations
(`signoff/ffe.toml`, 28 passed; `signoff/ffe_eco.toml`, 29 passed), in
66 minutes on this machine's 15 cores. `signoff run --release` on
that build, from a checkout of 43827ba (the renewed `runs/signoff.csv` and the ECO's final
goal), ended in **SIGNOFF PASS** for both: `signoff/ffe_eco.toml` with 30 checks passed and
`signoff/ffe.toml` with 29, `lock` and `record` among them. Commits after 7d4763e change documents,
run records and the ECO's goal only. The records are `runs/r08_spare_cells.rst` (the base) and
`runs/r09_stall_count_eco.rst` (the ECO and its sign-off).

**Release 1.0** stays at commit 286f764 (its design is that of 322e977); a checkout of that
commit rebuilds it with `make signoff`. A clean `make signoff` of it took 54 minutes on
another machine, and 27 minutes here.

The specification is in `doc/` (the plan with floorplan, clocking and spare cells, the
interface, the design review and the integration notes), the run records in `runs/`.

## What changed since Release 1.0

* STALL_COUNT counts a clock only while the clk-domain copy of CTRL.enable is 1 (interface,
  Registers). The RTL and bench change is a patch set in `eco/`, which make applies to a
  copy of the design under `build/eco`; the RTL of 8d97d49 and the bench stay as released.
* The base layout carries 48 clusters of spare cells (576 cells, 60.9 um2): every cell site is
  within 39.5 um of each spare type. Scan, the tree's gate handling and the checks skip them by
  name, and the spare flops are clock sinks outside the chains (plan, Spare cells).
* Hold is repaired to 13 ps in the flow's extraction, so that sign-off finds more than 10 ps at
  FF (11.8 ps); with the 10 ps of Release 1.0 it found 8.3 ps on the base with spares.
* The ECO stage takes the patch (two spares: a NAND2 and an inverter in cluster 17), rewires
  them, reroutes the five touched nets and measures the wires moved on others (one clock net,
  0.03 um). It stops on a spare out of reach, router violations or negative slack; each stop
  was seen on a bad input (`make eco-stops`).
* Hand-off: views of the ECO's layout with a spare-cell map (`ffe_spares.txt`), and
  integration notes on the spare cells, on how the next metal-only change is made, and on the
  STALL_COUNT change. The placed picture now shows the cells and the spares.

## Targets and results

Figures from the sign-off of Release 1.1 (the ECO's layout, at 7d4763e); the base's are the
same but for the ECO's own rows.

| Target | Limit | Measured | Status |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 943 ps | no negative slack | +86.2 ps (func), +384.6 ps (shift) | met |
| hold at SS and FF, both modes | no negative slack | +37.9 ps (SS), +11.8 ps (FF) | met |
| clk insertion delay, every sink, SS and FF | at most 350 ps | 328.9 ps (SS), 213.6 ps (FF), project's check | met |
| clk skew, registers, spare flops and SRAM clock pins | at most 80 ps | 64.6 ps (SS), 39.8 ps (FF), project's check; sign-off over registers 34.0 ps | met |
| SLVT share of instances | at most 28% | 3.8% | met |
| static IR drop per rail | at most 3% | 2.27% VDD (15.9 mV), 1.58% VSS; estimate on stated SRAM powers | met |
| descriptor rate, 64-byte frames, uniform slots | at least 0.6 per clock | 0.888 | met |
| end descriptor to first export beat | at most 8 clocks | 7 | met |
| same-slot forward | 1 clock | a run on one slot is taken at one per clock | met |
| geometry above M7 in the GDS | none | none | met |
| port budgets (425 ps descriptors, 470 ps export, 4 ns APB) | as stated | in the constraints; sign-off sdc and slack pass | met |
| die area, outline fixed at RTL freeze | at most 63,722 um2 | 63,721.5 um2 (292.086 x 218.160 um) | met |
| utilization at the floorplan, with the spares | 52%, stop at 53% | 52.10% (55.2% after the tree and repair) | met |
| ECO: cells added, removed, resized, moved | none | 0, 0, 0, 0 (sign-off frozen check) | met |
| ECO: nets rerouted | at most 6 (measured run) | 6 (5 touched, 1 moved) | met |
| ECO: base layers, clock tree, ports, pins, pin order, outline | unchanged | unchanged (sign-off frozen check) | met |
| placed cells | about 50,000 (estimate) | 47,386, of them 576 spares and ties and 1,717 hold delay cells | -- |

Power at the workload is 90.7 mW, 64.3 mW of it the SRAMs at their stated figures.

## What is closed and what is open

Closed: everything of Release 1.0 (specification, review tables, reference and Murphi models,
the RTL frozen at 8d97d49, the self-checking testbench with coverage and mutants, constraints,
the layout flow to GDS, hand-off views and integration notes, the project's own checks), and
for Release 1.1: the spare-cell plan and the base with spares, signed off and rebuilt
identically from committed files; the STALL_COUNT change specified, with its reference model,
the bench patch and its new run (failing on the released RTL, passing on the patched copy),
mutants and coverage on the patched copy, and the patched synthesis proved equal to the
patched RTL; the patch script and the metal-only ECO stage with its stops; the ECO's sign-off
with its frozen table and its own targets; the hand-off of Release 1.1; the review table of
the Release 1.1 plan (E1 to E5).

Open, and the weaknesses known:

* Of the 1,717 hold delay cells, 141 are needed for zero hold at FF by the final extraction and
  476 more for the 13 ps margin; the other 1,100 (738 of them on scan links) are needed for
  neither by that extraction. The repair reads the routed layout with its own extraction, and
  we did not trace why it pads these paths; they cost about 1,100 cells and no slack.
* The clock tree's insertion rose from 302.9 to 328.9 ps at SS with the 48 spare flops as
  sinks; it is within 350 ps, and we did not trace the growth further.
* DRC is sampled: the kit's deck runs on a sample of the die's windows, and markers in the 12
  rules that stock ASAP7 blocks also break are not judged. ASAP7 has no LVS deck, so LVS traces
  metal to the cells' pins.
* SRAM timing rests on typical-only views derated by 10%, and power and IR on the stated SRAM
  powers: these figures are estimates.
* The timing views read up to 20 ps more setup slack and 24 ps more hold slack at the inputs
  than the block's own timing, since a view carries the clock tree as one arc; the integration
  notes ask for 30 ps of margin at the inputs or flat timing.
* Four mutants survive every bench run, on the released and on the patched design; each keeps
  a clock or a write enable on where no port can show it (`tb/README.rst`). The bench now has
  twelve runs, the most that sign-off takes.
* The `stalls` run cannot tell the two STALL_COUNT definitions apart in the clocks after
  `rst_n` before the configuration is applied, since no port shows when the transfer lands; it
  leaves those clocks unsure and checks exactly elsewhere (`tb/README.rst`).
* The ECO's patch is found by random simulation and checked by it; the proof is sign-off's
  equivalence of the patched layout with the patched synthesis, which passes.
* A spare flop taken by a later change would be outside the scan chains.
* In functional mode most scan outputs are unknown until their chain's last flop is written
  (integration notes).

No item of sign-off is pending, so `signoff/pending` is empty and not kept.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks (`pytest` on the reference model and on the check scripts'
cases), `signoff run signoff/ffe.toml --only lock,design,bench,coverage,mutants`, synthesis and
the layout through the spare cells, the equivalence of the synthesized and the placed netlists
with the RTL, the early sign-off on the placed design, and the floorplan and scan check. It
takes about 7 minutes.

`make signoff` rebuilds everything from synthesis to GDS, runs the project's own checks, writes
the hand-off views (`make handoff`) and runs the base's sign-off; then it makes the ECO on the
base (`make eco-layout`: the patched copy's synthesis, the patch, the ECO stage and its GDS),
shows each stop on a bad input (`make eco-stops`), repeats the own checks on the ECO's layout,
writes its views (`make eco-handoff`) and runs `signoff/ffe_eco.toml`. On this machine's 15
cores that took 66 minutes. `make eco-sim` runs the patched bench on the patched copy
and `make eco-sim-base` on the released RTL, `make eco-equivalence` proves the patched copy's
synthesis, `make hold-report` breaks the hold delay cells down by class, `make try-views`
reads the hand-off views back as a user would, and `make model` runs the Murphi models
(outside CI).

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the tools listed, with their
versions and the step each runs, in `tools/README.rst`. OpenROAD draws the layout pictures, and
KLayout merges the GDS. The kit is the ASAP7 platform of the installed OpenROAD flow scripts
(`$FLOW_HOME/platforms/asap7`), read in place; `apt-get install rumur` gives the model checker.
