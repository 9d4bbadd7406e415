source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
read_stage build/route/mendoza_ace.odb

set block [ord::get_db_block]
set reports build/eco/reports
file mkdir $reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# extracted parasitics of the routed database, one read for each corner
read_spef -corner slow build/route/mendoza_ace_slow.spef
read_spef -corner fast build/route/mendoza_ace_fast.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt
report_figures "eco start"

# the database before the edits
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}

# repair
# Slew and capacitance first, with 20% in hand for the limits that the SRAM pins set, then setup with scan_en
# held low and hold with it free, as in the earlier stages, on the extracted parasitics.
global_route -start_incremental

# Antenna diodes count as loads against Liberty's fanout limit of 8, which sign-off leaves them out of, and
# repair_design then splits their nets with slow buffers. They leave their nets while it runs, and those
# nets are routed again. Nets that an SRAM drives keep theirs, since the read data pins' capacitance limit
# binds there and the diode counts towards it (one pin 2.4 fF over in run F1); those nets have one load.
set diodes {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm A]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} continue
    lappend diodes [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
repair_design -slew_margin 20 -cap_margin 20
set diode_nets {}
foreach diode $diodes {
    lassign $diode pin name
    $pin connect [$block findNet $name]
    dict set diode_nets $name 1
}
repair_setup 0.02 {}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -max_utilization 70 -verbose
set_case_analysis 0 [get_ports scan_en]

# scan shift
# In scan mode the reset synchronizers pass both resets straight through, so the reset ports reach every
# register's reset pin well inside the clock insertion delay. Removal and hold there are repaired under the
# shift constraints, read over the functional ones once the functional exceptions on rst_n are taken off.
# The functional constraints are read again afterwards.
unset_path_exceptions -setup -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
read_sdc sdc/shift.sdc
repair_timing -hold -hold_margin 0.03 -max_utilization 70 -verbose
read_sdc sdc/func.sdc

# new and resized cells only
# Every other cell is locked while the new ones are legalized, so that nothing else moves.
set edited 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr edited
    }
}
puts "eco: $edited new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of the touched nets
# A net whose pins changed or moved loses its wires, so that the detailed router routes it again in full.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $diode_nets $name] && [dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "eco: $touched nets rerouted"

# detailed route of the edits
set violations 0
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$touched > 0} {
    lassign [route_in_detail $reports] violations antennas
}
puts "eco: $violations routing violations, $antennas antenna violations"
write_db build/eco/mendoza_ace.odb

# figures on fresh parasitics
# The repairs worked on the routed database's parasitics, with none for the nets that they made, so the
# result is extracted again. The database is written first, since extraction drops the router's patches.
extract_corners build/eco/mendoza_ace
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_figures eco
if {$violations > 0 || $antennas > 0} {
    error "eco: $violations routing violations and $antennas antenna violations remain"
}
