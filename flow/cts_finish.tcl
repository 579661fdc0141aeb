source $::env(FLOW_SCRIPTS)/sram_clocks.tcl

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

# constraints against the built tree
# port delays now take the registers' mean clock arrival as their reference
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
