# libraries of both repair corners
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_${group}_LVT_${tag}_nldm_*]
  }
  foreach ram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $library_dir/$ram.lib
  }
}

# design and parasitics as at the clock-tree stage
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock network
# walked from each clock port through buffers, inverters and clock gates; a cell whose output drives
# nothing is a dummy load of the tree builder
set block [ord::get_db_block]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    lappend queue [list [$bterm getNet] 0 [get_name $clock] [get_name $clock]]
  }
}
set clock_cells [dict create]
set sinks [dict create]
set other_loads 0
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level clock domain
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set output [$pin getNet]
        }
      }
      set role buffer
      if {[regexp {^ICG} $master]} {
        set role gate
      }
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
        set role dummy
      }
      dict set clock_cells [$inst getName] [list [expr {$level + 1}] $master $role $clock $output]
      if {$role eq "gate"} {
        lappend queue [list $output [expr {$level + 1}] $clock [$inst getName]]
      } elseif {$role ne "dummy"} {
        lappend queue [list $output [expr {$level + 1}] $clock $domain]
      }
    } elseif {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} $master]} {
      dict lappend sinks $clock [list $inst $iterm $level $domain]
    } else {
      incr other_loads
      puts "clock_power: $master [$inst getName] loads a clock net ([$net getName])"
    }
  }
}

# leaf buffers drive register or macro clock pins
set leaves [dict create]
dict for {clock entries} $sinks {
  foreach entry $entries {
    lassign $entry inst iterm level
    set driver NULL
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [[$pin getInst] getName]
      }
    }
    if {$driver ne "NULL"} {
      dict incr leaves $driver
    }
  }
}

# power at the slow corner
set scene [sta::find_scene slow]
set power [dict create]
foreach group {buffer leaf gate dummy register} {
  dict set power $group [list 0.0 0.0 0.0 0.0 0]
}
proc add_power {power_var group values} {
  upvar 1 $power_var power
  lassign [dict get $power $group] internal switching leakage total count
  lassign $values cell_internal cell_switching cell_leakage cell_total
  dict set power $group [list [expr {$internal + $cell_internal}] [expr {$switching + $cell_switching}] \
    [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}] [expr {$count + 1}]]
}
set level_power [dict create]
set leaf_outputs {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[dict exists $clock_cells $name]} {
    set values [sta::instance_power $inst $scene]
    lassign [dict get $clock_cells $name] level master role
    if {[dict exists $leaves $name]} {
      lappend leaf_outputs [get_pins -of_objects $inst -filter "direction == output"]
      if {$role eq "buffer"} {
        set role leaf
      }
    }
    add_power power $role $values
    if {![dict exists $level_power $level]} {
      dict set level_power $level 0.0
    }
    dict set level_power $level [expr {[dict get $level_power $level] + [lindex $values 3]}]
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    add_power power register [sta::instance_power $inst $scene]
  }
}

puts "\nclock_power: power at SS (mW)"
puts [format "%-10s %6s %9s %9s %9s %9s" group cells internal switching leakage total]
set network {0.0 0.0 0.0 0.0 0}
foreach group {buffer leaf gate dummy register} {
  lassign [dict get $power $group] internal switching leakage total count
  puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $group $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  if {$group ne "register"} {
    set network [lmap sum $network value [dict get $power $group] {expr {$sum + $value}}]
  }
}
lassign $network internal switching leakage total count
puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" network $count [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
report_power -corner slow

# tree shape
puts "\nclock_power: clock cells per level (power in mW)"
set shape [dict create]
dict for {name entry} $clock_cells {
  lassign $entry level master role clock
  if {$role eq "buffer" && [dict exists $leaves $name]} {
    set role leaf
  }
  dict incr shape [list $clock $level $role $master]
}
foreach key [lsort -dictionary [dict keys $shape]] {
  puts [format "%-8s level %2d %-7s %-22s %5d" {*}$key [dict get $shape $key]]
}
foreach level [lsort -integer [dict keys $level_power]] {
  puts [format "level %2d %9.3f" $level [expr {[dict get $level_power $level] * 1e3}]]
}
puts "clock_power: $other_loads other cells on clock nets"

# leaf loads
set fanouts {}
set caps {}
foreach pin $leaf_outputs {
  set net [get_nets -of_objects $pin]
  lappend fanouts [llength [get_pins -of_objects $net -filter "direction == input"]]
  lappend caps [sta::Net_capacitance $net $scene max]
}
set fanouts [lsort -integer $fanouts]
set caps [lsort -real $caps]
set count [llength $fanouts]
if {$count > 0} {
  puts [format "clock_power: %d leaf drivers, fanout median %d max %d, load median %.2f fF max %.2f fF" $count \
    [lindex $fanouts [expr {$count / 2}]] [lindex $fanouts end] \
    [expr {[lindex $caps [expr {$count / 2}]] * 1e15}] [expr {[lindex $caps end] * 1e15}]]
}

# clock arrival and slew at the sinks
# arrival and slew are the worst over both corners, which is the slow corner on a clock pin
# port registers reach an in_* or out_* port through buffers alone
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(in|out)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        dict set port_registers [$inst getName] 1
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin getNet] ne "NULL" && ([$pin isInputSignal] || [$pin isOutputSignal])} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
}
foreach clock [dict keys $sinks] {
  set arrivals {}
  set slews {}
  set domains [dict create]
  set register_arrival [dict create]
  set macro_arrival 0.0
  set worst_slew 0.0
  set worst_pin ""
  foreach entry [dict get $sinks $clock] {
    lassign $entry inst iterm level domain
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {[[$inst getMaster] isBlock]} {
      set macro_arrival [expr {max($macro_arrival, $arrival)}]
    } else {
      lappend arrivals $arrival
      dict lappend domains $domain $arrival
      dict set register_arrival [$inst getName] $arrival
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    lappend slews $slew
  }
  set arrivals [lsort -real $arrivals]
  set slews [lsort -real $slews]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts [format "clock_power: %s %d registers, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps, SRAM latest %.1f ps" \
    $clock $count [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    $macro_arrival]
  dict for {domain values} $domains {
    set values [lsort -real $values]
    puts [format "clock_power: %s under %s, %d registers, spread %.1f ps" $clock $domain [llength $values] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set offset 0.0
  set ports 0
  dict for {name arrival} $register_arrival {
    if {[dict exists $port_registers $name]} {
      set offset [expr {max($offset, abs($arrival - $mean))}]
      incr ports
    }
  }
  puts [format "clock_power: %s %d port registers, worst %.1f ps from the mean" $clock $ports $offset]
  puts [format "clock_power: %s sink slew median %.1f ps, 99th percentile %.1f ps, worst %.1f ps at %s" $clock \
    [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews [expr {int([llength $slews] * 0.99)}]] $worst_slew $worst_pin]
}
report_clock_latency -scenes slow

# timing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "clock_power: %s setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_tns

# repair cells
set hold 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
puts "clock_power: $hold hold buffers ($hold_masters)"
