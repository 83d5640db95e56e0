# final_eco1 is the final revision's routed layout changed in metal only:
# the same cells in the same places, fill included, and the same pins and
# outline. The start is the copy of the final's routed DEF that make takes
# before the change's stage runs.
[frozen]
start = "build/luquillo_fbc_final_eco1/start/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a late change of the final revision is made on its spare cells in metal only, so that the chip's base layers stay as taped out"

# As for the final revision, the mean clock arrival of final_eco1 must match
# the base's.
[[fault]]
name = "handoff_clock_late"
build = "python3 tests/faults/resistive_clock_wire.py $build/handoff/luquillo_fbc_slow_1p08V_125C.spef clock_root_out 20"
command = "make check-handoff-clock REVISION=final_eco1 BUILD=$build HANDOFF_CORNERS=slow_1p08V_125C"
says = "MISS codec_clk mean of the final_eco1 at slow_1p08V_125C"
needs = ["$build/handoff/luquillo_fbc.v", "$build/handoff/luquillo_fbc_slow_1p08V_125C.spef", "$build/handoff/luquillo_fbc_func_slow_1p08V_125C.sdc", "build/luquillo_fbc/handoff/luquillo_fbc.v", "build/luquillo_fbc/handoff/luquillo_fbc_slow_1p08V_125C.spef", "build/luquillo_fbc/handoff/luquillo_fbc_func_slow_1p08V_125C.sdc"]
