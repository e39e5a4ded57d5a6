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

.PHONY: scan-shift-export_slice scan-shift-flow_exporter
scan-shift-export_slice: $(SLICE_SIM)/scan_shift.log
scan-shift-flow_exporter: $(TOP_SIM)/scan_shift.log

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
