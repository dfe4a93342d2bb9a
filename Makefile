DESIGN := gather_engine
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD ?= build/flow
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
LAYOUT_SETUP := flow/settings.tcl flow/setup.tcl $(SDC_FUNC)
ROUTE_SETUP := $(LAYOUT_SETUP) flow/reports.tcl
VIEWS ?= build/views
VIEW_CORNERS := SS FF
PLATFORM := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME

.PHONY: all ci place cts route eco finish views views-check hold-report picture signoff early equivalence \
  check-floorplan clock-schedule outline FORCE
.SECONDARY:
.PRECIOUS: $(VIEWS)/parts/$(DESIGN)_%.lib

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
$(BUILD)/cts.sum: $(BUILD)/6_place.odb flow/cts.tcl flow/clock_taps.tcl flow/clock_schedule.csv $(ROUTE_SETUP)
$(BUILD)/global_route.sum: $(BUILD)/7_cts.odb flow/global_route.tcl $(ROUTE_SETUP)
$(BUILD)/detail_route.sum: $(BUILD)/8_groute.odb flow/detail_route.tcl $(ROUTE_SETUP)
$(BUILD)/eco.sum: $(BUILD)/9_route.odb flow/eco.tcl flow/clock_taps.tcl flow/clock_schedule.csv $(ROUTE_SETUP)
$(BUILD)/eco_hold.sum: $(BUILD)/10_eco.odb flow/eco_hold.tcl $(ROUTE_SETUP) $(SDC_SHIFT)
$(BUILD)/reroute.sum: $(BUILD)/11_hold.odb flow/reroute.tcl $(LAYOUT_SETUP)
$(BUILD)/finish.sum: $(BUILD)/12_reroute.odb flow/finish.tcl $(ROUTE_SETUP)
$(BUILD)/gds.sum: $(BUILD)/final.def flow/stream_gds.py
$(BUILD)/offsets.sum: $(BUILD)/final.odb flow/offsets.tcl flow/clock_taps.tcl $(LAYOUT_SETUP)
$(BUILD)/views.sum: $(BUILD)/final.odb flow/views.tcl $(LAYOUT_SETUP) $(SDC_SHIFT)
$(BUILD)/hold_buffers.sum: $(BUILD)/final.odb flow/hold_buffers.tcl $(LAYOUT_SETUP) $(SDC_SHIFT)

# TARGETS
place: $(BUILD)/timing_func.rpt $(BUILD)/timing_shift.rpt $(BUILD)/congestion.rpt
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/12_reroute.odb
finish: $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/offsets_SS.rpt $(BUILD)/offsets_FF.rpt
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_scan.txt \
  $(VIEWS)/$(DESIGN).spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(VIEWS)/$(DESIGN)_offsets.rst $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_offsets_$(corner).rpt)

check-floorplan: $(BUILD)/6_place.odb
	$(MAKE) --no-print-directory run-check-floorplan CHECK_INPUT=$(BUILD)/6_place.odb

# OUTLINE
# The outline is derived from a synthesised netlist at the starting utilisation and aspect of the
# settings, and is then committed there. OUTLINE_FLAGS can project the cell area to another cell
# count (--cells) or take another utilisation (--utilisation).
OUTLINE_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
OUTLINE_FLAGS ?=

outline: $(BUILD)/synth.v flow/outline.py
	python3 flow/outline.py --netlist $< --lef $(OUTLINE_LEFS) $(OUTLINE_FLAGS)

# GDS
# The DEF is streamed with the platform's layer map and the cells' own layouts. The macros have no
# layout in the kit and stay empty.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/gds.sum
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(BUILD)/final.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='fake.*' -rd out=$@ -r flow/stream_gds.py \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

# HAND-OFF VIEWS
# The database writes the timing models, the abstract, the netlist, the parasitics and the
# constraints (tools/flow.mk). The steps below only shape what it wrote.
VIEW_OBSTRUCTIONS := M1 M2 M3 M4 M5 M6 M7 M8
SCAN_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*))

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The block's own M8 mesh lies under the M9 supply pins, so M8 is obstructed with the signal layers.
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/parts/$(DESIGN).lef flow/abstract_lef.py
	python3 flow/abstract_lef.py $< $@ --obstruct $(VIEW_OBSTRUCTIONS)

