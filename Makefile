DESIGN := gather_engine
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD ?= build/flow
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
LAYOUT_SETUP := flow/settings.tcl flow/setup.tcl $(SDC_FUNC)

export FLOW_HOME

.PHONY: all ci place early eqcheck check-floorplan FORCE
.SECONDARY:

all: place

# CONTENT STAMPS
# A stamp lists the checksums of a stage's inputs and is rewritten only when one of them changes,
# so a file that is touched or regenerated alike rebuilds nothing after it.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# STAGE INPUTS
$(BUILD)/synth.sum: $(RTL) $(SDC_FUNC) tools/synth.tcl
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/floorplan.tcl $(LAYOUT_SETUP)
$(BUILD)/power_grid.sum: $(BUILD)/1_floorplan.odb flow/power_grid.tcl $(LAYOUT_SETUP)
$(BUILD)/scan_swap.sum: $(BUILD)/2_power.odb flow/scan_swap.tcl $(LAYOUT_SETUP)
$(BUILD)/global_place.sum: $(BUILD)/3_scan.odb flow/global_place.tcl $(LAYOUT_SETUP)
$(BUILD)/scan_stitch.sum: $(BUILD)/4_global.odb flow/scan_stitch.tcl $(LAYOUT_SETUP)
$(BUILD)/place_repair.sum: $(BUILD)/5_stitch.odb flow/place_repair.tcl $(LAYOUT_SETUP)
$(BUILD)/report_func.sum: $(BUILD)/6_place.odb flow/report_timing.tcl $(LAYOUT_SETUP)
$(BUILD)/report_shift.sum: $(BUILD)/6_place.odb flow/report_timing.tcl $(LAYOUT_SETUP) $(SDC_SHIFT)
$(BUILD)/report_congestion.sum: $(BUILD)/6_place.odb flow/report_congestion.tcl $(LAYOUT_SETUP)

# TARGETS
place: $(BUILD)/timing_func.rpt $(BUILD)/timing_shift.rpt $(BUILD)/congestion.rpt

check-floorplan: $(BUILD)/6_place.odb
	$(MAKE) --no-print-directory run-check-floorplan CHECK_INPUT=$(BUILD)/6_place.odb

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory eqcheck
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

include tools/*.mk
include model/model.mk
