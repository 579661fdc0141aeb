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

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: judge %s %s setup %.2f ps hold %.2f ps" $corner $mode $setup $hold]
report_tns -digits 2
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# port registers
# a register that an input port reaches, or that reaches an output port, counts from the mean clock
# arrival of its clock's registers, as the port budgets do
if {$mode eq "func"} {
  set ports [dict create]
  foreach pin [all_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set ports [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [all_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_cells -quiet -of_objects $pin] ne ""} {
      dict set ports [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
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
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst 0.0
    set worst_name ""
    foreach entry $port_arrivals {
      lassign $entry arrival name
      if {abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_name $name
      }
    }
    puts [format "eco: judge %s %s clock %s, %d registers, mean arrival %.1f ps, %d port registers, worst %.1f ps from the mean at %s" \
      $corner $mode $clock [llength $arrivals] $mean [llength $port_arrivals] $worst $worst_name]
  }
}

# new flip-flops and the clock leaves that they joined
foreach name $::env(ECO_REGISTERS) {
  set pin [get_pins $name/CLK]
  puts [format "eco: judge %s %s %s clock arrival %.1f ps, setup %.2f ps, hold %.2f ps" $corner $mode $name \
    [get_property $pin arrival_max_rise] [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/D] slack_min]]
}
