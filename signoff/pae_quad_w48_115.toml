include = ["signoff/pae_quad.limits.toml", "signoff/libraries.toml", "signoff/pae_quad_w48.common.toml"]
name = "pae_quad-w48-115"
# the design file with the specification's period, written by make from
# designs/pae_quad_w48.json
design = "build/grade_115/pae_quad_w48.json"

# the derivative's layout at the specification's 115.2 MHz, with the grade's
# budget
[[goal]]
figure = "period_ns"
min = 8.68
max = 8.68

[[goal]]
figure = "die_area_um2"
max = 993111

[[goal]]
figure = "power_mw"
max = 17.3

[[mode]]
name = "func"
sdc = ["constraints/pae_quad_func.sdc", "constraints/pae_quad_budget.sdc"]
vars = { SMP_PERIOD = "8.68" }

[[mode]]
name = "shift"
sdc = ["constraints/pae_quad_shift.sdc"]

[decks]
# As at a release of over 10,000 cells. The kit's extra rules run in a
# configuration of their own, signoff/*_drc_extra.toml, through
# make drc-extra.
extra_rules = false