# Each corner's model holds func mode, with the shift mode's arcs at the scan ports.
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/parts/$(DESIGN)_%_func.lib $(VIEWS)/parts/$(DESIGN)_%_shift.lib flow/merge_liberty.py
	python3 flow/merge_liberty.py --func $(word 1,$^) --shift $(word 2,$^) --out $@

# Each Liberty view is written from constraints without the driving cell, which the timing model
# would otherwise count into every input arc.
$(VIEWS)/parts/views_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_scan.txt: $(VIEWS)/$(DESIGN).v flow/scan_description.py checks/scan_chains.py
	python3 flow/scan_description.py --netlist $< --liberty $(SCAN_LIBERTY) --out $@

# The offset table is the schedule that the clock tree aims at; each corner's report gives the
# routed arrivals against it.
$(VIEWS)/$(DESIGN)_offsets.rst: doc/offsets.rst
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_offsets_%.rpt: $(BUILD)/offsets_%.rpt
	@mkdir -p $(@D)
	cp $< $@

# VIEW READ-BACK
# The views are read by OpenROAD, a reader other than the one that wrote them: the abstract and both
# corners' models with the block as a black box under a wrapper, and the netlist's ports against the
# abstract's and the models' pins. Every part runs even after another has failed, and a warning
# from the reader fails too. VIEWS_CHECK_DIR keeps the wrapper and the logs.
VIEWS_CHECK_DIR ?= build/views_check

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; python3 checks/view_ports.py --netlist $(VIEWS)/$(DESIGN).v --lef $(VIEWS)/$(DESIGN).lef \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) --top $(DESIGN) \
	  --wrapper $(VIEWS_CHECK_DIR)/wrapper.v || failed=1; \
	for mode in func shift; do \
	  FLOW_BUILD=$(BUILD) VIEWS_DIR=$(VIEWS) VIEWS_MODE=$$mode VIEWS_WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v \
	    $(VIEW_READER) \
	    checks/views.tcl > $(VIEWS_CHECK_DIR)/read_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(read|abstract|func|shift|[0-9]+ outputs|FAIL|PASS|Error)' $(VIEWS_CHECK_DIR)/read_$$mode.log; \
	  grep -q '^PASS' $(VIEWS_CHECK_DIR)/read_$$mode.log || failed=1; \
	  ! grep -E '^\[(WARNING|ERROR) ' $(VIEWS_CHECK_DIR)/read_$$mode.log | grep -v -E '$(VIEW_READER_EXPECTED)' || failed=1; \
	done; exit $$failed

# HOLD BUFFERS
# The record of the hold buffers in the final layout at FF, written into runs/.
HOLD_RECORD ?= runs/hold_buffers.rst

hold-report: $(BUILD)/hold_buffers_func.tsv $(BUILD)/hold_buffers_shift.tsv flow/hold_report.py
	python3 flow/hold_report.py --func $(word 1,$^) --shift $(word 2,$^) --layout $(BUILD)/final.odb > $(HOLD_RECORD)
	@sed -n '/^Cells/,/^Clocks/p' $(HOLD_RECORD)

# CLOCK SCHEDULE
# The macro clock schedule is derived once from the clock tree stage's analysis and committed, and the
# clock tree stage and the ECO aim at it. The table for the clock offsets document is printed.
clock-schedule: $(BUILD)/7_cts.odb
	python3 flow/clock_schedule.py $(BUILD)/macro_clocks.rpt flow/clock_schedule.csv

# PICTURE
picture: $(BUILD)/final.def
	python3 flow/picture.py --def $< --lef $(OUTLINE_LEFS) --out doc/layout.png \
	  > $(BUILD)/logs/picture.log 2>&1 || { tail $(BUILD)/logs/picture.log; exit 1; }

# SIGN-OFF
# The whole run needs up to 42 GB of the machine at this size, so it runs alone. Eight workers
# finish the checks that need no timing session in under an hour, where four took over two; the
# timing sessions and the constraint audits then run one at a time whatever the count, since the
# runner holds 34 GB (run records, "Sign-off of revision 1.2 by groups", section "Run I, a
# second whole run").
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

# The own checks run whatever the verdict, and the target fails if either fails.
signoff: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN); \
	  status=$$?; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# CONTINUOUS INTEGRATION
