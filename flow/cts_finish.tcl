source $::env(FLOW_SCRIPTS)/sram_clocks.tcl
source $::env(FLOW_SCRIPTS)/clock_gate_attach.tcl

# far clock sinks
# the tree builder can hang a register on an upper net of the tree, far from that net's driver; at 98 um
# the routed pin saw 72 ps of clock slew at TT (run 08, limit 60), so every register clock pin more than
# 40 um from its driver gets a buffer of its own beside it
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set far 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set sink [$inst findITerm CLK]
  set net [$sink getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
  if {$distance <= 40} {
    continue
  }
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_far_$far]
  set branch [odb::dbNet_create $block clknet_far_$far]
  $branch setSigType CLOCK
  $sink disconnect
  $sink connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] is [format %.1f $distance] um from [$driver getName], buffered by clkbuf_far_$far"
  incr far
}
global_connect

# scan chains by clock leaf
# a link inside one leaf net kept at least 14.6 ps of hold slack at both corners without a buffer, while half
# of the links between leaves needed one (run 12 placement), so each chain keeps its registers and ports and
# is walked again leaf by leaf, west half up and east half down as at placement
proc chain_registers {block chain} {
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set registers {}
  set seen {}
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL" || [dict exists $seen $next]} {
      break
    }
    dict set seen $next 1
    lappend registers $next
    set net [[$next findITerm QN] getNet]
  }
  if {[[$block findInst scan_out_buffer_$chain] findITerm A] ni [$net getITerms]} {
    utl::error FLW 931 "scan chain $chain does not end on scan_out_buffer_$chain"
  }
  return $registers
}

proc leaf_name {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_order {registers} {
  set first [lindex $registers 0]
  set last [lindex $registers end]
  set inner [lrange $registers 1 end-1]
  set groups {}
  foreach inst $inner {
    set box [$inst getBBox]
    dict lappend groups [leaf_name $inst] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centres {}
  dict for {leaf entries} $groups {
    set x 0
    set y 0
    foreach entry $entries {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    lappend centres [list $leaf [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}] [llength $entries]]
  }

  set west {}
  set east {}
  set count 0
  foreach centre [lsort -integer -index 1 $centres] {
    if {$count < [llength $inner] / 2} {
      lappend west $centre
    } else {
      lappend east $centre
    }
    incr count [lindex $centre 3]
  }

  set walk {}
  foreach {side direction} [list $west -increasing $east -decreasing] {
    foreach centre [lsort -integer $direction -index 2 $side] {
      lappend walk [list [lindex $centre 0] $direction]
    }
  }

  # the registers at the ports stay where placement put them, so the port paths and the port registers'
  # clock arrival are those of the placed chain, and their leaves are walked next to them
  set head [lsearch -exact -index 0 -inline -all $walk [leaf_name $first]]
  set walk [concat $head [lsearch -exact -index 0 -inline -all -not $walk [leaf_name $first]]]
  if {[leaf_name $last] ne [leaf_name $first]} {
    set tail [lsearch -exact -index 0 -inline -all $walk [leaf_name $last]]
    set walk [concat [lsearch -exact -index 0 -inline -all -not $walk [leaf_name $last]] $tail]
  }

  set order [list $first]
  foreach step $walk {
    lassign $step leaf direction
    foreach entry [lsort -integer $direction -index 2 [dict get $groups $leaf]] {
      lappend order [lindex $entry 0]
    }
  }
  lappend order $last
  return $order
}

set chain 0
set restitched 0
while {[$block findInst scan_in_buffer_$chain] ne "NULL"} {
  set registers [chain_registers $block $chain]
  set order [leaf_order $registers]
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    utl::error FLW 932 "scan chain $chain would end on a synchroniser's first stage"
  }

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set scan_out [[$block findInst scan_out_buffer_$chain] findITerm A]
  $scan_out disconnect
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $scan_out connect $net

  set leaves [llength [lsort -unique [lmap inst $order {leaf_name $inst}]]]
  puts "cts: scan chain $chain restitched, [llength $order] registers on $leaves clock leaves"
  incr restitched [llength $order]
  incr chain
}
set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_registers
  }
}
if {$restitched != $scan_registers} {
  utl::error FLW 933 "the restitched chains hold $restitched of $scan_registers scan registers"
}

# constraints against the built tree
# port delays now take the registers' mean clock arrival as their reference
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
estimate_parasitics -placement

# the leaf gates share each enable, whose net now needs buffering
repair_design

# timing repair
# the HB delay cells are taken off the dont-use list for hold repair alone, so setup repair keeps to the
# platform's buffers
repair_timing_helper -setup
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing_helper -hold
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  set_dont_use $::env(HOLD_DELAY_CELLS)
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
