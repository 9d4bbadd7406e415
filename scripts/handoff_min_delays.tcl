# Every SDC command here only records what it is given, so a command, option or port that this reader
# does not know stops it instead of being skipped. A bus index outside braces (scan_in[15]) stays text, as
# in the timer.
proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\d+|\*)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    error "unknown command [lindex $args 0]"
}
proc known_clock {name} {
    if {[lsearch -exact $::clocks $name] < 0} { error "unknown clock $name" }
    return $name
}
proc create_clock {args} {
    set index [lsearch -exact $args -name]
    if {$index < 0} { error "create_clock without -name" }
    lappend ::clocks [lindex $args [expr {$index + 1}]]
}
proc get_clocks {names} { return [lmap name $names { known_clock $name }] }
proc all_clocks {} { return $::clocks }
proc all_inputs {} { return [dict keys [dict filter $::ports value input]] }
proc all_outputs {} { return [dict keys [dict filter $::ports value output]] }
proc get_ports {args} {
    set direction *
    if {[lindex $args 0] eq "-filter"} {
        if {![regexp {^direction == (input|output)$} [lindex $args 1] -> direction]} {
            error "unknown filter [lindex $args 1]"
        }
        set args [lrange $args 2 end]
    }
    if {[llength $args] != 1} { error "get_ports $args" }
    set found {}
    foreach pattern [concat {*}$args] {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched [dict filter $::ports script {bit bit_direction} {
            expr {[string match $glob $bit] || [string match "$glob\\\[*\\\]" $bit]}
        }]
        if {$matched eq {}} { error "no port matches $pattern" }
        lappend found {*}[dict keys [dict filter $matched value $direction]]
    }
    return $found
}
proc port_delay {kind arguments} {
    set clock {}
    set bounds {min max}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock { set clock [known_clock [lindex $arguments [incr index]]] }
            -reference_pin { incr index }
            -add_delay {}
            -min { set bounds min }
            -max { set bounds max }
            default {
                if {[string match -* $word]} { error "$kind option $word" }
                lappend values $word
            }
        }
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]] || $clock eq {}} {
        error "$kind $arguments"
    }
    foreach bit [lindex $values 1] {
        if {![dict exists $::ports $bit]} { error "$kind on $bit, which is no port" }
        foreach bound $bounds {
            lappend ::delays [list $kind $bit $clock $bound [lindex $values 0]]
        }
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
foreach command {set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
                 set_driving_cell set_load set_max_delay set_false_path} {
    proc $command {args} {}
}

# ports of the netlist
set ports {}
set listing [open $::env(PORTS)]
foreach line [split [string trim [read $listing]] \n] {
    dict set ports {*}$line
}
close $listing

set clocks {}
set delays {}

# the helper that the constraints source gives the clock of a port delay
rename source tcl_source
proc source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} { error "unknown file sourced: $path" }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
}
tcl_source $::env(SDC)

set out [open $::env(DUMP) w]
foreach delay $delays {
    puts $out $delay
}
close $out
puts "handoff: [llength $delays] port delays read from $::env(SDC)"
