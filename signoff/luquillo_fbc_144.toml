include = ["signoff/luquillo_fbc_144.limits.toml", "signoff/luquillo_fbc.power.toml"]
name = "luquillo_fbc-grade144"
design = "$design"
# Each tool's time-out doubled: the kit's extra rules of extra0.drc run on
# one core, and took 168 minutes of the 180 allowed on a loaded machine.
patience = 2

# The speed grade at 161.28 MHz, as make sets its variables.
[vars]
revision = "grade144"
build = "build/luquillo_fbc_grade144"
design = "build/grade144/src.json"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/luquillo_fbc_144_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luquillo_fbc_shift.sdc"]

# The kit's fast SRAM view is characterized at -55 C and stands for the
# fast corner at -40 C.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after the first global placement"

# CROSSINGS
# In shift, test_mode takes the reset synchronizers out of the reset paths,
# so the port resets reach the registers directly.
[[crossing]]
scheme = "other"
from = ["codec_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan shift drives the register resets from the pins through the test_mode bypass, with the resets held inactive"

[[crossing]]
scheme = "reset"
from = ["codec_rst_n"]
to = ["u_codec_reset_sync.*"]
modes = ["func"]
reason = "clears the codec domain's reset synchronizer at once and is released through its two stages"

[[crossing]]
scheme = "synchroniser"
from = ["codec_rst_n"]
to = ["u_host_link_reset_sync.*"]
modes = ["func"]
reason = "asserts and releases the register bank's end of the crossings through both stages of its reset synchronizer, so at an hclk edge"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_bus_reset_sync.*"]
modes = ["func"]
reason = "reaches the codec domain only through this synchronizer, whose output clears the codec's end of the crossings synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.status_ack", "u_ahb_regs.u_codec_link.config_ack", "u_ahb_regs.u_codec_link.status_request"]
reason = "toggles of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_data", "u_ahb_regs.u_codec_link.status_data"]
reason = "held while its toggle crosses and loaded on the synchronized toggle"

# POWER
# The sources, where the chip's TopMetal2 grid crosses our TopMetal1 straps,
# are in the included power file.
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]", "hreadyout", "hresp"]
reason = "no register defines these read-data bits, so they read 0; every access completes with no wait state and an OKAY response (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers sit at word addresses and every size acts as a word access; htrans[1] alone tells an active transfer; no writable field lies above bit 17 (interface, Registers)"

# OUTLINE
# Fixed at RTL freeze for every revision and grade (specification, Floorplan).
[[goal]]
figure = "core_width_um"
min = 2870.87
max = 2870.89

[[goal]]
figure = "core_height_um"
min = 1436.39
max = 1436.41

[[goal]]
figure = "die_width_um"
min = 2891.03
max = 2891.05

[[goal]]
figure = "die_height_um"
min = 1459.07
max = 1459.09

# OWN CHECK FAULTS
# Each fault spoils one built file in the copy, or patches the RTL, and runs
# the check that must catch it. The make calls take the spoiled file and its
# siblings as they are (-o), because the copy holds no earlier database and
# make would otherwise rebuild the layout from synthesis.
[[fault]]
name = "clock_branch_slow"
build = "python3 tests/faults/resistive_clock_wire.py $build/6_final.spef clock_tap_west_encoder_out 500"
command = "make check-layout BUILD=$build -o $build/6_final.def -o $build/6_final.spef -o $build/6_final.gds"
says = "over 3.0 ns"
needs = ["$build/6_final.spef"]

[[fault]]
name = "port_register_late"
build = "python3 tests/faults/resistive_clock_wire.py $build/6_final.spef 'u_collector.pnl_valid$_DFFE_PN0P_:CLK' 1e5"
command = "make check-layout BUILD=$build -o $build/6_final.def -o $build/6_final.spef -o $build/6_final.gds"
says = "MISS u_collector.pnl_valid$_DFFE_PN0P_/CLK is"
needs = ["$build/6_final.spef"]

