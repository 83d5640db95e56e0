include = "signoff/luquillo_fbc.limits.toml"
design = "design.json"

[vars]
revision = "base"
build = "build/luquillo_fbc"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/luquillo_fbc_func.sdc"]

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
modes = ["func"]
reason = "asserts asynchronously and is released through the two-stage reset synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_codec_link_reset_sync.*"]
modes = ["func"]
reason = "the register bank's reset reaches the codec domain only through the link reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.status_ack", "u_ahb_regs.u_codec_link.config_ack", "u_ahb_regs.u_codec_link.status_request"]
reason = "toggles of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_data", "u_ahb_regs.u_codec_link.status_data"]
reason = "held while its toggle crosses and loaded on the synchronized toggle"

# POWER
# The sources stand where the chip's TopMetal2 grid crosses our TopMetal1
# straps of the same net, as the integration notes assume it: straps east to
# west, one of each net every 100 um, VDD at y = 50 + 100k um and VSS at
# y = 100 + 100k um. The points lie on the straps of the present outline and
# must be written again if the outline moves.
[power]
workload = "test=workload"
sources.VDD = [
    ["TopMetal1", 61.48, 50.0], ["TopMetal1", 137.08, 50.0], ["TopMetal1", 212.68, 50.0], ["TopMetal1", 288.28, 50.0], ["TopMetal1", 363.88, 50.0], ["TopMetal1", 439.48, 50.0],
    ["TopMetal1", 515.08, 50.0], ["TopMetal1", 590.68, 50.0], ["TopMetal1", 666.28, 50.0], ["TopMetal1", 741.88, 50.0], ["TopMetal1", 817.48, 50.0], ["TopMetal1", 893.08, 50.0],
    ["TopMetal1", 968.68, 50.0], ["TopMetal1", 1044.28, 50.0], ["TopMetal1", 1119.88, 50.0], ["TopMetal1", 1195.48, 50.0], ["TopMetal1", 1271.08, 50.0], ["TopMetal1", 1346.68, 50.0],
    ["TopMetal1", 1422.28, 50.0], ["TopMetal1", 1497.88, 50.0], ["TopMetal1", 1573.48, 50.0], ["TopMetal1", 1649.08, 50.0], ["TopMetal1", 1724.68, 50.0], ["TopMetal1", 1800.28, 50.0],
    ["TopMetal1", 1875.88, 50.0], ["TopMetal1", 1951.48, 50.0], ["TopMetal1", 2027.08, 50.0], ["TopMetal1", 2102.68, 50.0], ["TopMetal1", 2178.28, 50.0], ["TopMetal1", 2253.88, 50.0],
    ["TopMetal1", 2329.48, 50.0], ["TopMetal1", 2405.08, 50.0], ["TopMetal1", 2480.68, 50.0], ["TopMetal1", 2556.28, 50.0], ["TopMetal1", 2631.88, 50.0], ["TopMetal1", 2707.48, 50.0],
    ["TopMetal1", 2783.08, 50.0], ["TopMetal1", 2858.68, 50.0], ["TopMetal1", 61.48, 150.0], ["TopMetal1", 137.08, 150.0], ["TopMetal1", 212.68, 150.0], ["TopMetal1", 288.28, 150.0],
    ["TopMetal1", 363.88, 150.0], ["TopMetal1", 439.48, 150.0], ["TopMetal1", 515.08, 150.0], ["TopMetal1", 590.68, 150.0], ["TopMetal1", 666.28, 150.0], ["TopMetal1", 741.88, 150.0],
    ["TopMetal1", 817.48, 150.0], ["TopMetal1", 893.08, 150.0], ["TopMetal1", 968.68, 150.0], ["TopMetal1", 1044.28, 150.0], ["TopMetal1", 1119.88, 150.0], ["TopMetal1", 1195.48, 150.0],
    ["TopMetal1", 1271.08, 150.0], ["TopMetal1", 1346.68, 150.0], ["TopMetal1", 1422.28, 150.0], ["TopMetal1", 1497.88, 150.0], ["TopMetal1", 1573.48, 150.0], ["TopMetal1", 1649.08, 150.0],
    ["TopMetal1", 1724.68, 150.0], ["TopMetal1", 1800.28, 150.0], ["TopMetal1", 1875.88, 150.0], ["TopMetal1", 1951.48, 150.0], ["TopMetal1", 2027.08, 150.0], ["TopMetal1", 2102.68, 150.0],
    ["TopMetal1", 2178.28, 150.0], ["TopMetal1", 2253.88, 150.0], ["TopMetal1", 2329.48, 150.0], ["TopMetal1", 2405.08, 150.0], ["TopMetal1", 2480.68, 150.0], ["TopMetal1", 2556.28, 150.0],
    ["TopMetal1", 2631.88, 150.0], ["TopMetal1", 2707.48, 150.0], ["TopMetal1", 2783.08, 150.0], ["TopMetal1", 2858.68, 150.0], ["TopMetal1", 61.48, 250.0], ["TopMetal1", 137.08, 250.0],
    ["TopMetal1", 212.68, 250.0], ["TopMetal1", 288.28, 250.0], ["TopMetal1", 363.88, 250.0], ["TopMetal1", 439.48, 250.0], ["TopMetal1", 515.08, 250.0], ["TopMetal1", 590.68, 250.0],
    ["TopMetal1", 666.28, 250.0], ["TopMetal1", 741.88, 250.0], ["TopMetal1", 817.48, 250.0], ["TopMetal1", 893.08, 250.0], ["TopMetal1", 968.68, 250.0], ["TopMetal1", 1044.28, 250.0],
    ["TopMetal1", 1119.88, 250.0], ["TopMetal1", 1195.48, 250.0], ["TopMetal1", 1271.08, 250.0], ["TopMetal1", 1346.68, 250.0], ["TopMetal1", 1422.28, 250.0], ["TopMetal1", 1497.88, 250.0],
    ["TopMetal1", 1573.48, 250.0], ["TopMetal1", 1649.08, 250.0], ["TopMetal1", 1724.68, 250.0], ["TopMetal1", 1800.28, 250.0], ["TopMetal1", 1875.88, 250.0], ["TopMetal1", 1951.48, 250.0],
    ["TopMetal1", 2027.08, 250.0], ["TopMetal1", 2102.68, 250.0], ["TopMetal1", 2178.28, 250.0], ["TopMetal1", 2253.88, 250.0], ["TopMetal1", 2329.48, 250.0], ["TopMetal1", 2405.08, 250.0],
    ["TopMetal1", 2480.68, 250.0], ["TopMetal1", 2556.28, 250.0], ["TopMetal1", 2631.88, 250.0], ["TopMetal1", 2707.48, 250.0], ["TopMetal1", 2783.08, 250.0], ["TopMetal1", 2858.68, 250.0],
    ["TopMetal1", 61.48, 350.0], ["TopMetal1", 137.08, 350.0], ["TopMetal1", 212.68, 350.0], ["TopMetal1", 288.28, 350.0], ["TopMetal1", 363.88, 350.0], ["TopMetal1", 439.48, 350.0],
    ["TopMetal1", 515.08, 350.0], ["TopMetal1", 590.68, 350.0], ["TopMetal1", 666.28, 350.0], ["TopMetal1", 741.88, 350.0], ["TopMetal1", 817.48, 350.0], ["TopMetal1", 893.08, 350.0],
    ["TopMetal1", 968.68, 350.0], ["TopMetal1", 1044.28, 350.0], ["TopMetal1", 1119.88, 350.0], ["TopMetal1", 1195.48, 350.0], ["TopMetal1", 1271.08, 350.0], ["TopMetal1", 1346.68, 350.0],
    ["TopMetal1", 1422.28, 350.0], ["TopMetal1", 1497.88, 350.0], ["TopMetal1", 1573.48, 350.0], ["TopMetal1", 1649.08, 350.0], ["TopMetal1", 1724.68, 350.0], ["TopMetal1", 1800.28, 350.0],
    ["TopMetal1", 1875.88, 350.0], ["TopMetal1", 1951.48, 350.0], ["TopMetal1", 2027.08, 350.0], ["TopMetal1", 2102.68, 350.0], ["TopMetal1", 2178.28, 350.0], ["TopMetal1", 2253.88, 350.0],
    ["TopMetal1", 2329.48, 350.0], ["TopMetal1", 2405.08, 350.0], ["TopMetal1", 2480.68, 350.0], ["TopMetal1", 2556.28, 350.0], ["TopMetal1", 2631.88, 350.0], ["TopMetal1", 2707.48, 350.0],
    ["TopMetal1", 2783.08, 350.0], ["TopMetal1", 2858.68, 350.0], ["TopMetal1", 61.48, 450.0], ["TopMetal1", 137.08, 450.0], ["TopMetal1", 212.68, 450.0], ["TopMetal1", 288.28, 450.0],
    ["TopMetal1", 363.88, 450.0], ["TopMetal1", 439.48, 450.0], ["TopMetal1", 515.08, 450.0], ["TopMetal1", 590.68, 450.0], ["TopMetal1", 666.28, 450.0], ["TopMetal1", 741.88, 450.0],
    ["TopMetal1", 817.48, 450.0], ["TopMetal1", 893.08, 450.0], ["TopMetal1", 968.68, 450.0], ["TopMetal1", 1044.28, 450.0], ["TopMetal1", 1119.88, 450.0], ["TopMetal1", 1195.48, 450.0],
    ["TopMetal1", 1271.08, 450.0], ["TopMetal1", 1346.68, 450.0], ["TopMetal1", 1422.28, 450.0], ["TopMetal1", 1497.88, 450.0], ["TopMetal1", 1573.48, 450.0], ["TopMetal1", 1649.08, 450.0],
    ["TopMetal1", 1724.68, 450.0], ["TopMetal1", 1800.28, 450.0], ["TopMetal1", 1875.88, 450.0], ["TopMetal1", 1951.48, 450.0], ["TopMetal1", 2027.08, 450.0], ["TopMetal1", 2102.68, 450.0],
    ["TopMetal1", 2178.28, 450.0], ["TopMetal1", 2253.88, 450.0], ["TopMetal1", 2329.48, 450.0], ["TopMetal1", 2405.08, 450.0], ["TopMetal1", 2480.68, 450.0], ["TopMetal1", 2556.28, 450.0],
    ["TopMetal1", 2631.88, 450.0], ["TopMetal1", 2707.48, 450.0], ["TopMetal1", 2783.08, 450.0], ["TopMetal1", 2858.68, 450.0], ["TopMetal1", 61.48, 550.0], ["TopMetal1", 137.08, 550.0],
    ["TopMetal1", 212.68, 550.0], ["TopMetal1", 288.28, 550.0], ["TopMetal1", 363.88, 550.0], ["TopMetal1", 439.48, 550.0], ["TopMetal1", 515.08, 550.0], ["TopMetal1", 590.68, 550.0],
    ["TopMetal1", 666.28, 550.0], ["TopMetal1", 741.88, 550.0], ["TopMetal1", 817.48, 550.0], ["TopMetal1", 893.08, 550.0], ["TopMetal1", 968.68, 550.0], ["TopMetal1", 1044.28, 550.0],
    ["TopMetal1", 1119.88, 550.0], ["TopMetal1", 1195.48, 550.0], ["TopMetal1", 1271.08, 550.0], ["TopMetal1", 1346.68, 550.0], ["TopMetal1", 1422.28, 550.0], ["TopMetal1", 1497.88, 550.0],
    ["TopMetal1", 1573.48, 550.0], ["TopMetal1", 1649.08, 550.0], ["TopMetal1", 1724.68, 550.0], ["TopMetal1", 1800.28, 550.0], ["TopMetal1", 1875.88, 550.0], ["TopMetal1", 1951.48, 550.0],
    ["TopMetal1", 2027.08, 550.0], ["TopMetal1", 2102.68, 550.0], ["TopMetal1", 2178.28, 550.0], ["TopMetal1", 2253.88, 550.0], ["TopMetal1", 2329.48, 550.0], ["TopMetal1", 2405.08, 550.0],
    ["TopMetal1", 2480.68, 550.0], ["TopMetal1", 2556.28, 550.0], ["TopMetal1", 2631.88, 550.0], ["TopMetal1", 2707.48, 550.0], ["TopMetal1", 2783.08, 550.0], ["TopMetal1", 2858.68, 550.0],
    ["TopMetal1", 61.48, 650.0], ["TopMetal1", 137.08, 650.0], ["TopMetal1", 212.68, 650.0], ["TopMetal1", 288.28, 650.0], ["TopMetal1", 363.88, 650.0], ["TopMetal1", 439.48, 650.0],
    ["TopMetal1", 515.08, 650.0], ["TopMetal1", 590.68, 650.0], ["TopMetal1", 666.28, 650.0], ["TopMetal1", 741.88, 650.0], ["TopMetal1", 817.48, 650.0], ["TopMetal1", 893.08, 650.0],
    ["TopMetal1", 968.68, 650.0], ["TopMetal1", 1044.28, 650.0], ["TopMetal1", 1119.88, 650.0], ["TopMetal1", 1195.48, 650.0], ["TopMetal1", 1271.08, 650.0], ["TopMetal1", 1346.68, 650.0],
    ["TopMetal1", 1422.28, 650.0], ["TopMetal1", 1497.88, 650.0], ["TopMetal1", 1573.48, 650.0], ["TopMetal1", 1649.08, 650.0], ["TopMetal1", 1724.68, 650.0], ["TopMetal1", 1800.28, 650.0],
    ["TopMetal1", 1875.88, 650.0], ["TopMetal1", 1951.48, 650.0], ["TopMetal1", 2027.08, 650.0], ["TopMetal1", 2102.68, 650.0], ["TopMetal1", 2178.28, 650.0], ["TopMetal1", 2253.88, 650.0],
    ["TopMetal1", 2329.48, 650.0], ["TopMetal1", 2405.08, 650.0], ["TopMetal1", 2480.68, 650.0], ["TopMetal1", 2556.28, 650.0], ["TopMetal1", 2631.88, 650.0], ["TopMetal1", 2707.48, 650.0],
    ["TopMetal1", 2783.08, 650.0], ["TopMetal1", 2858.68, 650.0], ["TopMetal1", 61.48, 750.0], ["TopMetal1", 137.08, 750.0], ["TopMetal1", 212.68, 750.0], ["TopMetal1", 288.28, 750.0],
    ["TopMetal1", 363.88, 750.0], ["TopMetal1", 439.48, 750.0], ["TopMetal1", 515.08, 750.0], ["TopMetal1", 590.68, 750.0], ["TopMetal1", 666.28, 750.0], ["TopMetal1", 741.88, 750.0],
    ["TopMetal1", 817.48, 750.0], ["TopMetal1", 893.08, 750.0], ["TopMetal1", 968.68, 750.0], ["TopMetal1", 1044.28, 750.0], ["TopMetal1", 1119.88, 750.0], ["TopMetal1", 1195.48, 750.0],
    ["TopMetal1", 1271.08, 750.0], ["TopMetal1", 1346.68, 750.0], ["TopMetal1", 1422.28, 750.0], ["TopMetal1", 1497.88, 750.0], ["TopMetal1", 1573.48, 750.0], ["TopMetal1", 1649.08, 750.0],
    ["TopMetal1", 1724.68, 750.0], ["TopMetal1", 1800.28, 750.0], ["TopMetal1", 1875.88, 750.0], ["TopMetal1", 1951.48, 750.0], ["TopMetal1", 2027.08, 750.0], ["TopMetal1", 2102.68, 750.0],
    ["TopMetal1", 2178.28, 750.0], ["TopMetal1", 2253.88, 750.0], ["TopMetal1", 2329.48, 750.0], ["TopMetal1", 2405.08, 750.0], ["TopMetal1", 2480.68, 750.0], ["TopMetal1", 2556.28, 750.0],
    ["TopMetal1", 2631.88, 750.0], ["TopMetal1", 2707.48, 750.0], ["TopMetal1", 2783.08, 750.0], ["TopMetal1", 2858.68, 750.0], ["TopMetal1", 61.48, 850.0], ["TopMetal1", 137.08, 850.0],
    ["TopMetal1", 212.68, 850.0], ["TopMetal1", 288.28, 850.0], ["TopMetal1", 363.88, 850.0], ["TopMetal1", 439.48, 850.0], ["TopMetal1", 515.08, 850.0], ["TopMetal1", 590.68, 850.0],
    ["TopMetal1", 666.28, 850.0], ["TopMetal1", 741.88, 850.0], ["TopMetal1", 817.48, 850.0], ["TopMetal1", 893.08, 850.0], ["TopMetal1", 968.68, 850.0], ["TopMetal1", 1044.28, 850.0],
    ["TopMetal1", 1119.88, 850.0], ["TopMetal1", 1195.48, 850.0], ["TopMetal1", 1271.08, 850.0], ["TopMetal1", 1346.68, 850.0], ["TopMetal1", 1422.28, 850.0], ["TopMetal1", 1497.88, 850.0],
    ["TopMetal1", 1573.48, 850.0], ["TopMetal1", 1649.08, 850.0], ["TopMetal1", 1724.68, 850.0], ["TopMetal1", 1800.28, 850.0], ["TopMetal1", 1875.88, 850.0], ["TopMetal1", 1951.48, 850.0],
    ["TopMetal1", 2027.08, 850.0], ["TopMetal1", 2102.68, 850.0], ["TopMetal1", 2178.28, 850.0], ["TopMetal1", 2253.88, 850.0], ["TopMetal1", 2329.48, 850.0], ["TopMetal1", 2405.08, 850.0],
    ["TopMetal1", 2480.68, 850.0], ["TopMetal1", 2556.28, 850.0], ["TopMetal1", 2631.88, 850.0], ["TopMetal1", 2707.48, 850.0], ["TopMetal1", 2783.08, 850.0], ["TopMetal1", 2858.68, 850.0],
    ["TopMetal1", 61.48, 950.0], ["TopMetal1", 137.08, 950.0], ["TopMetal1", 212.68, 950.0], ["TopMetal1", 288.28, 950.0], ["TopMetal1", 363.88, 950.0], ["TopMetal1", 439.48, 950.0],
    ["TopMetal1", 515.08, 950.0], ["TopMetal1", 590.68, 950.0], ["TopMetal1", 666.28, 950.0], ["TopMetal1", 741.88, 950.0], ["TopMetal1", 817.48, 950.0], ["TopMetal1", 893.08, 950.0],
    ["TopMetal1", 968.68, 950.0], ["TopMetal1", 1044.28, 950.0], ["TopMetal1", 1119.88, 950.0], ["TopMetal1", 1195.48, 950.0], ["TopMetal1", 1271.08, 950.0], ["TopMetal1", 1346.68, 950.0],
    ["TopMetal1", 1422.28, 950.0], ["TopMetal1", 1497.88, 950.0], ["TopMetal1", 1573.48, 950.0], ["TopMetal1", 1649.08, 950.0], ["TopMetal1", 1724.68, 950.0], ["TopMetal1", 1800.28, 950.0],
    ["TopMetal1", 1875.88, 950.0], ["TopMetal1", 1951.48, 950.0], ["TopMetal1", 2027.08, 950.0], ["TopMetal1", 2102.68, 950.0], ["TopMetal1", 2178.28, 950.0], ["TopMetal1", 2253.88, 950.0],
    ["TopMetal1", 2329.48, 950.0], ["TopMetal1", 2405.08, 950.0], ["TopMetal1", 2480.68, 950.0], ["TopMetal1", 2556.28, 950.0], ["TopMetal1", 2631.88, 950.0], ["TopMetal1", 2707.48, 950.0],
    ["TopMetal1", 2783.08, 950.0], ["TopMetal1", 2858.68, 950.0], ["TopMetal1", 61.48, 1050.0], ["TopMetal1", 137.08, 1050.0], ["TopMetal1", 212.68, 1050.0], ["TopMetal1", 288.28, 1050.0],
    ["TopMetal1", 363.88, 1050.0], ["TopMetal1", 439.48, 1050.0], ["TopMetal1", 515.08, 1050.0], ["TopMetal1", 590.68, 1050.0], ["TopMetal1", 666.28, 1050.0], ["TopMetal1", 741.88, 1050.0],
    ["TopMetal1", 817.48, 1050.0], ["TopMetal1", 893.08, 1050.0], ["TopMetal1", 968.68, 1050.0], ["TopMetal1", 1044.28, 1050.0], ["TopMetal1", 1119.88, 1050.0], ["TopMetal1", 1195.48, 1050.0],
    ["TopMetal1", 1271.08, 1050.0], ["TopMetal1", 1346.68, 1050.0], ["TopMetal1", 1422.28, 1050.0], ["TopMetal1", 1497.88, 1050.0], ["TopMetal1", 1573.48, 1050.0], ["TopMetal1", 1649.08, 1050.0],
    ["TopMetal1", 1724.68, 1050.0], ["TopMetal1", 1800.28, 1050.0], ["TopMetal1", 1875.88, 1050.0], ["TopMetal1", 1951.48, 1050.0], ["TopMetal1", 2027.08, 1050.0], ["TopMetal1", 2102.68, 1050.0],
    ["TopMetal1", 2178.28, 1050.0], ["TopMetal1", 2253.88, 1050.0], ["TopMetal1", 2329.48, 1050.0], ["TopMetal1", 2405.08, 1050.0], ["TopMetal1", 2480.68, 1050.0], ["TopMetal1", 2556.28, 1050.0],
    ["TopMetal1", 2631.88, 1050.0], ["TopMetal1", 2707.48, 1050.0], ["TopMetal1", 2783.08, 1050.0], ["TopMetal1", 2858.68, 1050.0], ["TopMetal1", 61.48, 1150.0], ["TopMetal1", 137.08, 1150.0],
    ["TopMetal1", 212.68, 1150.0], ["TopMetal1", 288.28, 1150.0], ["TopMetal1", 363.88, 1150.0], ["TopMetal1", 439.48, 1150.0], ["TopMetal1", 515.08, 1150.0], ["TopMetal1", 590.68, 1150.0],
    ["TopMetal1", 666.28, 1150.0], ["TopMetal1", 741.88, 1150.0], ["TopMetal1", 817.48, 1150.0], ["TopMetal1", 893.08, 1150.0], ["TopMetal1", 968.68, 1150.0], ["TopMetal1", 1044.28, 1150.0],
    ["TopMetal1", 1119.88, 1150.0], ["TopMetal1", 1195.48, 1150.0], ["TopMetal1", 1271.08, 1150.0], ["TopMetal1", 1346.68, 1150.0], ["TopMetal1", 1422.28, 1150.0], ["TopMetal1", 1497.88, 1150.0],
    ["TopMetal1", 1573.48, 1150.0], ["TopMetal1", 1649.08, 1150.0], ["TopMetal1", 1724.68, 1150.0], ["TopMetal1", 1800.28, 1150.0], ["TopMetal1", 1875.88, 1150.0], ["TopMetal1", 1951.48, 1150.0],
    ["TopMetal1", 2027.08, 1150.0], ["TopMetal1", 2102.68, 1150.0], ["TopMetal1", 2178.28, 1150.0], ["TopMetal1", 2253.88, 1150.0], ["TopMetal1", 2329.48, 1150.0], ["TopMetal1", 2405.08, 1150.0],
    ["TopMetal1", 2480.68, 1150.0], ["TopMetal1", 2556.28, 1150.0], ["TopMetal1", 2631.88, 1150.0], ["TopMetal1", 2707.48, 1150.0], ["TopMetal1", 2783.08, 1150.0], ["TopMetal1", 2858.68, 1150.0],
    ["TopMetal1", 61.48, 1250.0], ["TopMetal1", 137.08, 1250.0], ["TopMetal1", 212.68, 1250.0], ["TopMetal1", 288.28, 1250.0], ["TopMetal1", 363.88, 1250.0], ["TopMetal1", 439.48, 1250.0],
    ["TopMetal1", 515.08, 1250.0], ["TopMetal1", 590.68, 1250.0], ["TopMetal1", 666.28, 1250.0], ["TopMetal1", 741.88, 1250.0], ["TopMetal1", 817.48, 1250.0], ["TopMetal1", 893.08, 1250.0],
    ["TopMetal1", 968.68, 1250.0], ["TopMetal1", 1044.28, 1250.0], ["TopMetal1", 1119.88, 1250.0], ["TopMetal1", 1195.48, 1250.0], ["TopMetal1", 1271.08, 1250.0], ["TopMetal1", 1346.68, 1250.0],
    ["TopMetal1", 1422.28, 1250.0], ["TopMetal1", 1497.88, 1250.0], ["TopMetal1", 1573.48, 1250.0], ["TopMetal1", 1649.08, 1250.0], ["TopMetal1", 1724.68, 1250.0], ["TopMetal1", 1800.28, 1250.0],
    ["TopMetal1", 1875.88, 1250.0], ["TopMetal1", 1951.48, 1250.0], ["TopMetal1", 2027.08, 1250.0], ["TopMetal1", 2102.68, 1250.0], ["TopMetal1", 2178.28, 1250.0], ["TopMetal1", 2253.88, 1250.0],
    ["TopMetal1", 2329.48, 1250.0], ["TopMetal1", 2405.08, 1250.0], ["TopMetal1", 2480.68, 1250.0], ["TopMetal1", 2556.28, 1250.0], ["TopMetal1", 2631.88, 1250.0], ["TopMetal1", 2707.48, 1250.0],
    ["TopMetal1", 2783.08, 1250.0], ["TopMetal1", 2858.68, 1250.0], ["TopMetal1", 61.48, 1350.0], ["TopMetal1", 137.08, 1350.0], ["TopMetal1", 212.68, 1350.0], ["TopMetal1", 288.28, 1350.0],
    ["TopMetal1", 363.88, 1350.0], ["TopMetal1", 439.48, 1350.0], ["TopMetal1", 515.08, 1350.0], ["TopMetal1", 590.68, 1350.0], ["TopMetal1", 666.28, 1350.0], ["TopMetal1", 741.88, 1350.0],
    ["TopMetal1", 817.48, 1350.0], ["TopMetal1", 893.08, 1350.0], ["TopMetal1", 968.68, 1350.0], ["TopMetal1", 1044.28, 1350.0], ["TopMetal1", 1119.88, 1350.0], ["TopMetal1", 1195.48, 1350.0],
    ["TopMetal1", 1271.08, 1350.0], ["TopMetal1", 1346.68, 1350.0], ["TopMetal1", 1422.28, 1350.0], ["TopMetal1", 1497.88, 1350.0], ["TopMetal1", 1573.48, 1350.0], ["TopMetal1", 1649.08, 1350.0],
    ["TopMetal1", 1724.68, 1350.0], ["TopMetal1", 1800.28, 1350.0], ["TopMetal1", 1875.88, 1350.0], ["TopMetal1", 1951.48, 1350.0], ["TopMetal1", 2027.08, 1350.0], ["TopMetal1", 2102.68, 1350.0],
    ["TopMetal1", 2178.28, 1350.0], ["TopMetal1", 2253.88, 1350.0], ["TopMetal1", 2329.48, 1350.0], ["TopMetal1", 2405.08, 1350.0], ["TopMetal1", 2480.68, 1350.0], ["TopMetal1", 2556.28, 1350.0],
    ["TopMetal1", 2631.88, 1350.0], ["TopMetal1", 2707.48, 1350.0], ["TopMetal1", 2783.08, 1350.0], ["TopMetal1", 2858.68, 1350.0],
]
sources.VSS = [
    ["TopMetal1", 23.68, 100.0], ["TopMetal1", 99.28, 100.0], ["TopMetal1", 174.88, 100.0], ["TopMetal1", 250.48, 100.0], ["TopMetal1", 326.08, 100.0], ["TopMetal1", 401.68, 100.0],
    ["TopMetal1", 477.28, 100.0], ["TopMetal1", 552.88, 100.0], ["TopMetal1", 628.48, 100.0], ["TopMetal1", 704.08, 100.0], ["TopMetal1", 779.68, 100.0], ["TopMetal1", 855.28, 100.0],
    ["TopMetal1", 930.88, 100.0], ["TopMetal1", 1006.48, 100.0], ["TopMetal1", 1082.08, 100.0], ["TopMetal1", 1157.68, 100.0], ["TopMetal1", 1233.28, 100.0], ["TopMetal1", 1308.88, 100.0],
    ["TopMetal1", 1384.48, 100.0], ["TopMetal1", 1460.08, 100.0], ["TopMetal1", 1535.68, 100.0], ["TopMetal1", 1611.28, 100.0], ["TopMetal1", 1686.88, 100.0], ["TopMetal1", 1762.48, 100.0],
    ["TopMetal1", 1838.08, 100.0], ["TopMetal1", 1913.68, 100.0], ["TopMetal1", 1989.28, 100.0], ["TopMetal1", 2064.88, 100.0], ["TopMetal1", 2140.48, 100.0], ["TopMetal1", 2216.08, 100.0],
    ["TopMetal1", 2291.68, 100.0], ["TopMetal1", 2367.28, 100.0], ["TopMetal1", 2442.88, 100.0], ["TopMetal1", 2518.48, 100.0], ["TopMetal1", 2594.08, 100.0], ["TopMetal1", 2669.68, 100.0],
    ["TopMetal1", 2745.28, 100.0], ["TopMetal1", 2820.88, 100.0], ["TopMetal1", 23.68, 200.0], ["TopMetal1", 99.28, 200.0], ["TopMetal1", 174.88, 200.0], ["TopMetal1", 250.48, 200.0],
    ["TopMetal1", 326.08, 200.0], ["TopMetal1", 401.68, 200.0], ["TopMetal1", 477.28, 200.0], ["TopMetal1", 552.88, 200.0], ["TopMetal1", 628.48, 200.0], ["TopMetal1", 704.08, 200.0],
    ["TopMetal1", 779.68, 200.0], ["TopMetal1", 855.28, 200.0], ["TopMetal1", 930.88, 200.0], ["TopMetal1", 1006.48, 200.0], ["TopMetal1", 1082.08, 200.0], ["TopMetal1", 1157.68, 200.0],
    ["TopMetal1", 1233.28, 200.0], ["TopMetal1", 1308.88, 200.0], ["TopMetal1", 1384.48, 200.0], ["TopMetal1", 1460.08, 200.0], ["TopMetal1", 1535.68, 200.0], ["TopMetal1", 1611.28, 200.0],
    ["TopMetal1", 1686.88, 200.0], ["TopMetal1", 1762.48, 200.0], ["TopMetal1", 1838.08, 200.0], ["TopMetal1", 1913.68, 200.0], ["TopMetal1", 1989.28, 200.0], ["TopMetal1", 2064.88, 200.0],
    ["TopMetal1", 2140.48, 200.0], ["TopMetal1", 2216.08, 200.0], ["TopMetal1", 2291.68, 200.0], ["TopMetal1", 2367.28, 200.0], ["TopMetal1", 2442.88, 200.0], ["TopMetal1", 2518.48, 200.0],
    ["TopMetal1", 2594.08, 200.0], ["TopMetal1", 2669.68, 200.0], ["TopMetal1", 2745.28, 200.0], ["TopMetal1", 2820.88, 200.0], ["TopMetal1", 23.68, 300.0], ["TopMetal1", 99.28, 300.0],
    ["TopMetal1", 174.88, 300.0], ["TopMetal1", 250.48, 300.0], ["TopMetal1", 326.08, 300.0], ["TopMetal1", 401.68, 300.0], ["TopMetal1", 477.28, 300.0], ["TopMetal1", 552.88, 300.0],
    ["TopMetal1", 628.48, 300.0], ["TopMetal1", 704.08, 300.0], ["TopMetal1", 779.68, 300.0], ["TopMetal1", 855.28, 300.0], ["TopMetal1", 930.88, 300.0], ["TopMetal1", 1006.48, 300.0],
    ["TopMetal1", 1082.08, 300.0], ["TopMetal1", 1157.68, 300.0], ["TopMetal1", 1233.28, 300.0], ["TopMetal1", 1308.88, 300.0], ["TopMetal1", 1384.48, 300.0], ["TopMetal1", 1460.08, 300.0],
    ["TopMetal1", 1535.68, 300.0], ["TopMetal1", 1611.28, 300.0], ["TopMetal1", 1686.88, 300.0], ["TopMetal1", 1762.48, 300.0], ["TopMetal1", 1838.08, 300.0], ["TopMetal1", 1913.68, 300.0],
    ["TopMetal1", 1989.28, 300.0], ["TopMetal1", 2064.88, 300.0], ["TopMetal1", 2140.48, 300.0], ["TopMetal1", 2216.08, 300.0], ["TopMetal1", 2291.68, 300.0], ["TopMetal1", 2367.28, 300.0],
    ["TopMetal1", 2442.88, 300.0], ["TopMetal1", 2518.48, 300.0], ["TopMetal1", 2594.08, 300.0], ["TopMetal1", 2669.68, 300.0], ["TopMetal1", 2745.28, 300.0], ["TopMetal1", 2820.88, 300.0],
    ["TopMetal1", 23.68, 400.0], ["TopMetal1", 99.28, 400.0], ["TopMetal1", 174.88, 400.0], ["TopMetal1", 250.48, 400.0], ["TopMetal1", 326.08, 400.0], ["TopMetal1", 401.68, 400.0],
    ["TopMetal1", 477.28, 400.0], ["TopMetal1", 552.88, 400.0], ["TopMetal1", 628.48, 400.0], ["TopMetal1", 704.08, 400.0], ["TopMetal1", 779.68, 400.0], ["TopMetal1", 855.28, 400.0],
    ["TopMetal1", 930.88, 400.0], ["TopMetal1", 1006.48, 400.0], ["TopMetal1", 1082.08, 400.0], ["TopMetal1", 1157.68, 400.0], ["TopMetal1", 1233.28, 400.0], ["TopMetal1", 1308.88, 400.0],
    ["TopMetal1", 1384.48, 400.0], ["TopMetal1", 1460.08, 400.0], ["TopMetal1", 1535.68, 400.0], ["TopMetal1", 1611.28, 400.0], ["TopMetal1", 1686.88, 400.0], ["TopMetal1", 1762.48, 400.0],
    ["TopMetal1", 1838.08, 400.0], ["TopMetal1", 1913.68, 400.0], ["TopMetal1", 1989.28, 400.0], ["TopMetal1", 2064.88, 400.0], ["TopMetal1", 2140.48, 400.0], ["TopMetal1", 2216.08, 400.0],
    ["TopMetal1", 2291.68, 400.0], ["TopMetal1", 2367.28, 400.0], ["TopMetal1", 2442.88, 400.0], ["TopMetal1", 2518.48, 400.0], ["TopMetal1", 2594.08, 400.0], ["TopMetal1", 2669.68, 400.0],
    ["TopMetal1", 2745.28, 400.0], ["TopMetal1", 2820.88, 400.0], ["TopMetal1", 23.68, 500.0], ["TopMetal1", 99.28, 500.0], ["TopMetal1", 174.88, 500.0], ["TopMetal1", 250.48, 500.0],
    ["TopMetal1", 326.08, 500.0], ["TopMetal1", 401.68, 500.0], ["TopMetal1", 477.28, 500.0], ["TopMetal1", 552.88, 500.0], ["TopMetal1", 628.48, 500.0], ["TopMetal1", 704.08, 500.0],
    ["TopMetal1", 779.68, 500.0], ["TopMetal1", 855.28, 500.0], ["TopMetal1", 930.88, 500.0], ["TopMetal1", 1006.48, 500.0], ["TopMetal1", 1082.08, 500.0], ["TopMetal1", 1157.68, 500.0],
    ["TopMetal1", 1233.28, 500.0], ["TopMetal1", 1308.88, 500.0], ["TopMetal1", 1384.48, 500.0], ["TopMetal1", 1460.08, 500.0], ["TopMetal1", 1535.68, 500.0], ["TopMetal1", 1611.28, 500.0],
    ["TopMetal1", 1686.88, 500.0], ["TopMetal1", 1762.48, 500.0], ["TopMetal1", 1838.08, 500.0], ["TopMetal1", 1913.68, 500.0], ["TopMetal1", 1989.28, 500.0], ["TopMetal1", 2064.88, 500.0],
    ["TopMetal1", 2140.48, 500.0], ["TopMetal1", 2216.08, 500.0], ["TopMetal1", 2291.68, 500.0], ["TopMetal1", 2367.28, 500.0], ["TopMetal1", 2442.88, 500.0], ["TopMetal1", 2518.48, 500.0],
    ["TopMetal1", 2594.08, 500.0], ["TopMetal1", 2669.68, 500.0], ["TopMetal1", 2745.28, 500.0], ["TopMetal1", 2820.88, 500.0], ["TopMetal1", 23.68, 600.0], ["TopMetal1", 99.28, 600.0],
    ["TopMetal1", 174.88, 600.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 326.08, 600.0], ["TopMetal1", 401.68, 600.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 552.88, 600.0],
    ["TopMetal1", 628.48, 600.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 855.28, 600.0], ["TopMetal1", 930.88, 600.0], ["TopMetal1", 1006.48, 600.0],
    ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1233.28, 600.0], ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1460.08, 600.0],
    ["TopMetal1", 1535.68, 600.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1762.48, 600.0], ["TopMetal1", 1838.08, 600.0], ["TopMetal1", 1913.68, 600.0],
    ["TopMetal1", 1989.28, 600.0], ["TopMetal1", 2064.88, 600.0], ["TopMetal1", 2140.48, 600.0], ["TopMetal1", 2216.08, 600.0], ["TopMetal1", 2291.68, 600.0], ["TopMetal1", 2367.28, 600.0],
    ["TopMetal1", 2442.88, 600.0], ["TopMetal1", 2518.48, 600.0], ["TopMetal1", 2594.08, 600.0], ["TopMetal1", 2669.68, 600.0], ["TopMetal1", 2745.28, 600.0], ["TopMetal1", 2820.88, 600.0],
    ["TopMetal1", 23.68, 700.0], ["TopMetal1", 99.28, 700.0], ["TopMetal1", 174.88, 700.0], ["TopMetal1", 250.48, 700.0], ["TopMetal1", 326.08, 700.0], ["TopMetal1", 401.68, 700.0],
    ["TopMetal1", 477.28, 700.0], ["TopMetal1", 552.88, 700.0], ["TopMetal1", 628.48, 700.0], ["TopMetal1", 704.08, 700.0], ["TopMetal1", 779.68, 700.0], ["TopMetal1", 855.28, 700.0],
    ["TopMetal1", 930.88, 700.0], ["TopMetal1", 1006.48, 700.0], ["TopMetal1", 1082.08, 700.0], ["TopMetal1", 1157.68, 700.0], ["TopMetal1", 1233.28, 700.0], ["TopMetal1", 1308.88, 700.0],
    ["TopMetal1", 1384.48, 700.0], ["TopMetal1", 1460.08, 700.0], ["TopMetal1", 1535.68, 700.0], ["TopMetal1", 1611.28, 700.0], ["TopMetal1", 1686.88, 700.0], ["TopMetal1", 1762.48, 700.0],
    ["TopMetal1", 1838.08, 700.0], ["TopMetal1", 1913.68, 700.0], ["TopMetal1", 1989.28, 700.0], ["TopMetal1", 2064.88, 700.0], ["TopMetal1", 2140.48, 700.0], ["TopMetal1", 2216.08, 700.0],
    ["TopMetal1", 2291.68, 700.0], ["TopMetal1", 2367.28, 700.0], ["TopMetal1", 2442.88, 700.0], ["TopMetal1", 2518.48, 700.0], ["TopMetal1", 2594.08, 700.0], ["TopMetal1", 2669.68, 700.0],
    ["TopMetal1", 2745.28, 700.0], ["TopMetal1", 2820.88, 700.0], ["TopMetal1", 23.68, 800.0], ["TopMetal1", 99.28, 800.0], ["TopMetal1", 174.88, 800.0], ["TopMetal1", 250.48, 800.0],
    ["TopMetal1", 326.08, 800.0], ["TopMetal1", 401.68, 800.0], ["TopMetal1", 477.28, 800.0], ["TopMetal1", 552.88, 800.0], ["TopMetal1", 628.48, 800.0], ["TopMetal1", 704.08, 800.0],
    ["TopMetal1", 779.68, 800.0], ["TopMetal1", 855.28, 800.0], ["TopMetal1", 930.88, 800.0], ["TopMetal1", 1006.48, 800.0], ["TopMetal1", 1082.08, 800.0], ["TopMetal1", 1157.68, 800.0],
    ["TopMetal1", 1233.28, 800.0], ["TopMetal1", 1308.88, 800.0], ["TopMetal1", 1384.48, 800.0], ["TopMetal1", 1460.08, 800.0], ["TopMetal1", 1535.68, 800.0], ["TopMetal1", 1611.28, 800.0],
    ["TopMetal1", 1686.88, 800.0], ["TopMetal1", 1762.48, 800.0], ["TopMetal1", 1838.08, 800.0], ["TopMetal1", 1913.68, 800.0], ["TopMetal1", 1989.28, 800.0], ["TopMetal1", 2064.88, 800.0],
    ["TopMetal1", 2140.48, 800.0], ["TopMetal1", 2216.08, 800.0], ["TopMetal1", 2291.68, 800.0], ["TopMetal1", 2367.28, 800.0], ["TopMetal1", 2442.88, 800.0], ["TopMetal1", 2518.48, 800.0],
    ["TopMetal1", 2594.08, 800.0], ["TopMetal1", 2669.68, 800.0], ["TopMetal1", 2745.28, 800.0], ["TopMetal1", 2820.88, 800.0], ["TopMetal1", 23.68, 900.0], ["TopMetal1", 99.28, 900.0],
    ["TopMetal1", 174.88, 900.0], ["TopMetal1", 250.48, 900.0], ["TopMetal1", 326.08, 900.0], ["TopMetal1", 401.68, 900.0], ["TopMetal1", 477.28, 900.0], ["TopMetal1", 552.88, 900.0],
    ["TopMetal1", 628.48, 900.0], ["TopMetal1", 704.08, 900.0], ["TopMetal1", 779.68, 900.0], ["TopMetal1", 855.28, 900.0], ["TopMetal1", 930.88, 900.0], ["TopMetal1", 1006.48, 900.0],
    ["TopMetal1", 1082.08, 900.0], ["TopMetal1", 1157.68, 900.0], ["TopMetal1", 1233.28, 900.0], ["TopMetal1", 1308.88, 900.0], ["TopMetal1", 1384.48, 900.0], ["TopMetal1", 1460.08, 900.0],
    ["TopMetal1", 1535.68, 900.0], ["TopMetal1", 1611.28, 900.0], ["TopMetal1", 1686.88, 900.0], ["TopMetal1", 1762.48, 900.0], ["TopMetal1", 1838.08, 900.0], ["TopMetal1", 1913.68, 900.0],
    ["TopMetal1", 1989.28, 900.0], ["TopMetal1", 2064.88, 900.0], ["TopMetal1", 2140.48, 900.0], ["TopMetal1", 2216.08, 900.0], ["TopMetal1", 2291.68, 900.0], ["TopMetal1", 2367.28, 900.0],
    ["TopMetal1", 2442.88, 900.0], ["TopMetal1", 2518.48, 900.0], ["TopMetal1", 2594.08, 900.0], ["TopMetal1", 2669.68, 900.0], ["TopMetal1", 2745.28, 900.0], ["TopMetal1", 2820.88, 900.0],
    ["TopMetal1", 23.68, 1000.0], ["TopMetal1", 99.28, 1000.0], ["TopMetal1", 174.88, 1000.0], ["TopMetal1", 250.48, 1000.0], ["TopMetal1", 326.08, 1000.0], ["TopMetal1", 401.68, 1000.0],
    ["TopMetal1", 477.28, 1000.0], ["TopMetal1", 552.88, 1000.0], ["TopMetal1", 628.48, 1000.0], ["TopMetal1", 704.08, 1000.0], ["TopMetal1", 779.68, 1000.0], ["TopMetal1", 855.28, 1000.0],
    ["TopMetal1", 930.88, 1000.0], ["TopMetal1", 1006.48, 1000.0], ["TopMetal1", 1082.08, 1000.0], ["TopMetal1", 1157.68, 1000.0], ["TopMetal1", 1233.28, 1000.0], ["TopMetal1", 1308.88, 1000.0],
    ["TopMetal1", 1384.48, 1000.0], ["TopMetal1", 1460.08, 1000.0], ["TopMetal1", 1535.68, 1000.0], ["TopMetal1", 1611.28, 1000.0], ["TopMetal1", 1686.88, 1000.0], ["TopMetal1", 1762.48, 1000.0],
    ["TopMetal1", 1838.08, 1000.0], ["TopMetal1", 1913.68, 1000.0], ["TopMetal1", 1989.28, 1000.0], ["TopMetal1", 2064.88, 1000.0], ["TopMetal1", 2140.48, 1000.0], ["TopMetal1", 2216.08, 1000.0],
    ["TopMetal1", 2291.68, 1000.0], ["TopMetal1", 2367.28, 1000.0], ["TopMetal1", 2442.88, 1000.0], ["TopMetal1", 2518.48, 1000.0], ["TopMetal1", 2594.08, 1000.0], ["TopMetal1", 2669.68, 1000.0],
    ["TopMetal1", 2745.28, 1000.0], ["TopMetal1", 2820.88, 1000.0], ["TopMetal1", 23.68, 1100.0], ["TopMetal1", 99.28, 1100.0], ["TopMetal1", 174.88, 1100.0], ["TopMetal1", 250.48, 1100.0],
    ["TopMetal1", 326.08, 1100.0], ["TopMetal1", 401.68, 1100.0], ["TopMetal1", 477.28, 1100.0], ["TopMetal1", 552.88, 1100.0], ["TopMetal1", 628.48, 1100.0], ["TopMetal1", 704.08, 1100.0],
    ["TopMetal1", 779.68, 1100.0], ["TopMetal1", 855.28, 1100.0], ["TopMetal1", 930.88, 1100.0], ["TopMetal1", 1006.48, 1100.0], ["TopMetal1", 1082.08, 1100.0], ["TopMetal1", 1157.68, 1100.0],
    ["TopMetal1", 1233.28, 1100.0], ["TopMetal1", 1308.88, 1100.0], ["TopMetal1", 1384.48, 1100.0], ["TopMetal1", 1460.08, 1100.0], ["TopMetal1", 1535.68, 1100.0], ["TopMetal1", 1611.28, 1100.0],
    ["TopMetal1", 1686.88, 1100.0], ["TopMetal1", 1762.48, 1100.0], ["TopMetal1", 1838.08, 1100.0], ["TopMetal1", 1913.68, 1100.0], ["TopMetal1", 1989.28, 1100.0], ["TopMetal1", 2064.88, 1100.0],
    ["TopMetal1", 2140.48, 1100.0], ["TopMetal1", 2216.08, 1100.0], ["TopMetal1", 2291.68, 1100.0], ["TopMetal1", 2367.28, 1100.0], ["TopMetal1", 2442.88, 1100.0], ["TopMetal1", 2518.48, 1100.0],
    ["TopMetal1", 2594.08, 1100.0], ["TopMetal1", 2669.68, 1100.0], ["TopMetal1", 2745.28, 1100.0], ["TopMetal1", 2820.88, 1100.0], ["TopMetal1", 23.68, 1200.0], ["TopMetal1", 99.28, 1200.0],
    ["TopMetal1", 174.88, 1200.0], ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 326.08, 1200.0], ["TopMetal1", 401.68, 1200.0], ["TopMetal1", 477.28, 1200.0], ["TopMetal1", 552.88, 1200.0],
    ["TopMetal1", 628.48, 1200.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 779.68, 1200.0], ["TopMetal1", 855.28, 1200.0], ["TopMetal1", 930.88, 1200.0], ["TopMetal1", 1006.48, 1200.0],
    ["TopMetal1", 1082.08, 1200.0], ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1233.28, 1200.0], ["TopMetal1", 1308.88, 1200.0], ["TopMetal1", 1384.48, 1200.0], ["TopMetal1", 1460.08, 1200.0],
    ["TopMetal1", 1535.68, 1200.0], ["TopMetal1", 1611.28, 1200.0], ["TopMetal1", 1686.88, 1200.0], ["TopMetal1", 1762.48, 1200.0], ["TopMetal1", 1838.08, 1200.0], ["TopMetal1", 1913.68, 1200.0],
    ["TopMetal1", 1989.28, 1200.0], ["TopMetal1", 2064.88, 1200.0], ["TopMetal1", 2140.48, 1200.0], ["TopMetal1", 2216.08, 1200.0], ["TopMetal1", 2291.68, 1200.0], ["TopMetal1", 2367.28, 1200.0],
    ["TopMetal1", 2442.88, 1200.0], ["TopMetal1", 2518.48, 1200.0], ["TopMetal1", 2594.08, 1200.0], ["TopMetal1", 2669.68, 1200.0], ["TopMetal1", 2745.28, 1200.0], ["TopMetal1", 2820.88, 1200.0],
    ["TopMetal1", 23.68, 1300.0], ["TopMetal1", 99.28, 1300.0], ["TopMetal1", 174.88, 1300.0], ["TopMetal1", 250.48, 1300.0], ["TopMetal1", 326.08, 1300.0], ["TopMetal1", 401.68, 1300.0],
    ["TopMetal1", 477.28, 1300.0], ["TopMetal1", 552.88, 1300.0], ["TopMetal1", 628.48, 1300.0], ["TopMetal1", 704.08, 1300.0], ["TopMetal1", 779.68, 1300.0], ["TopMetal1", 855.28, 1300.0],
    ["TopMetal1", 930.88, 1300.0], ["TopMetal1", 1006.48, 1300.0], ["TopMetal1", 1082.08, 1300.0], ["TopMetal1", 1157.68, 1300.0], ["TopMetal1", 1233.28, 1300.0], ["TopMetal1", 1308.88, 1300.0],
    ["TopMetal1", 1384.48, 1300.0], ["TopMetal1", 1460.08, 1300.0], ["TopMetal1", 1535.68, 1300.0], ["TopMetal1", 1611.28, 1300.0], ["TopMetal1", 1686.88, 1300.0], ["TopMetal1", 1762.48, 1300.0],
    ["TopMetal1", 1838.08, 1300.0], ["TopMetal1", 1913.68, 1300.0], ["TopMetal1", 1989.28, 1300.0], ["TopMetal1", 2064.88, 1300.0], ["TopMetal1", 2140.48, 1300.0], ["TopMetal1", 2216.08, 1300.0],
    ["TopMetal1", 2291.68, 1300.0], ["TopMetal1", 2367.28, 1300.0], ["TopMetal1", 2442.88, 1300.0], ["TopMetal1", 2518.48, 1300.0], ["TopMetal1", 2594.08, 1300.0], ["TopMetal1", 2669.68, 1300.0],
    ["TopMetal1", 2745.28, 1300.0], ["TopMetal1", 2820.88, 1300.0], ["TopMetal1", 23.68, 1400.0], ["TopMetal1", 99.28, 1400.0], ["TopMetal1", 174.88, 1400.0], ["TopMetal1", 250.48, 1400.0],
    ["TopMetal1", 326.08, 1400.0], ["TopMetal1", 401.68, 1400.0], ["TopMetal1", 477.28, 1400.0], ["TopMetal1", 552.88, 1400.0], ["TopMetal1", 628.48, 1400.0], ["TopMetal1", 704.08, 1400.0],
    ["TopMetal1", 779.68, 1400.0], ["TopMetal1", 855.28, 1400.0], ["TopMetal1", 930.88, 1400.0], ["TopMetal1", 1006.48, 1400.0], ["TopMetal1", 1082.08, 1400.0], ["TopMetal1", 1157.68, 1400.0],
    ["TopMetal1", 1233.28, 1400.0], ["TopMetal1", 1308.88, 1400.0], ["TopMetal1", 1384.48, 1400.0], ["TopMetal1", 1460.08, 1400.0], ["TopMetal1", 1535.68, 1400.0], ["TopMetal1", 1611.28, 1400.0],
    ["TopMetal1", 1686.88, 1400.0], ["TopMetal1", 1762.48, 1400.0], ["TopMetal1", 1838.08, 1400.0], ["TopMetal1", 1913.68, 1400.0], ["TopMetal1", 1989.28, 1400.0], ["TopMetal1", 2064.88, 1400.0],
    ["TopMetal1", 2140.48, 1400.0], ["TopMetal1", 2216.08, 1400.0], ["TopMetal1", 2291.68, 1400.0], ["TopMetal1", 2367.28, 1400.0], ["TopMetal1", 2442.88, 1400.0], ["TopMetal1", 2518.48, 1400.0],
    ["TopMetal1", 2594.08, 1400.0], ["TopMetal1", 2669.68, 1400.0], ["TopMetal1", 2745.28, 1400.0], ["TopMetal1", 2820.88, 1400.0],
]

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
# Fixed at RTL freeze for both revisions (specification, Floorplan).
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
