set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set libraries $::env(ECO_PLATFORM)/lib/NLDM

# one corner and one mode per session, as sign-off times them
define_corners $corner
foreach vt {LVT SLVT RVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*] 0]
  }
  read_liberty -corner $corner $::env(ECO_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty -corner $corner $libraries/$macro.lib
}
read_db $::env(ECO_ODB)
read_spef -corner $corner $::env(ECO_SPEF)

set clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: judge %s %s setup %.2f ps hold %.2f ps" $corner $mode $setup $hold]
report_tns -digits 2
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# port registers
# port registers count from the mean clock arrival of their clock's port registers, as the port budgets do
proc register_cell {cell} {
  return [regexp {^(DFF|SDF)} [get_property $cell ref_name]]
}

# registers that an input port reaches, or that reach an output port, through buffers alone
proc port_registers {} {
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    set nets [get_nets -quiet [get_full_name $port]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          if {[register_cell $cell]} {
            if {[get_property $pin lib_pin_name] eq "D"} {
              dict set found [get_full_name $cell] 1
            }
          } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
              lappend next [get_nets -quiet -of_objects $output]
            }
          }
        }
      }
      set nets $next
    }
  }
  foreach port [all_outputs] {
    set net [get_nets -quiet [get_full_name $port]]
    for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[register_cell $cell]} {
        dict set found [get_full_name $cell] 1
        break
      }
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
      if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] || [llength $inputs] != 1} {
        break
      }
      set net [get_nets -quiet -of_objects $inputs]
    }
  }
  return $found
}

if {$mode eq "func"} {
  set ports [port_registers]
  foreach clock {clk apb_clk} {
    set arrivals {}
    set port_arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      lappend arrivals $arrival
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $ports $name]} {
        lappend port_arrivals [list $arrival $name]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $port_arrivals {lindex $entry 0}]] / [llength $port_arrivals]}]
    set worst 0.0
    set worst_name ""
    foreach entry $port_arrivals {
      lassign $entry arrival name
      if {abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_name $name
      }
    }
    puts [format "eco: judge %s %s clock %s, %d registers, %d port registers, mean arrival %.1f ps, worst %.1f ps from it at %s" \
      $corner $mode $clock [llength $arrivals] [llength $port_arrivals] $mean $worst $worst_name]
  }
}

# new flip-flops and the clock leaves that they joined
foreach name $::env(ECO_REGISTERS) {
  set pin [get_pins $name/CLK]
  puts [format "eco: judge %s %s %s clock arrival %.1f ps, setup %.2f ps, hold %.2f ps" $corner $mode $name \
    [get_property $pin arrival_max_rise] [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/D] slack_min]]
}
