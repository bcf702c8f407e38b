[vars]
quad = "build/pae_quad"

[files]
synth = "build/chirripo_pae/synth/chirripo_pae.v"
def = "build/chirripo_pae/chirripo_pae_final.def"
gds = "build/chirripo_pae/chirripo_pae.gds"

# the top's outline from release 2.0, at least 5.6% below release 1.2's
# 5,722,266 um2
[[goal]]
figure = "die_area_um2"
max = 5400000

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched through the partitions after global placement"

[[coverage.exclude]]
module = "pae_nco_table"
text = ["default: value = 11'd0;"]
reason = "the NCO drives the near index as {1'b0, phase[13:6]} (0 to 255) and the far index as 256 less it (1 to 256), so indices 257 to 511 never occur"

[[coverage.exclude]]
module = "pae_coef_gen"
text = ["else if (x_scaled < LIMIT_LOW)", "if (y_scaled > LIMIT_HIGH)", "else if (y_scaled < LIMIT_LOW)"]
reason = "the angle is the fine angle, within 4,096 + min(HYST, 2,048) = 6,144 units (33.75 degrees) after the split; the 16-step rotation from x = 19,898 evaluated over that whole range gives a rounded cosine of 6,810 to 8,193 and a sine of -4,552 to 4,552 at W = 14, so only the upper cosine limit can act (the cosine stays above -1,407 even over the full circle)"

[[coverage.exclude]]
module = "pae_track_loop"
text = ["default:"]
reason = "state is reset to IDLE and is only ever assigned one of the nine named states, so the codes 9 to 15 never occur"

[[coverage.exclude]]
module = "pae_capture"
text = ["else if (busy)"]
reason = "the counter's clock gate is enabled by trigger or busy, the conditions of this chain, so the hold arm runs only on an edge that scan_en opens the gate for, and scan_en is 0 in functional operation"

[[coverage.exclude]]
module = "pae_channel"
text = ["end else if (coef_apply) begin"]
reason = "the coefficient gate is enabled by coef_apply or reset, the conditions of this chain, so the hold arm runs only when scan_en opens the gate, and scan_en is 0 in functional operation"

[[coverage.exclude]]
module = "pae_coef_gen"
text = ["end else if (running) begin", "end else if (rounding) begin"]
reason = "the datapath gate is enabled by start or running and the output gate by rounding or reset, the conditions of these chains, so their hold arms run only when scan_en opens the gates, and scan_en is 0 in functional operation"

[[coverage.exclude]]
module = "pae_coef_staging"
text = ["end else if (select) begin"]
reason = "the staging gate is enabled by select or reset, the conditions of this chain, so the hold arm runs only when scan_en opens the gate, and scan_en is 0 in functional operation"

[[coverage.exclude]]
module = "pae_demod"
text = ["if (accumulate) begin"]
reason = "the accumulator gate is enabled by accumulate, the condition of this if, so its else arm runs only when scan_en opens the gate, and scan_en is 0 in functional operation"

[[coverage.exclude]]
module = "pae_ref_capture"
text = ["end else if (read_request || sram_enable) begin"]
reason = "the control gate is enabled by reset, cap_trigger, capturing, read_request or sram_enable, the conditions of this chain, so the hold arm runs only when scan_en opens the gate, and scan_en is 0 in functional operation"

[[coverage.exclude]]
module = "pae_regfile"
text = ["end else if (write_strobe) begin", "else if (loop_write)", "end else if (measure_write) begin"]
reason = "the configuration, CORR and measurement gates are enabled by their own write strobes or reset, the conditions of these chains, so the hold arms run only when scan_en opens the gates, and scan_en is 0 in functional operation"

[[coverage.exclude]]
module = "pae_track_loop"
text = ["else if (lo_load)"]
reason = "the LO register's gate is enabled by lo_load or reset, the conditions of this chain, so the hold arm runs only when scan_en opens the gate, and scan_en is 0 in functional operation"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_quad*.scan_in"]
modes = ["func"]
reason = "scan_in enters each partition's chain at its first scan flop, which takes it only while scan_en is high; in the functional mode scan_en is held at 0, the port carries no function and has a false path, and it is timed in the shift mode"
