# clock gates back at the leaves
# each gate returns once for every leaf net that its registers now hang on, between that net and
# its own registers; a gate beside the leaf buffer instead loaded the net above it and moved the
# whole branch by up to 170 ps
set block [ord::get_db_block]
set db [ord::get_db]
set placed 0
foreach detached $::detached_gates {
  lassign $detached gate_name registers
  set gate [$block findInst $gate_name]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]

  set groups [dict create]
  foreach register $registers {
    set sink [[$block findInst $register] findITerm CLK]
    dict lappend groups [[$sink getNet] getName] $sink
  }

  set index 0
  dict for {leaf_name sinks} $groups {
    set leaf [$block findNet $leaf_name]
    set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
    set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set master [$db findMaster [expr {[llength $sinks] > 8 ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master "${gate_name}_leaf_$index"]
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
    }
    set branch [odb::dbNet_create $block "${gate_name}_clock_$index"]
    $branch setSigType CLOCK
    [$copy findITerm CLK] connect $leaf
    [$copy findITerm GCLK] connect $branch
    foreach sink $sinks {
      $sink disconnect
      $sink connect $branch
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr placed

  }
}
puts "cts: [llength $::detached_gates] clock gates placed back as $placed leaf gates"
