TOP := luquillo_fbc

# REVISIONS
# The base revision builds from the tree as it stands. The final revision
# builds from a copy with eco/final_revision.patch applied, in the base's
# outline with every pin taken from the base's routed layout. final_eco1 is
# the final revision's first late change: its RTL adds eco/final_eco1.patch,
# and its layout is the final's routed layout changed in metal only. grade144
# is the speed grade at 161.28 MHz: final_eco1's function with
# eco/grade144.patch on top, laid out again in the base's outline and pins.
REVISION := base
export REVISION

# source_copy OUT PATCHES: ok once a revision's source copy is written. A
# make that only reads the copy beside other makes of the same revision,
# such as CI's sign-off checks, keeps it as it is (KEEP_SOURCE=1), because
# writing it again deletes what a running bench has built inside it.
define source_copy
$(if $(KEEP_SOURCE),$(if $(wildcard $(1).json),ok,$(error no source copy $(1) to keep)),$(shell mkdir -p $(dir $(1)) && bash eco/make_source.sh $(1) $(2) >&2 && echo ok))
endef

ifeq ($(REVISION),final)
SOURCE := build/final/src
DESIGN := $(SOURCE).json
BUILD := build/$(TOP)_final
BASE_BUILD := build/$(TOP)
export BASE_DEF := $(BASE_BUILD)/6_final.def
IMAGE_SUFFIX := _final
SOURCE_STATUS := $(call source_copy,$(SOURCE),eco/final_revision.patch)
ifneq ($(SOURCE_STATUS),ok)
$(error the final revision's patch does not apply)
endif
else ifeq ($(REVISION),final_eco1)
SOURCE := build/final_eco1/src
DESIGN := $(SOURCE).json
BUILD := build/$(TOP)_final_eco1
BASE_BUILD := build/$(TOP)
FINAL_BUILD := build/$(TOP)_final
BASE_DEF :=
IMAGE_SUFFIX := _final_eco1
SOURCE_STATUS := $(call source_copy,$(SOURCE),eco/final_revision.patch eco/final_eco1.patch)
ifneq ($(SOURCE_STATUS),ok)
$(error the patches of final_eco1 do not apply)
endif
else ifeq ($(REVISION),grade144)
SOURCE := build/grade144/src
DESIGN := $(SOURCE).json
BUILD := build/$(TOP)_grade144
BASE_BUILD := build/$(TOP)
FINAL_BUILD := build/$(TOP)_final
export BASE_DEF := $(BASE_BUILD)/6_final.def
IMAGE_SUFFIX := _grade144
SOURCE_STATUS := $(call source_copy,$(SOURCE),eco/final_revision.patch eco/final_eco1.patch eco/grade144.patch)
ifneq ($(SOURCE_STATUS),ok)
$(error the patches of grade144 do not apply)
endif
UNIT_REFERENCE := final_eco1
UNIT_REFERENCE_PATCHES := eco/final_revision.patch eco/final_eco1.patch
BENCH_UNITS := fbc_ctrl fbc_distributor
else ifeq ($(REVISION),base)
SOURCE := .
DESIGN := design.json
BUILD := build/$(TOP)
BASE_DEF :=
IMAGE_SUFFIX :=
else
$(error REVISION is base, final, final_eco1 or grade144)
endif
RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
HANDOFF := $(BUILD)/handoff
HANDOFF_BASE := build/$(TOP)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth.v
ifeq ($(REVISION),grade144)
FUNC_SDC := constraints/luquillo_fbc_144_func.sdc
SYNTH_SDC := constraints/luquillo_fbc_144_synth.sdc
SIGNOFF := signoff/luquillo_fbc_144.toml
else
FUNC_SDC := constraints/luquillo_fbc_func.sdc
SYNTH_SDC := constraints/luquillo_fbc_synth.sdc
SIGNOFF := signoff/luquillo_fbc.toml
endif
SHIFT_SDC := constraints/luquillo_fbc_shift.sdc
SIGNOFF_ARGS :=
SIGNOFF_VARS = -D revision=$(REVISION) -D build=$(BUILD) -D design=$(DESIGN)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

include tools/tools.mk

.PHONY: ci-revision ci-change power-sources all synth floorplan place cts route gds check-floorplan check-layout scan-shift early equivalence test ci signoff FORCE
.DELETE_ON_ERROR:

all: place

# The final revision's and the grade's floorplans need the base's routed
# layout, which is made first where it is missing.
ifneq ($(filter final grade144,$(REVISION)),)
$(BASE_DEF):
	$(MAKE) REVISION=base route
endif

# The other revisions' hand-off checks read the base's hand-off set, which
# sign-off builds first where it is missing or older than the base's routed
# layout. The checks themselves build nothing.
ifneq ($(REVISION),base)
BASE_HANDOFF := $(addprefix $(HANDOFF_BASE)/$(TOP),.v .lef _pins.csv \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _func_$(corner).sdc))
$(BASE_HANDOFF) &: $(BASE_BUILD)/6_final.odb
	$(MAKE) REVISION=base BUILD=$(BASE_BUILD) handoff

