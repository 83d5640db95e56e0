include = "signoff/luquillo_fbc.limits.toml"
design = "design.json"

[vars]
revision = "base"

[files]
synth = "build/luquillo_fbc/synth.v"
def = "build/luquillo_fbc/6_final.def"
gds = "build/luquillo_fbc/6_final.gds"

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

[power]
workload = "test=workload"
