# The top is synthesized with the partition as a black box. Its module
# stays in the sources, since the synthesis tool needs its ports, and the
# option reaches read_rtl through the file list of tools/synth.tcl.
CHIRRIPO_PAE_BLACKBOXES = -blackbox pae_quad

# layers of the metal-only patch, with the router's own command
PATCH_ROUTING_HOOK = tools/patch_routing.tcl
