# units off the critical paths are mapped for area, the rest with the flow's speed script
proc abc {args} {
  set area_modules [expr {[info exists ::env(SYNTH_AREA_MODULES)] ? $::env(SYNTH_AREA_MODULES) : ""}]
  if {$area_modules eq ""} {
    yosys abc {*}$args
    return
  }
  set script_index [expr {[lsearch -exact $args -script] + 1}]
  set area_args [lreplace $args $script_index $script_index $::env(SYNTH_AREA_SCRIPT)]
  yosys select -set area_units {*}$area_modules
  yosys abc {*}$area_args @area_units
  yosys abc {*}$args @area_units %n
}

# carry chains as parallel-prefix trees, which an area mapping keeps
proc synth {args} {
  if {[lsearch -exact $args fine:] >= 0 && [info exists ::env(SYNTH_PREFIX_ADDER)]} {
    yosys opt -fast -full
    yosys memory_map
    yosys opt -full
    yosys techmap -map +/techmap.v -map +/choices/$::env(SYNTH_PREFIX_ADDER).v
  }
  yosys synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
