set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)
set libraries $::env(ECO_PLATFORM)/lib/NLDM

# one corner per session
# the SDC places every port delay at the register nearest the mean clock arrival of the corners loaded, so
# only a session with the one corner sees the reference pins and margins that sign-off sees
# the sequential libraries are the copies of flow/eco_liberty.py, whose clock gates pass the clock in shift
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

# constraints of the mode
set clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "eco: hold $corner $mode"
report_tns -digits 2
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# endpoints
# register, clock gate, latch and SRAM inputs other than the clock that the nets of the edit reach through
# combinational cells: the new nets and scan links, whose hold the ECO must judge; inputs elsewhere keep the
# margins that release 1.2's own ECO left them
set endpoints {}
set handle [open $::env(ECO_NETS)]
set nets {}
foreach name [split [string trim [read $handle]] \n] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    lappend nets $net
  }
}
close $handle
set reached [dict create]
set seen [dict create]
for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
  set next {}
  foreach net $nets {
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [get_property $cell ref_name]]} {
        if {[get_property $pin lib_pin_name] ni {CLK clk}} {
          dict set reached [get_full_name $pin] $pin
        }
      } else {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  set nets $next
}
set endpoints [dict values $reached]
puts "eco: [llength $endpoints] inputs reached from the [dict size $seen] nets of the edit"

set short {}
foreach endpoint $endpoints {
  set slack [get_property $endpoint slack_min]
  if {$slack ne "INF" && $slack < $margin} {
    lappend short [list $slack $corner $mode [get_full_name $endpoint]]
  }
}
set short [lsort -real -index 0 $short]
set list [open $::env(ECO_HOLD_DIR)/${corner}_$mode.txt w]
foreach entry $short {
  puts $list $entry
  puts [format "eco: short %.2f ps %s %s %s" {*}$entry]
}
close $list
puts "eco: $corner $mode, [llength $short] of [llength $endpoints] inputs under $margin ps"

if {!$::env(ECO_HOLD_REPAIR)} {
  exit
}

# repair by threshold voltage
# this session holds the slow corner, so the setup guard is read here for inputs short at any corner; the
# LVT cell nearest each input, walking back through cells already slowed, becomes its RVT twin, which has
# the same footprint, pins and metal
set worst {}
foreach file [glob $::env(ECO_HOLD_DIR)/*.txt] {
  set handle [open $file]
  foreach entry [split [string trim [read $handle]] \n] {
    if {$entry eq ""} {
      continue
    }
    set name [lindex $entry 3]
    if {![dict exists $worst $name] || [lindex $entry 0] < [lindex [dict get $worst $name] 0]} {
      dict set worst $name $entry
    }
  }
  close $handle
}

set chosen {}
set stuck 0
foreach entry [lsort -real -index 0 [dict values $worst]] {
  lassign $entry slack where when name
  set pin [get_pins $name]
  set reason "no cell before it"
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
      if {[llength $port]} {
        set reason "port [get_full_name $port] reached, every cell on the way is RVT"
      }
      break
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $cell]} {
      set reason "driven by [get_full_name $inst] ($cell)"
      break
    }
    if {[string match *_ASAP7_75t_R $cell]} {
      set inputs [get_pins -of_objects $inst -filter "direction == input"]
      set pin [lindex [lsort -real -index 1 [lmap input $inputs {list $input [get_property $input slack_min]}]] 0 0]
      continue
    }
    if {![regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R} twin]} {
      set reason "[get_full_name $inst] is $cell"
      break
    }
    set setup [get_property $driver slack_max]
    if {$setup < $::env(ECO_HOLD_SETUP_GUARD)} {
      set reason [format "%s %s has %.2f ps of setup slack" [get_full_name $inst] $cell $setup]
      break
    }
    dict set chosen [get_full_name $inst] [lindex [get_lib_cells */$twin] 0]
    set reason ""
    puts [format "eco: hold %s %s %s %.2f ps, %s %s to RVT" $where $when $name $slack [get_full_name $inst] $cell]
    break
  }
  if {$reason ne ""} {
    incr stuck
    puts [format "eco: hold %s %s %s %.2f ps, %.2f ps short of the margin, nothing to slow: %s" \
      $where $when $name $slack [expr {$margin - $slack}] $reason]
  }
}

set swaps [open $::env(ECO_HOLD_DIR)/swapped.log w]
dict for {name library_cell} $chosen {
  replace_cell [get_cells $name] $library_cell
  puts $swaps "$name [get_name $library_cell]"
}
close $swaps
puts "eco: [dict size $worst] inputs under the margin at some corner, [dict size $chosen] cells swapped to RVT, $stuck left as they are"
report_tns -digits 2
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
if {[dict size $chosen]} {
  write_db $::env(ECO_ODB)
}
