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
  if {[lsearch -exact $args fine:] >= 0 && [info exists ::env(SYNTH_CLOCK_GATE)]} {
    clock_gating
  }
}

# register banks that share an enable get their own clock gate
# a reset that overrides the enable is folded into it first, so that the gate is open during reset;
# the test enable is tied low here and joined to scan_en when the flow inserts scan
proc clock_gating {} {
  yosys dfflegalize -cell {$_SDFFCE_????_} 01 {t:$_SDFFE_*}
  yosys opt_merge
  yosys opt_clean
  yosys clockgate -pos $::env(SYNTH_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)
  yosys opt_clean
}

source $::env(SCRIPTS_DIR)/synth.tcl
