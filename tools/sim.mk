# BENCH FILES
BENCH_TOP    := gather_engine_tb
BENCH_RTL    := rtl/ge_pkg.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/sync_2ff.sv \
                rtl/sram_256x64.sv rtl/sram_128x64.sv rtl/sram_64x28.sv rtl/regfile_64x64.sv rtl/regfile_32x46.sv \
                rtl/cfg_regs.sv rtl/cmd_intake.sv rtl/addr_gen.sv rtl/sort_window.sv rtl/line_tracker.sv \
                rtl/req_issue.sv rtl/waiter_pool.sv rtl/rsp_extract.sv rtl/rob.sv rtl/req_fifo.sv rtl/rsp_fifo.sv rtl/gather_engine.sv
BENCH_MACROS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_128x64.v tb/macros/fakeram7_64x28.v \
                tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_32x46.v
BENCH_TB     := tb/ref_model.sv tb/mem_model.sv tb/gather_engine_tb.sv
BENCH_FILES  := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB)
BENCH_DIR    := build/tb

# Probes inside the design, for the fill and loop runs. Sign-off builds the bench without them.
BENCH_DEFINES := +define+BENCH_PROBES

# Runs are separated by semicolons. The core clock period goes last, as at sign-off. The first twelve are the
# sign-off runs, fill and loop need the probes, and the shared runs on their own draw other lists than in random.
# Sign-off runs sparse,degree2 without +floors and judges its two rates as goals, so only this list fails on them.
BENCH_RUNS   := +test=workload;+test=random,shared +seed=1;+test=random,shared +seed=2;+test=corner;\
+test=reset_core;+test=reset_mem,reset_cfg;+test=reset_min,reset_edge;+test=errors;+test=regs;\
+test=sparse,degree2 +floors;+test=order;+test=reissue,merge;+test=fill;+test=loop;+test=shared +seed=1;+test=shared +seed=2
BENCH_PERIOD := +period_ns=1.0

