comma := ,
space := $(subst ,, )
LAYPNR := laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_ENV = FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS)

# Messages that mean the constraints name something that is not there.
UNMATCHED := STA-0349|STA-0471|STA-3294|SDC-002

# SYNTHESIS
$(BUILD)/synth.v: $(BUILD)/synth.sum
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) SYNTH_MACROS="$(MACROS)" \
	  SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) gatesyn tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@! grep -E '$(UNMATCHED)' $(BUILD)/logs/synth.log
	cp $(BUILD)/synth/synth.v $@

# LAYOUT STAGES
# layout_stage: script, input database or netlist, output database
define layout_stage
$(BUILD)/$(3): $(BUILD)/$(1).sum
	$(LAYOUT_ENV) FLOW_INPUT=$(2) $(LAYPNR) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@! grep -E '$(UNMATCHED)' $(BUILD)/logs/$(1).log
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v,1_floorplan.odb))
$(eval $(call layout_stage,power_grid,$(BUILD)/1_floorplan.odb,2_power.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/2_power.odb,3_scan.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/3_scan.odb,4_global.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/4_global.odb,5_stitch.odb))
$(eval $(call layout_stage,place_repair,$(BUILD)/5_stitch.odb,6_place.odb))
$(eval $(call layout_stage,cts,$(BUILD)/6_place.odb,7_cts.odb))
$(eval $(call layout_stage,global_route,$(BUILD)/7_cts.odb,8_groute.odb))
$(eval $(call layout_stage,detail_route,$(BUILD)/8_groute.odb,9_route.odb))
$(eval $(call layout_stage,eco,$(BUILD)/9_route.odb,10_eco.odb))
$(eval $(call layout_stage,eco_hold,$(BUILD)/10_eco.odb,11_hold.odb))
$(eval $(call layout_stage,reroute,$(BUILD)/11_hold.odb,12_reroute.odb))
$(eval $(call layout_stage,finish,$(BUILD)/12_reroute.odb,final.odb))

$(BUILD)/place.def $(BUILD)/place.v: $(BUILD)/6_place.odb
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# CLOCK OFFSETS
# Each corner is timed in a session of its own, as sign-off does.
$(BUILD)/offsets_%.rpt: $(BUILD)/offsets.sum
	$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/final.odb FLOW_CORNER=$* $(LAYPNR) -log $(BUILD)/logs/offsets_$*.log \
	  flow/offsets.tcl > /dev/null || { tail -20 $(BUILD)/logs/offsets_$*.log; exit 1; }
	@grep -E '^offset' $@

# HAND-OFF VIEWS
# Each Liberty view is written in a session with one corner and one mode.
$(VIEWS)/parts/$(DESIGN)_%.lib: $(BUILD)/views.sum $(VIEWS)/parts/views_func.sdc $(VIEWS)/parts/views_shift.sdc
	$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/final.odb FLOW_VIEWS=$(VIEWS) FLOW_VIEW=liberty \
	  FLOW_CORNER=$(firstword $(subst _, ,$*)) FLOW_MODE=$(lastword $(subst _, ,$*)) $(LAYPNR) \
	  -log $(BUILD)/logs/views_$*.log flow/views.tcl > /dev/null || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }

