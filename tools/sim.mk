# Gate-level scan shift with Poppy, included by the top Makefile

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := build/sim/cells
SIM_CELL_MODELS := $(SIM_CELLS)/cells_R.v $(SIM_CELLS)/cells_L.v $(SIM_CELLS)/cells_SL.v
STAMP_sim_cells := $(call stamp,sim-cells,scripts/cell_models.sh)
STAMP_scan_shift := $(call stamp,scan-shift,tests/scan_shift_tb.sv $(MACRO_MODELS) tools/sim.mk)

$(SIM_CELL_MODELS) &: $(STAMP_sim_cells)
	scripts/cell_models.sh $(SIM_KIT_MODELS) $(SIM_CELLS)

# $(call scan_shift,TOP,SCAN_WIDTH,NETLISTS,CHAINS,LOG): the log is kept as
# LOG.tmp when the run fails
scan_shift = mkdir -p $(dir $(5)) && \
	$(POPPY) sim -nospecify --threads $(SIM_THREADS) --seed 1 --top scan_shift_tb \
		+define+DUT=$(1) +define+SCAN_WIDTH=$(2) tests/scan_shift_tb.sv $(3) \
		$(foreach model,$(SIM_CELL_MODELS) $(MACRO_MODELS),-v $(model)) \
		+chains=$(4) > $(5).tmp 2>&1

