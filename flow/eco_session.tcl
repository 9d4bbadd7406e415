source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
read_stage $eco_input.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports build/eco/reports
file mkdir $reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# extracted parasitics, one read for each corner
read_spef -corner slow ${eco_input}_slow.spef
read_spef -corner fast ${eco_input}_fast.spef

# the database before the edits
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    return [lsort $pins]
}
proc take_snapshot {} {
    set ::masters {}
    foreach inst [$::block getInsts] {
        dict set ::masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::before {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set ::before [$net getName] [net_pins $net]
    }
}

# buffers at chosen pins
# Each target is a net, the loads that move behind the new buffer and the location of a pin, in database
# units. The buffer is placed offset um above that pin, and buffers and nets are numbered in target order.
proc insert_buffers {targets cell prefix offset} {
    set count 0
    foreach target $targets {
        lassign $target net_name loads x y
        insert_buffer -net $net_name -load_pins $loads -buffer_cell $cell \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + $offset}]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
    return $count
}

# A driver on a setup path under 0.05 ns whose edge is slower than 0.4 ns gets a strong buffer beside it. In
# run F12 an xnor2_1 of window 2's running-sum update drove 98 fF over the upper SRAM row with a 1.28 ns
# edge, and repair_timing could not buffer its net (RSZ-0075), which left -0.59 ns. Once that driver was
# buffered, the register that starts the same sum drove 154 fF with a 0.97 ns edge, so the second round
# looks again on its fresh extraction. The driver is found through the timer's own pin, since odb's lookup
# by name misses names with brackets. The search reads the functional constraints alone.
proc buffer_weak_drivers {prefix} {
    set weak_drivers {}
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0.05 -group_path_count 100 \
            -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.4} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [dict exists $weak_drivers [[$iterm getNet] getName]]} continue
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
            lassign [$iterm getAvgXY] found x y
            dict set weak_drivers [[$iterm getNet] getName] [list [[$iterm getNet] getName] $loads $x $y]
        }
    }
    return [insert_buffers [dict values $weak_drivers] sg13g2_buf_8 $prefix 0.0]
}

# legalization and routing of a round's edits
# Every cell that the round left alone is locked while the new and resized ones are legalized, so that
# nothing else moves. A net whose pins changed, moved or now belong to a resized cell loses its wires, so
# that the detailed router routes it again in full, and the result is extracted again: the repairs worked on the earlier parasitics, with
# none for the nets that they made. The database is written first, since extraction drops the router's
# patches.
proc route_round {round base} {
    set edited 0
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr edited
        }
    }
    puts "eco: round $round, $edited new or resized cells"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    set touched 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::diode_nets $name] && [dict exists $::before $name] && [dict get $::before $name] eq [net_pins $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    global_route -end_incremental -congestion_report_file $::reports/congestion_$round.rpt
    puts "eco: round $round, $touched nets rerouted"

    set violations 0
    set antennas [check_antennas -report_file $::reports/antenna.rpt]
    if {$touched > 0} {
        lassign [route_in_detail $::reports] violations antennas
    }
    puts "eco: round $round, $violations routing violations, $antennas antenna violations"
    if {$violations > 0 || $antennas > 0} {
        write_db build/eco/round_${round}_failed.odb
        error "eco: $violations routing violations and $antennas antenna violations remain"
    }
    write_db $base.odb
    extract_corners $base
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/electrical_$round.rpt
}