$(VIEWS)/parts/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef &: $(BUILD)/views.sum
	@mkdir -p $(VIEWS)/parts
	$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/final.odb FLOW_VIEWS=$(VIEWS) FLOW_VIEW=layout FLOW_CORNER=SS $(LAYPNR) \
	  -log $(BUILD)/logs/views_layout.log flow/views.tcl > /dev/null || { tail -20 $(BUILD)/logs/views_layout.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/views.sum
	@mkdir -p $(VIEWS)
	$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/final.odb FLOW_VIEWS=$(VIEWS) FLOW_VIEW=sdc FLOW_MODE=$* FLOW_CORNER=SS \
	  $(LAYPNR) -log $(BUILD)/logs/views_$*_sdc.log flow/views.tcl > /dev/null \
	  || { tail -20 $(BUILD)/logs/views_$*_sdc.log; exit 1; }
	@! grep -E '$(UNMATCHED)' $(BUILD)/logs/views_$*_sdc.log

# HOLD BUFFERS
$(BUILD)/hold_buffers_%.tsv: $(BUILD)/hold_buffers.sum
	$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/final.odb FLOW_MODE=$* $(LAYPNR) -log $(BUILD)/logs/hold_buffers_$*.log \
	  flow/hold_buffers.tcl > /dev/null || { tail -20 $(BUILD)/logs/hold_buffers_$*.log; exit 1; }
	@grep -E '^hold buffers' $(BUILD)/logs/hold_buffers_$*.log

# TIMING REPORTS
$(BUILD)/timing_%.rpt: $(BUILD)/report_%.sum
	$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/6_place.odb FLOW_MODE=$* $(LAYPNR) -log $(BUILD)/logs/report_$*.log \
	  flow/report_timing.tcl > /dev/null || { tail -30 $(BUILD)/logs/report_$*.log; exit 1; }
	@! grep -E '$(UNMATCHED)' $(BUILD)/logs/report_$*.log

# CONGESTION
$(BUILD)/congestion.rpt: $(BUILD)/report_congestion.sum
	$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/6_place.odb $(LAYPNR) -log $(BUILD)/logs/report_congestion.log \
	  flow/report_congestion.tcl > /dev/null || { tail -20 $(BUILD)/logs/report_congestion.log; exit 1; }
	@awk '/GRT-0096/,/GRT-0018/' $(BUILD)/logs/report_congestion.log > $@
	@grep -E 'Total |GRT-9011' $@

# FLOORPLAN AND SCAN CHECK
.PHONY: run-check-floorplan

run-check-floorplan:
	$(LAYOUT_ENV) FLOW_INPUT=$(CHECK_INPUT) $(LAYPNR) -log $(BUILD)/logs/check_floorplan.log \
	  flow/check_floorplan.tcl > /dev/null || { grep -E '^(FAIL|PASS|Error)' $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|PASS)' $(BUILD)/logs/check_floorplan.log

# EARLY SIGN-OFF
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

early: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place.def --out build/signoff/$(DESIGN).early_place

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The scan outputs leave both sides and scan_en is held at 0.
# An unknown of the RTL may take any value (golden_x: dont_care). The pair buffer's banks hold 22
# entries, so a read at an entry index of 22 to 31, which no reachable state makes, gives an unknown
# in the RTL (synthesis warns SV-276), and with golden_x: free the check ended without an answer
# after 1,526 s on revision 1.1; with dont_care it proves equivalence in about two minutes.
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQ_CLOCKS := core_clk mem_clk cfg_clk scan_clk

equivalence: $(BUILD)/6_place.odb $(BUILD)/synth.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL) > $(BUILD)/logs/eqcheck_ref.log 2>&1 || { tail $(BUILD)/logs/eqcheck_ref.log; exit 1; }
	$(LAYOUT_ENV) FLOW_INPUT=$(BUILD)/6_place.odb EQ_NETLIST=$(EQ_DIR)/in/place.v $(LAYPNR) \
	  -log $(BUILD)/logs/eqcheck_netlist.log flow/remove_scan_outputs.tcl > /dev/null
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/place.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > log.txt 2>&1; status=$$?; tail -5 log.txt; exit $$status


# IR DROP ESTIMATE
# The flow's own static drop estimate of a saved stage (default the final layout), for designing
# the power grid; the sign-off figure comes from the sign-off run. IR_INPUT picks another stage.
IR_INPUT ?= $(BUILD)/final.odb
IR_OUT ?= $(BUILD)/ir_estimate

.PHONY: ir-estimate
ir-estimate: $(IR_INPUT)
	$(LAYOUT_ENV) FLOW_INPUT=$(IR_INPUT) FLOW_SDC=$(SDC_FUNC) FLOW_IR_OUT=$(IR_OUT) $(LAYPNR) \
	  -log $(BUILD)/logs/ir_estimate.log flow/ir_estimate.tcl > /dev/null || { tail -20 $(BUILD)/logs/ir_estimate.log; exit 1; }
	@grep -E '^drop' $(BUILD)/logs/ir_estimate.log | sort -k1,2 -s

# VIEW READ-BACK
# The views are read back in a fresh session of the layout tool, with nothing of the block loaded.
VIEW_READER = laypnr -no_init -no_splash -exit -threads 4
# It notes the clock pins that each mode's case analysis ties in the wrapper, which is expected.
VIEW_READER_EXPECTED = STA-3793
