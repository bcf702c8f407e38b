include = ["signoff/pae_quad.limits.toml", "signoff/libraries.toml", "signoff/pae_quad_w48.common.toml"]
name = "pae_quad-w48"
design = "designs/pae_quad_w48.json"

# release 4.0: the derivative with 256x48 memories at the 128 MHz grade
[[goal]]
figure = "period_ns"
max = 7.8125

# the plan's outline, 1,404.96 x 706.86 um (993,110 um2), below release 3.0's
# 1,053,455 um2
[[goal]]
figure = "die_area_um2"
max = 993111

[[goal]]
figure = "power_mw"
max = 19.2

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
