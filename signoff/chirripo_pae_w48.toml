include = ["signoff/chirripo_pae.limits.toml", "signoff/libraries.toml", "signoff/chirripo_pae_w48.common.toml"]
name = "chirripo_pae-w48"
design = "designs/chirripo_pae_w48.json"

# release 4.0: the derivative with 256x48 memories at the 128 MHz grade
[[goal]]
figure = "period_ns"
max = 7.8125

# the plan's outline, 1,769.28 x 2,880.36 um (5,096,163 um2), below release
# 3.0's 5,367,550 um2
[[goal]]
figure = "die_area_um2"
max = 5096164

# with the four partitions at their own sign-off's figure
[[goal]]
figure = "power_mw"
max = 97.0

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
report = "build/signoff/pae_quad-w48/report.json"

[decks]
# As at a release of over 10,000 cells. The kit's extra rules run in a
# configuration of their own, signoff/*_drc_extra.toml, through
# make drc-extra.
extra_rules = false
