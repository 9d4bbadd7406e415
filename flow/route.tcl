source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
read_stage build/cts/mendoza_ace.odb

set block [ord::get_db_block]
set reports build/route/reports
file mkdir $reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# layers
# Signals route on Metal2 to Metal5 and reach the cell pins on Metal1. TopMetal1 is left to the supply
# straps and TopMetal2 to the chip. The adjustments keep Metal2, which the cell pins crowd, the least
# loaded, and the detailed router then needs well under half the time that a flat adjustment gives.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# antenna diodes at the memories
# The SRAM's abstract has no antenna values, so a net across its edge can break the antenna rule in the GDS
# while check_antennas passes. Each memory input driven by logic gets a diode beside its pin, and each gate
# that a memory output drives gets one beside it; the legalizer then moves them onto the rows. Tie nets
# have a diffusion at the tie cell, and the clock pin's leaf stays within the fanout limit of 8.
set dbu [$block getDefUnits]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode_master "memory_diode_$::diode_count"]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x [expr {$top + round(12 * $dbu)}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
detailed_placement
check_placement -verbose
global_connect
puts "route: $diode_count antenna diodes at the memory pins"

# global route
# An overflow stops the stage here, with the database and the congestion report kept for inspection.
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose} message]} {
    write_db build/route/1_global_failed.odb
    error "global route: $message"
}
estimate_parasitics -global_routing
report_figures "global route"

# repair on global-route parasitics
# Each repair is followed by legalization and a reroute of the nets that it touched. Setup is repaired
# with scan_en held low and hold with it free, as after the tree.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_setup 0.05 {estimate_parasitics -global_routing}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# antennas on the guides
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup_paths_global.rpt
report_figures "global route repaired"
write_db build/route/1_global.odb

# gate on timing
# Detailed routing takes most of this stage, so it starts only with the slow corner's setup within the
# limit, which ROUTE_SETUP_LIMIT can move while the constraints are still being settled.
set setup_limit -0.3
if {[info exists ::env(ROUTE_SETUP_LIMIT)]} {
    set setup_limit $::env(ROUTE_SETUP_LIMIT)
}
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
if {$setup_wns < $setup_limit} {
    error [format "global route: setup wns %.3f ns is below the limit of %.3f ns, detailed routing not started" \
        $setup_wns $setup_limit]
}

# detailed route and antennas
lassign [route_in_detail $reports] violations antennas
puts "route: $violations routing violations, $antennas antenna violations"

write_db build/route/mendoza_ace.odb

# parasitics for the figures and the ECO stage
# The database is written first, because extraction drops the router's patches from it.
extract_corners build/route/mendoza_ace
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_figures route
if {$violations > 0 || $antennas > 0} {
    error "route: $violations routing violations and $antennas antenna violations remain"
}
