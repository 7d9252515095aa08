# Agena-FFE feature engine

Agena-FFE is the per-flow packet-sequence feature engine of a traffic-monitoring ASIC. It takes
packet descriptors from the flow table, keeps a 16-bit record per packet in the packet's flow
slot (1,024 slots), and exports a header beat and 32 records per flow to the classifier when
the flow ends. The chip carries four engines, one per 400GbE port.

The block is one flat level, `ffe`, on ASAP7 with the metal stack cut to M7, with two bank
pipelines and 24 SRAM macros. One RTL and one netlist serve two speed grades, clk at 1.20 GHz
(833 ps) and at 1.06 GHz (943 ps), and two layouts. The base layout (die 63,722 um2) keeps
Release 1.3's outline, pins and feed points. The compact layout (die 54,996 um2) fits the chip's
smaller place for each engine, at most 55,000 um2, with the same pin edges and targets. Each
layout is closed at 833 ps and signed off at both periods.

![Routed compact layout of Release 1.8: the SRAM bands north and south, the export buffer stack at the south-east corner with the export pins on the east edge above it, the logic in the 30.7 um centre band, the clock and signal wiring over the whole core, and the 48 spare-cell clusters as numbered red dots](runs/compact_routed.png)

The current release is Release 1.8, commit 522197a. Its APB unit ends an access that the master
cuts in any cycle without an access phase, so a transfer set up at once after `apb_presetn`
has cut another, with `apb_psel` kept high, gets its own response. Both layouts are built anew
on the new netlist, with the flow, outlines, pins and feed points of Release 1.7. What changed
in each release, with its build, verdicts, run times and the job's own targets, is in the
Release history in `doc/`. The specification is in `doc/` as well (the plan, the interface, the
design review and the integration notes), and the run records are in `runs/`.

## Targets and results

The targets are the specification's locked limits of each configuration
(`signoff/ffe_1g2.limits.toml`, `ffe.limits.toml`, `ffe_compact_1g2.limits.toml` and
`ffe_compact.limits.toml`), named as there. The figures come from sign-off with `--record` on
the working build (rows `ffe_1g2`, `ffe`, `ffe_compact_1g2` and `ffe_compact` of
`runs/signoff.csv`, commit 522197a), with the drop of each rail from the same runs and the
project's own checks on the same layouts (run record `r28_apb_cut_setup`). All four ended in
SIGNOFF PASS. A release build of 522197a from a clean checkout with an empty build folder
(`make signoff-all SIGNOFF_ARGS=--release`, 102 minutes) gave SIGNOFF PASS for all four with
`lock` and `record`, and rebuilt each final layout identically.

| Figure | Target | base, 833 ps | base, 943 ps | compact, 833 ps | compact, 943 ps |
|---|---|---|---|---|---|
| configuration | | `ffe_1g2` | `ffe` | `ffe_compact_1g2` | `ffe_compact` |
| `period_ns` of clk | 0.833 or 0.943 | 0.833 | 0.943 | 0.833 | 0.943 |
| `setup_slack_ns`, SS, func | no negative slack | +64.4 ps | +174.4 ps | +43.3 ps | +153.4 ps |
| `hold_slack_ns`, FF | no negative slack | +10.7 ps | +10.7 ps | +10.4 ps | +10.4 ps |
| `max_delay_ns`, crossings between clk and pclk | one clk period | 0.833 | 0.943 | 0.833 | 0.943 |
| port budgets (425 ps descriptors, 470 ps export, 4 ns APB and shift) | absolute | met | met | met | met |
| `bench_desc_per_clk`, 64-byte frames, uniform slots | at least 0.6 | 0.8882 | 0.8882 | 0.8882 | 0.8882 |
| `die_area_um2` | at most 63,722 (base), 55,000 (compact) | 63,721.5 | 63,721.5 | 54,996.2 | 54,996.2 |
| `ir_drop_pct`, static, VDD / VSS | at most 3.0 | 2.43 / 2.08 | 2.15 / 1.84 | 2.54 / 1.73 | 2.24 / 1.53 |
| `top_layer` | M7 | none above M7 | none above M7 | none above M7 | none above M7 |
| `cells`, placed | at most 100,000 | 41,319 | 41,319 | 41,947 | 41,947 |

Setup and hold are sign-off's worst over both modes, which is at SS in func for setup and at FF
for hold. The drop is an estimate on the SRAM powers of each limits file, which are scaled by
1.20/1.06 at 833 ps. Power at the workload, with the SRAMs at their stated figures, is 90.9 and
80.2 mW for the base layout and 90.9 and 80.2 mW for the compact layout at 833 and 943 ps
(`power_mw` of the same rows). Each layout's own targets (insertion, skew, spread, hold cells,
the drop within the chip's shares, clock power, mean arrivals) are tabled against their figures
in the run record `r28_apb_cut_setup`.

## Open items

Sign-off passes in all four configurations and the project's own checks pass, two of them with
a listed miss. These are misses of the layouts' own bounds and known weaknesses, with their
records:

* The compact layout's register spread is 40.0 ps at SS against its 35.0 ps (Release 1.7:
  27.6 ps). Four ungated leaves of counter registers hang one level short of the others and
  come 14 to 19 ps before the mean. A trial at the tree step that gave them smaller buffers
  moved the rest of the tree and was not taken; it runs at commit eaff5e0 with `make OUTLINE=compact gds` (`tb/pending`, `r28_apb_cut_setup`).
