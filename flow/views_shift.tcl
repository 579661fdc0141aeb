# OpenSTA turns off an ICG's unconditional CLK to GCLK arc once SE is held at 1, so the registers behind the gate
# go untimed in shift. The case value moves from the port to every other load of the scan enable tree, and the
# gates' SE pins are left free.
proc free_clock_gate_enables {port} {
  set leaves {}
  # a port and the top-level net on it share the name
  set nets [get_nets -quiet $port]
  if {![llength $nets]} {
    error "no net $port"
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set key [get_full_name $net]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      } else {
        lappend leaves $pin
      }
    }
  }
  set held {0 {} 1 {}}
  set freed 0
  foreach pin $leaves {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
      error "[get_full_name $pin] on the $port tree is not held at 0 or 1"
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr freed
    } else {
      dict lappend held $value $pin
    }
  }
  unset_case_analysis [get_ports $port]
  foreach value {0 1} {
    if {[llength [dict get $held $value]]} {
      set_case_analysis $value [dict get $held $value]
    }
  }
  return $freed
}