$(BASE_BUILD)/6_final.odb:
	$(MAKE) REVISION=base route

signoff: $(BASE_HANDOFF)
endif

# A late change's abstract and pins, and the grade's, are held to those of
# the final revision, whose hand-off set sign-off brings up to date first.
ifneq ($(filter final_eco1 grade144,$(REVISION)),)
HANDOFF_MATCH := $(FINAL_BUILD)/handoff
FINAL_HANDOFF := $(addprefix $(HANDOFF_MATCH)/$(TOP),.lef _pins.csv)
$(FINAL_HANDOFF) &: $(FINAL_BUILD)/6_final.odb
	$(MAKE) REVISION=final handoff

ifeq ($(REVISION),grade144)
$(FINAL_BUILD)/6_final.odb:
	$(MAKE) REVISION=final route
endif

signoff: $(FINAL_HANDOFF)
else
HANDOFF_MATCH := $(HANDOFF_BASE)
endif

# CONTENT STAMPS
# Each stage depends on a stamp that holds the checksums of its inputs. The
# stamp is rewritten only when a sum changes, so a stage reruns when the
# content of an input changes and not when a file is merely touched.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: $(DESIGN) $(RTL) $(FUNC_SDC) $(SYNTH_SDC) tools/synth.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan.sum: $(NETLIST) flow/floorplan.tcl flow/settings.tcl $(FUNC_SDC) $(BASE_DEF) FORCE
	$(stamp)
$(STAMPS)/scan_swap.sum: $(RESULTS)/2_1_floorplan.odb flow/scan_swap.tcl flow/settings.tcl FORCE
	$(stamp)
$(STAMPS)/pdn.sum: $(RESULTS)/2_2_scan.odb flow/pdn.tcl flow/settings.tcl FORCE
	$(stamp)
$(STAMPS)/place.sum: $(RESULTS)/2_3_pdn.odb flow/place.tcl flow/spares.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(STAMPS)/scan_stitch.sum: $(RESULTS)/3_1_place.odb flow/scan_stitch.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(STAMPS)/detail_place.sum: $(RESULTS)/3_2_stitch.odb flow/detail_place.tcl flow/settings.tcl flow/adopt_cells.tcl FORCE
	$(stamp)
$(STAMPS)/report_place.sum: $(RESULTS)/3_3_place.odb flow/report_place.tcl flow/layout_image.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(STAMPS)/cts.sum: $(RESULTS)/3_3_place.odb flow/cts.tcl flow/settings.tcl flow/adopt_cells.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(STAMPS)/global_route.sum: $(RESULTS)/4_1_cts.odb flow/global_route.tcl flow/settings.tcl flow/adopt_cells.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb flow/route.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(STAMPS)/eco.sum: $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef flow/eco.tcl flow/settings.tcl flow/adopt_cells.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)
$(STAMPS)/gds.sum: $(RESULTS)/6_final.def flow/gds.py FORCE
	$(stamp)
$(STAMPS)/handoff_views.sum: $(RESULTS)/6_final.odb flow/handoff_views.tcl flow/handoff_abstract.py flow/settings.tcl FORCE
	$(stamp)
$(STAMPS)/handoff_%.sum: $(RESULTS)/6_final.odb $(HANDOFF)/$(TOP)_%.spef flow/handoff_corner.tcl flow/handoff_constraints.tcl \
    flow/handoff_liberty.tcl flow/settings.tcl $(TIMING_HOOK) $(FUNC_SDC) $(SHIFT_SDC) FORCE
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

ifneq ($(REVISION),final_eco1)
$(RESULTS)/3_3_place.odb $(RESULTS)/3_3_place.def $(RESULTS)/3_3_place.v &: $(STAMPS)/detail_place.sum
	$(call layout_stage,flow/detail_place.tcl,detail_place)
endif

$(REPORTS)/place_summary.rpt: $(STAMPS)/report_place.sum
	$(call layout_stage,flow/report_place.tcl,report_place)
	$(call layout_image)
	cp $(REPORTS)/layout_placed.png doc/layout_placed$(IMAGE_SUFFIX).png

ifneq ($(REVISION),final_eco1)
place: $(REPORTS)/place_summary.rpt
endif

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