# The wire into one clear pin of the register bank's end of the crossings
# is slowed, so that a path from the link reset synchronizer through that
# pin misses the hclk cycle.
[[fault]]
name = "link_reset_clear_slow"
build = "python3 tests/faults/resistive_clock_wire.py $build/6_final.spef 'u_ahb_regs.snapshot_fresh$_DFF_PN0_:RESET_B' 1e8"
command = "make check-layout BUILD=$build -o $build/6_final.def -o $build/6_final.spef -o $build/6_final.gds"
says = "MISS u_host_link_reset_sync to"
needs = ["$build/6_final.spef"]

# The copy holds no parasitics of the sign-off run, so the flow's own stand
# for the slow corner's, with the wire into one register's clock pin made
# resistive.
[[fault]]
name = "clock_pin_slew"
build = "python3 tests/faults/resistive_clock_wire.py $build/6_final.spef 'u_distributor.frame_end$_DFF_PN0_:CLK' 1e5"
command = "make check-clock-slew BUILD=$build SPEF=$build/6_final.spef CLOCK_SLEW_CORNERS=slow_1p08V_125C CLOCK_SLEW_MODES=func"
says = "MISS u_distributor.frame_end$_DFF_PN0_/CLK slew"
needs = ["$build/6_final.spef", "$build/6_final.def"]

[[fault]]
name = "pin_wrong_side"
build = "python3 tests/faults/mirror_pin.py $build/6_final.def rnd_valid"
command = "make check-layout BUILD=$build -o $build/6_final.def -o $build/6_final.spef -o $build/6_final.gds"
says = "MISS port rnd_valid is on the east side, not west"
needs = ["$build/6_final.spef"]

[[fault]]
name = "topmetal2_lines"
build = "python3 tests/faults/topmetal2_lines.py $build/6_final.gds"
command = "make check-layout BUILD=$build -o $build/6_final.def -o $build/6_final.spef -o $build/6_final.gds"
says = "MISS TM2.bR"
needs = ["$build/6_final.spef"]

# The simulator compiles the netlist of the clean copy and that of the
# spoiled one, about ten minutes each.
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py $build/6_final.v 1 2"
command = "make scan-shift BUILD=$build -o $build/6_final.v"
says = ": FAIL, "
needs = ["$build/6_final.v"]

# One flop of a codec chain takes the clock of a flop in the hclk chain.
[[fault]]
name = "scan_clock_mixed"
build = "python3 tests/faults/mix_scan_clock.py $build/6_final.v 3 7"
command = "make scan-shift BUILD=$build -o $build/6_final.v"
says = "and 1 on hclk"
needs = ["$build/6_final.v"]

[[fault]]
name = "pnl_valid_unreset"
patch = "tests/faults/pnl_valid_unreset.patch"
command = "bash tests/xcheck/run.sh"
says = "pnl_valid is x after both resets"

# The register that feeds one inferred gate's enable loses its reset, so the
# enable is unknown after either reset.
[[fault]]
name = "gate_enable_unreset"
build = "python3 tests/faults/unreset_gate_enable.py $build/6_final.v 'u_collector.clockgate$_12'"
command = "bash tests/xcheck/run_netlist.sh $build/6_final.v"
says = "clock gate u_collector.clockgate$_12 GATE is x after"
needs = ["$build/6_final.v"]

# A flop that nothing reads is planted in the routed netlist. The
# equivalence run takes it for a spare, and the register check must not.
[[fault]]
name = "unread_register"
build = "python3 tests/faults/unread_register.py $build/6_final.v $build/6_final.v planted_register"
command = "make check-registers REVISION=$revision BUILD=$build -o $build/6_final.v"
says = "MISS planted_register (sg13g2_dfrbpq_1) maps to no register of the RTL"
needs = ["$build/6_final.v"]

[[fault]]
name = "sram_turned"
build = "python3 tests/faults/turn_macro.py $build/3_3_place.def 'g_engine[2].u_encoder.u_ram_rb.u_macro' N"
command = "make check-floorplan BUILD=$build -o $build/3_3_place.odb"
says = "MISS g_engine[2].u_encoder.u_ram_rb.u_macro is R0, not MX"
needs = ["$build/3_3_place.def"]

