# Agena-FFE feature engine: build, layout, checks and sign-off
#
# A stage is redone when the content of its inputs changes: each stage depends on a
# checksum file that is rewritten only when the checksums of its inputs differ.

BUILD ?= build
NUM_BANKS ?= 2
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

# The layout is closed at the 1.2 GHz grade's clk period, the shorter of the two; the
# constraints read it from CLK_PERIOD_PS, which comes from the grade's design description
FLOW_DESIGN := design_1g2.json
export CLK_PERIOD_PS := $(shell $(PYTHON) -c 'import json; print(round(json.load(open("$(FLOW_DESIGN)"))["clocks"][0]["period_ns"] * 1000))')

# Layout outline: base is Release 1.3's; a derivative NAME has its settings in
# flow/outline_NAME.tcl and a build folder of its own, $(BUILD)/NAME. Synthesis,
# the technology stack and the macro views are shared, so both layouts take the
# same synthesized netlist.
OUTLINE ?= base
ifeq ($(OUTLINE),base)
LAYOUT_BUILD := $(BUILD)
OUTLINE_FILES :=
SIGNOFF_CONFIGS := signoff/ffe_1g2.toml signoff/ffe.toml
POWER_SOURCES := signoff/ffe_power.toml
PIN_REFERENCE := signoff/ffe_interface.json
CLOCK_INSERTION_TARGET ?= 320
CLOCK_REGISTER_SPREAD_TARGET ?=
HOLD_CELL_MAX ?=
SLVT_SHARE_TARGET ?=
else
LAYOUT_BUILD := $(BUILD)/$(OUTLINE)
OUTLINE_FILES := flow/outline_$(OUTLINE).tcl
SIGNOFF_CONFIGS := signoff/ffe_$(OUTLINE)_1g2.toml signoff/ffe_$(OUTLINE).toml
POWER_SOURCES := signoff/ffe_$(OUTLINE)_power.toml
PIN_REFERENCE := $(wildcard signoff/ffe_$(OUTLINE)_interface.json)
# The derivative's own clock and hold targets, tighter than the base's
CLOCK_INSERTION_TARGET ?= 300
CLOCK_REGISTER_SPREAD_TARGET ?= 35.0
HOLD_CELL_MAX ?= 700
SLVT_SHARE_TARGET ?= 7.4
endif
# The last hold misses of both layouts get a delay cell on sign-off's extraction
HOLD_TOUCHUP ?= 1
export OUTLINE
DFT_DIR := $(LAYOUT_BUILD)/dft
PLACED_NETLIST := $(LAYOUT_BUILD)/pnr/place_global.v

include tools/tools.mk

PNR_DIR := $(LAYOUT_BUILD)/pnr
FINAL_DIR := $(LAYOUT_BUILD)/final
SHIFT_SDC := constraints/ffe_shift.sdc
# Detailed routing runs on 8 threads, every other layout step on 4
ROUTE_THREADS := 8
LAYOUT_THREADS := 4
SUM_DIR := $(BUILD)/sums
LAYOUT_SUM_DIR := $(LAYOUT_BUILD)/sums
FLOW_COMMON := flow/settings.tcl $(OUTLINE_FILES) flow/common.tcl flow/scan_chains.tcl $(FLOW_DESIGN)
LAYOUT_VIEWS := $(STACK_LEF) $(STACK_DIR)/make_tracks_m7.tcl $(STACK_DIR)/setRC_m7.tcl $(MACRO_VIEWS)
PNR_ENV := BUILD_DIR=$(abspath $(PNR_DIR)) NETLIST=$(abspath $(SYNTH_DIR)/ffe.v) \
  TECH_LEF=$(abspath $(STACK_LEF)) STACK_DIR=$(abspath $(STACK_DIR)) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) SDC_FILE=$(abspath $(FUNC_SDC))
PICTURE_CMD ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
# Routed layouts are extracted by OpenROAD, with sign-off's engine and rules.
# The layout tool's own extraction read hold at FF up to 4 ps better than
# sign-off, with every option it has.
EXTRACT_CMD ?= openroad -no_init -no_splash -exit

.PHONY: all ci ci-checks ci-layouts ci-layout ci-layout-compact test model bench early rtl-equal check-floorplan check-tests place route gds check-layout hold-report handoff try-views picture signoff clean FORCE

all: place

# Checksums of a stage's inputs: $(call inputs,NAME,FILES); a layout stage's are
# kept with its layout, $(call layout_inputs,NAME,FILES)
define inputs
$(SUM_DIR)/$(1).sum: FORCE
	@mkdir -p $(SUM_DIR)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	  cmp -s $$$$new $$@ || mv $$$$new $$@; rm -f $$$$new
endef
define layout_inputs
$(LAYOUT_SUM_DIR)/$(1).sum: FORCE
	@mkdir -p $(LAYOUT_SUM_DIR)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	  cmp -s $$$$new $$@ || mv $$$$new $$@; rm -f $$$$new
endef

# Reduced technology view and derived SRAM views
$(eval $(call inputs,stack,scripts/make_stack.py))
$(STACK_LEF): $(SUM_DIR)/stack.sum
	$(PYTHON) scripts/make_stack.py --out $(STACK_DIR)

$(eval $(call inputs,views,scripts/derive_macro_views.py))
$(MACRO_VIEWS) &: $(SUM_DIR)/views.sum
	$(PYTHON) scripts/derive_macro_views.py --out $(VIEWS_DIR)

# Layout stages, each reading the checkpoint of the one before
$(eval $(call layout_inputs,floorplan,$(FLOW_COMMON) flow/floorplan.tcl $(SYNTH_DIR)/ffe.v $(LAYOUT_VIEWS) \
  $(if $(PIN_REFERENCE),scripts/check_interface.py $(PIN_REFERENCE))))
$(LAYOUT_SUM_DIR)/floorplan.sum: $(SYNTH_DIR)/ffe.v $(STACK_LEF) $(MACRO_VIEWS)
$(PNR_DIR)/floorplan.odb: $(LAYOUT_SUM_DIR)/floorplan.sum
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) THREADS=$(THREADS) $(PNR_CMD) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || { tail -30 $(PNR_DIR)/floorplan.log; exit 1; }

