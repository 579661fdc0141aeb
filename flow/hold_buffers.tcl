set project [file normalize [file dirname [info script]]/..]
set platform $project/build/platform/asap7
if {[info exists ::env(HOLD_ODB)]} {
  set odb_file $::env(HOLD_ODB)
} else {
  set odb_file $project/build/flow/results/asap7/micromesh_bounds/base/4_cts.odb
}
if {[info exists ::env(HOLD_SDC)]} {
  set sdc_file $::env(HOLD_SDC)
} else {
  set sdc_file [file rootname $odb_file].sdc
}

# libraries and design
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${tag}_nldm_*]
  }
  foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
read_db $odb_file
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# repair names its buffers hold<N> inside the hierarchy of the pin it repairs
proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    if {$pin eq "SI"} {
      return si
    }
    if {$pin eq "D"} {
      return d
    }
  }
  return other
}

# the sinks behind a hold buffer, through any hold buffers after it
proc hold_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]]} {
    lappend sinks port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend sinks {*}[hold_sinks $load]
    } else {
      lappend sinks [list [sink_kind $iterm] $iterm]
    }
  }
  return $sinks
}

# the first driver in front of a hold buffer that is not one
proc hold_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
  return NULL
}

proc is_flop_output {iterm} {
  if {$iterm eq "NULL"} {
    return 0
  }
  return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

# hold buffers by position
set masters {}
set area 0
set hold_insts {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend hold_insts $inst
    dict incr masters [[$inst getMaster] getName]
    set area [expr {$area + [[$inst getMaster] getArea]}]
  }
}
set micron [$block getDbUnitsPerMicron]
set area [expr {$area / double($micron * $micron)}]

set kinds {scan_link 0 functional_d 0 sram 0 output_port 0 other 0}
set shared_links 0
foreach inst $hold_insts {
  set sinks [hold_sinks $inst]
  set types [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
  if {"si" in $types && [is_flop_output [hold_source $inst]]} {
    set kind scan_link
    if {$types ne "si"} {
      incr shared_links
    }
  } elseif {$types eq "d"} {
    set kind functional_d
  } elseif {$types eq "sram"} {
    set kind sram
  } elseif {"port" in $types} {
    set kind output_port
  } else {
    set kind other
  }
  dict incr kinds $kind
}

puts "hold buffers: [llength $hold_insts], [format %.2f $area] um2"
dict for {master count} $masters {
  puts "  $master $count"
}
puts "by position:"
dict for {kind count} $kinds {
  puts [format "  %-13s %6d" $kind $count]
}
puts "scan link buffers that also drive logic: $shared_links"

# timing after the stage
proc corner_slack {corner min_max} {
  return [format %.2f [sta::worst_slack -scene $corner -$min_max]]
}
foreach corner {slow fast} {
  puts "$corner: setup WNS [corner_slack $corner max] ps, hold WNS [corner_slack $corner min] ps"
}

puts "max slew violations: [sta::max_slew_violation_count], max capacitance violations: [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators -format end

# scan links and their clock leaves
set links {}
set link_length 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  set buffered 0
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    incr buffered
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {![is_flop_output $driver]} {
    continue
  }
  set shared [expr {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
  lappend links [list $inst $shared $buffered]
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  set link_length [expr {$link_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
puts [format "scan links: %d, register to register %.0f um in all (Manhattan)" [llength $links] \
  [expr {$link_length / double($micron)}]]

# hold buffers taken out again, to read the slack that repair started from
foreach inst $hold_insts {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement

set groups {}
foreach link $links {
  lassign $link inst shared buffered
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  set group [expr {$shared ? "shared" : "split"}]
  dict lappend groups $group [list $slack $buffered]
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 15}]
puts "scan links, hold slack without hold buffers (worst of both corners, ps):"
puts [format "  %-7s %6s %9s %9s %9s %9s %10s %10s" leaf links min p10 median max "<$margin ps" buffered]
foreach group {shared split} {
  if {![dict exists $groups $group]} {
    continue
  }
  set entries [dict get $groups $group]
  set slacks {}
  set below 0
  set buffered 0
  set buffers 0
  foreach entry $entries {
    lassign $entry slack count
    lappend slacks $slack
    if {$slack < $margin} {
      incr below
    }
    if {$count > 0} {
      incr buffered
      incr buffers $count
    }
  }
  puts [format "  %-7s %6d %9.2f %9.2f %9.2f %9.2f %10d %5d (%d)" $group [llength $entries] \
    [percentile $slacks 0] [percentile $slacks 0.1] [percentile $slacks 0.5] [percentile $slacks 1] \
    $below $buffered $buffers]
}
