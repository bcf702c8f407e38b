# Layers of a metal-only patch. set_net_routing is the router's own command.
# The touched nets and every net without wire above the range keep to it, so
# that neighbours that make way stay there too. A net with wire above the
# range would be routed anew under it, so such a net is left free.
set range $::env(PATCH_LAYERS)
set top_level [[[ord::get_db_tech] findLayer [lindex [split $range -] 1]] getRoutingLevel]
set held {}
set free {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set above 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set above 1
        break
      }
    }
  }
  if {$above} {
    if {[$net getName] in $::patch_touched} {
      lappend free [$net getName]
    }
    continue
  }
  lappend held [sta::find_net [$net getName]]
}
set_net_routing -layers $range $held
note "patch: [llength $held] nets held to $range, touched nets left free: [llength $free] $free"
