TOP := luquillo_fbc
BUILD := build/$(TOP)
RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth.v
FUNC_SDC := constraints/luquillo_fbc_func.sdc
SHIFT_SDC := constraints/luquillo_fbc_shift.sdc
SIGNOFF := signoff/luquillo_fbc.toml
SIGNOFF_ARGS :=
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: power-sources all synth floorplan place cts route gds check-floorplan check-layout scan-shift early equivalence test ci signoff FORCE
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
$(STAMPS)/cts.sum: $(RESULTS)/3_3_place.odb flow/cts.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(STAMPS)/global_route.sum: $(RESULTS)/4_1_cts.odb flow/global_route.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb flow/route.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(STAMPS)/eco.sum: $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef flow/eco.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(STAMPS)/gds.sum: $(RESULTS)/6_final.def flow/gds.py FORCE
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

# CLOCK TREE
$(RESULTS)/4_1_cts.odb: $(STAMPS)/cts.sum
	$(call layout_stage,flow/cts.tcl,cts)

cts: $(RESULTS)/4_1_cts.odb

# ROUTING AND ECO
# The ECO stage changes the routed database only where timing or the router's
# check still fails, and writes the final views either way.
$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sum
	$(call layout_stage,flow/global_route.tcl,global_route)

$(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef &: $(STAMPS)/route.sum
	$(call layout_stage,flow/route.tcl,route)

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef &: $(STAMPS)/eco.sum
	$(call layout_stage,flow/eco.tcl,eco)

route: $(RESULTS)/6_final.def

# GDS
$(RESULTS)/6_final.gds: $(STAMPS)/gds.sum
	RESULTS=$(RESULTS) $(PYTHON_EXE) flow/gds.py > $(REPORTS)/gds.log 2>&1 || { tail -20 $(REPORTS)/gds.log; exit 1; }

$(REPORTS)/layout_routed.png: $(RESULTS)/6_final.def flow/routed_image.tcl
	$(call layout_image,flow/routed_image.tcl,routed_image)
	cp $(REPORTS)/layout_routed.png doc/layout_routed.png

gds: $(RESULTS)/6_final.gds $(REPORTS)/layout_routed.png

# CHECKS
check-floorplan: $(RESULTS)/3_3_place.odb
	$(call layout_stage,flow/check_floorplan.tcl,check_floorplan)
	cat $(REPORTS)/check_floorplan.rpt

# The final layout against the targets that the sign-off command does not
# measure: insertion delay and port-register skew, outline, utilization and
# pin sides, and nothing on TopMetal2.
check-layout: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds
	status=0; \
	$(call check_stage,signoff/check_clock_tree.tcl,check_clock_tree) || status=1; \
	$(call check_stage,signoff/check_outline.tcl,check_outline) || status=1; \
	RESULTS=$(RESULTS) $(PYTHON_EXE) signoff/check_topmetal2.py > $(REPORTS)/check_topmetal2.log 2>&1 || status=1; \
	grep -h -E 'MISS|insertion|port registers|utilization|aspect|pins by side|TopMetal2|misses' \
	    $(REPORTS)/check_clock_tree.log $(REPORTS)/check_outline.log $(REPORTS)/check_topmetal2.log | head -40; \
	exit $$status

# A random stream is shifted through every scan chain of the routed netlist
# and must come out delayed by exactly the stitched length of the chain.
scan-shift: $(RESULTS)/6_final.v
	bash tests/scan/run.sh $(RESULTS)/6_final.v $(REPORTS)/scan_stitch.log

# The IR-drop sources of the sign-off follow the outline and the TopMetal1
# straps.
power-sources:
	python3 signoff/power_sources.py > signoff/luquillo_fbc.power.toml

early: $(RESULTS)/3_3_place.def
	signoff run $(SIGNOFF) --early $(RESULTS)/3_3_place.def

equivalence: $(RESULTS)/3_3_place.v
	$(call equivalence,$(RESULTS)/3_3_place.v)

test:
	for script in tests/unit/*/run.sh; do bash $$script || exit 1; done
	python3 model/test_model.py
	bash tb/run.sh

# SIGN-OFF
# Everything from synthesis to the GDS is rebuilt as needed, then the sign-off
# command and the layout checks run, the clock check on the sign-off's own
# slow-corner parasitics. Both run to the end, and the target fails if either
# does. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: $(RESULTS)/6_final.gds $(REPORTS)/layout_routed.png
	status=0; \
	signoff run $(SIGNOFF) -D build=$(BUILD) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -40 $(BUILD)/signoff.log; \
	cp build/signoff/$(TOP)/report.json $(BUILD)/signoff_report.json || status=1; \
	CHECK_SPEF=build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef $(MAKE) check-layout BUILD=$(BUILD) || status=1; \
	$(MAKE) scan-shift BUILD=$(BUILD) || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	exit $$status

ci:
	$(MAKE) test
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) equivalence
