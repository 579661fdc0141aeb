# the hand-off SDC read against the hand-off netlist and Liberty alone
# scripts/check_views.py fails it on a warning between the read markers, a FAIL line or a missing last line
set name micromesh_bounds
set platform $::env(VIEWS_PLATFORM)
set sdc $::env(VIEWS_CHECK_SDC)

# the library versions that the platform's flow reads (the kit also ships a later SIMPLE RVT FF)
set ::library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_[dict get $::library_dates $group]*]
    if {[llength $found] != 1} {
      error "expected one $group $flavour SS library in $platform/lib/NLDM, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $name

puts "views-sdc: read begins, $sdc"
read_sdc $sdc
puts "views-sdc: read ends"

set failures 0
proc fail {text} {
  upvar failures failures
  incr failures
  puts "views-sdc: FAIL, $text"
}

# registers without a clock or with several, loops, generated clocks without a source
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  fail "check_setup reports\n$report"
}

# ports without a delay; constants and clock sources are left out by check_setup itself
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set report [sta::redirect_string_end]
set section ""
set missing {}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {[string match "Warning:*input port*" $line]} {
    set section input
  } elseif {[string match "Warning:*output port*" $line]} {
    set section output
  } elseif {[string match "Warning:*" $line]} {
    set section other
    fail "check_setup reports '$line'"
  } elseif {$line ne ""} {
    dict lappend missing $section $line
  }
}
if {[dict exists $missing output]} {
  fail "outputs without an output delay: [dict get $missing output]"
}
# an input without an input delay is constrained only if each of its paths ends in a set_max_delay bound
set bounded {}
if {[dict exists $missing input]} {
  foreach port [dict get $missing input] {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained -group_path_count 100]
    set loose [llength [lmap end $ends {expr {[$end is_path_delay] ? [continue] : $end}}]]
    if {![llength $ends] || $loose} {
      set which [expr {[llength $ends] ? "$loose of its paths lack" : "no path has"}]
      fail "input $port has no input delay, and $which a set_max_delay bound"
    } else {
      lappend bounded $port
    }
  }
}

proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set pins {}
  foreach line [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end] {
    lappend pins [string trim $line]
  }
  return $pins
}

# endpoints that no clocked path reaches, and outputs without a clocked output delay
# a clock gate enabled by the reset alone is reached in shift only from rst_n through the synchroniser's
# bypass, so an endpoint whose every startpoint is a port bounded above counts as constrained
set loose {}
set reset_only {}
foreach pin [unconstrained_endpoints] {
  set starts [lsort -unique [lmap start [get_fanin -to [get_pins -quiet $pin] -startpoints_only -flat] {get_full_name $start}]]
  set unbounded [lmap start $starts {expr {$start in $bounded ? [continue] : $start}}]
  if {[llength $starts] && ![llength $unbounded] && [llength [get_pins -quiet $pin]]} {
    lappend reset_only $pin
  } else {
    lappend loose $pin
  }
}
if {[llength $loose]} {
  fail "[llength $loose] unconstrained endpoints, first [lrange $loose 0 9]"
}
if {[llength $reset_only]} {
  puts "views-sdc: [llength $reset_only] endpoints reached only from ports bounded by set_max_delay: [lrange $reset_only 0 9]"
}

set inputs [llength [all_inputs]]
set outputs [llength [all_outputs]]
set bounded [expr {[llength $bounded] ? $bounded : "none"}]
puts "views-sdc: $inputs inputs and $outputs outputs; without a port delay but bounded by set_max_delay: $bounded"
if {$failures} {
  puts "views-sdc: $failures failures"
} else {
  puts "views-sdc: pass"
}
