# PROJECT CHECKS
FINAL_DB ?= $(BUILD)/final.odb
FINAL_NETLIST ?= $(BUILD)/final.v
CTS_DB ?= $(BUILD)/7_cts.odb
FLOORPLAN_DB ?= $(BUILD)/1_floorplan.odb
OFFSET_TABLE ?= doc/offsets.rst
STITCH_LOG ?= $(BUILD)/logs/scan_stitch.log
CHECK_THREADS ?= 3
CHECK_DIR := build/checks
CHECK_CORNERS := SS FF TT
CHECK_LAYPNR = FLOW_BUILD=$(BUILD) CHECK_THREADS=$(CHECK_THREADS) laypnr -exit -no_splash -threads $(CHECK_THREADS)
OWN_CHECKS := own-scan own-reset-x own-reset-steer own-clock-tree own-offsets own-hold-buffers own-outline

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs even after another has failed, and the failed ones are listed at the end.
own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# laypnr_check: name, script, environment
# The session's log keeps the tool's own messages, and only the check's lines are shown.
define laypnr_check
	@mkdir -p $(CHECK_DIR)/logs
	@$(3) $(CHECK_LAYPNR) -log $(CHECK_DIR)/logs/$(1).log $(2) > /dev/null; status=$$?; \
	  grep -vE '^(\[(INFO|WARNING) |read |generated-by)' $(CHECK_DIR)/logs/$(1).log; exit $$status
endef

# SCAN SHIFT
# The kit's cell models are written for the RVT cells only. The LVT and SLVT copies are made by
# renaming, without the shared primitives, which may be declared once.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach vt,R L SL,$(CHECK_DIR)/cells/cells_$(vt).v)
LIBERTY_SS := $(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*))

$(CHECK_DIR)/cells/cells_R.v:
	@mkdir -p $(@D)
	cat $(filter-out %/dff.v %/empty.v,$(wildcard $(CELL_MODEL_DIR)/*.v)) $(CELL_MODEL_DIR)/empty.v > $@

$(CHECK_DIR)/cells/cells_%.v: $(CHECK_DIR)/cells/cells_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

own-scan: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan
	python3 checks/scan_chains.py --netlist $(FINAL_NETLIST) --liberty $(LIBERTY_SS) \
	  --stitch-log $(STITCH_LOG) --out $(CHECK_DIR)/scan/chains.f
	poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify --top scan_shift_tb $(CELL_MODELS) \
	  $(BENCH_MACROS) $(FINAL_NETLIST) checks/scan_shift_tb.sv -f $(CHECK_DIR)/scan/chains.f \
	  > $(CHECK_DIR)/scan/sim.log 2>&1; status=$$?; grep -E '^chain|FAIL|PASS' $(CHECK_DIR)/scan/sim.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECK_DIR)/scan/sim.log)" = "SCAN PASS" ]

# FOUR-STATE RESET
own-reset-x:
	@mkdir -p $(CHECK_DIR)/reset_x
	poppy sim --timescale 1ns/1ps --threads 1 --top reset_x_tb $(RTL) $(BENCH_MACROS) checks/reset_x_tb.sv \
	  > $(CHECK_DIR)/reset_x/sim.log 2>&1; status=$$?; tail -n 12 $(CHECK_DIR)/reset_x/sim.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECK_DIR)/reset_x/sim.log)" = "RESET X PASS" ]

# RESET STEERING
own-reset-steer:
	@mkdir -p $(CHECK_DIR)/reset_steer
	python3 checks/reset_steer.py --files $(RTL) --macros $(BENCH_MACROS) --work $(CHECK_DIR)/reset_steer \
	  > $(CHECK_DIR)/reset_steer/steer.log 2>&1; status=$$?; cat $(CHECK_DIR)/reset_steer/steer.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECK_DIR)/reset_steer/steer.log)" = "RESET STEER PASS" ]

# CLOCK TREE
# Insertion and skew on the clock-tree database and on the final one, at each corner.
own-clock-tree:
	@failed=0; for database in $(CTS_DB) $(FINAL_DB); do for corner in $(CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory own-clock-tree-one CHECK_DB=$$database CHECK_CORNER=$$corner \
	    CHECK_NAME=clock_tree_$$(basename $$database .odb)_$$corner || failed=1; \
	done; done; exit $$failed

own-clock-tree-one:
	$(call laypnr_check,$(CHECK_NAME),checks/clock_tree.tcl,CHECK_DB=$(CHECK_DB) CHECK_CORNER=$(CHECK_CORNER) CHECK_OFFSETS=$(OFFSET_TABLE))

# OFFSET TABLE
own-offsets:
	$(call laypnr_check,offsets,checks/offsets.tcl,CHECK_DB=$(FINAL_DB) CHECK_CORNER=SS CHECK_OFFSETS=$(OFFSET_TABLE))

# HOLD BUFFERS AND THRESHOLDS
own-hold-buffers:
	$(call laypnr_check,hold_buffers,checks/hold_buffers.tcl,CHECK_DB=$(FINAL_DB))

# UTILISATION AND OUTLINE
own-outline:
	$(call laypnr_check,outline,checks/outline.tcl,CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_DB=$(FINAL_DB))

.PHONY: own-clock-tree-one
