# The final revision is placed and routed again in the base's outline, with
# every pin where the base has it.
[frozen]
start = "build/luquillo_fbc/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision must match the base's outline and pin placement exactly, so that the chip takes either"

# The root net of the final's codec_clk tree is made resistive in its
# slow-corner parasitics, which moves its mean clock arrival off the base's.
[[fault]]
name = "handoff_clock_late"
build = "python3 tests/faults/resistive_clock_wire.py $build/handoff/luquillo_fbc_slow_1p08V_125C.spef clock_root_out 20"
command = "make check-handoff-clock REVISION=final BUILD=$build HANDOFF_CORNERS=slow_1p08V_125C"
says = "MISS codec_clk mean of the final at slow_1p08V_125C"
needs = ["$build/handoff/luquillo_fbc.v", "$build/handoff/luquillo_fbc_slow_1p08V_125C.spef", "$build/handoff/luquillo_fbc_func_slow_1p08V_125C.sdc", "build/luquillo_fbc/handoff/luquillo_fbc.v", "build/luquillo_fbc/handoff/luquillo_fbc_slow_1p08V_125C.spef", "build/luquillo_fbc/handoff/luquillo_fbc_func_slow_1p08V_125C.sdc"]
