include = "signoff/chirripo_pae.limits.toml"
design = "design.json"

[vars]
quad = "build/pae_quad"

[files]
synth = "build/chirripo_pae/synth/chirripo_pae.v"
def = "build/chirripo_pae/chirripo_pae_final.def"
gds = "build/chirripo_pae/chirripo_pae.gds"

[[mode]]
name = "func"
sdc = ["constraints/chirripo_pae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chirripo_pae_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "pae_quad"
lef = "$quad/pae_quad.lef"
gds = "$quad/pae_quad.gds"
lib = { slow = "$quad/pae_quad_slow.lib", typical = "$quad/pae_quad_typ.lib", fast = "$quad/pae_quad_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched through the partitions after global placement"
