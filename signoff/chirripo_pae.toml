include = ["signoff/chirripo_pae.limits.toml", "signoff/libraries.toml", "signoff/chirripo_pae.common.toml"]
design = "design.json"

# release 3.0: the 128 MHz grade
[[goal]]
figure = "period_ns"
max = 7.8125

# release 3.0: release 2.1's 96.6 mW at the same energy a cycle, now that the
# workload runs at 128 MHz (96.6 x 128 / 115.2), with the four partitions at
# their own sign-off's figure; replaces release 2.1's goal
[[goal]]
figure = "power_mw"
max = 107.3

[[mode]]
name = "func"
sdc = ["constraints/chirripo_pae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chirripo_pae_shift.sdc"]

[[macro]]
name = "pae_quad"
lef = "$quad/pae_quad.lef"
gds = "$quad/pae_quad.gds"
lib = { slow = "$quad/pae_quad_slow.lib", typical = "$quad/pae_quad_typ.lib", fast = "$quad/pae_quad_fast.lib" }
# The partition's run at this configuration's period. Without it the latest
# run of the partition is taken, which is the 8.68 ns one when that ran last,
# and the top's power then counts each partition at 115.2 MHz.
report = "build/signoff/pae_quad/report.json"

[decks]
# As at a release of over 10,000 cells. The kit's extra rules run in a
# configuration of their own, signoff/*_drc_extra.toml, through
# make drc-extra.
extra_rules = false
