[files]
# the final DEF and GDS are written from the database of the ECO stage
synth = "build/w48/pae_quad/synth/pae_quad.v"
def = "build/w48/pae_quad/pae_quad_final.def"
gds = "build/w48/pae_quad/pae_quad.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch where it leaves the partition"

[[timing.port]]
name = ["cap_trigger", "coef_apply", "rst_n"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["out_i", "out_q"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["smp_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0