[[fault]]
name = "metal5_strap_removed"
build = "python3 tests/faults/drop_metal5_strap.py $build/6_final.def VDD"
command = "make check-layout BUILD=$build -o $build/6_final.def -o $build/6_final.spef -o $build/6_final.gds"
says = "Metal5 straps 75.60 um apart"
needs = ["$build/6_final.spef", "$build/6_final.def"]

[[fault]]
name = "scan_enable_tree_slow"
build = "python3 tests/faults/late_scan_enable.py constraints/luquillo_fbc_shift.sdc 35"
command = "make check-layout BUILD=$build -o $build/6_final.def -o $build/6_final.spef -o $build/6_final.gds"
says = "MISS scan_en tree misses the shift cycle"
needs = ["$build/6_final.spef"]

# Keeping a fifth of the region's rectangles: with a half the gated netlist
# of release 1.1 filled encoder 1's region to 69%, under the 75% bound.
[[fault]]
name = "region_overfull"
build = "python3 tests/faults/shrink_region.py $build/3_3_place.def enc1 0.2"
command = "make check-floorplan BUILD=$build -o $build/3_3_place.odb"
says = "MISS region enc1 density"
needs = ["$build/3_3_place.def"]

# HAND-OFF FAULTS
# Each spoils one view of the hand-off set in the copy, or plants a second
# revision beside it, and runs the check of the set that must catch it.
[[fault]]
name = "handoff_pin_moved"
build = "python3 tests/faults/handoff_move_pin.py $build/handoff/luquillo_fbc.lef 'fm_wr_data[5]' 2.4"
command = "make check-handoff-abstract BUILD=$build"
says = "MISS pin fm_wr_data[5] differs"
needs = ["$build/6_final.def"]

[[fault]]
name = "handoff_revision_pin_moved"
build = "bash tests/faults/handoff_plant_revision.sh $build/handoff build/luquillo_fbc_planted/handoff"
command = "bash tests/faults/handoff_match_planted.sh $build"
says = "MISS pin fm_wr_data[5] differs from the base"

# The typical model is replaced by the slow one, as happens when several
# corners are loaded in the session that writes it.
[[fault]]
name = "handoff_model_wrong_corner"
build = "cp $build/handoff/luquillo_fbc_slow_1p08V_125C.lib $build/handoff/luquillo_fbc_typ_1p20V_25C.lib"
command = "make check-handoff-timing BUILD=$build HANDOFF_CORNERS=typ_1p20V_25C"
says = "MISS typ_1p20V_25C"
needs = ["$build/handoff/luquillo_fbc.v", "$build/handoff/luquillo_fbc_typ_1p20V_25C.spef", "$build/handoff/luquillo_fbc_slow_1p08V_125C.lib", "$build/handoff/luquillo_fbc_typ_1p20V_25C.lib"]

# SPEED GRADE
# The grade is placed and routed again in the base's outline, with every pin
# where the base has it.
[frozen]
start = "build/luquillo_fbc/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade must match the base's outline and pin placement exactly, so that the chip takes either"

# The root net of the grade's codec_clk tree is made resistive in its
# slow-corner parasitics, which moves its mean clock arrival off the base's.
[[fault]]
name = "handoff_clock_late"
build = "python3 tests/faults/resistive_clock_wire.py $build/handoff/luquillo_fbc_slow_1p08V_125C.spef clock_root_out 20"
command = "make check-handoff-clock REVISION=grade144 BUILD=$build HANDOFF_CORNERS=slow_1p08V_125C"
says = "MISS codec_clk mean of the grade144 at slow_1p08V_125C"
needs = ["$build/handoff/luquillo_fbc.v", "$build/handoff/luquillo_fbc_slow_1p08V_125C.spef", "$build/handoff/luquillo_fbc_func_slow_1p08V_125C.sdc", "build/luquillo_fbc/handoff/luquillo_fbc.v", "build/luquillo_fbc/handoff/luquillo_fbc_slow_1p08V_125C.spef", "build/luquillo_fbc/handoff/luquillo_fbc_func_slow_1p08V_125C.sdc"]
