# The kit's whole DRC deck, the extra rules included, on the final layout of
# this level. It runs only the drc check (make drc-extra). The partitions
# come in as black boxes by the report of their own run of the whole deck
# (drc and lvs, make drc-extra), which must have passed on the same GDS;
# otherwise the sign-off checks them inside. The sign-off of
# record is signoff/chirripo_pae.toml, which leaves the extra rules out as a release
# of over 10,000 cells does.
include = ["signoff/chirripo_pae.limits.toml", "signoff/libraries.toml", "signoff/chirripo_pae.common.toml"]
name = "chirripo_pae-drc-extra"
design = "design.json"
# the extra rules run on one core and take far longer than the main rules
patience = 12

[decks]
extra_rules = true

[[macro]]
name = "pae_quad"
lef = "$quad/pae_quad.lef"
gds = "$quad/pae_quad.gds"
lib = { slow = "$quad/pae_quad_slow.lib", typical = "$quad/pae_quad_typ.lib", fast = "$quad/pae_quad_fast.lib" }
report = "build/drc_extra/pae_quad/report.json"
