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
source flow/loops.tcl
report_loops $reports/loops.rpt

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