ifneq ($(REVISION),final_eco1)
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef &: $(STAMPS)/eco.sum
	$(call layout_stage,flow/eco.tcl,eco)
endif

route: $(RESULTS)/6_final.def

# LATE CHANGE
# final_eco1 starts from the final revision's routed layout, which is made
# first where it is missing, and copied into a folder of its own: the
# routed database and DEF as the change's start and the frozen check's, and
# the placed database and stitch log that the floorplan and scan checks
# read. The change's added logic is synthesized in the kinds of cell that
# the register bank's spare clusters hold, and the ECO stage maps it onto
# spares and routes the nets that it touches.
ifeq ($(REVISION),final_eco1)
FINAL_COPIES := 6_final.odb 6_final.def 3_3_place.odb 3_3_place.def 3_3_place.v reports/scan_stitch.log
$(addprefix $(FINAL_BUILD)/,$(FINAL_COPIES)) &: FORCE
	$(MAKE) REVISION=final route

define copy_final
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
endef
$(BUILD)/start/%: $(FINAL_BUILD)/%
	$(copy_final)
$(RESULTS)/3_3_place.%: $(FINAL_BUILD)/3_3_place.%
	$(copy_final)
$(REPORTS)/scan_stitch.log: $(FINAL_BUILD)/reports/scan_stitch.log
	$(copy_final)

SPARE_LOGIC_CELLS := $(shell echo 'source flow/settings.tcl; puts [lsort -unique [lmap {kind master count} $$spare_bank_cluster {set master}]]' | tclsh)
CHANGE := $(BUILD)/change
$(CHANGE)/delta.tcl: eco/final_eco1_delta.sv flow/delta_netlist.py flow/settings.tcl
	$(call synthesize_delta,eco/final_eco1_delta.sv,final_eco1_delta,$(CHANGE)/delta.v)
	python3 flow/delta_netlist.py $(CHANGE)/delta.v $@

$(STAMPS)/change.sum: $(BUILD)/start/6_final.odb $(BUILD)/start/6_final.def $(CHANGE)/delta.tcl eco/final_eco1.tcl \
    flow/change.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)

export CHANGE_START := $(BUILD)/start
export CHANGE_DELTA := $(CHANGE)/delta.tcl
export CHANGE_BINDING := eco/final_eco1.tcl
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef &: $(STAMPS)/change.sum \
    $(RESULTS)/3_3_place.odb $(RESULTS)/3_3_place.def $(RESULTS)/3_3_place.v $(REPORTS)/scan_stitch.log
	$(call layout_stage,flow/change.tcl,change)

place: $(RESULTS)/3_3_place.odb
signoff: $(NETLIST)
endif

# TRIAL CHANGE ON A CODEC SPARE
# final_eco1 takes bank spares alone. This trial, never released, takes a
# codec spare flop on a routed layout that placed its own spares (the final
# revision or the grade), in a folder of its own: the stage must open that
# flop's spare clock gate and join its reset, and the new register's setup
# and hold must hold in both modes. The stage and the check find the flop,
# its gate and its tie-high by query, since a layout's cluster count
# follows its cell area. Sign-off of these revisions runs the trial.
TRIAL_REVISIONS := final grade144
TRIAL := $(BUILD)/trial_codec_spare
TRIAL_CELLS = $(shell echo 'source flow/settings.tcl; puts [lsort -unique [lmap {kind master count} $$spare_cluster {set master}]]' | tclsh)
.PHONY: trial-codec-spare
ifneq ($(filter $(TRIAL_REVISIONS),$(REVISION)),)
trial-codec-spare: SPARE_LOGIC_CELLS = $(TRIAL_CELLS)
trial-codec-spare: $(RESULTS)/6_final.odb
	rm -rf $(TRIAL)
	$(call synthesize_delta,tests/eco/codec_spare_delta.sv,codec_spare_delta,$(TRIAL)/delta.v)
	python3 flow/delta_netlist.py $(TRIAL)/delta.v $(TRIAL)/delta.tcl
	$(MAKE) --no-print-directory trial-codec-spare-stage RESULTS=$(TRIAL) REPORTS=$(TRIAL)/reports \
	    CHANGE_START=$(RESULTS) CHANGE_DELTA=$(TRIAL)/delta.tcl CHANGE_BINDING=tests/eco/codec_spare.tcl
	python3 tests/eco/check_codec_spare.py $(TRIAL)
else
trial-codec-spare:
	@echo "MISS the trial runs on REVISION=final or grade144, not $(REVISION)"; exit 1
endif

.PHONY: trial-codec-spare-stage
trial-codec-spare-stage:
	$(call layout_stage,flow/change.tcl,change)