# The function checks and the bench's own build need only the sources, so they start beside the
# flow. The placement check, the equivalence proof, the floorplan and scan check and the early
# sign-off each need only the placed design, and run side by side once it is there. The fill and
# loop runs look inside the design, which the sign-off bench may not, so they run in the bench's
# own build. Thread counts are pinned to 15 in all: the function checks 7 and the bench build 1
# throughout, with the flow's 7 up to placement, and the early sign-off's 4 and 1 for each other
# step after it. The early sign-off runs its two audits side by side only from 4 jobs up, and
# the audit of the shift mode alone takes most of its time.
CI_DIR := build/ci
CI_FUNCTION_JOBS := 7
CI_BENCH_JOBS := 1
CI_FLOW_THREADS := 7
CI_EARLY_JOBS := 4
CI_STEPS := function probes place placement equivalence floorplan early
CI_AFTER_PLACE := placement equivalence floorplan early

# Each step's make runs alone, outside the job slots of the make that starts the steps.
CI_MAKE = env MAKEFLAGS= $(MAKE) --no-print-directory
PLACED := -o $(BUILD)/6_place.odb -o $(BUILD)/synth.v

CI_COMMAND_function = signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design,bench,coverage,mutants,goals \
  --out build/signoff/ci_function
CI_COMMAND_probes = $(CI_MAKE) bench-verilator BENCH_RUNS='+test=fill;+test=loop' BENCH_DIR=build/tb_probes \
  BENCH_JOBS=$(CI_BENCH_JOBS)
CI_COMMAND_place = $(CI_MAKE) place THREADS=$(CI_FLOW_THREADS)
CI_COMMAND_placement = signoff run $(SIGNOFF_CONFIG) -j 1 -D layout=place --only placement --out build/signoff/ci_placement
CI_COMMAND_equivalence = $(CI_MAKE) equivalence THREADS=1 $(PLACED)
CI_COMMAND_floorplan = $(CI_MAKE) check-floorplan THREADS=1 $(PLACED)
CI_COMMAND_early = $(CI_MAKE) early THREADS=$(CI_EARLY_JOBS) $(PLACED)

.PHONY: $(addprefix ci-,$(CI_STEPS)) ci-times

# Every step runs even after another has failed, but for those after a failed placement.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start
	@echo "ci: steps $(CI_STEPS), logs in $(CI_DIR)"
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS)); status=$$?; \
	  $(MAKE) --no-print-directory ci-times; exit $$status

$(addprefix ci-,$(CI_AFTER_PLACE)): ci-place

$(addprefix ci-,$(CI_STEPS)): ci-%:
	@date +%s > $(CI_DIR)/$*.start
	@/usr/bin/time -v -o $(CI_DIR)/$*.time $(CI_COMMAND_$*) > $(CI_DIR)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo passed > $(CI_DIR)/$*.status; echo "ci: $* passed"; exit 0; fi; \
	  echo "FAILED (exit $$status)" > $(CI_DIR)/$*.status; \
	  echo "ci: $* FAILED (exit $$status), the end of $(CI_DIR)/$*.log:"; tail -n 40 $(CI_DIR)/$*.log; exit 1

# STEP TIMES
# Wall and CPU seconds of each step, its start after the start of CI, and its largest process.
ci-times:
	@start=$$(cat $(CI_DIR)/start); \
	{ printf '%-12s %7s %7s %7s %7s  %s\n' step start_s wall_s cpu_s rss_gb result; \
	  for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/$$step.status ]; then \
	      awk -v step=$$step -v start=$$(( $$(cat $(CI_DIR)/$$step.start) - start )) -v result="$$(cat $(CI_DIR)/$$step.status)" \
	        '/Elapsed/ { n = split($$NF, part, ":"); wall = part[n] + 60 * part[n - 1] + (n == 3 ? 3600 * part[1] : 0) } \
	         /User time|System time/ { cpu += $$NF } /Maximum resident/ { rss = $$NF / 1048576 } \
	         END { printf "%-12s %7d %7.0f %7.0f %7.1f  %s\n", step, start, wall, cpu, rss, result }' $(CI_DIR)/$$step.time; \
	    else printf '%-12s %7s %7s %7s %7s  %s\n' $$step - - - - "not run"; fi; \
	  done; \
	  echo "ci wall $$(( $$(date +%s) - start )) s"; } | tee $(CI_DIR)/times.txt

include tools/*.mk
include model/model.mk
