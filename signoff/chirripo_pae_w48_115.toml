include = ["signoff/chirripo_pae.limits.toml", "signoff/libraries.toml", "signoff/chirripo_pae_w48.common.toml"]
name = "chirripo_pae-w48-115"
# the design file with the specification's period, written by make from
# designs/chirripo_pae_w48.json
design = "build/grade_115/chirripo_pae_w48.json"

# the derivative's layout at the specification's 115.2 MHz, with each
# partition's power from the partition's own sign-off at that rate
[[goal]]
figure = "period_ns"
min = 8.68
max = 8.68

[[goal]]
figure = "die_area_um2"
max = 5096164

[[goal]]
figure = "power_mw"
max = 87.3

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
report = "build/signoff/pae_quad-w48-115/report.json"

[decks]
# As at a release of over 10,000 cells. The kit's extra rules run in a
# configuration of their own, signoff/*_drc_extra.toml, through
# make drc-extra.
extra_rules = false