# GDS
$(RESULTS)/6_final.gds: $(STAMPS)/gds.sum
	RESULTS=$(RESULTS) $(PYTHON_EXE) flow/gds.py > $(REPORTS)/gds.log 2>&1 || { tail -20 $(REPORTS)/gds.log; exit 1; }

# A late change's picture shows the nets that it routed again and the spares
# that it took over its start, which it compares with the changed DEF.
ifeq ($(REVISION),final_eco1)
ROUTED_IMAGE := flow/change_image.tcl
ROUTED_IMAGE_INPUTS := $(BUILD)/start/6_final.def
else
ROUTED_IMAGE := flow/routed_image.tcl
ROUTED_IMAGE_INPUTS :=
endif
$(REPORTS)/layout_routed.png: $(RESULTS)/6_final.def $(ROUTED_IMAGE) $(ROUTED_IMAGE_INPUTS)
	$(call layout_image,$(ROUTED_IMAGE),routed_image)
	cp $(REPORTS)/layout_routed.png doc/layout_routed$(IMAGE_SUFFIX).png

gds: $(RESULTS)/6_final.gds $(REPORTS)/layout_routed.png

# HAND-OFF VIEWS
# The views that the chip takes for a revision, from its routed layout. Each
# corner's constraints and timing model are written in sessions of their own,
# because with several corners loaded the fast model gets the slow delays.
.PHONY: handoff check-handoff check-handoff-abstract check-handoff-match check-handoff-timing check-handoff-clock

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_pins.csv $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) &: \
    $(STAMPS)/handoff_views.sum
	$(call layout_stage,flow/handoff_views.tcl,handoff_views)
	$(PYTHON_EXE) flow/handoff_abstract.py $(REPORTS)/handoff_abstract.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(HANDOFF)/$(TOP).lef

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(STAMPS)/handoff_$(corner).sum)
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_func_%.sdc $(HANDOFF)/$(TOP)_shift_%.sdc: $(STAMPS)/handoff_%.sum
	$(call handoff_stage,flow/handoff_constraints.tcl,handoff_func_$*,$*,func)
	$(call handoff_stage,flow/handoff_constraints.tcl,handoff_shift_$*,$*,shift)
	$(call handoff_stage,flow/handoff_liberty.tcl,handoff_liberty_$*,$*)

$(HANDOFF)/$(TOP).gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/$(TOP).v: $(RESULTS)/6_final.v
	mkdir -p $(@D) && cp $< $@

handoff: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_pins.csv \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
	ls -l $(HANDOFF)

# CHECKS
check-floorplan: $(RESULTS)/3_3_place.odb
	mkdir -p $(REPORTS)
	status=0; \
	$(call check_stage,flow/check_floorplan.tcl,check_floorplan) || status=1; \
	cat $(REPORTS)/check_floorplan.rpt || status=1; \
	exit $$status

# The final layout against the targets that the sign-off command does not
# measure: insertion delay and port-register skew, outline, utilization and
# pin sides, the scan enable and test mode trees within the shift cycle,
# nothing on TopMetal2, and the register bank's end of the crossings cleared
# within an hclk cycle through its clear pins.
check-layout: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds
	status=0; \
	$(call check_stage,signoff/check_clock_tree.tcl,check_clock_tree) || status=1; \
	$(call check_stage,signoff/check_outline.tcl,check_outline) || status=1; \
	$(call check_stage,signoff/check_test_trees.tcl,check_test_trees) || status=1; \
	$(call timer_check,signoff/check_link_resets.tcl,check_link_resets) || status=1; \
	RESULTS=$(RESULTS) $(PYTHON_EXE) signoff/check_topmetal2.py > $(REPORTS)/check_topmetal2.log 2>&1 || status=1; \
	grep -h -E 'MISS|insertion|port registers|utilization|aspect|pins by side|TopMetal2|tree delay|link reset|misses' \
	    $(REPORTS)/check_clock_tree.log $(REPORTS)/check_outline.log $(REPORTS)/check_test_trees.log \
	    $(REPORTS)/check_link_resets.log $(REPORTS)/check_topmetal2.log | head -40; \
	exit $$status

