# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
IMAGE_TOOL := openroad
EQUIV_TOOL := eqcheck
EQUIV_WALL_S := 1200
THREADS := 8
# Read by the hand-off steps and checks: the timer reads gates as the
# sign-off's timer does (see timing_hook.tcl).
TIMING_HOOK := tools/timing_hook.tcl

STD_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesize OUT_DIR: the netlist, reports and stages of the RTL
define synthesize
	mkdir -p $(1)
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(TOP) $(SYNTH_SDC) $(RTL) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area' $(1)/synth.log
endef

# synthesize_delta SOURCE TOP OUT: a late change's added logic, in the cells
# that SPARE_LOGIC_CELLS names
STD_CELLS = $(shell sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' $(STD_SLOW_LIB))
define synthesize_delta
	mkdir -p $(dir $(3))
	$(SYNTH_TOOL) --top $(2) --lib $(STD_SLOW_LIB) --same-polarity \
	    $(addprefix --dont-use ,$(filter-out $(SPARE_LOGIC_CELLS),$(STD_CELLS))) -o $(3) $(1) > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
	grep -E 'FLOW-040' $(3).log
endef

# layout_stage SCRIPT LOG: one stage of the layout flow
define layout_stage
	mkdir -p $(RESULTS) $(REPORTS)
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) NETLIST=$(NETLIST) \
	    $(LAYOUT_TOOL) -exit $(1) > $(REPORTS)/$(2).log 2>&1 \
	    || { grep -v PPL-0070 $(REPORTS)/$(2).log | tail -20; exit 1; }
endef

# layout_image [SCRIPT LOG]: a picture of a layout from its DEF, by default
# the placed one
define layout_image
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_TOOL) -exit -no_init -no_splash $(or $(1),flow/layout_image.tcl) > $(REPORTS)/$(or $(2),layout_image).log 2>&1 \
	    || { tail -20 $(REPORTS)/$(or $(2),layout_image).log; exit 1; }
endef

# check_stage SCRIPT LOG: a check of the final layout, which fails on a miss
define check_stage
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) NETLIST=$(NETLIST) \
	    $(LAYOUT_TOOL) -exit $(1) > $(REPORTS)/$(2).log 2>&1
endef

# timer_check SCRIPT LOG: a check that times paths through clear pins, for
# which the layout tool has no switch, in OpenROAD's timer
TIMER_TOOL := $(IMAGE_TOOL)
define timer_check
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) \
	    $(TIMER_TOOL) -exit -no_init -no_splash $(1) > $(REPORTS)/$(2).log 2>&1
endef

# equivalence NETLIST: the netlist against the RTL, with scan held off
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real folder with its inputs one level below.
EQUIV_DIR = $(abspath $(shell readlink -f $(BUILD)))/equivalence
define equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(STD_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py --instances spare_ scan_out < $(1) > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@STD@|$(STD_SLOW_LIB)|' -e 's|@SRAM@|$(SRAM_SLOW_LIB)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -30 equivalence.log; exit 1; }
	tail -3 $(EQUIV_DIR)/equivalence.log
endef

# equivalence_unit UNIT FOLDER REFERENCE_RTL REFERENCE_NAME: one unit of the
# RTL against the same unit of a reference copy of the RTL
# The checker takes word-level cells in its golden design only, so the unit
# under test is read by synthesis and written as generic gates just after
# bit-blasting, before any mapping.
UNIT_WALL_S := 600
define equivalence_unit
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) --lib $(STD_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	    -o $(2)/in/reference.v $(3) > $(2)/reference.log 2>&1 \
	    || { tail -20 $(2)/reference.log; echo "MISS unit $(1): its reference could not be read"; exit 1; }
	$(SYNTH_TOOL) --top $(1) --lib $(STD_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --threads $(THREADS) \
	    --dump blast=$(2)/in/unit.gates.v --stop-after blast -o $(2)/unit.v $(RTL) > $(2)/unit.log 2>&1 \
	    || { tail -20 $(2)/unit.log; echo "MISS unit $(1): its RTL could not be read"; exit 1; }
	clocks=$$(python3 tools/unit_clocks.py $(2)/in/reference.v) || exit 1; \
	rule=on; case "$$clocks" in *,*) rule=off;; esac; \
	sed -e 's|@UNIT@|$(1)|g' -e 's|@STD@|$(STD_SLOW_LIB)|' -e 's|@SRAM@|$(SRAM_SLOW_LIB)|' \
	    -e "s|@CLOCKS@|$$clocks|" -e "s|@CONTROL_RULE@|$$rule|" \
	    -e 's|@WALL@|$(UNIT_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence_unit.yaml > $(2)/job.yaml
	cd $(2) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -5 equivalence.log; python3 $(CURDIR)/tools/unit_report.py report.json $(1) $(4); exit 1; }
	python3 tools/unit_report.py $(2)/report.json $(1) $(4)
endef

# equivalence_reference NETLIST FOLDER REFERENCE_RTL REFERENCE_NAME: a
# synthesized netlist against a reference revision's RTL, with registers free
# to be moved or renamed (mode settled), so that a register that the
# revision moved between units is still matched. The clocks are
# asynchronous, so the pulse rule is off and crossings are searched as far
# as the checker can.
REFERENCE_WALL_S := 900
define equivalence_reference
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(STD_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	    -o $(2)/in/reference.v $(3) > $(2)/reference.log 2>&1 \
	    || { tail -20 $(2)/reference.log; echo "MISS the reference $(4) could not be read"; exit 1; }
	cp $(1) $(2)/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@STD@|$(STD_SLOW_LIB)|' -e 's|@SRAM@|$(SRAM_SLOW_LIB)|' \
	    -e 's|@WALL@|$(REFERENCE_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence_reference.yaml > $(2)/job.yaml
	cd $(2) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -3 equivalence.log; echo "MISS the netlist is not proved equal to $(4)'s RTL"; exit 1; }
	tail -1 $(2)/equivalence.log | sed 's/.*Verdict: /netlist against $(4)'"'"'s RTL: /'
endef

# handoff_stage SCRIPT LOG CORNER [MODE]: one corner's step of the hand-off
# views
define handoff_stage
	mkdir -p $(RESULTS)/handoff $(REPORTS)
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) CORNER=$(3) MODE=$(4) TIMING_HOOK=$(TIMING_HOOK) \
	    $(LAYOUT_TOOL) -exit $(1) > $(REPORTS)/$(2).log 2>&1 \
	    || { tail -20 $(REPORTS)/$(2).log; exit 1; }
endef

# handoff_check SCRIPT LOG CORNER: flat timing of the routed netlist at one
# corner, for the comparison with the timing model
define handoff_check
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) CORNER=$(3) TIMING_HOOK=$(TIMING_HOOK) \
	    $(LAYOUT_TOOL) -exit $(1) > $(REPORTS)/$(2).log 2>&1
endef

# handoff_clock RESULTS LOG CORNER: the codec_clk arrivals that the hand-off
# set in RESULTS/handoff gives at one corner
define handoff_clock
	RESULTS=$(1) CORNER=$(3) $(LAYOUT_TOOL) -exit signoff/check_handoff_clock.tcl \
	    > $(REPORTS)/$(2).log 2>&1
endef