# Slice
SLICE_SIM := build/export_slice/sim
$(SLICE_SIM)/scan_shift.log: $(SLICE_PNR)/5_stitch.v $(SLICE_PNR)/chains.txt $(SIM_CELL_MODELS) $(STAMP_scan_shift)
	@$(call scan_shift,export_slice,9,$(SLICE_PNR)/5_stitch.v,$(SLICE_PNR)/chains.txt,$@) \
		|| { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^scan:' $@

# The shift must fail with a chain file that lists chain 3 a flop too long.
.PHONY: scan-shift-bad
scan-shift-bad: $(SLICE_PNR)/5_stitch.v $(SLICE_PNR)/chains.txt $(SIM_CELL_MODELS)
	mkdir -p $(SLICE_SIM)
	awk -f tests/cases/scan_chain_off_by_one.awk $(SLICE_PNR)/chains.txt > $(SLICE_SIM)/chains_bad.txt
	if $(call scan_shift,export_slice,9,$(SLICE_PNR)/5_stitch.v,$(SLICE_SIM)/chains_bad.txt,$(SLICE_SIM)/scan_shift_bad.log); then \
		echo "scan shift passed a wrong chain file"; exit 1; fi
	grep -q '^FAIL chain 3 ' $(SLICE_SIM)/scan_shift_bad.log.tmp
	grep -q '^scan: 8 passed, 1 failed' $(SLICE_SIM)/scan_shift_bad.log.tmp
	echo "scan shift rejects tests/cases/scan_chain_off_by_one.awk as expected"

# Top, with the stitched slice netlist in all eight places. Bit s*9+k is
# chain k of slice s.
TOP_SIM := build/flow_exporter/sim
$(TOP_SIM)/chains.txt: $(TOP_PNR)/chains.txt $(SLICE_PNR)/chains.txt
	mkdir -p $(dir $@)
	{ cat $(TOP_PNR)/chains.txt; for slice in 0 1 2 3 4 5 6 7; do \
		awk -v base=$$((slice * 9)) '!/^#/ { $$1 = $$1 + base; print }' $(SLICE_PNR)/chains.txt; done; } > $@
$(TOP_SIM)/scan_shift.log: $(TOP_PNR)/5_stitch.v $(SLICE_PNR)/5_stitch.v $(TOP_SIM)/chains.txt $(SIM_CELL_MODELS) $(STAMP_scan_shift)
	@$(call scan_shift,flow_exporter,78,$(TOP_PNR)/5_stitch.v $(SLICE_PNR)/5_stitch.v,$(TOP_SIM)/chains.txt,$@) \
		|| { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^scan:' $@

# Final netlists, whose chains were reordered by clock leaf after the tree:
# same flops and inversions a chain, so the stitch stage's chain files hold.
$(SLICE_SIM)/scan_shift_final.log: $(SLICE_FINAL)/export_slice.v $(SLICE_PNR)/chains.txt $(SIM_CELL_MODELS) $(STAMP_scan_shift)
	@$(call scan_shift,export_slice,9,$(SLICE_FINAL)/export_slice.v,$(SLICE_PNR)/chains.txt,$@) \
		|| { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^scan:' $@
$(TOP_SIM)/scan_shift_final.log: $(TOP_FINAL)/flow_exporter.v $(SLICE_FINAL)/export_slice.v $(TOP_SIM)/chains.txt \
		$(SIM_CELL_MODELS) $(STAMP_scan_shift)
	@$(call scan_shift,flow_exporter,78,$(TOP_FINAL)/flow_exporter.v $(SLICE_FINAL)/export_slice.v,$(TOP_SIM)/chains.txt,$@) \
		|| { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^scan:' $@

.PHONY: scan-shift-export_slice scan-shift-flow_exporter scan-shift-final
scan-shift-export_slice: $(SLICE_SIM)/scan_shift.log
scan-shift-flow_exporter: $(TOP_SIM)/scan_shift.log
scan-shift-final: $(SLICE_SIM)/scan_shift_final.log $(TOP_SIM)/scan_shift_final.log

# Memory clock gates of the final slice netlist: closed while reset holds the
# enables low, and open at every macro clock pin while scan_en is high. The
# slice has 11 clock pins: two 256x128 SRAMs, one 32x46 SRAM and four 64x64
# register files with a write and a read clock each.
STAMP_memory_clocks := $(call stamp,memory-clocks,tests/memory_clock_tb.sv $(MACRO_MODELS) tools/sim.mk)
MEMORY_CLOCK_BAD := $(SLICE_SIM)/memory_clocks_bad

# $(call memory_clocks,NETLIST,LOG)
memory_clocks = mkdir -p $(dir $(2)) && \
	$(POPPY) sim -nospecify --threads $(SIM_THREADS) --seed 1 --top memory_clock_tb tests/memory_clock_tb.sv $(1) \
		$(foreach model,$(SIM_CELL_MODELS) $(MACRO_MODELS),-v $(model)) \
		+clock_pins=11 > $(2) 2>&1

$(SLICE_SIM)/memory_clocks_final.log: $(SLICE_FINAL)/export_slice.v $(SIM_CELL_MODELS) $(STAMP_memory_clocks)
	@$(call memory_clocks,$<,$@.tmp) || { cat $@.tmp; exit 1; }
	@grep -q '^MEMORY CLOCKS PASS$$' $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E '^(PASS|FAIL) |^memory clocks:' $@

.PHONY: memory-clocks-shift memory-clocks-shift-bad memory-clocks-idle-bad
memory-clocks-shift: $(SLICE_SIM)/memory_clocks_final.log

# The check must fail on a copy of the final netlist in which the test enable
# of one register file's read gate is tied low.
memory-clocks-shift-bad: $(SLICE_FINAL)/export_slice.v $(SIM_CELL_MODELS)
	@mkdir -p $(MEMORY_CLOCK_BAD)
	@awk -v gate='u_queue.g_storage[2].u_regfile.u_read_gate.u_icg' -v pin=SE -v value=0 \
		-f tests/cases/memory_gate_pin_tied.awk $< > $(MEMORY_CLOCK_BAD)/test_enable_low.v
	@if $(call memory_clocks,$(MEMORY_CLOCK_BAD)/test_enable_low.v,$(MEMORY_CLOCK_BAD)/test_enable_low.log); then \
		echo "memory clock check passed a gate whose test enable is tied low"; exit 1; fi
	@grep -E '^FAIL |^memory clocks:' $(MEMORY_CLOCK_BAD)/test_enable_low.log
	@grep -q '^FAIL u_queue.g_storage\[2\].u_regfile.u_macro rclk: .*gate closed with scan_en high' \
		$(MEMORY_CLOCK_BAD)/test_enable_low.log
	@grep -q '^memory clocks: 10 passed, 1 failed, 11 clock pins of 7 macros' $(MEMORY_CLOCK_BAD)/test_enable_low.log
	@grep -q '^MEMORY CLOCKS FAIL$$' $(MEMORY_CLOCK_BAD)/test_enable_low.log
	@echo "memory clock check rejects a read gate with its test enable tied low as expected"

# Without the idle phase, a gate held open would pass the shift. The check
# must fail when the template SRAM's gate has its enable tied high.
memory-clocks-idle-bad: $(SLICE_FINAL)/export_slice.v $(SIM_CELL_MODELS)
	@mkdir -p $(MEMORY_CLOCK_BAD)
	@awk -v gate='u_templates.u_memory.u_clock_gate.u_icg' -v pin=ENA -v value=1 \
		-f tests/cases/memory_gate_pin_tied.awk $< > $(MEMORY_CLOCK_BAD)/enable_high.v
	@if $(call memory_clocks,$(MEMORY_CLOCK_BAD)/enable_high.v,$(MEMORY_CLOCK_BAD)/enable_high.log); then \
		echo "memory clock check passed a gate whose enable is tied high"; exit 1; fi
	@grep -E '^FAIL |^memory clocks:' $(MEMORY_CLOCK_BAD)/enable_high.log
	@grep -q '^FAIL u_templates.u_memory.u_memory clk: .*: gate open in idle$$' $(MEMORY_CLOCK_BAD)/enable_high.log
	@grep -q '^memory clocks: 10 passed, 1 failed, 11 clock pins of 7 macros' $(MEMORY_CLOCK_BAD)/enable_high.log
	@grep -q '^MEMORY CLOCKS FAIL$$' $(MEMORY_CLOCK_BAD)/enable_high.log
	@echo "memory clock check rejects the template SRAM's gate with its enable tied high as expected"

# Four-state reset check of the RTL with Poppy: no control output unknown
# after both resets. reset-x-bad shows the check failing on a corrupted output.
RESET_SIM := build/flow_exporter/sim
STAMP_reset_x := $(call stamp,reset-x,tests/reset_x_tb.sv $(RTL_FILES) $(MACRO_MODELS) tools/sim.mk)
reset_x = mkdir -p $(RESET_SIM) && \
	$(POPPY) sim --threads $(SIM_THREADS) --seed 1 --top reset_x_tb tests/reset_x_tb.sv $(RTL_FILES) \
		$(foreach model,$(SIM_CELL_MODELS) $(MACRO_MODELS),-v $(model)) $(1) > $(2) 2>&1

$(RESET_SIM)/reset_x.log: $(STAMP_reset_x) $(SIM_CELL_MODELS)
	@$(call reset_x,,$@.tmp) || { cat $@.tmp; exit 1; }
	@grep -q '^RESET CHECK PASS' $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^reset check' $@

.PHONY: reset-x reset-x-bad
reset-x: $(RESET_SIM)/reset_x.log

reset-x-bad: $(SIM_CELL_MODELS)
	@if $(call reset_x,+corrupt=rec0_ready,$(RESET_SIM)/reset_x_bad.log) \
		&& ! grep -q '^RESET CHECK FAIL' $(RESET_SIM)/reset_x_bad.log; then \
		echo "reset check passed a corrupted output"; exit 1; fi
	@grep -q '^RESET CHECK FAIL' $(RESET_SIM)/reset_x_bad.log
	@echo "reset check rejects an unknown rec0_ready as expected"

# RTL runs with Poppy, four-state: the testbench's runs, as listed in
# designs/flow_exporter.json, and the record latency harness
RTL_BENCH_SOURCES := model/flow_model_pkg.sv tb/flow_bench_pkg.sv
rtl_sim = $(POPPY) sim --threads $(SIM_THREADS) --seed 1 --top $(1) $(RTL_FILES) \
	$(foreach model,$(SIM_CELL_MODELS) $(MACRO_MODELS),-v $(model)) $(RTL_BENCH_SOURCES) $(2)

# $(call bench_sim,RUNS,FOLDER): one run for each line of RUNS. A run passes
# when Poppy exits 0 and the last line it prints is BENCH PASS.
bench_sim = passed=0; failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
		log=$(2)/$$name.log; \
		start=$$(date +%s.%N); \
		$(call rtl_sim,flow_exporter_tb,tb/flow_exporter_tb.sv) $$run +period_ns=1 > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%s %-20s %6.1f s  %s\n' $$verdict $$name $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(1); \
	echo "bench-sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

BENCH_SIM := build/flow_exporter/sim/bench
.PHONY: bench-sim bench-sim-bad
bench-sim: $(SIM_CELL_MODELS)
	@mkdir -p $(BENCH_SIM)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/flow_exporter.json"))["bench"]["plusargs"]))' \
		> $(BENCH_SIM)/runs.txt
	@$(call bench_sim,$(BENCH_SIM)/runs.txt,$(BENCH_SIM))

# The runner must fail a run that ends in BENCH FAIL.
bench-sim-bad: $(SIM_CELL_MODELS)
	@mkdir -p $(BENCH_SIM)/bad
	@echo "+test=no_such_run" > $(BENCH_SIM)/bad/runs.txt
	@if ($(call bench_sim,$(BENCH_SIM)/bad/runs.txt,$(BENCH_SIM)/bad)) > $(BENCH_SIM)/bad/summary.txt; then \
		cat $(BENCH_SIM)/bad/summary.txt; echo "bench runner passed a failing run"; exit 1; fi
	@grep -q '^bench-sim: 0 passed, 1 failed' $(BENCH_SIM)/bad/summary.txt
	@echo "bench runner fails +test=no_such_run as expected"

# Record latency from the top port to the collector's residue or buffer write
# register, measured by probes inside the slices. latency-bad shows the check
# failing when the probes see every storage two cycles late.
LATENCY_SIM := build/flow_exporter/sim/latency
LATENCY_SOURCES := tests/latency/latency_probe.sv tests/latency/latency_tb.sv
latency_run = mkdir -p $(LATENCY_SIM) && $(call rtl_sim,latency_tb,$(LATENCY_SOURCES)) $(1) > $(2) 2>&1

.PHONY: latency latency-bad
latency: $(SIM_CELL_MODELS)
	@$(call latency_run,,$(LATENCY_SIM)/latency.log) || { cat $(LATENCY_SIM)/latency.log; exit 1; }
	@grep -q '^LATENCY PASS' $(LATENCY_SIM)/latency.log || { cat $(LATENCY_SIM)/latency.log; exit 1; }
	@grep -E '^latency: [0-9]+ records|^FIGURE' $(LATENCY_SIM)/latency.log

latency-bad: $(SIM_CELL_MODELS)
	@if $(call latency_run,-f tests/cases/latency_late_store.f,$(LATENCY_SIM)/latency_bad.log) \
		&& ! grep -q '^LATENCY FAIL' $(LATENCY_SIM)/latency_bad.log; then \
		echo "latency check passed storage seen two cycles late"; exit 1; fi
	@grep -q 'over the bound of 10' $(LATENCY_SIM)/latency_bad.log
	@grep -q '^LATENCY FAIL' $(LATENCY_SIM)/latency_bad.log
	@echo "latency check rejects tests/cases/latency_late_store.f as expected"

# Invariants that the surviving mutants' arguments rest on, checked by probes
# inside every slice during all runs of the testbench. invariants-bad shows a
# check failing on a copy of the RTL whose merge keeps the whole rotated word
# after a slot completes its word, which the testbench itself passes.
INVARIANT_SIM := build/flow_exporter/sim/invariants
INVARIANT_SOURCES := tb/flow_exporter_tb.sv tests/invariants/invariant_checks.sv tests/invariants/invariant_tb.sv
INVARIANT_BAD_RTL := $(INVARIANT_SIM)/bad/rtl

# $(call invariant_runs,RTL,RUNS,FOLDER): the harness on the RTL files, once
# for each line of RUNS. A run passes when Poppy exits 0, the testbench
# passed, no check failed and the last line is INVARIANTS PASS.
invariant_runs = passed=0; failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
		log=$(3)/$$name.log; \
		$(POPPY) sim --threads $(SIM_THREADS) --seed 1 --top invariant_tb $(1) \
			$(foreach model,$(SIM_CELL_MODELS) $(MACRO_MODELS),-v $(model)) $(RTL_BENCH_SOURCES) $(INVARIANT_SOURCES) \
			$$run +period_ns=1 > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL\|INVARIANT FAIL' $$log \
				&& [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "INVARIANTS PASS" ]; then \
			verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%s %s\n' $$verdict $$name; \
	done < $(2); \
	grep -h '^invariant ' $(3)/*.log | awk '!($$2 in total) { order[++n] = $$2 } { total[$$2] += $$3 } \
		END { for (i = 1; i <= n; i++) printf "invariant %-26s %9d checks in all runs\n", order[i], total[order[i]] }'; \
	echo "invariants: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: invariants invariants-bad
invariants: $(SIM_CELL_MODELS)
	@rm -rf $(INVARIANT_SIM)/runs && mkdir -p $(INVARIANT_SIM)/runs
	@python3 -c 'import json; print("\n".join(json.load(open("designs/flow_exporter.json"))["bench"]["plusargs"]))' \
		> $(INVARIANT_SIM)/runs.txt
	@$(call invariant_runs,$(RTL_FILES),$(INVARIANT_SIM)/runs.txt,$(INVARIANT_SIM)/runs)

invariants-bad: $(SIM_CELL_MODELS)
	@rm -rf $(INVARIANT_SIM)/bad && mkdir -p $(INVARIANT_BAD_RTL)
	@cp $(RTL_FILES) $(INVARIANT_BAD_RTL)/
	@sed -f tests/cases/invariant_merge_whole_word.sed rtl/collector_merge.sv > $(INVARIANT_BAD_RTL)/collector_merge.sv
	@if cmp -s rtl/collector_merge.sv $(INVARIANT_BAD_RTL)/collector_merge.sv; then \
		echo "tests/cases/invariant_merge_whole_word.sed changed nothing"; exit 1; fi
	@echo "+test=contention" > $(INVARIANT_SIM)/bad/runs.txt
	@if ($(call invariant_runs,$(addprefix $(INVARIANT_BAD_RTL)/,$(notdir $(RTL_FILES))),$(INVARIANT_SIM)/bad/runs.txt,$(INVARIANT_SIM)/bad)) \
			> $(INVARIANT_SIM)/bad/summary.txt; then \
		cat $(INVARIANT_SIM)/bad/summary.txt; echo "invariant checks passed a merge that keeps the whole rotated word"; exit 1; fi
	@grep -q '^invariants: 0 passed, 1 failed' $(INVARIANT_SIM)/bad/summary.txt
	@grep -q '^BENCH PASS$$' '$(INVARIANT_SIM)/bad/test=contention.log'
	@grep -m 1 'INVARIANT FAIL merge_zero_beyond_end ' '$(INVARIANT_SIM)/bad/test=contention.log'
	@echo "invariant checks reject tests/cases/invariant_merge_whole_word.sed as expected, with the testbench passing"

# Core reset while exp_ready holds a cut message on the export bus, at both
# core periods. core-reset-alignment-bad shows the check failing on a copy of
# the RTL whose core reset also clears the export arbiter.
ALIGNMENT_SIM := build/flow_exporter/sim/core_reset_alignment
ALIGNMENT_BAD_RTL := $(ALIGNMENT_SIM)/bad/rtl
ALIGNMENT_PERIODS_NS := 0.909 1.0
# $(call alignment_run,RTL,LOG,PERIOD_NS)
alignment_run = $(POPPY) sim --threads $(SIM_THREADS) --seed 1 --top core_reset_alignment_tb $(1) \
		$(foreach model,$(SIM_CELL_MODELS) $(MACRO_MODELS),-v $(model)) $(RTL_BENCH_SOURCES) \
		tests/core_reset_alignment/core_reset_alignment_tb.sv +period_ns=$(3) > $(2) 2>&1

.PHONY: core-reset-alignment core-reset-alignment-bad
core-reset-alignment: $(SIM_CELL_MODELS)
	@mkdir -p $(ALIGNMENT_SIM)
	@for period in $(ALIGNMENT_PERIODS_NS); do \
		log=$(ALIGNMENT_SIM)/alignment_$$period.log; \
		$(call alignment_run,$(RTL_FILES),$$log,$$period) || { cat $$log; exit 1; }; \
		grep -q '^CORE RESET ALIGNMENT PASS$$' $$log || { cat $$log; exit 1; }; \
		echo "$$period ns: $$(grep '^core reset alignment:' $$log)"; done

core-reset-alignment-bad: $(SIM_CELL_MODELS)
	@rm -rf $(ALIGNMENT_SIM)/bad && mkdir -p $(ALIGNMENT_BAD_RTL)
	@cp $(RTL_FILES) $(ALIGNMENT_BAD_RTL)/
	@sed -f tests/cases/core_reset_clears_arbiter.sed rtl/flow_exporter.v > $(ALIGNMENT_BAD_RTL)/flow_exporter.v
	@if cmp -s rtl/flow_exporter.v $(ALIGNMENT_BAD_RTL)/flow_exporter.v; then \
		echo "tests/cases/core_reset_clears_arbiter.sed changed nothing"; exit 1; fi
	@if $(call alignment_run,$(addprefix $(ALIGNMENT_BAD_RTL)/,$(notdir $(RTL_FILES))),$(ALIGNMENT_SIM)/bad/alignment.log,0.909) \
			&& ! grep -q '^CORE RESET ALIGNMENT FAIL$$' $(ALIGNMENT_SIM)/bad/alignment.log; then \
		cat $(ALIGNMENT_SIM)/bad/alignment.log; echo "core reset alignment check passed an arbiter that the core reset clears"; exit 1; fi
	@grep -q '^CORE RESET ALIGNMENT FAIL$$' $(ALIGNMENT_SIM)/bad/alignment.log
	@grep -m 1 'did not leave before the reset ended' $(ALIGNMENT_SIM)/bad/alignment.log
	@echo "core reset alignment check rejects tests/cases/core_reset_clears_arbiter.sed as expected"

# The locked testbench's core_reset run on bad copies of the RTL, at the
# 1.1 GHz grade's core period. Each copy must end in BENCH FAIL on the check
# named: core_reset_clears_arbiter.sed, whose core reset also clears the
# export arbiter, and core_reset_loses_message.sed, whose core reset loses
# one message committed in an export queue before it.
CORE_RESET_BENCH := build/flow_exporter/sim/core_reset_bench
CORE_RESET_BENCH_PERIOD_NS := 0.909
# $(call core_reset_bench_bad,CASE,CHECK): CASE.sed edits rtl/flow_exporter.v
# in a copy of the RTL, and CHECK is a pattern of the failure that must be seen
core_reset_bench_bad = rm -rf $(CORE_RESET_BENCH)/$(1) && mkdir -p $(CORE_RESET_BENCH)/$(1)/rtl && \
	cp $(RTL_FILES) $(CORE_RESET_BENCH)/$(1)/rtl/ && \
	sed -f tests/cases/$(1).sed rtl/flow_exporter.v > $(CORE_RESET_BENCH)/$(1)/rtl/flow_exporter.v && \
	if cmp -s rtl/flow_exporter.v $(CORE_RESET_BENCH)/$(1)/rtl/flow_exporter.v; then \
		echo "tests/cases/$(1).sed changed nothing"; exit 1; fi && \
	log=$(CORE_RESET_BENCH)/$(1)/core_reset.log && \
	if $(POPPY) sim --threads $(SIM_THREADS) --seed 1 --top flow_exporter_tb \
			$(addprefix $(CORE_RESET_BENCH)/$(1)/rtl/,$(notdir $(RTL_FILES))) \
			$(foreach model,$(SIM_CELL_MODELS) $(MACRO_MODELS),-v $(model)) $(RTL_BENCH_SOURCES) tb/flow_exporter_tb.sv \
			+test=core_reset +period_ns=$(CORE_RESET_BENCH_PERIOD_NS) > $$log 2>&1 \
			&& [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "the core_reset run passed tests/cases/$(1).sed"; exit 1; fi && \
	grep -q '^BENCH FAIL' $$log && \
	{ grep -m 1 -E '$(2)' $$log || { tail -n 20 $$log; echo "tests/cases/$(1).sed failed, but not on: $(2)"; exit 1; }; } && \
	echo "the core_reset run rejects tests/cases/$(1).sed as expected"

.PHONY: core-reset-bench-bad
core-reset-bench-bad: $(SIM_CELL_MODELS)
	@$(call core_reset_bench_bad,core_reset_clears_arbiter,ERROR no word offered inside a message while exp_ready is high)
	@$(call core_reset_bench_bad,core_reset_loses_message,ERROR core_reset: the message of collector [0-9]\.0 queued before the core reset did not leave before it ended)

# The locked testbench's core_reset run at seeds 1 to 40 at both core
# periods, one log a run, so that make -j runs them side by side. Not in CI:
# 80 runs of about 15 s each. The summary fails on any run that does not end
# in BENCH PASS, and on a missing log.
CORE_RESET_SEEDS := $(shell seq 1 40)
CORE_RESET_SEED_PERIODS_NS := 0.909 1.0
CORE_RESET_SEED_SIM := build/flow_exporter/sim/core_reset_seeds
CORE_RESET_SEED_LOGS := $(foreach period,$(CORE_RESET_SEED_PERIODS_NS),$(foreach seed,$(CORE_RESET_SEEDS),\
	$(CORE_RESET_SEED_SIM)/period_$(period)_seed_$(seed).log))

$(CORE_RESET_SEED_SIM)/period_%.log: $(SIM_CELL_MODELS)
	@mkdir -p $(dir $@)
	@$(call rtl_sim,flow_exporter_tb,tb/flow_exporter_tb.sv) +test=core_reset \
		+period_ns=$(word 1,$(subst _seed_, ,$*)) +seed=$(word 2,$(subst _seed_, ,$*)) > $@.tmp 2>&1; \
		echo "simulator exit status $$?" >> $@.tmp; mv $@.tmp $@

.PHONY: core-reset-seeds
core-reset-seeds: $(CORE_RESET_SEED_LOGS)
	@python3 scripts/seed_summary.py --runs $(words $(CORE_RESET_SEED_LOGS)) $(CORE_RESET_SEED_LOGS) \
		| tee $(CORE_RESET_SEED_SIM)/summary.txt; exit $${PIPESTATUS[0]}
