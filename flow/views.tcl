set_thread_count 4

# one corner a session
# With both corners loaded, the fast view gets the slow corner's clock-to-output and hides hold misses at the
# level above, so make runs this script for each corner with VIEW_CORNER set.
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/kit/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db build/final/mendoza_ace.odb
read_spef build/final/parasitics/mendoza_ace_$corner.spef
set ::clock_tree_built 1
set views build/views

# link drive
# OpenSTA keeps a port's driving cell once it is set, so the slews that the link's driver gives at the inputs
# are taken in a session of their own (VIEW_STEP=link), and the views are characterized around them.
if {$::env(VIEW_STEP) eq "link"} {
    read_sdc sdc/func.sdc
    set link [open $views/link_$corner.txt w]
    foreach port [all_inputs] {
        puts $link [list [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
    close $link
    puts "views: link slews of [llength [all_inputs]] inputs in $views/link_$corner.txt"
    exit
}
set link_slews {}
set link [open $views/link_$corner.txt]
foreach line [split [string trim [read $link]] \n] {
    dict set link_slews [lindex $line 0] [lrange $line 1 2]
}
close $link

# port clocks from the functional constraints
# The views count from the pins. Every port delay is therefore set to zero against its clock and without the
# reference pin that gives the sign-off budgets their mean clock arrival, and the link's driver and load give
# way to the transitions and loads of the tables below.
set port_clocks {}
set link_loads {}
proc port_delay {command direction arguments} {
    set ports [lindex $arguments end]
    set bounds {}
    set clock {}
    for {set index 0} {$index < [llength $arguments] - 2} {incr index} {
        switch -- [lindex $arguments $index] {
            -clock { set clock [lindex $arguments [incr index]] }
            -reference_pin { incr index }
            -min - -max { lappend bounds [lindex $arguments $index] }
            default { error "views: $command [lindex $arguments $index] is not modelled" }
        }
    }
    foreach port $ports {
        set name [get_full_name $port]
        if {[dict exists $::port_clocks $name] && [lindex [dict get $::port_clocks $name] 1] ne $clock} {
            error "views: $name has delays on two clocks"
        }
        dict set ::port_clocks $name [list $direction $clock]
    }
    sta::$command -clock $clock {*}$bounds 0 $ports
}
proc set_input_delay {args} { port_delay set_input_delay input $args }
proc set_output_delay {args} { port_delay set_output_delay output $args }
proc set_driving_cell {args} {}
proc set_load {args} { lappend ::link_loads [lindex $args 0] }
read_sdc sdc/func.sdc
foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
    rename $command {}
}
set_clock_uncertainty 0 [all_clocks]
if {[llength [lsort -unique $link_loads]] != 1 || ![string is double -strict [lindex $link_loads 0]]} {
    error "views: the functional constraints give the outputs the loads $link_loads, not one load"
}
set link_load [lindex $link_loads 0]

# no path from an input to an output
# Each input's arcs come from its own slack, which a path through to an output would also set.
set inputs {}
set outputs {}
dict for {name clocking} $port_clocks {
    if {[lindex $clocking 0] eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}
if {[llength [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -path_delay min_max]] > 0} {
    error "views: a path runs from an input to an output, which the views do not model"
}

# pins, capacitances and area
set arcs [open $views/arcs_$corner.txt w]
set scene [sta::cmd_scene]
foreach port [get_ports *] {
    set net [[[sta::get_port_pin $port] term] net]
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    puts $arcs [list pin [get_full_name $port] [get_property $port direction] \
        [format %.6f [expr {[$net capacitance $scene max] * 1e12}]]]
}

# The area is the Liberty area of every cell inside, fill included, as write_timing_model gave it.
set area 0.0
foreach instance [get_cells *] {
    set area [expr {$area + [get_property [get_property $instance liberty_cell] area]}]
}
puts $arcs [list area [format %.4f $area]]

# clock ports
set clock_ports {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "views: clock [get_name $clock] has [llength $sources] sources"
    }
    set port [get_full_name [lindex $sources 0]]
    dict set clock_ports [get_name $clock] $port
    puts $arcs [list clock $port [get_name $clock] [get_property $clock period]]
}

# table indices
# Each table holds the link's own point (the slew that the link's driver gives at that pin, and the link's
# load) between a quarter of it and four and sixteen times it.
set data_factors {0.25 1 4 16}
set clock_factors {0.25 1 4}
dict for {name clock_port} $clock_ports {
    foreach rf {rise fall} slew [dict get $link_slews $clock_port] {
        puts $arcs [list index clock $clock_port $rf {*}[lmap factor $clock_factors {expr {$slew * $factor}}]]
    }
}
foreach name $inputs {
    foreach rf {rise fall} slew [dict get $link_slews $name] {
        puts $arcs [list index data $name $rf {*}[lmap factor $data_factors {expr {$slew * $factor}}]]
    }
}
puts $arcs [list index load {*}[lmap factor $data_factors {expr {$link_load * $factor}}]]

# timed ports and the kind of each input check, at the link's point
# An edge that reaches an asynchronous reset pin first is given recovery and removal arcs. Every worst path must
# end on a rising edge of the port's own clock, so that the period converts its slack.
dict for {name clock_port} $clock_ports {
    lassign [dict get $link_slews $clock_port] rise fall
    set_input_transition -rise $rise [get_ports $clock_port]
    set_input_transition -fall $fall [get_ports $clock_port]
}
foreach name $inputs {
    lassign [dict get $link_slews $name] rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
}
sta::set_load $link_load [get_ports $outputs]

# A load set after timing leaves its net without parasitics until the SPEF is read again, so the SPEF is read
# after every change of the loads.
read_spef build/final/parasitics/mendoza_ace_$corner.spef
set timed {}
dict for {name clocking} $port_clocks {
    lassign $clocking direction clock
    foreach side {max min} {
        foreach rf {rise fall} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -${rf}_from [get_ports $name] -path_delay $side]
            } else {
                set ends [find_timing_paths -${rf}_to [get_ports $name] -path_delay $side]
            }
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            if {[$end is_path_delay] || [get_name [get_property $end endpoint_clock]] ne $clock
                    || [[$end target_clk_edge] transition] ne "^"} {
                error "views: the worst $side path of $name does not end on a rising edge of $clock"
            }
            dict set timed $name $side $rf 1
            if {$direction eq "input"} {
                puts $arcs [list kind $name $side $rf [$end check_role]]
            }
        }
    }
}