# The slew at every pin of both clock trees against the clock path limit of
# the constraints, each corner and mode in a session of its own, on the
# sign-off's parasitics of that corner. SPEF names one file that stands for
# every corner's parasitics.
CLOCK_SLEW_CORNERS := $(HANDOFF_CORNERS)
CLOCK_SLEW_MODES := func shift
SPEF_DIR := build/signoff/$(TOP)-$(REVISION)/parasitics
SPEF :=
.PHONY: check-clock-slew
check-clock-slew:
	mkdir -p $(REPORTS)
	status=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	    for mode in $(CLOCK_SLEW_MODES); do \
	        log=check_clock_slew_$${mode}_$$corner; \
	        CORNER=$$corner MODE=$$mode SPEF_DIR=$(SPEF_DIR) SPEF=$(SPEF) \
	            $(call check_stage,signoff/check_clock_slew.tcl,$$log) || status=1; \
	        grep -h '^clock slew' $(REPORTS)/$$log.log \
	            || { echo "MISS clock slew $$mode $$corner did not run, see $(REPORTS)/$$log.log"; status=1; }; \
	        grep -h '^MISS' $(REPORTS)/$$log.log | sort -k4 -g -r | head -20; \
	    done; \
	done; \
	exit $$status

# The hand-off set against the routed layout: the abstract's outline and
# pins against the DEF, the outline and pins against the base revision's,
# and the timing model of each corner against flat timing of the routed
# netlist at that corner. They read what is built and build nothing.
check-handoff-abstract:
	python3 signoff/check_handoff_abstract.py $(HANDOFF)/$(TOP).lef $(RESULTS)/6_final.def

check-handoff-match:
	python3 signoff/check_handoff_match.py $(HANDOFF_MATCH) $(HANDOFF)

check-handoff-timing:
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_check,signoff/check_handoff_timing.tcl,check_handoff_timing_$$corner,$$corner) \
	        || { echo "MISS $$corner flat timing failed, see $(REPORTS)/check_handoff_timing_$$corner.log"; status=1; continue; }; \
	    grep -h -E '^(insertion|not in the model)' $(REPORTS)/check_handoff_timing_$$corner.log; \
	    python3 signoff/check_handoff_liberty.py $(HANDOFF)/$(TOP)_$$corner.lib $(REPORTS)/check_handoff_$$corner.csv \
	        $(HANDOFF)/$(TOP)_func_$$corner.sdc $$corner || status=1; \
	done; \
	exit $$status

# The chip's frame-memory controller matches its clock to the mean codec_clk
# arrival of the block, whichever revision it takes. The final revision's
# mean is held to the base's at the slow corner and reported at the others,
# each hand-off set and corner in a session of its own.
check-handoff-clock:
	mkdir -p $(REPORTS)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_clock,$(patsubst %/handoff,%,$(HANDOFF_BASE)),check_handoff_clock_base_$$corner,$$corner) || status=1; \
	    $(call handoff_clock,$(RESULTS),check_handoff_clock_$$corner,$$corner) || status=1; \
	done; \
	python3 signoff/compare_handoff_clock.py $(REPORTS) $(REVISION) $(HANDOFF_CORNERS) || status=1; \
	exit $$status

check-handoff:
	status=0; \
	$(MAKE) --no-print-directory check-handoff-abstract || status=1; \
	$(MAKE) --no-print-directory check-handoff-match || status=1; \
	$(MAKE) --no-print-directory check-handoff-timing || status=1; \
	if [ $(REVISION) != base ]; then \
	    $(MAKE) --no-print-directory check-handoff-clock || status=1; \
	else \
	    echo "clock match not run: the base is the reference that the final revision is held to"; \
	fi; \
	exit $$status

# RELEASED LAYOUTS
# The routed DEF of each released revision, by the first eight digits of its
# SHA-256, as release 1.4 built them. A change of the flow, the tools'
# scripts or the constraints must leave all four as they are, so this
# target builds them in one checkout and compares.
RELEASED_LAYOUTS := luquillo_fbc:f4804e62 luquillo_fbc_final:91844015 luquillo_fbc_final_eco1:239c5422 \
    luquillo_fbc_grade144:0d2ea560
