# The regions guide global placement only. Repair and clock tree buffers join
# no region, so the regions are removed before them, all but the one at the
# south pins, whose registers legalization would otherwise push out of it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] ne "south_pins"} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
  if {[$region getName] ne "south_pins"} { odb::dbRegion_destroy $region }
}

# East output buffers
# The placer starts every cell at the middle of the die and cannot spread the
# port buffers along the narrow strip east of the partitions, so each buffer
# of out_i and out_q is put level with its own pin, and the legalizer takes
# it from there.
set strip_x [expr {[[$block getCoreArea] xMax] - round(12 * [$block getDefUnits])}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {out_[iq]*} [$bterm getName]]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [$iterm getInst]
    $buffer setLocation $strip_x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
puts "port buffers placed level with their pins: $moved"

# Other port buffers
# Port buffering adds a buffer to every other port after the regions are
# made, so the placer keeps it out of them, up to 1,000 um from its pin. Each
# goes to the core's edge at its own pin.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "smp_clk" || [string match {out_[iq]*} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "port buffers placed at their pins: $moved"

# Port buffers
# Timing-driven placement rebuffers some inputs and hangs logic straight on
# the port, which the port check forbids. Such an input gets a buffer of its
# own again, and every port net is then held through the timing repairs.
set rebuffered 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "smp_clk"} continue
  set loads [[$block findNet $name] getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
  insert_buffer -net $name -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
  incr rebuffered
}
puts "inputs given a port buffer again: $rebuffered"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "smp_clk"} continue
  set_dont_touch [get_nets $name]
}
