source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing on the extracted wires
# the final report's extraction is read into each corner; extract_parasitics here would drop the
# router's patches from the database
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min

# setup repair by threshold voltage
# an SLVT cell has the LVT cell's footprint, pins and metal, so the swap leaves placement and routing
# as they are; every LVT cell on a path with less than the margin becomes its SLVT twin
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)]
  if {![llength $paths]} {
    break
  }
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set cell [get_property $inst ref_name]
      if {![regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_SL} twin] || [string match ICG* $cell]} {
        continue
      }
      set library_cell [get_lib_cells -quiet */$twin]
      if {![llength $library_cell]} {
        continue
      }
      replace_cell $inst [lindex $library_cell 0]
      incr swapped
    }
  }
  puts "eco: round $round, [llength $paths] endpoints under the margin, $swapped cells swapped to SLVT"
  if {$swapped == $before} {
    break
  }
}
report_tns
report_worst_slack -max
report_worst_slack -min

# slew repair by threshold voltage
# a BUFx10 with 100 loads in the scheduler reached 322 ps at FF in sign-off against the 320 ps limit of
# the Liberty, so the LVT driver of every net of 16 or more loads with a load pin over the ECO's slew
# limit becomes its SLVT twin, which drives harder on the same footprint
set faster 0
foreach net [get_nets -hierarchical *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] < 16} {
    continue
  }
  set worst 0
  foreach load $loads {
    foreach transition {slew_max_rise slew_max_fall} {
      set slew [get_property $load $transition]
      if {$slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst <= $::env(ECO_SLEW_LIMIT)} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_SL} twin] && [llength [get_lib_cells -quiet */$twin]]} {
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    puts [format "eco: slew %.1f ps on %s, %s %s to SLVT" $worst [get_full_name $net] [get_full_name $inst] $cell]
    incr faster
  }
}
puts "eco: $faster drivers swapped to SLVT for slew"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
