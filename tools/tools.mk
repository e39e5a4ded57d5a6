# Synthesis with gatesyn, included by the top Makefile

GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_LEVELS := export_slice flow_exporter
SYNTH_DONT_USE ?= build/celllist/dont_use.txt
SYNTH_RTL_DIR ?= rtl
SYNTH_LEAK_PRICE ?=

# The constraints source the sign-off's SDC helper from this folder.
SYNTH_SDC_DIR ?= /opt/signoff

# Each level's netlist is rebuilt when its stamp changes, that is when the
# content of its sources, constraints or this script changes (see the Makefile).

# Per level: sources (one module a file, the rest found in SYNTH_RTL_DIR),
# constraints, black boxes, top parameters (NAME=VALUE) and extra Liberty views
SYNTH_SOURCES_export_slice ?= $(SYNTH_RTL_DIR)/export_slice.v
SYNTH_SDC_export_slice ?= constraints/export_slice_1100.func.sdc
SYNTH_BLACKBOX_export_slice ?=
SYNTH_PARAMETERS_export_slice ?=
SYNTH_LIBS_export_slice ?=

# The slice stays a black box until its timing view replaces it: then set
# SYNTH_BLACKBOX_flow_exporter empty and SYNTH_LIBS_flow_exporter to the view.
SYNTH_SOURCES_flow_exporter ?= $(SYNTH_RTL_DIR)/flow_exporter.v
# The top keeps the 1.0 GHz constraints in synthesis: its logic meets 909 ps
# by the estimate either way (9 ps to spare at 909 ps, 16 ps at 1.0 ns, 16
# cells apart), and the layout is repaired at 909 ps. Built from the 909 ps
# netlist, the top came out with 790 more placed cells, over release 1.3's
# count plus 5%, nearly all of them hold buffers on the record inputs.
SYNTH_SDC_flow_exporter ?= constraints/flow_exporter.func.sdc
SYNTH_BLACKBOX_flow_exporter ?= export_slice
SYNTH_PARAMETERS_flow_exporter ?=
SYNTH_LIBS_flow_exporter ?=

define synth_rules
build/$(1)/synth/$(1).v: $$(STAMP_synth_$(1)) build/celllist/dont_use.txt
	mkdir -p build/$(1)/synth
	$$(GATESYN) tools/synth.tcl -top $(1) \
		$$(foreach source,$$(SYNTH_SOURCES_$(1)),-source $$(source)) -libdir $$(SYNTH_RTL_DIR) \
		-sdc $$(SYNTH_SDC_$(1)) -sdc_dir $$(SYNTH_SDC_DIR) -dont_use $$(SYNTH_DONT_USE) \
		$$(foreach module,$$(SYNTH_BLACKBOX_$(1)),-blackbox $$(module)) \
		$$(foreach parameter,$$(SYNTH_PARAMETERS_$(1)),-parameter $$(parameter)) \
		$$(foreach lib,$$(SYNTH_LIBS_$(1)),-lib $$(lib)) \
		$$(if $$(SYNTH_LEAK_PRICE),-leak_price $$(SYNTH_LEAK_PRICE)) \
		-threads $$(SYNTH_THREADS) -stages build/$(1)/synth/stages \
		-out build/$(1)/synth/$(1).v > build/$(1)/synth/synth.log 2>&1 \
		|| { tail -20 build/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|synth.tcl:' build/$(1)/synth/synth.log

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth
synth: $(foreach level,$(SYNTH_LEVELS),synth-$(level))
