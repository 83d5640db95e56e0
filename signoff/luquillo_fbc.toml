include = ["signoff/luquillo_fbc.limits.toml", "signoff/luquillo_fbc.power.toml"]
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
