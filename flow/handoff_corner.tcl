# CORNER
# The hand-off corners by their Liberty names. The kit's SRAM has no fast view
# at -40 C, so its -55 C view stands in, as at sign-off.
set handoff $::env(RESULTS)/handoff
set corner $::env(CORNER)
switch -- $corner {
    slow_1p08V_125C { set corner_libs $slow_libs }
    typ_1p20V_25C {
        set corner_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $kit/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib]
    }
    fast_1p32V_m40C { set corner_libs $fast_libs }
    default { error "unknown corner $corner" }
}