.PHONY: check-released
check-released:
	$(MAKE) REVISION=final_eco1 route
	$(MAKE) REVISION=grade144 route
	status=0; \
	for entry in $(RELEASED_LAYOUTS); do \
	    folder=$${entry%%:*}; expected=$${entry##*:}; \
	    actual=$$(sha256sum build/$$folder/6_final.def | cut -c1-8) || { echo "MISS build/$$folder/6_final.def can't be read"; status=1; continue; }; \
	    if [ "$$actual" = "$$expected" ]; then echo "$$folder routed DEF $$actual, as released"; \
	    else echo "MISS $$folder routed DEF $$actual, released as $$expected"; status=1; fi; \
	done; \
	exit $$status

# The four-state reset check of the gated netlist: each reset alone and
# both together, with a line pushed through after each, and every clock
# gate's enable and gated clock known from the release on.
.PHONY: xcheck-netlist
xcheck-netlist: $(RESULTS)/6_final.v
	bash tests/xcheck/run_netlist.sh $(RESULTS)/6_final.v

# Setup and hold at the clock gates' enables in both modes at each corner,
# from the sign-off's parasitics of the last sign-off run.
.PHONY: report-gates
report-gates:
	mkdir -p $(REPORTS)
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner GATE_SPEF_DIR=build/signoff/$(TOP)-$(REVISION)/parasitics \
	        $(call check_stage,signoff/report_gate_enables.tcl,gate_enables_$$corner) || exit 1; \
	    grep -h -E '^(gate enables|MISS)' $(REPORTS)/gate_enables_$$corner.log; \
	done

# A random stream is shifted through every scan chain of the routed netlist
# and must come out delayed by exactly the stitched length of the chain.
scan-shift: $(RESULTS)/6_final.v
	bash tests/scan/run.sh $(RESULTS)/6_final.v $(REPORTS)/scan_stitch.log

# Every flop of the routed netlist must stand for a register bit of the
# revision's RTL, elaborated apart from synthesis, or be a spare flop of the
# layout. The equivalence run takes a register that nothing reads for a
# spare, so only this check finds one planted in the netlist.
.PHONY: check-registers
check-registers: $(RESULTS)/6_final.v
	python3 signoff/check_registers.py $(DESIGN) $(RESULTS)/6_final.v $(STD_SLOW_LIB) $(SRAM_SLOW_LIB)

# Proofs that three surviving mutants change no port, each beside a control
# mutant that its proof must reject. Outside CI.
.PHONY: mutant-proofs
mutant-proofs:
	bash tests/proofs/run.sh

# The IR-drop sources of the sign-off follow the outline and the TopMetal1
# straps.
power-sources:
	python3 signoff/power_sources.py > signoff/luquillo_fbc.power.toml

early: $(RESULTS)/3_3_place.def
	signoff run $(SIGNOFF) $(SIGNOFF_VARS) --early $(RESULTS)/3_3_place.def

# The run leaves the spare cells out by name, so it reads placed netlists
# only; a late change is proved by the sign-off's equiv against its
# resynthesized RTL.
EQUIVALENCE_NETLIST := $(RESULTS)/3_3_place.v
ifneq ($(REVISION),final_eco1)
equivalence: $(EQUIVALENCE_NETLIST)
	$(call equivalence,$(EQUIVALENCE_NETLIST))
endif

# UNIT EQUIVALENCE
# The grade's units are proved equal to final_eco1's, RTL against RTL: every
# unit that the top instantiates, but the top itself and the units whose
# registers the grade changes, which the benches cover. The reference is a
# copy of final_eco1's source of its own, because final_eco1's copy is
# written again by every make of that revision. A unit is read at the
# parameter values it declares, which check-unit-parameters holds to those
# that the design gives it.
UNIT_DIR = $(abspath $(shell readlink -f $(BUILD)))/units
UNIT_REFERENCE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(UNIT_DIR)/$(UNIT_REFERENCE).json"))["files"]))')
UNITS = $(shell sed -n -E 's/^ *([a-z][a-z0-9_]*) +(\#|u_).*/\1/p' $(SOURCE)/rtl/$(TOP).sv | sort -u)
UNIT_PROOFS = $(addprefix unit-proof-,$(filter-out $(BENCH_UNITS),$(UNITS)))
.PHONY: equivalence-units $(UNIT_PROOFS)

equivalence-units: $(NETLIST)
	@test -n "$(UNIT_REFERENCE)" || { echo "MISS units are compared for grade144 alone (REVISION=grade144)"; exit 1; }
	@mkdir -p $(UNIT_DIR)
	@bash eco/make_source.sh $(UNIT_DIR)/$(UNIT_REFERENCE) $(UNIT_REFERENCE_PATCHES)
	@identical=; changed=; \
	for file in $(patsubst $(SOURCE)/%,%,$(RTL)); do \
	    if cmp -s $(SOURCE)/$$file $(UNIT_DIR)/$(UNIT_REFERENCE)/$$file; then \
	        identical="$$identical $$(basename $$file .sv)"; \
	    else \
	        changed="$$changed $$(basename $$file .sv)"; \
	    fi; \
	done; \
	echo "files identical to $(UNIT_REFERENCE)'s:$$identical"; \
	echo "files changed from $(UNIT_REFERENCE)'s:$$changed"
	@status=0; \
	$(MAKE) --no-print-directory -s check-unit-parameters || status=1; \
	$(MAKE) --no-print-directory -s -k $(UNIT_PROOFS) || status=1; \
	echo "covered by the benches, not proved unit by unit: $(filter $(BENCH_UNITS),$(UNITS)) $(TOP)"; \
	$(MAKE) --no-print-directory -s unit-proof-netlist || status=1; \
	exit $$status

# The unit proofs read each unit at the parameter values that it declares,
# so they stand for the design only where every instance of a proved unit
# has those values. The check is then run on a copy in which the
# collector declares 4 engines while the top passes 3, and must fail there.
UNIT_PARAMETER_CHECK = python3 signoff/check_unit_parameters.py
PROVED_UNITS = $(filter-out $(BENCH_UNITS),$(UNITS))
.PHONY: check-unit-parameters
check-unit-parameters:
	$(UNIT_PARAMETER_CHECK) $(DESIGN) $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) -- $(PROVED_UNITS)
	@rm -rf $(UNIT_DIR)/planted_parameter
	@python3 tests/faults/unit_parameter.py $(DESIGN) $(UNIT_DIR)/planted_parameter
	@out=$$($(UNIT_PARAMETER_CHECK) $(UNIT_DIR)/planted_parameter/design.json $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) \
	    -- $(PROVED_UNITS) 2>&1); rc=$$?; \
	if [ $$rc -eq 1 ] && echo "$$out" | grep -q '^MISS u_collector (fbc_collector): ENGINES is 3, declared 4$$'; then \
	    echo "planted parameter: caught (u_collector ENGINES is 3, declared 4)"; \
	else \
	    echo "$$out" | tail -5; echo "MISS the planted parameter was not caught (exit $$rc)"; exit 1; \
	fi

