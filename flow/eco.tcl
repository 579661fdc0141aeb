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

# hold repair by threshold voltage
# sign-off reads hold one corner at a time and up to a few ps below this session's figure (run 08: +2.8 ps
# here, -0.3 ps at FF on scan_in[1]), so the LVT cell nearest each register or SRAM input under the hold
# margin becomes its slower RVT twin, where the cell keeps the setup guard; footprint and metal stay as they are
# paths from find_timing_paths -path_delay min crash get_property when they start at a port with a
# -reference_pin, so the endpoints are read from the register and SRAM pins instead
set endpoints {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF)} $cell]} {
    set excluded {CLK SE}
  } elseif {[string match fakeram* $cell]} {
    set excluded {clk}
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin name] ni $excluded} {
      lappend endpoints $pin
    }
  }
}
set slowed 0
for {set round 0} {$round < 4} {incr round} {
  set chosen {}
  set short 0
  set short_sram 0
  foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_min]
    if {$slack eq "INF" || $slack >= $::env(ECO_HOLD_MARGIN)} {
      continue
    }
    incr short
    if {[string match fakeram* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
      incr short_sram
    }
    # walk back through cells already slowed to the nearest LVT one
    set pin $endpoint
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set inst [get_cells -of_objects $driver]
      set cell [get_property $inst ref_name]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} {
        break
      }
      if {[string match *_ASAP7_75t_R $cell]} {
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        set pin [lindex [lsort -real -index 1 [lmap input $inputs {list $input [get_property $input slack_min]}]] 0 0]
        continue
      }
      if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R} twin] && [get_property $driver slack_max] >= $::env(ECO_HOLD_SETUP_GUARD)} {
        set library_cell [get_lib_cells -quiet */$twin]
        if {[llength $library_cell]} {
          dict set chosen [get_full_name $inst] [lindex $library_cell 0]
          puts [format "eco: hold %s %.2f ps, %s %s to RVT" [get_full_name $endpoint] $slack [get_full_name $inst] $cell]
        }
      }
      break
    }
  }
  if {![dict size $chosen]} {
    puts "eco: hold round $round, $short inputs under the margin ($short_sram at SRAMs), none left to slow"
    break
  }
  dict for {name library_cell} $chosen {
    replace_cell [get_cells $name] $library_cell
    incr slowed
  }
  puts "eco: hold round $round, $short inputs under the margin ($short_sram at SRAMs), $slowed cells swapped to RVT"
}
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
