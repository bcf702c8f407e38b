include = ["signoff/pae_quad.limits.toml", "signoff/libraries.toml", "signoff/pae_quad.common.toml"]
design = "designs/pae_quad.json"

# release 3.0: the 128 MHz grade
[[goal]]
figure = "period_ns"
max = 7.8125

# release 3.0: release 2.1's 18.2 mW at the same energy a cycle, now that the
# workload runs at 128 MHz (18.2 x 128 / 115.2); replaces release 2.1's goal
[[goal]]
figure = "power_mw"
max = 20.2

[[mode]]
name = "func"
sdc = ["constraints/pae_quad_func.sdc", "constraints/pae_quad_budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pae_quad_shift.sdc"]

[decks]
# As at a release of over 10,000 cells. The kit's extra rules run in a
# configuration of their own, signoff/*_drc_extra.toml, through
# make drc-extra.
extra_rules = false