# The whole synthesized netlist against the reference's RTL, with registers
# free to move, so the units whose registers moved are proved as well.
.PHONY: unit-proof-netlist
unit-proof-netlist:
	$(call equivalence_reference,$(NETLIST),$(UNIT_DIR)/netlist,$(UNIT_REFERENCE_RTL),$(UNIT_REFERENCE))

$(UNIT_PROOFS): unit-proof-%:
	$(call equivalence_unit,$*,$(UNIT_DIR)/$*,$(UNIT_REFERENCE_RTL),$(UNIT_REFERENCE))

test:
	for script in $(SOURCE)/tests/unit/*/run.sh; do bash $$script || exit 1; done
	python3 model/test_model.py
	bash $(SOURCE)/tb/run.sh

# SIGN-OFF
# Everything from synthesis to the GDS is rebuilt as needed, then the sign-off
# command and the layout checks run, the clock checks on the sign-off's own
# parasitics, and for the final revision and the grade the trial change on a
# codec spare. All run to the end, and the target fails if any does.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: $(RESULTS)/6_final.gds $(REPORTS)/layout_routed.png handoff
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_VARS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -40 $(BUILD)/signoff.log; \
	cp build/signoff/$(TOP)-$(REVISION)/report.json $(BUILD)/signoff_report.json || status=1; \
	CHECK_SPEF=build/signoff/$(TOP)-$(REVISION)/parasitics/slow_1p08V_125C.spef $(MAKE) check-layout || status=1; \
	$(MAKE) check-clock-slew || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) check-registers || status=1; \
	$(MAKE) check-handoff || status=1; \
	bash $(SOURCE)/tests/xcheck/run.sh || status=1; \
	bash tests/xcheck/run_netlist.sh $(RESULTS)/6_final.v || status=1; \
	$(if $(filter $(TRIAL_REVISIONS),$(REVISION)),$(MAKE) trial-codec-spare || status=1;) \
	exit $$status

# CI
# Every revision runs side by side, in parts that each write a log of their
# own: tests, the sign-off's checks of the RTL and benches, and the flow
# through placement with the checks of the placed design. The parts of a
# revision run one after another, since each make of a revision other than
# the base writes its source copy again and deletes what a running bench
# has built there. The sign-off's checks alone run beside them, on the copy
# as the revision's first part wrote it. The final revision and the grade
# are placed once the base is routed, because their floorplans take its
# outline and pins, and they synthesize first while they wait. final_eco1's
# layout is a change of the final's routed layout, which CI does not route,
# so CI runs its tests and the sign-off's checks alone. The logs are printed
# in order at the end.
CI_LOGS := build/ci
CI_PARTS := base-tests base-checks base-route base-layout \
    final-source final-synth final-tests final-checks final-layout \
    final_eco1-source final_eco1-tests final_eco1-checks \
    grade144-source grade144-synth grade144-tests grade144-units grade144-checks grade144-layout
CI_SIGNOFF_JOBS := 8
.PHONY: ci source ci-tests ci-checks ci-layout ci-revision ci-change $(addprefix ci-,$(CI_PARTS))

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@uptime
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS)); \
	status=0; \
	for part in $(CI_PARTS); do \
	    echo; \
	    echo "==== $$part, $$(cat $(CI_LOGS)/$$part.time 2>/dev/null) s"; \
	    cat $(CI_LOGS)/$$part.log; \
	done; \
	echo; \
	for part in $(CI_PARTS); do \
	    result=$$(cat $(CI_LOGS)/$$part.status 2>/dev/null); \
	    if [ "$$result" = 0 ]; then \
	        echo "pass $$part"; \
	    else \
	        echo "MISS $$part failed (exit $${result:-none}), see its log above"; \
	        status=1; \
	    fi; \
	done; \
	uptime; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ci_part PART REVISION TARGET [VARIABLES]: make TARGET for REVISION with its
# output in the part's log and its exit status beside it. The part itself
# never fails, so that every other part still runs; the status decides at
# the end. Each part's make starts without the parallel flags of the make
# that runs the parts, so that its own steps keep their order.
define ci_part
	@start=$$(date +%s); \
	MAKEFLAGS= $(MAKE) --no-print-directory REVISION=$(2) $(4) $(3) > $(CI_LOGS)/$(1).log 2>&1; \
	echo $$? > $(CI_LOGS)/$(1).status; \
	echo $$(( $$(date +%s) - start )) > $(CI_LOGS)/$(1).time
endef

ci-base-tests:
	$(call ci_part,base-tests,base,ci-tests)
ci-base-checks:
	$(call ci_part,base-checks,base,ci-checks)
ci-base-route:
	$(call ci_part,base-route,base,route)
ci-base-layout: ci-base-route
	$(call ci_part,base-layout,base,ci-layout)

ci-final-source:
	$(call ci_part,final-source,final,source)
ci-final-synth: ci-final-source
	$(call ci_part,final-synth,final,synth)
ci-final-tests: ci-final-synth
	$(call ci_part,final-tests,final,ci-tests)
ci-final-checks: ci-final-source
	$(call ci_part,final-checks,final,ci-checks,KEEP_SOURCE=1)
ci-final-layout: ci-final-tests ci-base-route
	$(call ci_part,final-layout,final,ci-layout)

ci-final_eco1-source:
	$(call ci_part,final_eco1-source,final_eco1,source)
ci-final_eco1-tests: ci-final_eco1-source
	$(call ci_part,final_eco1-tests,final_eco1,ci-tests)
ci-final_eco1-checks: ci-final_eco1-source
	$(call ci_part,final_eco1-checks,final_eco1,ci-checks,KEEP_SOURCE=1)

ci-grade144-source:
	$(call ci_part,grade144-source,grade144,source)
ci-grade144-synth: ci-grade144-source
	$(call ci_part,grade144-synth,grade144,synth)
ci-grade144-tests: ci-grade144-synth
	$(call ci_part,grade144-tests,grade144,ci-tests)
ci-grade144-units: ci-grade144-tests
	$(call ci_part,grade144-units,grade144,equivalence-units)
ci-grade144-checks: ci-grade144-source
	$(call ci_part,grade144-checks,grade144,ci-checks,KEEP_SOURCE=1)
ci-grade144-layout: ci-grade144-units ci-base-route
	$(call ci_part,grade144-layout,grade144,ci-layout)

# Every make of a revision writes its source copy first, so this target has
# nothing left to do.
source:
	@echo "$(REVISION) builds from $(DESIGN)"

# The parts of one revision. A late change also runs the four-state reset
# check of its RTL, since CI makes no netlist of it.
ci-tests:
	$(MAKE) test
ifeq ($(REVISION),final_eco1)
	bash $(SOURCE)/tests/xcheck/run.sh
endif

ci-checks:
	signoff run $(SIGNOFF) $(SIGNOFF_VARS) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS)

# The floorplan and scan check, the four-state reset check of the placed
# netlist, the early sign-off and the equivalence check all run once the
# design is placed, and the part fails if any one does.
ci-layout:
	$(MAKE) place
	status=0; \
	$(MAKE) check-floorplan || status=1; \
	bash tests/xcheck/run_netlist.sh $(RESULTS)/3_3_place.v || status=1; \
	$(MAKE) early || status=1; \
	$(MAKE) equivalence || status=1; \
	exit $$status

# One revision alone, its parts one after another.
ci-revision:
	status=0; \
	$(MAKE) ci-tests || status=1; \
	$(MAKE) ci-checks || status=1; \
	$(MAKE) ci-layout || status=1; \
	exit $$status

ci-change:
	status=0; \
	$(MAKE) ci-tests || status=1; \
	$(MAKE) ci-checks || status=1; \
	exit $$status
