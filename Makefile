TOP := luquillo_fbc
BUILD := build/$(TOP)
RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth.v
FUNC_SDC := constraints/luquillo_fbc_func.sdc
SHIFT_SDC := constraints/luquillo_fbc_shift.sdc
SIGNOFF := signoff/luquillo_fbc.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: all synth floorplan place check-floorplan early equivalence test ci FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# Each stage depends on a stamp that holds the checksums of its inputs. The
# stamp is rewritten only when a sum changes, so a stage reruns when the
# content of an input changes and not when a file is merely touched.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: design.json $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan.sum: $(NETLIST) flow/floorplan.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(STAMPS)/scan_swap.sum: $(RESULTS)/2_1_floorplan.odb flow/scan_swap.tcl flow/settings.tcl FORCE
	$(stamp)
$(STAMPS)/pdn.sum: $(RESULTS)/2_2_scan.odb flow/pdn.tcl flow/settings.tcl FORCE
	$(stamp)
$(STAMPS)/place.sum: $(RESULTS)/2_3_pdn.odb flow/place.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(STAMPS)/scan_stitch.sum: $(RESULTS)/3_1_place.odb flow/scan_stitch.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(STAMPS)/detail_place.sum: $(RESULTS)/3_2_stitch.odb flow/detail_place.tcl flow/settings.tcl FORCE
	$(stamp)
$(STAMPS)/report_place.sum: $(RESULTS)/3_3_place.odb flow/report_place.tcl flow/layout_image.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$(BUILD))

synth: $(NETLIST)

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout_stage,flow/floorplan.tcl,floorplan)

$(RESULTS)/2_2_scan.odb: $(STAMPS)/scan_swap.sum
	$(call layout_stage,flow/scan_swap.tcl,scan_swap)

$(RESULTS)/2_3_pdn.odb: $(STAMPS)/pdn.sum
	$(call layout_stage,flow/pdn.tcl,pdn)

floorplan: $(RESULTS)/2_3_pdn.odb

# PLACEMENT AND SCAN CHAINS
$(RESULTS)/3_1_place.odb: $(STAMPS)/place.sum
	$(call layout_stage,flow/place.tcl,place)

$(RESULTS)/3_2_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call layout_stage,flow/scan_stitch.tcl,scan_stitch)

$(RESULTS)/3_3_place.odb $(RESULTS)/3_3_place.def $(RESULTS)/3_3_place.v &: $(STAMPS)/detail_place.sum
	$(call layout_stage,flow/detail_place.tcl,detail_place)

$(REPORTS)/place_summary.rpt: $(STAMPS)/report_place.sum
	$(call layout_stage,flow/report_place.tcl,report_place)
	$(call layout_image)
	cp $(REPORTS)/layout_placed.png doc/layout_placed.png

place: $(REPORTS)/place_summary.rpt

# CHECKS
check-floorplan: $(RESULTS)/3_3_place.odb
	$(call layout_stage,flow/check_floorplan.tcl,check_floorplan)
	cat $(REPORTS)/check_floorplan.rpt

early: $(RESULTS)/3_3_place.def
	signoff run $(SIGNOFF) --early $(RESULTS)/3_3_place.def

equivalence: $(RESULTS)/3_3_place.v
	$(call equivalence,$(RESULTS)/3_3_place.v)

test:
	for script in tests/unit/*/run.sh; do bash $$script || exit 1; done
	python3 model/test_model.py
	bash tb/run.sh

ci:
	signoff run $(SIGNOFF) --only lock,design,bench
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) equivalence
