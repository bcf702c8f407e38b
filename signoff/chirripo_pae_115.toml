include = ["signoff/chirripo_pae.limits.toml", "signoff/libraries.toml", "signoff/chirripo_pae.common.toml"]
name = "chirripo_pae-115"
# the design file with the specification's period, written by make from
# design.json
design = "build/grade_115/chirripo_pae.json"

# The release 3.0 layout at the specification's 115.2 MHz, with each
# partition's power from the partition's own sign-off at that rate.
# the specification's rate, held so that a lost SMP_PERIOD cannot pass here
[[goal]]
figure = "period_ns"
min = 8.68
max = 8.68

# release 2.1's goal at the specification's rate
[[goal]]
figure = "power_mw"
max = 96.6

[[mode]]
name = "func"
sdc = ["constraints/chirripo_pae_func.sdc"]
vars = { SMP_PERIOD = "8.68" }

[[mode]]
name = "shift"
sdc = ["constraints/chirripo_pae_shift.sdc"]

[[macro]]
name = "pae_quad"
lef = "$quad/pae_quad.lef"
gds = "$quad/pae_quad.gds"
lib = { slow = "$quad/pae_quad_slow.lib", typical = "$quad/pae_quad_typ.lib", fast = "$quad/pae_quad_fast.lib" }
report = "build/signoff/pae_quad-115/report.json"

[decks]
# As at a release of over 10,000 cells. The kit's extra rules run in a
# configuration of their own, signoff/*_drc_extra.toml, through
# make drc-extra.
extra_rules = false
