set faults {}
set started [clock milliseconds]

proc fail {message} {
  puts "cannot check spares: $message"
  puts FAIL
  exit 1
}

foreach name {DESIGN_ODB LIB_STDCELL_SLOW LIB_SRAM_SLOW SPARE_CELLS SPARE_DISTANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DESIGN_ODB LIB_STDCELL_SLOW LIB_SRAM_SLOW} {
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) cannot be read"
  }
}
if {[catch {
  read_liberty $::env(LIB_STDCELL_SLOW)
  read_liberty $::env(LIB_SRAM_SLOW)
  read_db $::env(DESIGN_ODB)
} message]} {
  fail $message
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DESIGN_ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set distance [expr {double($::env(SPARE_DISTANCE)) * $dbu}]

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# expected masters by the kind in the instance name
set expected {}
foreach master [concat $::env(SPARE_CELLS) sg13g2_tielo sg13g2_tiehi] {
  dict set expected [regsub {_1$} [regsub {^[^_]+_} $master {}] {}] $master
}
set ties {sg13g2_tielo sg13g2_tiehi}
set flop_masters {}
foreach master [dict values $expected] {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    fail "spare cell $master is not in the libraries"
  }
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend flop_masters $master
      break
    }
  }
}

# spares and registers
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
set spares [lmap entry [lsort -index 0 $spares] { lindex $entry 1 }]
set registers {}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  lappend registers $inst
}
if {![llength $spares]} {
  fail "no instance named spare_*"
}
if {![llength $registers]} {
  fail "no standard-cell registers"
}

# A patched layout names its used spares, each pin with the net that it must
# be on, in one list.
set patch {}
set used {}
if {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""} {
  if {![file readable $::env(SPARE_PATCH)]} {
    fail "SPARE_PATCH: $::env(SPARE_PATCH) cannot be read"
  }
  source $::env(SPARE_PATCH)
  if {![info exists patch_pins] || ![llength $patch_pins] || [llength $patch_pins] % 2} {
    fail "$::env(SPARE_PATCH) holds no list of pins and nets"
  }
  foreach {pin name} $patch_pins {
    dict set patch $pin $name
    set owner [lindex [split $pin /] 0]
    if {[string match spare_* $owner]} {
      dict set used $owner 1
    }
  }
}

# planted faults, in memory only
if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) ne ""} {
  switch -- $::env(SPARE_FAULT) {
    far {
      # the flop that is nearest to the most registers goes 400 um past the die
      set flops {}
      foreach inst $spares {
        if {[[$inst getMaster] getName] in $flop_masters} {
          lappend flops $inst
        }
      }
      set votes {}
      foreach register $registers {
        lassign [centre $register] x y
        set best Inf
        foreach flop $flops {
          lassign [centre $flop] fx fy
          if {hypot($x - $fx, $y - $fy) < $best} {
            set best [expr {hypot($x - $fx, $y - $fy)}]
            set nearest $flop
          }
        }
        dict incr votes [$nearest getName]
      }
      set moved [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
      $moved setLocation [expr {[[$block getDieArea] xMax] + round(400 * $dbu)}] [lindex [$moved getLocation] 1]
      puts "fault: [$moved getName] moved 400 um east of the die"
    }
    connected {
      # a flop, because the gates are dont_touch and refuse the connection
      foreach inst $spares {
        if {[[$inst getMaster] getName] in $flop_masters} {
          set spare $inst
          break
        }
      }
      set output [$spare getFirstOutput]
      set live [[[lindex $registers 0] findITerm D] getNet]
      if {$live eq "NULL"} {
        set live [[[lindex $registers 0] findITerm Q] getNet]
      }
      $output connect $live
      puts "fault: [$spare getName] [[$output getMTerm] getName] connected to [$live getName]"
    }
    tied {
      # the first input of a used spare goes back to its island's low tie
      foreach {pin name} $patch_pins {
        lassign [split $pin /] owner term
        set inst [$block findInst $owner]
        if {[string match spare_* $owner] && [[[$inst findITerm $term] getMTerm] getIoType] eq "INPUT"} break
      }
      regexp {^spare_(\d+)_} $owner -> island
      set iterm [$inst findITerm $term]
      set tie [$block findNet spare_${island}_low_0]
      set old [$iterm getNet]
      foreach object [list $inst $tie $old] {
        $object setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect $tie
      puts "fault: $pin left on spare_${island}_low_0"
    }
    unclocked {
      # the first flop's clock pin goes to its island's low tie
      foreach inst $spares {
        if {[[$inst getMaster] getName] in $flop_masters} break
      }
      regexp {^spare_(\d+)_} [$inst getName] -> island
      set iterm [$inst findITerm CLK]
      set tie [$block findNet spare_${island}_low_0]
      $tie setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tie
      puts "fault: [$inst getName]/CLK left on spare_${island}_low_0"
    }
    default {
      fail "SPARE_FAULT $::env(SPARE_FAULT) is neither far, connected, tied nor unclocked"
    }
  }
}

# islands: each kind once, of its own master, and tie cells as many as the
# fanout limit needs, numbered after the first
set islands {}
foreach inst $spares {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island kind]} {
    lappend faults "[$inst getName] is no kind of spare"
    continue
  }
  if {![dict exists $expected $kind]} {
    if {![regexp {^(tie\w+)_\d+$} $kind -> tie] || ![dict exists $expected $tie]} {
      lappend faults "[$inst getName] is no kind of spare"
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $expected $tie]} {
      lappend faults "[$inst getName] is [[$inst getMaster] getName], not [dict get $expected $tie]"
    }
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $expected $kind]} {
    lappend faults "[$inst getName] is $master, not [dict get $expected $kind]"
  }
  if {[dict exists $islands $island $kind]} {
    lappend faults "island $island has two of $kind"
  }
  dict set islands $island $kind $inst
}
set numbers [lsort -integer [lmap island [dict keys $islands] { scan $island %d }]]
for {set number 0} {$number < [lindex $numbers end]} {incr number} {
  if {$number ni $numbers} {
    lappend faults [format "island %02d is missing" $number]
  }
}
dict for {island kinds} $islands {
  foreach kind [dict keys $expected] {
    if {![dict exists $kinds $kind]} {
      lappend faults "island $island has no $kind"
    }
  }
}

