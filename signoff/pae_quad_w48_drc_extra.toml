# The kit's whole DRC deck, the extra rules included, on the final layout of
# this level. It runs the drc and lvs checks (make drc-extra), so that
# its report lets the top take the partition as a black box; the sign-off of
# record is signoff/pae_quad_w48.toml, which leaves the extra rules out as a release
# of over 10,000 cells does.
include = ["signoff/pae_quad.limits.toml", "signoff/libraries.toml", "signoff/pae_quad_w48.common.toml"]
name = "pae_quad-w48-drc-extra"
design = "designs/pae_quad_w48.json"
# the extra rules run on one core and take far longer than the main rules
patience = 12

[decks]
extra_rules = true