* The compact layout has 762 hold delay cells against its 700 (Release 1.7: 541), 1.01 times
  the cells that 10 ps needs. The new placement put the descriptor input registers beside
  their pins, and those inputs took 116 cells (`tb/pending`, `r28_apb_cut_setup`).
* The base layout's mean register arrival is 12.1 ps later at SS and 8.0 ps later at FF than
  Release 1.7's, so a chip balanced to Release 1.7 must move that block's clock pin earlier;
  the compact layout's moved by under 1 ps (integration notes, Clocks). Release 1.7's record
  gave the compact layout's mean as 254.5 ps at SS and 173.3 ps at FF, where the same layout's
  release build read 247.4 and 167.7 ps; the first pair was not traced.
* `apb_pready` is high in the cycle before E1 with a cut configuration read's response, while
  the next transfer is in its setup phase. APB ignores it there, but a strict protocol monitor
  was not run. Only one round of `apb_cut_setup` has a CTRL write that can tell a response
  taken from the cut transfer (testbench notes).
* The power-up runs catch the old fault only from the start state that their seed draws, and
  two cases are not run: clk starting late under a pending counter read, and a read cut with
  `apb_psel` dropped one or two cycles after `apb_presetn` is sampled low (testbench notes,
  `r27_reset_fix`).
* Five mutants survive sign-off's run at both grades (6, 22, 97, 102 and 107), with both bars
  met (28 of 30, 17 of 20). All but 97 are those that the entries of `tb/pending` describe under
  their Release 1.3 numbers. Mutant 97 changes only when the counter snapshot loads while no
  request is up, which no port shows.

The known weaknesses behind these, and the older ones, are listed in the Release history under
Release 1.8 and the releases before it.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs two groups side by side. One holds the project's own checks (`pytest` on the reference
model and on the check scripts' cases, the clock-gate check with `make gate-check` and `make
gate-check-cases`, and the bench's failing copies, `make bench-fail-cases`) and `signoff run
signoff/ffe.toml --only lock,design,bench,coverage,mutants`. The bench's runs are the twelve of
`design.json` and four more, the extra bench of `signoff/ffe_block.toml` (an APB transfer after
one that `apb_presetn` cut, with `apb_psel` dropped and with `apb_psel` kept high, and power-up
with both resets from a random start). The other holds
synthesis and then, side by side, the base layout through the spare cells at the 1.2 GHz grade
with the equivalence of the synthesized and placed netlists with the RTL, the early sign-off
with `signoff/ffe_1g2.toml` and the floorplan and scan check, and the compact layout through the
spare cells with its floorplan and scan check.

The layout targets (`make place`, `route`, `gds`, `check-floorplan`, `check-interface`,
`check-layout`, `hold-report`, `handoff`, `try-views`, `picture`, `signoff`) take the base
layout in `build/`, or with `OUTLINE=compact` the compact layout in `build/compact/`. Synthesis
is shared.

| Target | What it does |
|---|---|
| `make signoff` | builds the layout from synthesis to GDS at the 1.2 GHz grade's constraints, runs the project's own checks, writes and reads back the hand-off views and signs off with both configurations of the layout |
| `make signoff-all` | both layouts side by side after synthesis, then their checks and sign-off side by side, the RTL and bench checks with the base layout only |
| `SIGNOFF_ARGS=--record` / `--release` | renews `runs/signoff.csv` / adds the release checks (`lock`, `record`) |
| `make check-interface` | holds the die area, pins and feed points to the released layout's reference |
| `make hold-report` | hold delay cells by class, against the need for 10 ps |
| `make try-views` | reads the hand-off views back as a user would |
| `make rtl-equal` | proves the export and the counters, and the synthesized netlist, equal to Release 1.2.1's RTL of those two units (needs the history) |
| `make bank-proofs` | proves whether a bank change in `formal/bank_changes.txt` can show at a bank output |
| `make model` | runs the Murphi models (outside CI) |
| `make eco-layout`, `eco-stops`, `eco-signoff` | a metal-only change on either layout, with its patches in `eco/` or named by `ECO_PATCHES` |

The project's own checks in `make signoff` are the floorplan and scan check, the interface
check, the clock tree (320 ps, and for the compact layout 300 ps with a 35.0 ps register spread,
and no buffer or inverter without a load),
the SLVT share, the top layer, scan shift, the control outputs, the hold report (1.2 times the
need, and 700 cells for the compact layout), the clock-gate check and its cases, the bench's
failing copies, the bank proofs and `make rtl-equal`. A miss with a row in `tb/pending` (now
the compact layout's spread and hold-cell count) is printed as listed and does not fail the
target. Metal-only changes are described in the
integration notes (Metal-only changes). The compact layout's rehearsal change ran on Release
1.5's compact layout, at commit 468d6bf, with the command below; it has not been run on the
current layouts:

    make eco-signoff OUTLINE=compact ECO_PATCHES="$(ls tests/eco_rehearsal/*.patch | tr '\n' ' ')"

## Tools

The project needs the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the tools listed, with their
versions and the step each runs, in the README in `tools/`. OpenROAD extracts the routed layout
and draws the layout pictures, KLayout merges the GDS, and Yosys with ABC runs the bank proofs
and the proofs of RTL against RTL. The kit is the ASAP7 platform of the installed OpenROAD flow
scripts (`$FLOW_HOME/platforms/asap7`), read in place, and `apt-get install rumur` gives the
model checker.