# A third argument pins the stage's thread count
define stage_rule
$(eval $(call layout_inputs,$(1),$(FLOW_COMMON) flow/$(1).tcl $(PNR_DIR)/$(2).odb $(LAYOUT_VIEWS) $(wildcard constraints/*.sdc)))
$(LAYOUT_SUM_DIR)/$(1).sum: $(PNR_DIR)/$(2).odb
$(PNR_DIR)/$(1).odb: $(LAYOUT_SUM_DIR)/$(1).sum
	$(PNR_ENV) THREADS=$(or $(3),$(THREADS)) $(PNR_CMD) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
endef
$(eval $(call stage_rule,pdn,floorplan))
$(eval $(call stage_rule,scan_swap,pdn))
$(eval $(call stage_rule,place_global,scan_swap))
$(eval $(call stage_rule,scan_stitch,place_global))
$(eval $(call stage_rule,place_detail,scan_stitch))
$(eval $(call stage_rule,spares,place_detail))
$(eval $(call stage_rule,cts,spares,$(LAYOUT_THREADS)))
$(eval $(call stage_rule,route_global,cts,$(LAYOUT_THREADS)))
$(eval $(call stage_rule,route_detail,route_global,$(ROUTE_THREADS)))

# Hold repair on the routed layout, on sign-off's extraction of it (flow/extract.tcl)
$(eval $(call layout_inputs,route_eco,$(FLOW_COMMON) flow/route_eco.tcl flow/extract.tcl $(PNR_DIR)/route_detail.odb $(LAYOUT_VIEWS) $(wildcard constraints/*.sdc)))
$(LAYOUT_SUM_DIR)/route_eco.sum: $(PNR_DIR)/route_detail.odb
$(PNR_DIR)/route_eco.odb: $(LAYOUT_SUM_DIR)/route_eco.sum
	$(PNR_ENV) THREADS=1 EXTRACT_DEF=$(abspath $(PNR_DIR))/route_detail.def EXTRACT_SPEF=$(abspath $(PNR_DIR))/route_detail.spef \
	  $(EXTRACT_CMD) flow/extract.tcl > $(PNR_DIR)/route_detail_extract.log 2>&1 || { tail -30 $(PNR_DIR)/route_detail_extract.log; exit 1; }
	$(PNR_ENV) THREADS=$(ROUTE_THREADS) HOLD_REPAIR_ARGS="$(PNR_HOLD_REPAIR_ARGS)" $(PNR_CMD) flow/route_eco.tcl > $(PNR_DIR)/route_eco.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/route_eco.log; exit 1; }

# The last hold misses, on sign-off's extraction of the repaired layout: each mode's ends
# under the margin at FF, then one delay cell at each (flow/route_touchup.tcl). With
# HOLD_TOUCHUP empty the layout goes from the hold repair straight to the finish.
$(eval $(call layout_inputs,route_touchup,$(FLOW_COMMON) flow/route_touchup.tcl flow/extract.tcl $(PNR_DIR)/route_eco.odb $(LAYOUT_VIEWS) $(wildcard constraints/*.sdc)))
$(LAYOUT_SUM_DIR)/route_touchup.sum: $(PNR_DIR)/route_eco.odb
$(PNR_DIR)/route_touchup.odb: $(LAYOUT_SUM_DIR)/route_touchup.sum
	$(PNR_ENV) THREADS=1 EXTRACT_DEF=$(abspath $(PNR_DIR))/route_eco.def EXTRACT_SPEF=$(abspath $(PNR_DIR))/route_eco.spef \
	  $(EXTRACT_CMD) flow/extract.tcl > $(PNR_DIR)/route_eco_extract.log 2>&1 || { tail -30 $(PNR_DIR)/route_eco_extract.log; exit 1; }
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(PNR_ENV) THREADS=$(LAYOUT_THREADS) SDC_FILE=$(abspath .)/$$sdc TOUCHUP_ENDS=$(abspath $(PNR_DIR))/touchup_$$mode.txt \
	    $(PNR_CMD) flow/route_touchup.tcl > $(PNR_DIR)/touchup_$$mode.log 2>&1 || { tail -20 $(PNR_DIR)/touchup_$$mode.log; exit 1; }; \
	done
	$(PNR_ENV) THREADS=$(ROUTE_THREADS) TOUCHUP_LISTS="$(foreach sdc,$(FUNC_SDC) $(SHIFT_SDC),$(abspath $(PNR_DIR))/touchup_$(basename $(notdir $(sdc))).txt)" \
	  $(PNR_CMD) flow/route_touchup.tcl > $(PNR_DIR)/route_touchup.log 2>&1 || { tail -30 $(PNR_DIR)/route_touchup.log; exit 1; }
FINISH_FROM := $(if $(HOLD_TOUCHUP),route_touchup,route_eco)

# Fill and the final views: layout, netlist and report. The final wires are
# extracted as for the hold repair, and each mode is timed at each corner in
# a session of its own, as sign-off does.
FINAL_CORNERS := SS TT FF
FINISH_SCRIPTS := flow/finish.tcl flow/extract.tcl flow/finish_timing.tcl
$(eval $(call layout_inputs,finish,$(FLOW_COMMON) $(FINISH_SCRIPTS) $(PNR_DIR)/$(FINISH_FROM).odb $(LAYOUT_VIEWS) $(wildcard constraints/*.sdc)))
$(LAYOUT_SUM_DIR)/finish.sum: $(PNR_DIR)/$(FINISH_FROM).odb
$(FINAL_DIR)/ffe.odb: $(LAYOUT_SUM_DIR)/finish.sum
	@mkdir -p $(FINAL_DIR)
	$(PNR_ENV) THREADS=$(LAYOUT_THREADS) FINAL_DIR=$(abspath $(FINAL_DIR)) FINISH_FROM=$(FINISH_FROM) $(PNR_CMD) flow/finish.tcl > $(PNR_DIR)/finish.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/finish.log; exit 1; }
	$(PNR_ENV) THREADS=1 FINAL_DIR=$(abspath $(FINAL_DIR)) $(EXTRACT_CMD) flow/extract.tcl > $(PNR_DIR)/finish_extract.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/finish_extract.log; rm -f $@; exit 1; }
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  mode=$$(basename $$sdc .sdc | sed 's/^ffe_//'); \
	  for corner in $(FINAL_CORNERS); do \
	    name=finish_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	    $(PNR_ENV) THREADS=$(LAYOUT_THREADS) FINAL_DIR=$(abspath $(FINAL_DIR)) SDC_FILE=$(abspath .)/$$sdc \
	      TIMING_CORNER=$$corner $(PNR_CMD) flow/finish_timing.tcl > $(PNR_DIR)/$$name.log 2>&1 \
	      || { tail -30 $(PNR_DIR)/$$name.log; rm -f $@; exit 1; }; \
	    cat $(PNR_DIR)/$$name.rpt >> $(PNR_DIR)/finish.rpt; \
	  done; \
	done

# GDS: the final DEF's wiring with the kit's cell layouts; the fakeram and
# fakeregfile macros have none in the kit
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach flavor,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEFS := $(foreach flavor,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
$(FINAL_DIR)/ffe.gds: $(FINAL_DIR)/ffe.odb scripts/merge_gds.py $(STACK_LEF)
	$(PYTHON) scripts/merge_gds.py --def $(FINAL_DIR)/ffe.def --tech $(STACK_DIR)/asap7_m7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' --out $@

$(SYNTH_DIR)/ffe.v: $(STACK_LEF) $(MACRO_VIEWS)

# The placed netlist comes with the global placement's checkpoint
$(PNR_DIR)/place_global.v: $(PNR_DIR)/place_global.odb

place: $(PNR_DIR)/place_detail.odb
	$(PNR_ENV) THREADS=$(THREADS) $(PNR_CMD) flow/report_timing.tcl > $(PNR_DIR)/report_timing.log 2>&1 || { tail -30 $(PNR_DIR)/report_timing.log; exit 1; }
	@grep -h "^worst_slack\|^tns\|^path" $(PNR_DIR)/report_timing.rpt

route: $(PNR_DIR)/route_eco.odb
	@cat $(PNR_DIR)/route_global.rpt $(PNR_DIR)/route_detail.rpt $(PNR_DIR)/route_eco.rpt

gds: $(FINAL_DIR)/ffe.gds
	@cat $(PNR_DIR)/finish.rpt
	$(PYTHON) scripts/check_top_layer.py $(FINAL_DIR)/ffe.gds

# The project's own layout checks: clock tree in both modes, SLVT share. The
# insertion target of Release 1.2 (320 ps) is tighter than the specification's
# 350 ps, which it implies. The compact layout's own targets (300 ps, and its
# registers within 35.0 ps at SS) are set with the outline above.
LAYOUT_CHECK_DIR ?= $(FINAL_DIR)
SPREAD_LISTED = $(shell sed -n 's/^$(OUTLINE)_register_spread  *//p' tb/pending 2>/dev/null)
VIEWS_LISTED = $(shell sed -n 's/^$(OUTLINE)_views_pessimism  *//p' tb/pending 2>/dev/null)
HOLD_CELLS_LISTED = $(shell sed -n 's/^$(OUTLINE)_hold_cells  *//p' tb/pending 2>/dev/null)
check-layout: $(LAYOUT_CHECK_DIR)/ffe.odb
	@status=0; \
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  $(PNR_ENV) THREADS=$(LAYOUT_THREADS) LAYOUT=$(abspath $(LAYOUT_CHECK_DIR))/ffe.odb SDC_FILE=$(abspath .)/$$sdc \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_TARGET) CLOCK_REGISTER_SPREAD_LIMIT=$(CLOCK_REGISTER_SPREAD_TARGET) \
	    CLOCK_REGISTER_SPREAD_LISTED="$(SPREAD_LISTED)" $(PNR_CMD) scripts/check_clock_tree.tcl > $(LAYOUT_CHECK_DIR)/check_clock_tree_$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  grep -E '^(mode|ffe_|FAIL|PASS|clock slew|clock cells|ERROR)' $(LAYOUT_CHECK_DIR)/check_clock_tree_$$(basename $$sdc .sdc).log; \
	done; \
	$(PYTHON) scripts/check_slvt.py $(LAYOUT_CHECK_DIR)/ffe.def $(if $(SLVT_SHARE_TARGET),--limit $(SLVT_SHARE_TARGET)) || status=1; \
	exit $$status

# Hold delay cells of the final layout by endpoint class, mode and corner, and the
# worst endpoints of each mode. The cells are judged against the 10 ps that the chip
# is promised at FF (the flow's margin less its measured gap to sign-off), and the
# target fails when there are over 1.2 times as many as that needs.
HOLD_DIR := $(LAYOUT_BUILD)/hold
HOLD_MARGIN := 10
HOLD_CELL_RATIO := 1.2
hold-report: $(FINAL_DIR)/ffe.odb
	@mkdir -p $(HOLD_DIR)
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  $(PNR_ENV) THREADS=$(LAYOUT_THREADS) LAYOUT=$(abspath $(FINAL_DIR))/ffe.odb HOLD_DIR=$(abspath $(HOLD_DIR)) \
	    SDC_FILE=$(abspath .)/$$sdc $(PNR_CMD) scripts/hold_paths.tcl > $(HOLD_DIR)/$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_breakdown.py $(HOLD_DIR) --hold-margin $(HOLD_MARGIN) --max-ratio $(HOLD_CELL_RATIO) \
	  $(if $(HOLD_CELL_MAX),--max-cells $(HOLD_CELL_MAX) --cells-listed "$(HOLD_CELLS_LISTED)") \
	  --json $(HOLD_DIR)/breakdown.json \
	  > $(HOLD_DIR)/breakdown.txt; status=$$?; cat $(HOLD_DIR)/breakdown.txt; exit $$status
	@cat $(HOLD_DIR)/func_worst.txt $(HOLD_DIR)/shift_worst.txt

# Hand-off views on the reduced stack: GDS, netlist, LEF abstract, Liberty per corner,
# parasitics, the constraints of each mode, and the stack set-up script
HANDOFF_DIR := $(LAYOUT_BUILD)/handoff
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains_cts.json
HANDOFF_VIEWS := ffe.gds ffe.v ffe.lef ffe.spef ffe_ss.lib ffe_tt.lib ffe_ff.lib ffe_func.sdc ffe_shift.sdc \
  tech_m7.lef make_stack.py ffe_scan.txt ffe_spares.txt
HANDOFF_ENV = $(PNR_ENV) THREADS=$(LAYOUT_THREADS) FINAL_DIR=$(abspath $(FINAL_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

# Views of one final layout: $(call handoff_views,FINAL,HANDOFF)
# A corner's timing view is the tool's model with its port arcs corrected, where it reads
# a port better than the block, by the port slacks of scripts/try_views.tcl in every mode:
# the block's as signed off against the model's with the budgets counted from the mean
# clock arrival (scripts/correct_timing_view.py). The measurements stay in HANDOFF/timing.
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
CELL_DERATES := $(foreach side,early late,$(shell awk '$$1 == "set_timing_derate" && $$2 == "-$(side)" \
  && $$4 == "-cell_delay" && $$5 == "-net_delay" {print $$3}' constraints/ffe_clocks.sdc))
define handoff_views
	@mkdir -p $(2)/timing
	for corner in $(HANDOFF_CORNERS); do \
	  $(PNR_ENV) THREADS=$(LAYOUT_THREADS) FINAL_DIR=$(abspath $(1)) HANDOFF_DIR=$(abspath $(2)) VIEW_KIND=timing \
	    VIEW_CORNER=$$corner $(PNR_CMD) flow/handoff.tcl > $(2)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(2)/timing_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/views_wrapper.py --lef $(2)/ffe.lef --out $(2)/timing/ffe_wrapper.v
	for corner in $(HANDOFF_CORNERS); do \
	  name=$$(echo $$corner | tr A-Z a-z); \
	  for run in $(foreach mode,$(HANDOFF_MODES),block_view:$(mode) budgets_mean:$(mode)); do \
	    trial=$${run%:*}; mode=$${run#*:}; log=$(2)/timing/$${trial}_$${mode}_$$corner.log; \
	    $(PNR_ENV) THREADS=$(LAYOUT_THREADS) FINAL_DIR=$(abspath $(1)) HANDOFF_DIR=$(abspath $(2)) \
	      BUILD_DIR=$(abspath $(2))/timing TRIAL_DIR=$(abspath $(2))/timing WRAPPER=$(abspath $(2))/timing/ffe_wrapper.v \
	      VIEW_LIBERTY=$(abspath $(2))/timing/ffe_$${name}_model.lib VIEW_TRIAL=$$trial VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      $(PNR_CMD) scripts/try_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/correct_timing_view.py --model $(2)/timing/ffe_$${name}_model.lib \
	    $(foreach mode,$(HANDOFF_MODES),--ports $(2)/timing/block_view_$(mode)_$${name}.txt \
	      $(2)/timing/budgets_mean_$(mode)_$${name}.txt) \
	    --derate $(CELL_DERATES) --out $(2)/ffe_$${name}.lib --table $(2)/timing/corrections_$${name}.txt || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(PNR_ENV) THREADS=$(LAYOUT_THREADS) FINAL_DIR=$(abspath $(1)) HANDOFF_DIR=$(abspath $(2)) VIEW_KIND=sdc \
	    VIEW_MODE=$$mode $(PNR_CMD) flow/handoff.tcl > $(2)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(2)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(1)/ffe.gds $(1)/ffe.v $(STACK_LEF) scripts/make_stack.py $(2)/
	$(PYTHON) scripts/scan_description.py --chains $(SCAN_CHAINS) --sdc $(SHIFT_SDC) --out $(2)/ffe_scan.txt
	$(PYTHON) scripts/spare_map.py $(1)/ffe.def -o $(2)/ffe_spares.txt
	$(PYTHON) scripts/handoff_manifest.py --dir $(2) $(HANDOFF_VIEWS)
	@cat $(2)/MANIFEST.txt
endef

handoff: $(FINAL_DIR)/ffe.gds
	$(call handoff_views,$(FINAL_DIR),$(HANDOFF_DIR))

# The hand-off views as a user reads them: in a wrapper between flops, and with the
# block's budgets, against the block's own boundary slacks on its layout, in both modes.
# It fails where a view reads a port better than the block, or over 15 ps worse.
TRIAL_DIR := $(LAYOUT_BUILD)/try_views
TRIAL_ENV = $(HANDOFF_ENV) BUILD_DIR=$(abspath $(TRIAL_DIR)) TRIAL_DIR=$(abspath $(TRIAL_DIR)) \
  WRAPPER=$(abspath $(TRIAL_DIR))/ffe_wrapper.v
try-views:
	@mkdir -p $(TRIAL_DIR)
	rm -f $(TRIAL_DIR)/*.txt
	$(PYTHON) scripts/views_wrapper.py --lef $(HANDOFF_DIR)/ffe.lef --out $(TRIAL_DIR)/ffe_wrapper.v
	for run in wrapper:func $(foreach mode,$(HANDOFF_MODES),$(foreach trial,budgets block block_view budgets_mean,$(trial):$(mode))); do \
	  trial=$${run%:*}; mode=$${run#*:}; \
	  for corner in SS FF; do \
	    log=$(TRIAL_DIR)/$${trial}_$${mode}_$$corner.log; \
	    $(TRIAL_ENV) VIEW_TRIAL=$$trial VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR_CMD) scripts/try_views.tcl \
	      > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/compare_views.py --dir $(TRIAL_DIR) --modes $(HANDOFF_MODES) \
	  --pessimism-listed "$(VIEWS_LISTED)"

# A whole build from synthesis to GDS, the project's own checks, the hand-off views and
# the sign-off run. Every check runs even after one has failed; the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. OUTLINE selects the layout and its two
# configurations.
signoff: $(FINAL_DIR)/ffe.gds
	@status=0; \
	$(MAKE) --no-print-directory gds || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-interface || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(FINAL_DIR)/ffe.v CHAINS=$(PNR_DIR)/scan_chains_cts.json || status=1; \
	$(MAKE) --no-print-directory control-x NETLIST=$(FINAL_DIR)/ffe.v || status=1; \
	$(MAKE) --no-print-directory hold-report || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory try-views || status=1; \
	$(if $(RTL_CHECKS),$(MAKE) --no-print-directory $(RTL_CHECKS) || status=1;) \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config -j 6 $(SIGNOFF_ARGS) || status=1; \
	done; \
	exit $$status

# The checks of the RTL and bench run with the base layout's sign-off; SKIP_RTL_CHECKS=1 leaves
# them to it (signoff-all)
RTL_CHECKS := $(if $(SKIP_RTL_CHECKS),,gate-check gate-check-cases bench-fail-cases bank-proofs rtl-equal)

# Both layouts, base and compact, each signed off at both grades: the layouts are built side
# by side after synthesis, and then the two layouts' checks and sign-off runs, each layout's
# configurations one after the other, so that two sign-off runs go side by side.
.PHONY: signoff-all signoff-base signoff-compact
signoff-all:
	$(MAKE) --no-print-directory $(SYNTH_DIR)/ffe.v
	$(MAKE) --no-print-directory -j 2 layout-base layout-compact
	$(MAKE) --no-print-directory -j 2 -k signoff-base signoff-compact

signoff-base:
	$(MAKE) --no-print-directory signoff OUTLINE=base
signoff-compact:
	$(MAKE) --no-print-directory signoff OUTLINE=compact SKIP_RTL_CHECKS=1

.PHONY: layout-base layout-compact
layout-base layout-compact: layout-%:
	$(MAKE) --no-print-directory OUTLINE=$* gds

# ---------------------------------------------------------------------------
# A functional change made in metal only, on the spare cells of the final layout of OUTLINE.
# The change is a set of patches in eco/, applied to a copy of the design (RTL, bench and
# bench data) under $(LAYOUT_BUILD)/eco; the project's own RTL and bench stay as released. No
# such change is open, so eco/ holds no patch and these targets stop at the copy. ECO_PATCHES
# on the command line names other patches (a rehearsal's, say). The base's change takes
# design.json and signoff/ffe_eco.toml; a derivative's takes the flow's grade and its own
# configuration, signoff/ffe_NAME_eco.toml.
ECO_DIR := $(LAYOUT_BUILD)/eco
ECO_PATCHES ?= $(wildcard eco/*.patch)
ifeq ($(OUTLINE),base)
ECO_DESIGN ?= design.json
ECO_CONFIG ?= signoff/ffe_eco.toml
else
ECO_DESIGN ?= $(FLOW_DESIGN)
ECO_CONFIG ?= signoff/ffe_$(OUTLINE)_eco.toml
endif
# The copy's inputs are the project's own files. The nested makes read the copy's description,
# whose RTL_FILES lie inside the copy, so these are listed from ECO_DESIGN; otherwise each
# nested make would see other checksums and copy and synthesize again.
ECO_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ECO_DESIGN)")); b = d["bench"]; \
  print(" ".join(d["files"] + d.get("inc", []) + b["files"] + b.get("inc", [])))')
ECO_COPY_INPUTS := scripts/eco_copy.py $(ECO_DESIGN) $(ECO_PATCHES) $(ECO_SOURCES) \
  $(shell find tests/cases -type f | sort)
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DIR)/design.json SYNTH_DIR=$(ECO_DIR)/synth \
  SIM_DIR=$(ECO_DIR)/sim

# The ECO's checksums are kept with its layout
$(eval $(call layout_inputs,eco_src,$(ECO_COPY_INPUTS)))
$(ECO_DIR)/design.json: $(LAYOUT_SUM_DIR)/eco_src.sum
	@test -n "$(ECO_PATCHES)" || { echo "no metal-only change is open: eco/ holds no patch"; exit 1; }
	$(PYTHON) scripts/eco_copy.py --design $(ECO_DESIGN) $(addprefix --patch ,$(ECO_PATCHES)) --out $(ECO_DIR)

.PHONY: eco-src eco-synth eco-equivalence eco-sim
eco-src: $(ECO_DIR)/design.json

# Synthesis of the patched copy, and its equivalence with the patched RTL
eco-synth: $(ECO_DIR)/design.json $(STACK_LEF) $(MACRO_VIEWS)
	$(ECO_MAKE) $(ECO_DIR)/synth/ffe.v

eco-equivalence: eco-synth
	$(ECO_MAKE) equivalence

# The bench on the patched copy
eco-sim: $(ECO_DIR)/design.json
	$(ECO_MAKE) sim-rtl

# Metal-only ECO on the final layout of OUTLINE. The patch is the changed registers' cones from
# the patched copy's synthesis, on the spare types; the stage rewires the nearest free spares,
# reroutes the touched nets, and stops on a spare out of reach, router violations or negative
# slack in either mode at either corner.
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_SPARE_TYPES := nand2=NAND2x1_ASAP7_75t_R nor2=NOR2x1_ASAP7_75t_R inv=INVx1_ASAP7_75t_R \
  ao21=AO21x1_ASAP7_75t_R xor2=XOR2x2_ASAP7_75t_R buf=BUFx2_ASAP7_75t_R
ECO_ENV = $(PNR_ENV) ECO_DIR=$(abspath $(ECO_PNR_DIR)) FINAL_DIR=$(abspath $(ECO_FINAL_DIR)) \
  ECO_BASE_DB=$(abspath $(FINAL_DIR))/ffe.odb ECO_PATCH=$(abspath $(ECO_PNR_DIR))/patch.txt

$(eval $(call layout_inputs,eco_patch,scripts/eco_patch.py $(FINAL_DIR)/ffe.v $(ECO_DIR)/synth/ffe.v))
$(LAYOUT_SUM_DIR)/eco_patch.sum: $(FINAL_DIR)/ffe.odb eco-synth
$(ECO_PNR_DIR)/patch.txt: $(LAYOUT_SUM_DIR)/eco_patch.sum
	@mkdir -p $(ECO_PNR_DIR)
	$(PYTHON) scripts/eco_patch.py --base $(FINAL_DIR)/ffe.v --patched $(ECO_DIR)/synth/ffe.v \
	  $(addprefix --liberty ,$(CELL_LIBS) $(MACRO_VIEWS)) --hold scan_en=0 --ignore-output scan_out \
	  $(addprefix --spare ,$(ECO_SPARE_TYPES)) \
	  --json $(ECO_PNR_DIR)/patch.json --mapping $(ECO_PNR_DIR)/patch_mapping.txt --list $@ \
	  > $(ECO_PNR_DIR)/patch.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/patch.log; exit 1; }
	@cat $(ECO_PNR_DIR)/patch_mapping.txt

$(eval $(call layout_inputs,eco_metal,$(FLOW_COMMON) flow/eco_metal.tcl flow/eco_timing.tcl flow/eco_finish.tcl \
  scripts/eco_wire_diff.py $(FINAL_DIR)/ffe.odb $(ECO_PNR_DIR)/patch.txt $(LAYOUT_VIEWS) $(wildcard constraints/*.sdc)))
$(LAYOUT_SUM_DIR)/eco_metal.sum: $(FINAL_DIR)/ffe.odb $(ECO_PNR_DIR)/patch.txt
$(ECO_FINAL_DIR)/ffe.odb: $(LAYOUT_SUM_DIR)/eco_metal.sum
	@mkdir -p $(ECO_PNR_DIR) $(ECO_FINAL_DIR)
	$(ECO_ENV) THREADS=$(ROUTE_THREADS) $(PNR_CMD) flow/eco_metal.tcl > $(ECO_PNR_DIR)/eco_metal.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/eco_metal.log; cat $(ECO_PNR_DIR)/eco_metal.stop 2>/dev/null; exit 1; }
	$(PYTHON) scripts/eco_wire_diff.py --before $(FINAL_DIR)/ffe.def --after $(ECO_PNR_DIR)/eco_metal.def \
	  --touched $(ECO_PNR_DIR)/eco_metal.rpt --out $(ECO_PNR_DIR)/eco_wires.rpt
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  $(ECO_ENV) THREADS=$(LAYOUT_THREADS) SDC_FILE=$(abspath .)/$$sdc $(PNR_CMD) flow/eco_timing.tcl \
	    > $(ECO_PNR_DIR)/eco_timing_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -20 $(ECO_PNR_DIR)/eco_timing_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	$(ECO_ENV) THREADS=$(LAYOUT_THREADS) $(PNR_CMD) flow/eco_finish.tcl > $(ECO_PNR_DIR)/eco_finish.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/eco_finish.log; exit 1; }

$(ECO_FINAL_DIR)/ffe.gds: $(ECO_FINAL_DIR)/ffe.odb scripts/merge_gds.py $(STACK_LEF)
	$(PYTHON) scripts/merge_gds.py --def $(ECO_FINAL_DIR)/ffe.def --tech $(STACK_DIR)/asap7_m7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' --out $@

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PNR_DIR)/patch.txt
eco-layout: $(ECO_FINAL_DIR)/ffe.gds
	@cat $(ECO_PNR_DIR)/eco_metal.rpt | head -40
	@head -8 $(ECO_PNR_DIR)/eco_wires.rpt
	@grep -h 'worst_slack' $(ECO_PNR_DIR)/eco_timing_*.rpt
	$(PYTHON) scripts/check_top_layer.py $(ECO_FINAL_DIR)/ffe.gds

# Each stop of the ECO stage, seen once on a bad input in a folder of its own: a spare type out
# of reach (reach cut to 1 um), router violations (the new nets held to M2 alone), and negative
# slack (the functional constraints at a 600 ps clock). Each must stop with its reason.
ECO_STOPS_DIR := $(ECO_DIR)/stops
.PHONY: eco-stops
eco-stops: $(ECO_FINAL_DIR)/ffe.odb
	@rm -rf $(ECO_STOPS_DIR); mkdir -p $(ECO_STOPS_DIR)/reach $(ECO_STOPS_DIR)/route $(ECO_STOPS_DIR)/slack
	@status=0; \
	$(ECO_ENV) ECO_DIR=$(abspath $(ECO_STOPS_DIR))/reach FINAL_DIR=$(abspath $(ECO_STOPS_DIR))/reach ECO_SPARE_REACH=1 \
	  THREADS=$(LAYOUT_THREADS) $(PNR_CMD) flow/eco_metal.tcl > $(ECO_STOPS_DIR)/reach/eco_metal.log 2>&1; \
	if grep -q "^no free" $(ECO_STOPS_DIR)/reach/eco_metal.stop 2>/dev/null; then \
	  echo "ok   spare out of reach: $$(cat $(ECO_STOPS_DIR)/reach/eco_metal.stop)"; \
	else echo "FAIL spare out of reach: the stage did not stop for it"; status=1; fi; \
	$(ECO_ENV) ECO_DIR=$(abspath $(ECO_STOPS_DIR))/route FINAL_DIR=$(abspath $(ECO_STOPS_DIR))/route ECO_ROUTE_LAYERS=M2-M2 \
	  THREADS=$(ROUTE_THREADS) $(PNR_CMD) flow/eco_metal.tcl > $(ECO_STOPS_DIR)/route/eco_metal.log 2>&1; \
	if grep -q "^the router leaves" $(ECO_STOPS_DIR)/route/eco_metal.stop 2>/dev/null; then \
	  echo "ok   router violations: $$(cat $(ECO_STOPS_DIR)/route/eco_metal.stop)"; \
	else echo "FAIL router violations: the stage did not stop for them"; status=1; fi; \
	cp $(ECO_PNR_DIR)/eco_metal.odb $(ECO_PNR_DIR)/eco_metal.rpt $(ECO_STOPS_DIR)/slack/; \
	sed -e 's#^set constraints_dir .*#set constraints_dir $(abspath constraints)#' \
	  $(FUNC_SDC) > $(ECO_STOPS_DIR)/slack/ffe_func_600.sdc; \
	$(ECO_ENV) CLK_PERIOD_PS=600 ECO_DIR=$(abspath $(ECO_STOPS_DIR))/slack SDC_FILE=$(abspath $(ECO_STOPS_DIR))/slack/ffe_func_600.sdc \
	  THREADS=$(LAYOUT_THREADS) $(PNR_CMD) flow/eco_timing.tcl > $(ECO_STOPS_DIR)/slack/eco_timing.log 2>&1; \
	if grep -q "^negative slack" $(ECO_STOPS_DIR)/slack/eco_timing_ffe_func_600.stop 2>/dev/null; then \
	  echo "ok   negative slack: $$(cut -c1-150 $(ECO_STOPS_DIR)/slack/eco_timing_ffe_func_600.stop)"; \
	else echo "FAIL negative slack: the stage did not stop for it"; status=1; fi; \
	exit $$status

# The ECO's hand-off views, own checks and sign-off, by the change's own configuration
.PHONY: eco-handoff eco-signoff
eco-handoff: $(ECO_FINAL_DIR)/ffe.gds
	$(call handoff_views,$(ECO_FINAL_DIR),$(ECO_DIR)/handoff)

eco-signoff: $(ECO_FINAL_DIR)/ffe.gds
	@status=0; \
	$(MAKE) --no-print-directory eco-layout || status=1; \
	$(MAKE) --no-print-directory eco-stops || status=1; \
	$(MAKE) --no-print-directory check-layout LAYOUT_CHECK_DIR=$(ECO_FINAL_DIR) || status=1; \
	$(MAKE) --no-print-directory scan-sim DFT_DIR=$(ECO_DIR)/dft NETLIST=$(ECO_FINAL_DIR)/ffe.v \
	  CHAINS=$(PNR_DIR)/scan_chains_cts.json || status=1; \
	$(MAKE) --no-print-directory control-x DFT_DIR=$(ECO_DIR)/dft NETLIST=$(ECO_FINAL_DIR)/ffe.v || status=1; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 6 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Clock-gate check: the bench runs in the simulator with assertions on every clock gate bound
# into the design. It stays outside the sign-off bench, which may not look inside the design.
# Each patch in tests/cases/gate_check must make it fail with the text of its first line.
GATE_CHECK_DIR := $(BUILD)/gate_check
GATE_CHECKER := tests/gate_check/ffe_gate_check.sv
GATE_CHECK_TESTS := workload sameslot latency bursts config gap resets reset_sweep counter_sweep mixed cases stalls
GATE_CHECK_CASES := $(wildcard tests/cases/gate_check/*.patch)
# A run that fails on a patched copy fails the whole check, so the cases need only a few runs
GATE_CHECK_CASE_TESTS := bursts resets mixed
GATE_CHECK_SIM = $(MAKE) --no-print-directory sim-gate-check DESIGN_JSON=$(1)/gate_check.json SIM_DIR=$(1)/sim

.PHONY: gate-check gate-check-cases
gate-check:
	@rm -rf $(GATE_CHECK_DIR)/rtl
	@$(PYTHON) scripts/gate_check.py design --checker $(GATE_CHECKER) --out $(GATE_CHECK_DIR)/rtl/gate_check.json \
	  $(GATE_CHECK_TESTS)
	@status=0; $(call GATE_CHECK_SIM,$(GATE_CHECK_DIR)/rtl) || status=1; \
	$(PYTHON) scripts/gate_check.py logs --dir $(GATE_CHECK_DIR)/rtl/sim --runs $(words $(GATE_CHECK_TESTS)) || status=1; \
	exit $$status

# The cases run four at a time, each on a copy of its own
GATE_CHECK_CASE_JOBS ?= 4

gate-check-cases:
	@test -n "$(GATE_CHECK_CASES)" || { echo "no patch in tests/cases/gate_check"; exit 1; }
	@$(MAKE) --no-print-directory -k -j $(GATE_CHECK_CASE_JOBS) \
	  $(addprefix gate-check-case-,$(basename $(notdir $(GATE_CHECK_CASES))))

gate-check-case-%:
	@patch=tests/cases/gate_check/$*.patch; name=$*; dir=$(GATE_CHECK_DIR)/cases/$*; \
	expect=$$(sed -n '1s/^Gate check must fail with: //p' $$patch); \
	rm -rf $$dir; mkdir -p $$dir; \
	if [ -z "$$expect" ]; then echo "FAIL $$name: its first line names no failure"; exit 1; fi; \
	$(PYTHON) scripts/eco_copy.py --patch $$patch --out $$dir > $$dir/copy.log 2>&1 \
	  || { echo "FAIL $$name: no patched copy"; tail -3 $$dir/copy.log; exit 1; }; \
	$(PYTHON) scripts/gate_check.py design --design $$dir/design.json --checker $(GATE_CHECKER) \
	  --out $$dir/gate_check.json $(GATE_CHECK_CASE_TESTS) > /dev/null || exit 1; \
	if $(call GATE_CHECK_SIM,$$dir) > $$dir/sim.log 2>&1; then \
	  echo "FAIL $$name: every run passed the gate check"; exit 1; \
	elif $(PYTHON) scripts/gate_check.py logs --dir $$dir/sim --runs $(words $(GATE_CHECK_CASE_TESTS)) \
	    --expect "$$expect" > $$dir/result.txt; then \
	  echo "ok   $$name: $$(head -1 $$dir/result.txt | sed 's/^ *//')"; \
	else \
	  echo "FAIL $$name"; cat $$dir/result.txt; exit 1; \
	fi

# Changes of the RTL that one bench run must catch: each patch in tests/cases/bench_fails names
# its run and the text of the failure in its first line. The run goes on a patched copy in the
# simulator and must fail with that text.
BENCH_FAIL_DIR := $(BUILD)/bench_fails
BENCH_FAIL_PATCHES := $(wildcard tests/cases/bench_fails/*.patch)

.PHONY: bench-fail-cases
bench-fail-cases:
	@test -n "$(BENCH_FAIL_PATCHES)" || { echo "no patch in tests/cases/bench_fails"; exit 1; }
	@status=0; \
	for patch in $(BENCH_FAIL_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(BENCH_FAIL_DIR)/$$name; \
	  run=$$(sed -n '1s/^Run \([a-z_]*\) must fail with: .*/\1/p' $$patch); \
	  expect=$$(sed -n '1s/^Run [a-z_]* must fail with: //p' $$patch); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "FAIL $$name: its first line names no run and failure"; status=1; continue; fi; \
	  $(PYTHON) scripts/eco_copy.py --patch $$patch --out $$dir > $$dir/copy.log 2>&1 \
	    || { echo "FAIL $$name: no patched copy"; tail -3 $$dir/copy.log; status=1; continue; }; \
	  $(PYTHON) scripts/bench_runs.py --design $$dir/design.json --extra signoff/ffe_block.toml --select $$run \
	    --out $$dir/design_$$run.json || { echo "FAIL $$name: no run $$run"; status=1; continue; }; \
	  if $(MAKE) --no-print-directory sim-rtl DESIGN_JSON=$$dir/design_$$run.json SIM_DIR=$$dir/sim BENCH_EXTRA= > $$dir/sim.log 2>&1; then \
	    echo "FAIL $$name: run $$run passed"; status=1; \
	  elif grep -q -F "$$expect" $$dir/sim/*.log; then \
	    echo "ok   $$name: run $$run fails with \"$$expect\""; \
	  else \
	    echo "FAIL $$name: run $$run failed without \"$$expect\" (see $$dir/sim)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Proofs that a change of the bank shows at none of its outputs, or the clock where one does.
# Each line of formal/bank_changes.txt names a patch and the verdict expected.
BANK_PROOF_DIR := $(BUILD)/bank_proofs
BANK_PROOF_SECONDS ?= 900

.PHONY: bank-proofs
bank-proofs:
	@mkdir -p $(BANK_PROOF_DIR)
	@grep -v '^#' formal/bank_changes.txt | grep -v '^ *$$' | \
	  while read -r patch expect; do \
	    name=$$(basename $$patch .patch); \
	    echo "$(PYTHON) formal/prove_bank_change.py $$( [ $$patch = none ] || echo --patch $$patch ) --expect $$expect \
	      --seconds $(BANK_PROOF_SECONDS) --out $(BANK_PROOF_DIR)/$$name > $(BANK_PROOF_DIR)/$$name.txt 2>&1"; \
	  done > $(BANK_PROOF_DIR)/jobs.sh
	@test -s $(BANK_PROOF_DIR)/jobs.sh || { echo "no change listed in formal/bank_changes.txt"; exit 1; }
	@status=0; xargs -P $(THREADS) -I{} sh -c '{}' < $(BANK_PROOF_DIR)/jobs.sh || status=1; \
	for result in $$(sed 's/.* > \([^ ]*\.txt\) .*/\1/' $(BANK_PROOF_DIR)/jobs.sh); do \
	  cat $$result; tail -n 1 $$result | grep -q ': FAIL' && status=1; \
	done; exit $$status

# The export and the counters against Release 1.2.1's (commit 8d6dd51): Release 1.3
# restructured both with the same registers, so every register and output must be the same
# function, and the synthesized netlist must equal the RTL with those two units as Release
# 1.2.1 wrote them. Needs the repository's history.
RELEASE_1_2_1 := 8d6dd51
RTL_EQUAL_DIR := $(BUILD)/rtl_equal
RTL_EQUAL_UNITS := rtl/ffe_export.sv rtl/ffe_counters.sv
rtl-equal:
	@rm -rf $(RTL_EQUAL_DIR) && mkdir -p $(RTL_EQUAL_DIR)/reference/rtl
	cp rtl/*.sv $(RTL_EQUAL_DIR)/reference/rtl/
	git archive $(RELEASE_1_2_1) $(RTL_EQUAL_UNITS) | tar -x -C $(RTL_EQUAL_DIR)/reference
	@status=0; \
	$(PYTHON) formal/prove_export_equal.py --reference $(RTL_EQUAL_DIR)/reference/rtl/ffe_export.sv --expect equal \
	  --out $(RTL_EQUAL_DIR)/export || status=1; \
	$(PYTHON) formal/prove_arith_equal.py --reference $(RTL_EQUAL_DIR)/reference/rtl --expect equal \
	  --out $(RTL_EQUAL_DIR)/arith || status=1; \
	$(MAKE) --no-print-directory equivalence-reference REFERENCE_RTL=$(RTL_EQUAL_DIR)/reference/rtl \
	  REFERENCE_DIR=$(RTL_EQUAL_DIR)/netlist || status=1; \
	exit $$status

# Picture of the placed layout, with the spare cells marked
picture: $(PNR_DIR)/spares.odb
	$(PNR_ENV) DEF_FILE=$(abspath $(PNR_DIR))/spares.def $(PICTURE_CMD) scripts/layout_picture.tcl

# Checks of the project's own scripts and model (each script is also shown failing on a bad input)
check-tests:
	$(PYTHON) -m pytest -q model tests

# With a final layout present, its clock gates' test enables are checked as well
check-floorplan: $(PNR_DIR)/spares.odb
	$(PYTHON) scripts/check_floorplan.py $(addprefix --settings ,flow/settings.tcl $(OUTLINE_FILES)) --floorplan $(PNR_DIR)/floorplan.def \
	  --placed $(PNR_DIR)/spares.def --chains $(PNR_DIR)/scan_chains.json --power-sources $(POWER_SOURCES) \
	  $(if $(wildcard $(FINAL_DIR)/ffe.def),--final $(FINAL_DIR)/ffe.def)

# The chip's view of the final layout against the one released with Release 1.4: die area,
# every pin and the feed points of the grid and of sign-off. It reads the layout as it
# stands and builds nothing, so it fails on a build folder without a final layout.
INTERFACE_REFERENCE := $(patsubst %_power.toml,%_interface.json,$(POWER_SOURCES))
.PHONY: check-interface
check-interface:
	$(PYTHON) scripts/check_interface.py compare --reference $(INTERFACE_REFERENCE) --def $(FINAL_DIR)/ffe.def \
	  --feed-points $(PNR_DIR)/feed_points.json --power-sources $(POWER_SOURCES)

# Sign-off of constraints and taps on the placed design, and of the bench
early: $(PNR_DIR)/place_global.odb
	$(SIGNOFF) run $(firstword $(SIGNOFF_CONFIGS)) --early $(PNR_DIR)/place_global.def --out $(LAYOUT_BUILD)/signoff/early

bench:
	$(SIGNOFF) run signoff/ffe.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

# What CI runs on every landing: the checks, and both layouts through the spare cells, side by
# side, each in its own order and build folders. Synthesis goes first, since both layouts
# take its netlist.
ci:
	@$(MAKE) --no-print-directory -j 2 ci-checks ci-layouts

ci-checks:
	$(MAKE) --no-print-directory -j 1 check-tests gate-check gate-check-cases bench-fail-cases bench

ci-layouts:
	$(MAKE) --no-print-directory $(SYNTH_DIR)/ffe.v
	$(MAKE) --no-print-directory -j 2 ci-layout ci-layout-compact

ci-layout:
	$(MAKE) --no-print-directory -j 1 OUTLINE=base $(BUILD)/pnr/place_global.odb equivalence equivalence-placed early check-floorplan

ci-layout-compact:
	$(MAKE) --no-print-directory -j 1 OUTLINE=compact $(BUILD)/compact/pnr/place_global.odb check-floorplan

# Murphi models of the bank pipeline and the flow-end hand-off (outside CI)
model:
	MODEL_BUILD=$(abspath $(BUILD))/model sh model/murphi/run.sh

clean:
	rm -rf $(BUILD)/*

FORCE:
