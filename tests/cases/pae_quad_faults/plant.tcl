read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set memories [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]

# south-west memory pushed 30.001 um into its neighbour
set shifted [$block findInst [lindex $memories 1]]
lassign [$shifted getLocation] x y
$shifted setPlacementStatus PLACED
$shifted setLocation [expr {$x + 30001}] $y

# north-west memory mirrored and locked
set mirrored [$block findInst [lindex $memories 3]]
$mirrored setPlacementStatus PLACED
lassign [$mirrored getLocation] x y
$mirrored setOrient MX
$mirrored setLocation $x $y
$mirrored setPlacementStatus LOCKED

# a flop under the north-east memory, inside its halo
set north_east [[$block findInst [lindex $memories 2]] getBBox]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_1 [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$north_east xMin] + 100 * $dbu}] [expr {[$north_east yMin] - 5 * $dbu}]
    break
  }
}

# a read data pin on the east edge
place_pin -pin_name {meas_data[0]} -layer Metal3 -location [list [expr {[[$block getDieArea] xMax] / $dbu}] 400.0] \
  -pin_size {1.0 0.3} -force_to_die_boundary

# chain 1 cut after its first flop
set first [lindex [[[$block findBTerm {scan_in[1]}] getNet] getITerms] 0]
set buffered [[[$first getInst] findITerm X] getNet]
foreach iterm [$buffered getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set second [[[$iterm getInst] findITerm Q] getNet]
    foreach load [$second getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        $load disconnect
      }
    }
  }
}

# an inverter between chain 0's first two flops, a link of odd inversion
set first [lindex [[[$block findBTerm {scan_in[0]}] getNet] getITerms] 0]
set buffered [[[$first getInst] findITerm X] getNet]
foreach iterm [$buffered getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCD"} continue
  set output [[[$iterm getInst] findITerm Q] getNet]
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] ne "SCD"} continue
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] planted_scan_inverter]
    $inverter setLocation {*}[[$load getInst] getLocation]
    $inverter setPlacementStatus PLACED
    set inverted [odb::dbNet_create $block planted_scan_inverted]
    $load disconnect
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect $inverted
    $load connect $inverted
    break
  }
}

# 1,400 spare buffers left off the supplies, about 6 points of utilization
# (700, 3 points, no longer crossed the upper bound at the 3.0 placement)
set spare [$db findMaster sg13g2_buf_16]
for {set index 0} {$index < 1400} {incr index} {
  set inst [odb::dbInst_create $block $spare "planted_spare_$index"]
  $inst setLocation [expr {[$core xMin] + 200 * $dbu}] [expr {[$core yMin] + 300 * $dbu}]
  $inst setPlacementStatus PLACED
}

# a piece of VDD that touches nothing
set vdd [$block findNet VDD]
set piece [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $piece [[$db getTech] findLayer Metal3] \
  [expr {700 * $dbu}] [expr {360 * $dbu}] [expr {710 * $dbu}] [expr {361 * $dbu}] STRIPE

write_db $::env(FAULTS_ODB)
