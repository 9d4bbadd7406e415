set_thread_count 4
set corner $::env(CORNER)
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set out [open $::env(DUMP) w]

# the link as the hand-off constraints give it
# The slews that the link's driver gives at the inputs, the loads and the port delays are read here. OpenSTA keeps a
# driving cell once it is set, so the paths are timed in a second session (BLOCK_STEP=paths).
if {$::env(BLOCK_STEP) eq "link"} {
    read_sdc $::env(SDC)
    foreach port [all_inputs] {
        puts $out [list slew [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
    foreach port [all_outputs] {
        puts $out [list load [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach side {min max} {
            sta::redirect_string_begin
            if {$direction eq "input"} {
                report_checks -from $port -path_delay $side -format full -digits 6
            } else {
                report_checks -to $port -path_delay $side -format full -digits 6
            }
            set text [sta::redirect_string_end]
            if {![regexp -line "^(?:Startpoint|Endpoint): \\S+ \\($direction port clocked by (\\S+)\\)$" $text -> clock]} {
                continue
            }
            if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay$} $text -> delay]} {
                puts $out [list delay $name input $side $delay $clock]
            } elseif {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay$} $text -> delay]} {
                puts $out [list delay $name output $side [expr {-$delay}] $clock]
            }
        }
    }
    close $out
    puts "block timing: link slews and port delays in $::env(DUMP)"
    exit
}

# paths from the pins
# The driving cell gives way to the slew that it gave at each input, so that every figure counts from the pin,
# and port delays lose their reference pin, so that no clock path inside the block is shared with the launch
# and each port's worst path is its longest requirement.
set link_slews {}
set link [open $::env(LINK)]
foreach line [split [string trim [read $link]] \n] {
    if {[lindex $line 0] eq "slew"} {
        dict set link_slews [lindex $line 1] [lrange $line 2 3]
    }
}
close $link
set port_clocks {}
proc port_delay {command direction arguments} {
    set kept {}
    set clock {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -glob -- $word {
            -reference_pin { incr index }
            -clock {
                set clock [get_name [get_clocks [lindex $arguments [incr index]]]]
                lappend kept -clock $clock
            }
            -min - -max - -add_delay - -rise - -fall { lappend kept $word }
            -* { error "block timing: $command $word" }
            default { lappend kept $word }
        }
    }
    foreach port [lindex $kept end] {
        dict set ::port_clocks [get_full_name $port] [list $direction $clock]
    }
    sta::$command {*}$kept
}
proc set_input_delay {args} { port_delay set_input_delay input $args }
proc set_output_delay {args} { port_delay set_output_delay output $args }
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
dict for {name slews} $link_slews {
    set_input_transition -rise [lindex $slews 0] [get_ports $name]
    set_input_transition -fall [lindex $slews 1] [get_ports $name]
}

foreach clock [all_clocks] {
    puts $out [list clock [get_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 6
    puts $out [list latency [get_name $clock]]
    puts $out [sta::redirect_string_end]
}
set ports {}
dict for {name clocking} $port_clocks {
    puts $out [list port $name {*}$clocking]
    dict set ports $name [lindex $clocking 0]
}
source [file dirname [info script]]/handoff_port_paths.tcl
dump_port_paths $out $ports
close $out
puts "block timing: paths of [dict size $port_clocks] ports in $::env(DUMP)"
