# flow_exporter and export_slice, from RTL to the hand-off views
#
# build/ may be a link to a cache folder. Every stage depends on a content
# stamp (scripts/stamp.sh), so a fresh checkout over a kept build folder
# redoes only the stages whose inputs changed.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

LEVELS := export_slice flow_exporter
RTL_FILES := $(sort $(filter-out rtl/macros/%,$(wildcard rtl/*.v rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))

stamp = $(shell scripts/stamp.sh build/stamps/$(1).sha $(2) && echo build/stamps/$(1).sha)

# Content stamps
STAMP_celllist := $(call stamp,celllist,scripts/cell_list.tcl)
STAMP_synth_export_slice := $(call stamp,synth-export_slice,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/export_slice.*.sdc))
STAMP_synth_flow_exporter := $(call stamp,synth-flow_exporter,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/flow_exporter.*.sdc))

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk

.PHONY: all
all: synth

# Approved cell list
build/celllist/approved.txt build/celllist/dont_use.txt &: $(STAMP_celllist)
	tclsh scripts/cell_list.tcl build/celllist

.PHONY: celllist celllist-update celllist-bad
celllist: build/celllist/approved.txt
	cmp build/celllist/approved.txt constraints/approved_cells.txt

celllist-update: build/celllist/approved.txt
	cp build/celllist/approved.txt constraints/approved_cells.txt

# The report must reject a netlist with forbidden cells.
celllist-bad:
	mkdir -p build/celllist
	if tclsh scripts/cell_report.tcl -out build/celllist/bad_cells.txt tests/cases/bad_cells.v > /dev/null; then \
		echo "cell report passed a bad netlist"; exit 1; fi
	grep -q '^FAIL 2 unapproved instances' build/celllist/bad_cells.txt
	grep -q '^FAIL SLVT share' build/celllist/bad_cells.txt
	grep -q '^FAIL line 19: unparsed statement' build/celllist/bad_cells.txt
	echo "cell report rejects tests/cases/bad_cells.v as expected"

# Cell-list report of each synthesized netlist
define cell_report_rules
.PHONY: cells-$(1)
cells-$(1): build/$(1)/synth/$(1).v
	tclsh scripts/cell_report.tcl -out build/$(1)/synth/cells.txt $$<
endef
$(foreach level,$(LEVELS),$(eval $(call cell_report_rules,$(level))))