# Verilator's own report lines start with "- " and are skipped when the last line is judged.
define bench_loop
	@mkdir -p $(2); passed=0; failed=0; runs='$(BENCH_RUNS)'; \
	IFS=';'; for run in $$runs; do \
	  IFS=' '; \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$run $(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'pass  %-24s %6.2f s\n' "$$name" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-24s %6.2f s  %s\n' "$$name" $$seconds "$$log"; \
	  fi; \
	  IFS=';'; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# VERILATOR, TWO-STATE
# The bench's main initial block becomes one coroutine in a C++ file of about 25 MB, which took
# 20 minutes to compile at -O1, against 3 for the whole build with that file at -O0. Files above
# BENCH_LARGE are therefore moved to the group built without optimisation, and the design's code
# stays at -O1.
BENCH_JOBS ?= 4
BENCH_LARGE := 8M

# verilator_build: folder, files
define verilator_build
	@mkdir -p $(1)
	verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  $(BENCH_DEFINES) --output-groups 4 --output-split-cfuncs 1000 --top-module $(BENCH_TOP) -Mdir $(1) -o sim \
	  $(2) > $(1)/build.log 2>&1 || (tail -n 30 $(1)/build.log; false)
	@for file in $$(find $(1) -maxdepth 1 -name 'V$(BENCH_TOP)_*.cpp' -size +$(BENCH_LARGE)); do \
	  class=$$(basename $$file .cpp); echo "built without optimisation: $$class"; \
	  printf 'VM_CLASSES_FAST := $$(filter-out %s,$$(VM_CLASSES_FAST))\nVM_CLASSES_SLOW += %s\n' $$class $$class \
	    >> $(1)/V$(BENCH_TOP)_classes.mk; \
	done
	env MAKEFLAGS= make -C $(1) -f V$(BENCH_TOP).mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(1)/build.log 2>&1 || (tail -n 30 $(1)/build.log; false)
endef

$(BENCH_DIR)/verilator/sim: $(BENCH_FILES) tools/sim.mk
	$(call verilator_build,$(BENCH_DIR)/verilator,$(BENCH_FILES))

bench-verilator: $(BENCH_DIR)/verilator/sim
	$(call bench_loop,$(BENCH_DIR)/verilator/sim,$(BENCH_DIR)/verilator/runs)

# POPPY, FOUR-STATE
bench:
	$(call bench_loop,poppy sim --timescale 1ns/1ps --threads 1 $(BENCH_DEFINES) --top $(BENCH_TOP) $(BENCH_FILES),$(BENCH_DIR)/poppy/runs)

.PHONY: bench bench-verilator

# RATE ACCOUNT
# The bench with probes that account for every output cycle of the rate window and for the table accesses in it.
# Sign-off never builds it.
ACCOUNT_FILES := $(BENCH_FILES) tb/probes/rate_account.sv tb/probes/table_account.sv
ACCOUNT_DIR   := $(BENCH_DIR)/account
ACCOUNT_RUN   := +test=sparse,degree2

$(ACCOUNT_DIR)/sim: $(ACCOUNT_FILES) tools/sim.mk
	$(call verilator_build,$(ACCOUNT_DIR),$(ACCOUNT_FILES))

bench-account: $(ACCOUNT_DIR)/sim
	$(ACCOUNT_DIR)/sim $(ACCOUNT_RUN) $(BENCH_PERIOD) > $(ACCOUNT_DIR)/run.log 2>&1; \
	  grep -E '^(ACCOUNT|FIGURE|short|degree2|BENCH)' $(ACCOUNT_DIR)/run.log

.PHONY: bench-account

# EXTRA BENCH
# The late-line runs of the project's own bench. Sign-off runs them as an extra bench.
EXTRA_TOP   := gather_engine_extra_tb
EXTRA_FILES := $(BENCH_RTL) $(BENCH_MACROS) tb/ref_model.sv tb/mem_model.sv tb/gather_engine_extra_tb.sv
EXTRA_DIR   := $(BENCH_DIR)/extra
EXTRA_RUNS  := +test=late_line;+test=late_line_degree2;+test=held_four;+test=table_burst;+test=read_ahead;\
+test=stale_waiter;+test=straddle;+test=window_merge;+test=queued_waiter;+test=formed_pause;+test=formed_table;\
+test=pack_beats;+test=withdrawn_access;+test=row_hits;+test=status_queued

$(EXTRA_DIR)/verilator/sim: $(EXTRA_FILES) tools/sim.mk
	@mkdir -p $(EXTRA_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS '-j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --top-module $(EXTRA_TOP) -Mdir $(EXTRA_DIR)/verilator -o sim $(EXTRA_FILES) > $(EXTRA_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(EXTRA_DIR)/verilator/build.log; false)

# The figures are printed whether the runs pass or not.
bench-extra: BENCH_RUNS := $(EXTRA_RUNS)
bench-extra: $(EXTRA_DIR)/verilator/sim
	$(call bench_loop,$(EXTRA_DIR)/verilator/sim,$(EXTRA_DIR)/verilator/runs); status=$$?; \
	  grep -h '^FIGURE' $(EXTRA_DIR)/verilator/runs/*.log; exit $$status

bench-extra-four-state: BENCH_RUNS := $(EXTRA_RUNS)
bench-extra-four-state:
	$(call bench_loop,poppy sim --timescale 1ns/1ps --threads 1 --top $(EXTRA_TOP) $(EXTRA_FILES),$(EXTRA_DIR)/poppy/runs); \
	  status=$$?; grep -h '^FIGURE' $(EXTRA_DIR)/poppy/runs/*.log; exit $$status

# Each planted input must fail its run with the message of the check it feeds. An entry is run:plant:message, and a
# dot in the message stands for any character.
EXTRA_PLANTS := \
  late_line:element:slot.[01].got.keep.1.eov.[01].data \
  late_line:unreached:the.late.line.was.held.0.times \
  held_four:unreached:lines.held.0.times.and.returned.0.times \
  table_burst:element:slot.[01].got.keep.1.eov.[01].data \
  table_burst:short_hold:lines.beyond.the.pair.buffer.s.reach.were.taken \
  read_ahead:element:slot.[01].got.keep.1.eov.[01].data \
  read_ahead:early_frontier:line.a.1.was.fetched.1.times \
  read_ahead:spaced:did.not.follow.line.a.s.beat.1 \
  stale_waiter:element:slot.[01].got.keep.1.eov.[01].data \
  stale_waiter:late_x:line.X.was.fetched.1.times \
  stale_waiter:stuck:commands.not.finished.after \
  straddle:element:slot.[01].got.keep.1.eov.[01].data \
  straddle:unstraddled:were.never.held.together \
  straddle:spaced:were.not.returned.back.to.back \
  straddle:close:were.not.returned.far.apart \
  straddle:count:merges.[0-9]*,.expected.[0-9]*.requests \
  window_merge:element:slot.[01].got.keep.1.eov.[01].data \
  window_merge:open_port:line.M.was.fetched.2.times \
  window_merge:pool_open:line.L.was.fetched.1.times \
  queued_waiter:element:slot.[01].got.keep.1.eov.[01].data \
  queued_waiter:spaced:line.X.did.not.follow.line.Y \
  formed_pause:element:slot.[01].got.keep.1.eov.[01].data \
  formed_pause:no_pause:second.frontier.line.came.back.before \
  formed_table:element:slot.[01].got.keep.1.eov.[01].data \
  formed_table:swapped:line.of.vertex.[0-9]*.came.back.first

bench-extra-plants: $(EXTRA_DIR)/verilator/sim
	@mkdir -p $(EXTRA_DIR)/plants; failed=0; \
	for entry in $(EXTRA_PLANTS); do \
	  run=$${entry%%:*}; rest=$${entry#*:}; plant=$${rest%%:*}; says=$${rest#*:}; \
	  log=$(EXTRA_DIR)/plants/$$run.$$plant.log; \
	  $(EXTRA_DIR)/verilator/sim +test=$$run +plant=$$plant $(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if grep -q "$$says" $$log && [ "$$last" != "BENCH PASS" ]; then \
	    printf 'caught  %-12s %-14s %s\n' $$run $$plant "$$(grep -m 1 "$$says" $$log)"; \
	  else \
	    failed=$$((failed + 1)); printf 'MISSED  %-12s %-14s %s\n' $$run $$plant $$log; \
	  fi; \
	done; test $$failed -eq 0

.PHONY: bench-extra bench-extra-four-state bench-extra-plants

# FORMED-PAIR LOOP
# The extra bench with the probes, for the dependent loop of a straddled pair formed from its neighbours' pairs
# and of the same pair fetched alone. Sign-off never builds it. Add +trace to a run for a cycle trace of each case.
FORMED_DIR  := $(BENCH_DIR)/formed
FORMED_RUNS := +test=formed_loop;+test=formed_loop_single

$(FORMED_DIR)/sim: $(EXTRA_FILES) tools/sim.mk
	@mkdir -p $(FORMED_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 $(BENCH_DEFINES) \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS '-j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --top-module $(EXTRA_TOP) -Mdir $(FORMED_DIR) -o sim $(EXTRA_FILES) > $(FORMED_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(FORMED_DIR)/build.log; false)

bench-formed: BENCH_RUNS := $(FORMED_RUNS)
bench-formed: $(FORMED_DIR)/sim
	$(call bench_loop,$(FORMED_DIR)/sim,$(FORMED_DIR)/runs); status=$$?; \
	  grep -h '^FIGURE' $(FORMED_DIR)/runs/*.log; exit $$status

# Each planted input must fail its run with the message of the check it feeds, as in bench-extra-plants. The
# formed_loop run fails on its figure too, so a plant counts only with its own message.
FORMED_PLANTS := \
  formed_loop:unformed:was.not.formed.from.its.neighbours \
  formed_loop:near:lines.never.returned.with.these.idle.cycles \
  formed_loop_single:near:lines.never.returned.with.these.idle.cycles \
  formed_loop_single:formed:the.pair.of.lone.vertex.[0-9]*.was.formed

bench-formed-plants: $(FORMED_DIR)/sim
	@mkdir -p $(FORMED_DIR)/plants; failed=0; \
	for entry in $(FORMED_PLANTS); do \
	  run=$${entry%%:*}; rest=$${entry#*:}; plant=$${rest%%:*}; says=$${rest#*:}; \
	  log=$(FORMED_DIR)/plants/$$run.$$plant.log; \
	  $(FORMED_DIR)/sim +test=$$run +plant=$$plant $(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if grep -q "$$says" $$log && [ "$$last" != "BENCH PASS" ]; then \
	    printf 'caught  %-18s %-10s %s\n' $$run $$plant "$$(grep -m 1 "$$says" $$log)"; \
	  else \
	    failed=$$((failed + 1)); printf 'MISSED  %-18s %-10s %s\n' $$run $$plant $$log; \
	  fi; \
	done; test $$failed -eq 0

.PHONY: bench-formed bench-formed-plants
