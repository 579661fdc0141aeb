# clock gates from synthesis
# the tree builder puts every clock gate on a macro tree of its own and balances it against the
# registers with long delay chains (over 600 ps of insertion delay with 90 gates), so the gates leave the
# clock net here, their registers join the net above them, and the gates return at the leaves once
# the tree is built. The three gates of the RTL (instances named icg) stay where they are.
set block [ord::get_db_block]
set ::detached_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match */icg [$gate getName]]} {
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      utl::error FLW 910 "clock gate [$gate getName] drives [$inst getName], which is not a register"
    }
    lappend registers [$inst getName]
    $iterm disconnect
    $iterm connect $clock
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm GCLK] disconnect
  odb::dbNet_destroy $gated
  lappend ::detached_gates [list [$gate getName] $registers]
}
puts "cts: [llength $::detached_gates] clock gates taken off the tree"
