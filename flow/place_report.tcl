source flow/common.tcl
read_stage build/place/mendoza_ace.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports build/place/reports
file mkdir $reports

# setup at the slow corner
# The functional constraints are read as sign-off reads them, with scan flip-flops, clock gates,
# uncertainty and 5% derates in place and ideal clocks.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
    > $reports/setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# memory read paths
set memories [get_cells -filter "ref_name == $sram" *]
set read_data [get_pins -of_objects $memories -filter "direction == output"]
set read_path [find_timing_paths -through $read_data -path_delay max]
puts [format "memory read: worst setup slack %.3f ns at %s" [get_property $read_path slack] \
    [get_full_name [get_property $read_path endpoint]]]
report_checks -path_delay max -through $read_data -format full_clock_expanded > $reports/memory_read.rpt

# averaging loops
# Each loop is reported twice: the worst setup slack at its state registers from any start, and that of
# the loop alone, from its own registers back to them.
set loops {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^(u_correlator_\d+|u_data_aided)[./](?:(?:lag|antenna)\[(\d+)\][./])?u_average_(?:(?:lag|ant)(\d+)_)?(real|imag)[./]} \
            $name -> unit outer inner component]} {
        continue
    }
    set kind [expr {$unit eq "u_data_aided" ? "antenna" : "lag"}]
    dict lappend loops "$unit $kind $outer$inner $component" $cell
}
set loop_report [open $reports/loops.rpt w]
puts $loop_report [format "%-34s %10s %10s" loop "any start" "own loop"]
set worst_any {}
set worst_own {}
foreach key [lsort -dictionary [dict keys $loops]] {
    set cells [dict get $loops $key]
    set data [get_pins -of_objects $cells -filter "lib_pin_name == D"]
    set any [tcl::mathfunc::min {*}[lmap pin $data {get_property $pin slack_max}]]
    set own [get_property [find_timing_paths -from $cells -to $data -path_delay max] slack]
    lappend worst_any $any
    lappend worst_own $own
    puts $loop_report [format "%-34s %10.3f %10.3f" $key $any $own]
}
close $loop_report
puts "loops: [dict size $loops] averaging loops, worst setup slack in $reports/loops.rpt"
if {[dict size $loops] > 0} {
    puts [format "loops: worst %.3f ns from any start, %.3f ns within the loop" \
        [tcl::mathfunc::min {*}$worst_any] [tcl::mathfunc::min {*}$worst_own]]
}

# passage crossing
# The channel is everything below the upper row's bottom edge. A net with pins there and elsewhere runs
# through the passage between the upper SRAMs.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams $inst
    }
}
set upper_bottom [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMin}]]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set inside 0
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box yMin] + [$box yMax] < 2 * $upper_bottom} {
            set inside 1
        } else {
            set outside 1
        }
    }
    if {$inside && $outside} {
        incr crossing
    }
}
set passage_width [expr {([[$block getCoreArea] dx] - 2 * [[[lindex $srams 0] getMaster] getWidth]) / double($dbu)}]
puts [format "passage: %d nets cross the passage of %.2f um" $crossing $passage_width]

# global route, for judgement only
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end \
    > $reports/setup_endpoints_groute.rpt