# Where SPARE_CLOCK names the clock port, the flops' clock pins are sinks of
# its tree: their net leads back to the port through buffers alone. The
# trunk's delay cells, which balance the register branch against the
# partitions, count as buffers.
set clock_port [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : ""}]
proc on_clock_tree {net port} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend inputs $iterm }
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[llength $inputs] != 1 || !([string match sg13g2_*buf* $master] || [string match sg13g2_dlygate* $master])} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Connections: every input on a net driven by a spare tie cell and holding
# only spare inputs besides, every output alone on its net.
set connection_faults 0
foreach inst $spares {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {[dict exists $patch $pin]} {
      set now [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
      if {$now ne [dict get $patch $pin]} {
        lappend faults "$pin is on $now, the patch puts it on [dict get $patch $pin]"
        incr connection_faults
      }
      continue
    }
    if {$clock_port ne "" && [$mterm getSigType] eq "CLOCK"} {
      if {![on_clock_tree $net $clock_port]} {
        lappend faults "$pin is not on the $clock_port tree"
        incr connection_faults
      }
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net eq "NULL"} continue
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$master in $ties} {
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
          if {[dict exists $patch $load_pin] && [dict get $patch $load_pin] eq [$net getName]} continue
          if {![string match spare_* [[$load getInst] getName]] || [[$load getMTerm] getIoType] ne "INPUT"} {
            lappend faults "$pin drives [plain [$load getInst]]/[[$load getMTerm] getName]"
            incr connection_faults
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend faults "$pin drives a port"
          incr connection_faults
        }
      } elseif {$others} {
        lappend faults "$pin shares net [$net getName] with $others other pins"
        incr connection_faults
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend faults "$pin is not tied"
      incr connection_faults
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        lappend drivers $other
      } elseif {![string match spare_* [$owner getName]]} {
        lappend faults "$pin shares net [$net getName] with [plain $owner]/[[$other getMTerm] getName]"
        incr connection_faults
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend faults "$pin is on a port net"
      incr connection_faults
    }
    set driver_master ""
    if {[llength $drivers] == 1 && [string match spare_* [[[lindex $drivers 0] getInst] getName]]} {
      set driver_master [[[[lindex $drivers 0] getInst] getMaster] getName]
    }
    if {$driver_master ni $ties} {
      lappend faults "$pin is not driven by a spare tie cell alone"
      incr connection_faults
    } elseif {$master in $flop_masters && $driver_master ne "sg13g2_tielo"} {
      lappend faults "$pin of a flop is tied high"
      incr connection_faults
    }
  }

  # repair must leave the gates and ties alone, while the flops stay free
  set wanted [expr {$master ni $flop_masters}]
  if {[$inst isDoNotTouch] != $wanted} {
    lappend faults "[$inst getName] has dont_touch [expr {$wanted ? {off} : {on}}]"
    incr connection_faults
  }
}

