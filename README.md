# Agena-FFE feature engine

Agena-FFE is the per-flow packet-sequence feature engine of a traffic-monitoring ASIC. It takes
packet descriptors from the flow table, keeps a 16-bit record per packet in the packet's flow
slot (1,024 slots), and exports a header beat and 32 records per flow to the classifier when
the flow ends. The block is one flat level, `ffe`, on ASAP7 with the metal stack cut to M7, at
1.06 GHz (943 ps), with two bank pipelines and 24 SRAM macros. The chip carries four engines,
one per 400GbE port.

![Placed layout of Release 1.0: bank 0's SRAM band along the north edge with the descriptor pin gap in its middle, bank 1's band along the south edge with the APB and scan pin gap and the clk pins at its west end, and the export buffer stack at the south-east corner with the export pins above it on the east edge](runs/placed.png)

**Release 1.0** stands on commit c5322e4. Its design is that of commit 322e977: a whole sign-off
from a clean checkout with an empty build folder (`make signoff`, record
`runs/r06_hold_by_cause.rst`) ended in **SIGNOFF PASS**, and `signoff run --release` on that
build at c5322e4 ended in **SIGNOFF PASS** too, 29 checks passed (`runs/r07_release.rst`). Commits after 322e977 change
documents and run records only. The specification is in `doc/` (the plan with floorplan and
clocking, the interface, the design review and the integration notes), the run records in
`runs/`, the routed picture in `runs/routed.png`.

## Targets and results

All figures are from the sign-off run of 322e977 unless the line says otherwise.

| Target | Limit | Measured | Status |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 943 ps | no negative slack | +51.1 ps (func), +435 ps (shift) | met |
| hold at SS and FF, both modes | no negative slack | +36.6 ps (SS), +10.5 ps (FF) | met |
| clk insertion delay, every sink, SS and FF | at most 350 ps | 302.9 ps (SS), 202.4 ps (FF), project's check | met |
| clk skew, registers and SRAM clock pins | at most 80 ps | 65.8 ps (SS), 40.2 ps (FF), project's check; sign-off over registers 26.1 ps | met |
| SLVT share of instances | at most 28% | 3.5% | met |
| static IR drop per rail | at most 3% | 2.27% VDD (15.9 mV), 1.60% VSS; estimate on stated SRAM powers | met |
| descriptor rate, 64-byte frames, uniform slots | at least 0.6 per clock | 0.888 | met |
| end descriptor to first export beat | at most 8 clocks | 7 | met |
| same-slot forward | 1 clock | a run on one slot is taken at one per clock | met |
| geometry above M7 in the GDS | none | none | met |
| port budgets (425 ps descriptors, 470 ps export, 4 ns APB) | as stated | in the constraints; sign-off sdc and slack pass | met |
| die area, outline fixed at RTL freeze | at most 63,722 um2 | 63,721.5 um2 (292.086 x 218.160 um) | met |
| utilization at the floorplan | 52% | 52.0% (55.1% after the tree and repair) | met |
| placed cells | about 50,000 (estimate) | 46,359, of them 1,291 hold delay cells | -- |

Power at the workload is 90.7 mW, 64.3 mW of it the SRAMs at their stated figures.

## What is closed and what is open

Closed: the specification and the review table; the Python reference model and the Murphi
models of the bank pipeline and the flow-end hand-off; the RTL at two banks, frozen at commit
8d97d49; the self-checking testbench (eleven runs, in the simulator and in Verilator), with
coverage and mutants; constraints for `func` and `shift`; synthesis, the fixed outline,
floorplan, power grid, scan (16 chains on clk, one on pclk), placement, clock tree, routing,
the hold ECO, GDS; the hand-off views with the scan description and their checksums, and a
trial of the views against the block's own timing; the integration notes; the project's own
checks (clock insertion and skew, SLVT share, floorplan and scan, top layer, scan shift
simulation, four-state control outputs); and the whole sign-off, which passes. Hold is fixed
at its causes: the chains are stitched again by clock leaf after the tree, the SRAM clocks are
taken from higher in the tree, and hold is repaired once on the routed layout, which cut the
delay cells from 5,982 to 1,291 with 10.5 ps of hold left at FF (`runs/r06_hold_by_cause.rst`).

Open, and the weaknesses known:

* DRC is sampled: the kit's deck runs on a sample of the die's windows, and markers in the 12
  rules that stock ASAP7 blocks also break are not judged. ASAP7 has no LVS deck, so LVS traces
  metal to the cells' pins.
* SRAM timing rests on typical-only views derated by 10%, and power and IR on the stated SRAM
  powers: these figures are estimates.
* The timing views read up to 21 ps more setup slack and 26 ps more hold slack at the inputs
  than the block's own timing, since a view carries the clock tree as one arc; the integration
  notes ask for 30 ps of margin at the inputs or flat timing.
* Of the 1,291 hold delay cells, 270 are needed for zero hold slack at FF by the final
  extraction; the rest stand for the 10 ps margin kept for the chip's flat timing.
* Four mutants survive every bench run; each keeps a clock or a write enable on where no port
  can show it (listed in `tb/README.rst`).
* In functional mode most scan outputs are unknown until their chain's last flop is written
  (integration notes).

No item of sign-off is pending, so `signoff/pending` is empty and not kept.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks (`pytest` on the reference model and on the check scripts'
cases), `signoff run signoff/ffe.toml --only lock,design,bench,coverage,mutants`, synthesis and
the layout through placement, the equivalence of the synthesized and the placed netlists with
the RTL, the early sign-off on the placed design, and the floorplan and scan check. It takes
about 7 minutes.

`make signoff` rebuilds everything from synthesis to GDS, runs the project's own checks, writes
the hand-off views (`make handoff`: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, SDC of
each mode, the reduced technology LEF and its script, the scan description and `MANIFEST.txt`)
and runs the whole sign-off, in about 27 minutes. `make hold-report` breaks the hold delay
cells down by class, `make try-views` reads the hand-off views back as a user would, and
`make model` runs the Murphi models (outside CI).

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the tools listed, with their
versions and the step each runs, in `tools/README.rst`. OpenROAD draws the layout pictures, and
KLayout merges the GDS. The kit is the ASAP7 platform of the installed OpenROAD flow scripts
(`$FLOW_HOME/platforms/asap7`), read in place; `apt-get install rumur` gives the model checker.
