set block [ord::get_db_block]
set chains 16

# clock port behind a pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# registers by clock
set apb_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [clock_source [$inst findITerm CLK]] {
    apb_clk { lappend apb_flops $entry }
    clk { lappend core_flops $entry }
    default { utl::error FLW 911 "scan flop [$inst getName] has no clock port behind it" }
  }
}

# chain 0 holds apb_clk, chains 1 to 15 split clk into columns of equal length
# each column is walked up its west half and down its east half, so both ends lie near the south edge
proc column_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set up [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  return [concat $up $down]
}

set order [list [column_order $apb_flops]]
set core_flops [lsort -integer -index 1 $core_flops]
set columns [expr {$chains - 1}]
set count [llength $core_flops]
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $count / $columns}]
  set last [expr {($column + 1) * $count / $columns - 1}]
  lappend order [column_order [lrange $core_flops $first $last]]
}

# stitching
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc pin_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 914 "[$bterm getName] has no pin shape"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  if {![llength $flops]} {
    utl::error FLW 912 "scan chain $chain has no registers"
  }

  # scan_in drives the chain through a buffer of its own, so that no register sits on the port and hold
  # repair has a cell to work with (run 11 missed hold by 5.6 ps where scan_in[1] fed a register directly)
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_chain_$chain]
  [$buffer findITerm Y] connect $net
  lassign [pin_location $scan_in] pin_x pin_y
  $buffer setLocation [expr {max($core_x0, min($pin_x, $core_x1 - [$port_buffer getWidth]))}] \
    [expr {max($core_y0, min($pin_y, $core_y1 - [$port_buffer getHeight]))}]
  $buffer setPlacementStatus PLACED
  foreach entry $flops {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the last register drives scan_out through a buffer of its own, and whatever tied the port before is removed
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $net
  $scan_out connect $net
  lassign [pin_location $scan_out] pin_x pin_y
  $buffer setLocation [expr {max($core_x0, min($pin_x, $core_x1 - [$port_buffer getWidth]))}] \
    [expr {max($core_y0, min($pin_y, $core_y1 - [$port_buffer getHeight]))}]
  $buffer setPlacementStatus PLACED
  if {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 913 "scan chain $chain: [llength $flops] registers"
}

# buffers from placement repair and stitching come without supply connections
global_connect
detailed_placement