# reach: each register to the nearest spare of every kind
set kinds {}
foreach {kind master} $expected {
  if {$master ni $ties} {
    lappend kinds $kind
  }
}
set positions {}
foreach kind $kinds { dict set positions $kind {} }
set free {}
foreach kind $kinds { dict set free $kind {} }
foreach inst $spares {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island kind] && [dict exists $positions $kind]
      && [[$inst getMaster] getName] eq [dict get $expected $kind]} {
    dict lappend positions $kind [centre $inst]
    if {![dict exists $used [$inst getName]]} {
      dict lappend free $kind [centre $inst]
    }
  }
}
foreach name [dict keys $used] {
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> island kind] || ![dict exists $islands $island $kind]} {
    lappend faults "$name is named by the patch but is no spare"
  }
}
set misses {}
set worst {}
foreach kind $kinds {
  dict set worst $kind {0.0 -}
  if {![llength [dict get $positions $kind]]} {
    lappend faults "no spare $kind"
  }
}
set lost {}
set worst_free {}
foreach register $registers {
  lassign [centre $register] x y
  foreach kind $kinds {
    set best Inf
    foreach position [dict get $positions $kind] {
      lassign $position sx sy
      set best [expr {min($best, hypot($x - $sx, $y - $sy))}]
    }
    set best_free Inf
    foreach position [dict get $free $kind] {
      lassign $position sx sy
      set best_free [expr {min($best_free, hypot($x - $sx, $y - $sy))}]
    }
    if {![dict exists $worst_free $kind] || $best_free > [dict get $worst_free $kind]} {
      dict set worst_free $kind $best_free
    }
    if {$best <= $distance && $best_free > $distance} {
      dict lappend lost $kind [format "%s (%.1f um)" [plain $register] [expr {$best_free / $dbu}]]
    }
    if {$best > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $best [plain $register]]
    }
    if {$best > $distance} {
      lappend misses [format "%s has no %s within %s um (%.1f um)" [plain $register] $kind $::env(SPARE_DISTANCE) [expr {$best / $dbu}]]
    }
  }
}

# report
set area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
puts [format "spares: %d islands, %d cells, %.1f um2, %.2f%% of %.1f um2 of other standard cells" \
  [dict size $islands] [llength $spares] $area [expr {100 * $area / $cell_area}] $cell_area]
puts "registers: [llength $registers] standard-cell registers, limit $::env(SPARE_DISTANCE) um to a spare of each kind"
foreach kind $kinds {
  lassign [dict get $worst $kind] best name
  puts [format "  %-8s %3d spares, worst %6.1f um at %s" $kind [llength [dict get $positions $kind]] [expr {$best / $dbu}] $name]
}
if {[dict size $used]} {
  puts "used: [dict size $used] spares by the patch, [dict keys $used]"
  puts "unused: [expr {[llength $spares] - [dict size $used]}] spares"
  foreach kind $kinds {
    set count [expr {[dict exists $lost $kind] ? [llength [dict get $lost $kind]] : 0}]
    puts [format "  %-8s %3d unused, %d registers lost one within %s um, worst %.1f um to an unused one" $kind \
      [llength [dict get $free $kind]] $count $::env(SPARE_DISTANCE) [expr {[dict get $worst_free $kind] / $dbu}]]
    if {$count} {
      foreach line [lrange [dict get $lost $kind] 0 4] {
        puts "      $line"
      }
      if {$count > 5} {
        puts "      and [expr {$count - 5}] more"
      }
    }
  }
}
puts "connections: [llength $spares] spares, $connection_faults faults"
puts "misses: [llength $misses] register and kind pairs out of reach"
foreach line [lrange [concat $faults $misses] 0 19] {
  puts "  $line"
}
if {[llength $faults] + [llength $misses] > 20} {
  puts "  and [expr {[llength $faults] + [llength $misses] - 20}] more"
}
puts [format "time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $faults] || [llength $misses]} {
  puts FAIL
  exit 1
}
puts PASS
