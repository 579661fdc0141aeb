set name micromesh_bounds
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set run $out/run
set platform $::env(VIEWS_PLATFORM)
set start [clock seconds]

# extract for a routed database, placement for a trial on a placed one (no SPEF and no GDS)
set parasitics $::env(VIEWS_PARASITICS)
if {$parasitics ni {extract placement}} {
  error "VIEWS_PARASITICS is '$parasitics', expected extract or placement"
}

# the cell libraries of one corner; the ECO swaps some cells to SLVT for setup and to RVT for hold
# the library versions that the platform's flow reads (the kit also ships a later SIMPLE RVT FF)
set ::library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
proc read_corner {platform corner args} {
  foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_[dict get $::library_dates $group]*]
      if {[llength $found] != 1} {
        error "expected one $group $flavour $corner library in $platform/lib/NLDM, found [llength $found]"
      }
      read_liberty {*}$args [lindex $found 0]
    }
  }
  # the SRAM views are typical only, and serve every corner
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty {*}$args $platform/lib/NLDM/$macro.lib
  }
}

proc read_parasitics {parasitics platform spef} {
  if {$parasitics eq "extract"} {
    read_spef $spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
}

proc physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

if {$step eq "layout"} {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # abstract, as the tool writes it: scripts/abstract_lef.py replaces its obstructions with the L's
  write_abstract_lef -bloat_occupied_layers $run/abstract_raw.lef

  # die outline, routing layers with their pitch and the cuts between them, for scripts/abstract_lef.py
  set facts [open $run/outline.txt w]
  puts $facts "dbu [$block getDbUnitsPerMicron]"
  set points [[$block getDieAreaPolygon] getPoints]
  set die {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend die [$point getX] [$point getY]
  }
  puts $facts "die $die"
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
      puts $facts "routing [$layer getName] [$layer getPitch]"
    } elseif {$type eq "CUT"} {
      set lower [$layer getLowerLayer]
      set upper [$layer getUpperLayer]
      if {$lower ne "NULL" && $upper ne "NULL" && [$lower getType] eq "ROUTING" && [$upper getType] eq "ROUTING"} {
        puts $facts "cut [$layer getName]"
      }
    }
  }
  close $facts

  # netlists: for timing and simulation without fill, tap and decap cells; for LVS with them and the supplies
  set physical [physical_masters]
  write_verilog -remove_cells $physical $out/$name.v
  write_verilog -include_pwr_gnd $out/${name}_lvs.v
  set count 0
  set removed 0
  foreach inst [$block getInsts] {
    incr count
    if {[[$inst getMaster] getName] in $physical} {
      incr removed
    }
  }
  set facts [open $run/instances.txt w]
  puts $facts "instances $count"
  puts $facts "physical $removed"
  close $facts

  # output pin order, south to north, from the pin shapes of the final layout
  set micron [$block getDbUnitsPerMicron]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {![string match out_* [$bterm getName]]} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] != 1} {
      error "[$bterm getName] has [llength $boxes] pin shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    lappend rows [list [$bterm getName] [[$box getTechLayer] getName] $x $y]
  }
  set order [open $out/${name}_out_pins.csv w]
  puts $order "name,layer,x_um,y_um"
  foreach row [lsort -real -index 3 $rows] {
    lassign $row pin layer x y
    puts $order [format "%s,%s,%.4f,%.4f" $pin $layer $x $y]
  }
  close $order

  # parasitics and layout
  if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # write_spef only logs a note when nothing was extracted, so the file is checked here
    file delete -force $out/$name.spef
    write_spef $out/$name.spef
    if {![file exists $out/$name.spef] || [file size $out/$name.spef] == 0} {
      error "no parasitics were extracted from $::env(VIEWS_ODB)"
    }
    file copy -force $::env(VIEWS_GDS) $out/$name.gds
    # the copy keeps the source's time, which would leave it older than this script and the step never done
    file mtime $out/$name.gds [clock seconds]
  }

} elseif {$step eq "sdc"} {
  # the project's SDC of one mode as read on the final layout, written out with every name and number resolved
  # the port delays count from the register nearest the mean clock arrival, so all three corners are loaded,
  # which makes at_mean_arrival pick the register nearest the mean at each of them
  set mode $::env(VIEWS_MODE)
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    read_corner $platform $corner -corner $corner
  }
  read_db $::env(VIEWS_ODB)
  read_parasitics $parasitics $platform $out/$name.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  # scan_en held at the scan flip-flops in place of the port, so that a timer passes the clock gates in shift
  # the port then reaches the gates' SE pins, and gets the 2 ns budget of every other port in shift
  if {$mode eq "shift"} {
    source [file join [file dirname [info script]] views_shift.tcl]
    puts "views: SE pins of [free_clock_gate_enables scan_en] clock gates left free"
    set_input_delay {*}[at_mean_arrival clk] -max 2000 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  }
  write_sdc -no_timestamp $run/${mode}_written.sdc
  set written [open $run/${mode}_written.sdc]
  set body [read $written]
  close $written
  set sdc [open $out/${name}_$mode.sdc w]
  puts $sdc "# Constraints of $name in mode $mode, read on the final layout with the clocks propagated and"
  puts $sdc "# written out by write_sdc. Port delays count from the register clock pin named by -reference_pin,"
  puts $sdc "# the one nearest the mean clock arrival at SS, TT and FF."
  if {$mode eq "shift"} {
    puts $sdc "# scan_en is held at 1 on the scan flip-flops' SE pins and left free on the three clock gates, since"
    puts $sdc "# OpenSTA passes no rising edge through a gate whose SE is held at 1."
  }
  puts -nonewline $sdc $body
  close $sdc

} elseif {$step eq "model"} {
  # libraries of this corner only
  # with several corners in one session, write_timing_model gives the fast model the slow clock-to-output
  set corner $::env(VIEWS_CORNER)
  set mode $::env(VIEWS_MODE)
  if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    error "corner '$corner' and mode '$mode', expected SS, TT or FF and func or shift"
  }
  read_corner $platform $corner
  read_db $::env(VIEWS_ODB)

  # constraints as after the clock tree
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    source [file join [file dirname [info script]] views_shift.tcl]
    puts "views: SE pins of [free_clock_gate_enables scan_en] clock gates left free"
  }
  read_parasitics $parasitics $platform $out/$name.spef

  report_worst_slack -max
  report_worst_slack -min
  # func keeps the names the models had before shift was added
  set library [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]
  write_timing_model -library_name $library -cell_name $name $out/$library.lib

} elseif {$step eq "abstract"} {
  # the abstract as integration reads it: technology with an OVERLAP layer, then the abstract alone
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $out/$name.lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "$out/$name.lef holds no macro $name"
  }
  set layers {}
  foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
  }
  puts "views: abstract read, [llength [$master getMTerms]] pins, obstructions by layer: $layers"
  if {![dict exists $layers OVERLAP]} {
    error "the abstract as read has no OVERLAP rectangles"
  }

} else {
  error "VIEWS_STEP is '$step', expected layout, sdc, model or abstract"
}

set label $step
foreach key {VIEWS_MODE VIEWS_CORNER} {
  if {[info exists ::env($key)]} {
    append label " $::env($key)"
  }
}
puts "views: $label done in [expr {[clock seconds] - $start}] s"
