set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# every DFFHQN becomes the SDFH of the same drive, with SE on scan_en
# odb refuses swapMaster between masters with different pin lists, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  # the first stage of every synchroniser stays out of the chains
  if {[string match *first_stage* [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # until the chains are stitched, SI holds the flop's own output
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_hold]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

# clock gates from synthesis
# their test enable is tied low in the netlist; on scan_en they pass every shift clock to the chains
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  if {$tie eq $scan_enable} {
    continue
  }
  set driver NULL
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
    utl::error FLW 903 "clock gate [$inst getName] has its test enable neither on scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

global_connect
utl::info FLW 902 "scan swap: $swapped flip-flops, $joined clock gates on scan_en"
