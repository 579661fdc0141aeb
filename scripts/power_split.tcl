set out $::env(POWER_OUT)

# design
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
if {[info exists ::env(POWER_SDC)] && $::env(POWER_SDC) ne ""} { read_sdc $::env(POWER_SDC) }

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    # the SPEF's own divider must be in force while its names are read
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
}

# the SDC is in the Liberty units (ps), so units change only after it is read
set_cmd_units -time ns -capacitance pF
set per_unit 1e-9

# workload activity, in transitions per second
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list $density $duty]
}
close $file

proc pin_name {pin} {
    string map {\\ {} / .} [get_full_name $pin]
}

# clock nets
set block [ord::get_db_block]
set queue {}
set clock_sources [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [string map {\\ {}} [get_full_name $source]] 1
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
}
if {[llength $queue] == 0} { error "no clock source port in the SDC" }
set clock_nets [dict create]
set tree_cells 0
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set net_name [$net getName]
    if {[dict exists $clock_nets $net_name]} continue
    dict set clock_nets $net_name 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through [regexp {^(BUF|INV|CKINV|HB)} $master]
        if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} { set through 1 }
        if {!$through} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { incr tree_cells }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
set clock_pins [dict create]
set file [open $out/clock_nets.txt w]
foreach net_name [dict keys $clock_nets] {
    puts $file [string map {\\ {}} $net_name]
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        dict set clock_pins [string map {\\ {} / .} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
    }
    foreach bterm [$net getBTerms] { dict set clock_pins [string map {\\ {}} [$bterm getName]] 1 }
}
close $file

# a database without a clock tree drives each clock net from one pin, and the slew there would cap the
# clock's activity, so every clock pin gets the ideal slew instead
set ideal_pins 0
if {$tree_cells == 0 && $::env(POWER_IDEAL_SLEW) ne ""} {
    foreach inst [sta::network_leaf_instances] {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[dict exists $clock_pins [pin_name $pin]]} {
                set_assigned_transition [expr {$::env(POWER_IDEAL_SLEW) * 1e-3}] $pin
                incr ideal_pins
            }
        }
    }
}

# netlist
set file [open $out/netlist.tsv w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $file [join [list T [string map {\\ {}} [$bterm getName]] [$bterm getIoType] [string map {\\ {}} [$net getName]]] \t]
}
foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    puts $file [join [list C $inst_name [[$inst getMaster] getName]] \t]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $file [join [list P $inst_name [[$iterm getMTerm] getName] [$iterm getIoType] [string map {\\ {}} [$net getName]]] \t]
    }
}
close $file

# annotation pass
proc annotate {clock_only} {
    upvar #0 activity activity clock_pins clock_pins per_unit per_unit clock_sources clock_sources
    set annotated 0
    set missing {}
    set clock_ports {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} continue
        set name [string map {\\ {}} [get_full_name $port]]
        if {![dict exists $activity $name]} { lappend missing $name; continue }
        # a clock's source port takes no activity and keeps the clock's own rate
        if {[dict exists $clock_sources $name]} { lappend clock_ports $name; continue }
        lassign [dict get $activity $name] density duty
        if {$clock_only && ![dict exists $clock_pins $name]} { set density 0 }
        set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
        incr annotated
    }
    foreach inst [sta::network_leaf_instances] {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            set name [pin_name $pin]
            if {![dict exists $activity $name]} { lappend missing $name; continue }
            lassign [dict get $activity $name] density duty
            if {$clock_only && ![dict exists $clock_pins $name]} { set density 0 }
            set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
            incr annotated
        }
    }
    return [list $annotated $missing $clock_ports]
}

proc write_power {path} {
    set file [open $path w]
    puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $file [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $file
}

# every pin as the workload drove it
set start [clock seconds]
lassign [annotate 0] annotated missing clock_ports
set file [open $out/annotation.txt w]
puts $file "annotated $annotated"
puts $file "missing [llength $missing]"
puts $file "tree_cells $tree_cells"
puts $file "ideal_slew_pins $ideal_pins"
foreach name [lrange $missing 0 49] { puts $file "missing_pin $name" }
foreach name $clock_ports {
    set port [get_ports $name]
    puts $file "clock_port $name [dict get $activity $name] [get_property $port activity]"
}

# the activity property reads back in transitions per second whatever the command units, and the
# power engine caps a pin's density at one transition per slew, which strikes unbuffered clock nets
set sample 0
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set name [pin_name $pin]
        if {![dict exists $activity $name]} continue
        lassign [dict get $activity $name] density duty
        set back [get_property $pin activity]
        if {abs([lindex $back 0] - $density) > max(1e-3 * $density, 1.0)} {
            puts $file "capped $name $density $duty $back"
        } elseif {$density > 0 && ($sample < 20 || [string match *.GCLK $name])} {
            puts $file "readback $name $density $duty $back"
            incr sample
        }
    }
}
close $file
write_power $out/power_full.tsv

# nets driven by input ports switch outside every cell, so they are not in the instance power
set file [open $out/ports.tsv w]
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        puts $file "[string map {\\ {}} [get_full_name $port]]\tunmeasured"
        continue
    }
    sta::redirect_string_begin
    set failed [catch {report_net -digits 6 [get_full_name $net]}]
    set text [sta::redirect_string_end]
    if {$failed} { set text "" }
    if {[regexp {Total capacitance: ([-0-9.e]+)} $text -> capacitance]} {
        puts $file "[string map {\\ {}} [get_full_name $port]]\t[lindex [split $capacitance -] end]"
    } else {
        puts $file "[string map {\\ {}} [get_full_name $port]]\tunmeasured"
    }
}
close $file
puts "full pass [expr {[clock seconds] - $start}] s"

# the clock alone: every pin off the clock nets keeps its duty but stops switching
set start [clock seconds]
annotate 1
write_power $out/power_clock.tsv
puts "clock pass [expr {[clock seconds] - $start}] s"
