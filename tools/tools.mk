# Tool rules and settings, included by the main Makefile

# Tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3

# Layout scripts run as: $(PNR_CMD) flow/STAGE.tcl
PNR_CMD ?= $(LAYPNR) -no_init -no_splash -exit
# Hold repair options of laypnr's own, for flow/route_eco.tcl. Without
# -hold_missed_only it also pads ends that meet the margin, by up to about as
# much again: 1,290 of 1,700 delay cells at a 13 ps margin.
PNR_HOLD_REPAIR_ARGS ?= -hold_missed_only

# Settings
BUILD ?= build
NUM_BANKS ?= 2
THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_DIR ?= $(BUILD)/synth
SIM_DIR ?= $(BUILD)/sim
STACK_DIR ?= $(BUILD)/stack
VIEWS_DIR ?= $(BUILD)/views
FUNC_SDC ?= constraints/ffe_func.sdc
SIM_SEED ?= 1
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_VIEWS ?= $(foreach macro,$(MACROS),$(VIEWS_DIR)/$(macro).lib)
STACK_LEF ?= $(STACK_DIR)/tech_m7.lef
MODEL_FILES ?= $(wildcard models/*.v)

# Slow-corner cell libraries, LVT first
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

# Fields of the design description (design.json, or a patched copy's with DESIGN_JSON=...);
# a list comes back as words
DESIGN_JSON ?= design.json
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(map(str, value)) if isinstance(value, list) else value)')
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(call design_field,["files"])
RTL_INCLUDES ?= $(call design_field,["inc"])
BENCH_TOP ?= $(call design_field,["bench"]["top"])
BENCH_FILES ?= $(call design_field,["bench"]["files"])
BENCH_INCLUDES ?= $(call design_field,["bench"]["inc"])
PERIOD_NS ?= $(call design_field,["clocks"][0]["period_ns"])
else
RTL_FILES ?= $(FFE_RTL_FILES)
endif

.PHONY: eqcheck-synth equivalence sim-rtl

# Synthesis
# The constraints' clk period is the flow's grade (FLOW_DESIGN, CLK_PERIOD_PS in the main Makefile)
$(SYNTH_DIR)/ffe.v: tools/synth.tcl $(wildcard $(DESIGN_JSON)) $(FLOW_DESIGN) $(RTL_FILES) $(wildcard constraints/*.sdc) $(MACRO_VIEWS) $(STACK_LEF)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	FFE_RTL_FILES="$(if $(wildcard $(DESIGN_JSON)),,$(RTL_FILES))" \
	$(GATESYN) tools/synth.tcl out=$(SYNTH_DIR) json=$(DESIGN_JSON) banks=$(NUM_BANKS) threads=$(THREADS) \
	  views=$(VIEWS_DIR) stack=$(STACK_DIR) sdc=$(FUNC_SDC) effort=$(SYNTH_EFFORT) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt
	@tail -n 1 $(SYNTH_DIR)/clock_gates.txt

# Equivalence of the synthesized netlist with the RTL. eqcheck takes no path
# through a link and no input in its working folder, so it runs in the real
# folder above the netlist's.
$(SYNTH_DIR)/ref.v: $(SYNTH_DIR)/ffe.v
	$(GATESYN) ref --top ffe $(addprefix --lib ,$(CELL_LIBS) $(MACRO_VIEWS)) -G NUM_BANKS=$(NUM_BANKS) \
	  $(addprefix -I ,$(RTL_INCLUDES)) --threads $(THREADS) -o $@ --findings $(SYNTH_DIR)/ref.findings $(RTL_FILES)

# The tool-neutral name that the main Makefile uses
equivalence: eqcheck-synth

eqcheck-synth: $(SYNTH_DIR)/ref.v
	cd "$$(realpath $(SYNTH_DIR)/..)" && $(EQCHECK) --config $(notdir $(SYNTH_DIR))/eqcheck.yaml

# Equivalence of the synthesized netlist with an earlier release's RTL (REFERENCE_RTL, a
# folder with the same file names), for RTL changes that keep every register. The
# netlist, its hints and the job file are copied one folder below REFERENCE_DIR.
REFERENCE_RTL ?=
REFERENCE_DIR ?= $(BUILD)/reference_equivalence
.PHONY: eqcheck-reference equivalence-reference
equivalence-reference: eqcheck-reference

eqcheck-reference: $(SYNTH_DIR)/ffe.v
	@test -n "$(REFERENCE_RTL)" -a -d "$(REFERENCE_RTL)" || { echo "REFERENCE_RTL is not a folder: '$(REFERENCE_RTL)'"; exit 1; }
	rm -rf $(REFERENCE_DIR) && mkdir -p $(REFERENCE_DIR)/synth
	cp -r $(SYNTH_DIR)/ffe.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/eqcheck.yaml $(REFERENCE_DIR)/synth/
	$(GATESYN) ref --top ffe $(addprefix --lib ,$(CELL_LIBS) $(MACRO_VIEWS)) -G NUM_BANKS=$(NUM_BANKS) \
	  $(addprefix -I ,$(RTL_INCLUDES)) --threads $(THREADS) -o $(REFERENCE_DIR)/synth/ref.v \
	  --findings $(REFERENCE_DIR)/synth/ref.findings $(patsubst rtl/%,$(REFERENCE_RTL)/%,$(RTL_FILES)) \
	  > $(REFERENCE_DIR)/ref.log 2>&1 || { tail -20 $(REFERENCE_DIR)/ref.log; exit 1; }
	cd "$$(realpath $(REFERENCE_DIR))" && $(EQCHECK) --config synth/eqcheck.yaml > eqcheck.out 2>&1 \
	  || { tail -5 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(REFERENCE_DIR)/eqcheck.out

# RTL simulation, one run for each entry of the bench's plusargs and of the
# extra bench's (BENCH_EXTRA, a sign-off file; empty for the description's
# runs alone); a run passes on exit 0 with BENCH PASS as its last line
BENCH_EXTRA ?= signoff/ffe_block.toml
sim-rtl:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) scripts/bench_runs.py --design $(DESIGN_JSON) $(if $(BENCH_EXTRA),--extra $(BENCH_EXTRA)) > $(SIM_DIR)/runs.txt
	@status=0; while read -r plusargs; do \
	  log=$(SIM_DIR)/rtl_$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  $(POPPY) sim --top $(BENCH_TOP) --seed $(SIM_SEED) $(addprefix -I ,$(RTL_INCLUDES) $(BENCH_INCLUDES)) \
	    $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	    && tail -n 1 $$log | grep -q '^BENCH PASS' && echo "pass $$plusargs" \
	    || { echo "FAIL $$plusargs (see $$log)"; status=1; }; \
	done < $(SIM_DIR)/runs.txt; exit $$status

# Runs of the clock-gate check: as sim-rtl, on the description that the main Makefile's
# gate-check writes (the bench with the gate checker), each run on at most THREADS threads.
# A run still going after GATE_CHECK_LIMIT_S seconds is stopped and fails.
GATE_CHECK_LIMIT_S ?= 120

.PHONY: sim-gate-check
sim-gate-check:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) -c 'import json; [print(entry) for entry in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > $(SIM_DIR)/runs.txt
	@status=0; while read -r plusargs; do \
	  log=$(SIM_DIR)/rtl_$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout $(GATE_CHECK_LIMIT_S) $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) --top $(BENCH_TOP) \
	    --seed $(SIM_SEED) $(addprefix -I ,$(RTL_INCLUDES) $(BENCH_INCLUDES)) \
	    $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	    && tail -n 1 $$log | grep -q '^BENCH PASS' && echo "pass $$plusargs" \
	    || { echo "FAIL $$plusargs (see $$log)"; status=1; }; \
	done < $(SIM_DIR)/runs.txt; exit $$status

# ---------------------------------------------------------------------------
# Gate-level simulations: scan shift through every chain, and control outputs
# known after reset. A netlist runs with the kit's cell models, copied for
# each flavor, and with the own models of the macros and the clock gate.

DFT_DIR ?= $(BUILD)/dft
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_DIR ?= $(DFT_DIR)/cells
SCAN_DB ?= $(BUILD)/pnr/place_detail.odb
CHAINS ?= $(BUILD)/pnr/scan_chains.json
SCAN_SEED ?= 1
CONTROL_NETLIST ?= $(SYNTH_DIR)/ffe.v
# The scan outputs are the chains' last flops, data in functional mode
SCAN_OUT_AS_DATA ?= 1
GATE_SIM_LIMIT_S ?= 900
GATE_SIM = timeout $(GATE_SIM_LIMIT_S) $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(THREADS)
SCAN_LAYOUT_NETLIST = $(DFT_DIR)/$(basename $(notdir $(SCAN_DB))).v
SCAN_NETLIST = $(or $(NETLIST),$(SCAN_LAYOUT_NETLIST))

.PHONY: cell-models scan-netlist scan-sim control-x

cell-models:
	@mkdir -p $(DFT_DIR)
	@$(PYTHON) scripts/derive_cell_models.py --kit $(KIT_CELL_MODELS) --override $(MODEL_FILES) --out $(CELL_MODEL_DIR)

# The layout database is read as it stands, and no layout stage is redone
scan-netlist:
	@test -f $(SCAN_DB) || { echo "no layout database $(SCAN_DB)"; exit 1; }
	@mkdir -p $(DFT_DIR)
	@rm -f $(SCAN_LAYOUT_NETLIST)
	@printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(SCAN_DB)) $(abspath $(SCAN_LAYOUT_NETLIST)) > $(DFT_DIR)/write_netlist.tcl
	@$(PNR_CMD) $(DFT_DIR)/write_netlist.tcl > $(DFT_DIR)/write_netlist.log 2>&1 && test -s $(SCAN_LAYOUT_NETLIST) \
	  || { tail -20 $(DFT_DIR)/write_netlist.log; echo "no netlist written from $(SCAN_DB)"; exit 1; }
	@echo "netlist $(SCAN_LAYOUT_NETLIST) from $(SCAN_DB)"

# Scan shift: make scan-sim [NETLIST=stitched.v] [CHAINS=scan_chains.json]
scan-sim: cell-models $(if $(NETLIST),,scan-netlist)
	@$(PYTHON) scripts/scan_testbench.py --chains $(CHAINS) --seed $(SCAN_SEED) --out $(DFT_DIR)/scan_shift_tb.sv
	@$(GATE_SIM) --top scan_shift_tb $(DFT_DIR)/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODEL_DIR)/*.v $(MODEL_FILES) \
	  > $(DFT_DIR)/scan_sim.log 2>&1; status=$$?; \
	  grep -h '^ERROR\|^SCAN' $(DFT_DIR)/scan_sim.log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(DFT_DIR)/scan_sim.log | grep -q '^SCAN PASS'; then \
	    echo "scan shift of $(SCAN_NETLIST) failed (exit $$status, see $(DFT_DIR)/scan_sim.log)"; exit 1; \
	  fi

# Control outputs after reset: make control-x [NETLIST=netlist.v]. The
# netlist is read as it stands, without redoing synthesis. SCAN_OUT_AS_DATA=1
# reports unknown scan outputs without failing. Two cases: the resets in
# traffic, and power-up with apb_presetn held past the slot sweep (+powerup).
control-x: cell-models
	@test -f $(or $(NETLIST),$(CONTROL_NETLIST)) || { echo "no netlist $(or $(NETLIST),$(CONTROL_NETLIST))"; exit 1; }
	@status=0; for case in resets powerup; do \
	  log=$(DFT_DIR)/control_x$$( [ $$case = resets ] || echo _$$case ).log; \
	  $(GATE_SIM) --top control_x_tb --seed $(SIM_SEED) tb/control_x_tb.sv $(or $(NETLIST),$(CONTROL_NETLIST)) \
	    $(CELL_MODEL_DIR)/*.v $(MODEL_FILES) +period_ns=$(PERIOD_NS) $(if $(filter 1,$(SCAN_OUT_AS_DATA)),+scan_out_as_data) \
	    $$( [ $$case = resets ] || echo +$$case ) > $$log 2>&1; run=$$?; \
	  echo "case $$case:"; grep -h '^ERROR\|^CONTROL\|^note\|checked after reset' $$log; \
	  if [ $$run -ne 0 ] || ! tail -n 1 $$log | grep -q '^CONTROL PASS'; then \
	    echo "control outputs of $(or $(NETLIST),$(CONTROL_NETLIST)), case $$case, failed (exit $$run, see $$log)"; status=1; \
	  fi; \
	done; exit $$status

# Equivalence of the placed netlist (scan flops, taps removed) with the RTL, by the
# synthesis job with the netlist swapped and without synthesis's hints
PLACED_NETLIST ?= $(BUILD)/pnr/place_global.v

.PHONY: equivalence-placed
equivalence-placed: $(SYNTH_DIR)/ref.v $(PLACED_NETLIST)
	cp $(PLACED_NETLIST) $(SYNTH_DIR)/placed.v
	sed -e 's#/ffe.v#/placed.v#' -e 's#eqcheck.json#eqcheck_placed.json#' -e 's#eqcheck.log#eqcheck_placed.log#' \
	  -e '/^hints:/d' $(SYNTH_DIR)/eqcheck.yaml > $(SYNTH_DIR)/eqcheck_placed.yaml
	cd "$$(realpath $(SYNTH_DIR)/..)" && $(EQCHECK) --config $(notdir $(SYNTH_DIR))/eqcheck_placed.yaml
