include = ["signoff/pae_quad.limits.toml", "signoff/libraries.toml", "signoff/pae_quad.common.toml"]
name = "pae_quad-115"
# the design file with the specification's period, written by make from
# designs/pae_quad.json
design = "build/grade_115/pae_quad.json"

# The release 3.0 layout at the specification's 115.2 MHz. The budget is the
# 128 MHz grade's, since its latencies and port delays do not depend on the
# period.
# the specification's rate, held so that a lost SMP_PERIOD cannot pass here
[[goal]]
figure = "period_ns"
min = 8.68
max = 8.68

# release 2.1's goal at the specification's rate
[[goal]]
figure = "power_mw"
max = 18.2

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