# arcs at every point of the tables
# With zero port delays and no uncertainty, an input's setup requirement is the period less its worst setup
# slack and its hold requirement the negated hold slack. An output's latest clock-to-output is the period less
# its setup slack and its earliest the hold slack. The sign-off's derates stay, so the late side of each is
# derated by 1.05 and the early side by 0.95.
foreach data_factor $data_factors j {0 1 2 3} {
    foreach name $inputs {
        lassign [dict get $link_slews $name] rise fall
        set_input_transition -rise [expr {$rise * $data_factor}] [get_ports $name]
        set_input_transition -fall [expr {$fall * $data_factor}] [get_ports $name]
    }
    sta::set_load [expr {$link_load * $data_factor}] [get_ports $outputs]
    read_spef build/final/parasitics/mendoza_ace_$corner.spef
    foreach clock_factor $clock_factors i {0 1 2} {
        dict for {name clock_port} $clock_ports {
            lassign [dict get $link_slews $clock_port] rise fall
            set_input_transition -rise [expr {$rise * $clock_factor}] [get_ports $clock_port]
            set_input_transition -fall [expr {$fall * $clock_factor}] [get_ports $clock_port]
        }
        dict for {name clocking} $port_clocks {
            lassign $clocking direction clock
            set port [get_ports $name]
            set period [get_property [get_clocks $clock] period]
            set clock_port [dict get $clock_ports $clock]
            foreach rf {rise fall} {
                set late INF
                set early INF
                if {[dict exists $timed $name max $rf]} {
                    set late [get_property $port slack_max_$rf]
                }
                if {[dict exists $timed $name min $rf]} {
                    set early [get_property $port slack_min_$rf]
                }
                if {$direction eq "input"} {
                    if {$late ne "INF"} {
                        puts $arcs [list check $name $clock_port setup $rf $i $j [expr {$period - $late}]]
                    }
                    if {$early ne "INF"} {
                        puts $arcs [list check $name $clock_port hold $rf $i $j [expr {-$early}]]
                    }
                } else {
                    if {$late ne "INF"} {
                        puts $arcs [list delay $name $clock_port max $rf $i $j [expr {$period - $late}] \
                            [get_property $port slew_max_$rf]]
                    }
                    if {$early ne "INF"} {
                        puts $arcs [list delay $name $clock_port min $rf $i $j $early [get_property $port slew_min_$rf]]
                    }
                }
            }
        }
        if {$j == 0} {
            dict for {clock clock_port} $clock_ports {
                foreach rf {rise fall} {
                    set edge [sta::time_sta_ui [[sta::find_clock $clock] time $rf]]
                    set earliest {}
                    set latest {}
                    foreach pin [all_registers -clock_pins -clock $clock] {
                        lappend earliest [expr {[get_property $pin arrival_min_$rf] - $edge}]
                        lappend latest [expr {[get_property $pin arrival_max_$rf] - $edge}]
                    }
                    puts $arcs [list tree $clock_port $rf $i [tcl::mathfunc::min {*}$earliest] \
                        [tcl::mathfunc::max {*}$latest]]
                }
            }
        }
    }
}

close $arcs
puts "views: arcs of [dict size $timed] of [dict size $port_clocks] clocked ports in $views/arcs_$corner.txt"

# abstract as the tool writes it
# make completes it afterwards: the obstructions become the whole outline less the pin shapes, because
# write_abstract_lef starts them at the lowest shape of the layout and lays them over the pins.
if {$corner eq "slow"} {
    file mkdir $views/written
    write_abstract_lef -bloat_occupied_layers $views/written/mendoza_ace.lef
    puts "views: $views/written/mendoza_ace.lef"
}
