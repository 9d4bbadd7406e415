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

# supplies of the cells held against repair
# global_connect skips cells marked dont_touch (ODB-0383), so the reset delay cells of the tree stage had
# their supply pins on no net in run F2, which failed the grid and IR checks. They are released for one
# global_connect and held again.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
puts "eco: supplies of [llength $held] held cells connected"

# antenna margin
# KLayout's antenna deck measured two partial nets of run T1 at 200.2 and 200.9 against its limit of 200, where
# check_antennas gave 189 and 198, because the deck also counts the metal inside the cells and the SRAM. A gate
# whose partial net has no diffusion and comes within 10% of that limit is therefore listed here, on the routed
# database, and gets a diode beside it before the nets are routed again. Clock nets are left to the tree.
check_antennas -verbose -report_file $reports/antenna_margin.rpt
set margin_pins {}
set report [open $reports/antenna_margin.rpt]
set net ""
set pin ""
set layer ""
set cumulative ""
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
        set cumulative ""
        continue
    }
    if {![string match *Metal* $layer]} continue
    if {$cumulative eq "" && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} continue
    if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required] && $cumulative ne ""
            && $required > 0 && $required <= 200 && $cumulative >= 0.9 * $required} {
        dict set margin_pins $pin $net
    }
}
close $report
puts "eco: [dict size $margin_pins] gates within 10% of the antenna limit without diffusion"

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
take_snapshot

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

# Clock pins with a slow edge get a leaf buffer beside them. Sign-off holds clock pins to 150 ps at the
# typical corner, and one register 368 um from its upper-level tree buffer read 170 ps there and 234 ps at
# the slow corner in run F2, so a slow-corner slew above 190 ps (about 140 ps typical) is mended.
set dbu [$block getDefUnits]
set slow_clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm Q] eq "NULL"} continue
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        if {[get_property $pin slew_max] <= 0.190} continue
        lassign [$iterm getAvgXY] found x y
        lappend slow_clock_pins [list [$net getName] $pin $x $y]
    }
}
set clock_fixes [insert_buffers $slow_clock_pins sg13g2_buf_8 clkeco 4.0]
puts "eco: $clock_fixes clock pins behind a leaf buffer of their own"

# An SRAM read data net whose farthest load lies over 150 um from the pin gets a buffer beside the pin.
# Such nets came to 64 to 68 fF against the view's 64 fF after routing in F1 and F2 (228 um for the
# worst): the repair_design runs of the tree and route stages left them over that limit in both runs.
set far_read_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set farthest 0
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found x y
            set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        if {$farthest > 150 * $dbu} {
            lappend far_read_nets [list [[$iterm getNet] getName] $loads $pin_x $pin_y]
        }
    }
}
set memory_fixes [insert_buffers $far_read_nets sg13g2_buf_4 memeco 12.0]
puts "eco: $memory_fixes SRAM read data nets buffered at the pin"

# A driver on a setup path under 0.05 ns whose edge is slower than 0.4 ns gets a strong buffer beside it. In
# run F12 an xnor2_1 of window 2's running-sum update drove 98 fF over the upper SRAM row with a 1.28 ns
# edge, and repair_timing could not buffer its net (RSZ-0075), which left -0.59 ns. Once that driver was
# buffered, the register that starts the same sum drove 154 fF with a 0.97 ns edge, so the second round
# looks again on its fresh extraction. The driver is found through the timer's own pin, since odb's lookup
# by name misses names with brackets.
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
puts "eco: [buffer_weak_drivers slweco1] slow drivers on setup paths buffered"

repair_design -slew_margin 20 -cap_margin 20
set diode_nets {}
foreach diode $diodes {
    lassign $diode pin name
    $pin connect [$block findNet $name]
    dict set diode_nets $name 1
}
# diodes for the antenna margin, and for SRAM inputs whose diode repair_design left on the driver's side of
# a new buffer (A_DIN[4] of window 1 in run T1)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set new_diodes 0
proc add_eco_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master "eco_diode_$::new_diodes"]
    incr ::new_diodes
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    dict set ::diode_nets [$net getName] 1
}
proc has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            return 1
        }
    }
    return 0
}
dict for {pin name} $margin_pins {
    set inst [$block findInst [file dirname $pin]]
    set net [$block findNet $name]
    if {$inst eq "NULL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_diode $net]} continue
    lassign [$inst getLocation] x y
    add_eco_diode $net $x $y
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [has_diode $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        add_eco_diode $net $x [expr {$top + round(12 * $dbu)}]
    }
}
puts "eco: $new_diodes antenna diodes added"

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

# legalization and routing of a round's edits
# Every cell that the round left alone is locked while the new and resized ones are legalized, so that
# nothing else moves. A net whose pins changed, moved or now belong to a resized cell loses its wires, so that the detailed router routes
# it again in full, and the result is extracted again: the repairs worked on the earlier parasitics, with
# none for the nets that they made. The database is written first, since extraction drops the router's
# patches.
proc route_round {round} {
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
    write_db build/eco/mendoza_ace.odb
    extract_corners build/eco/mendoza_ace
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/electrical_$round.rpt
}
route_round 1

# second round: drivers still over their limits
# Capacitance and slew are read again on the fresh extraction, with the antenna diodes on their nets as
# sign-off counts them. Each standard cell whose output is still over its limit is swapped for the next
# larger drive of its kind, up to four times its drive; pins that no such swap can mend are listed.
proc electrical_violators {report} {
    set pins {}
    set section ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            set section $kind
        } elseif {$section ne "fanout" && [regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}
proc larger_master {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> family drive]} {
        return NULL
    }
    foreach step {2 4} {
        set larger [[ord::get_db] findMaster ${family}_[expr {$drive * $step}]]
        if {$larger ne "NULL"} {
            return $larger
        }
    }
    return NULL
}
set violators [electrical_violators $reports/electrical_1.rpt]
set unmended {}
take_snapshot
set diode_nets {}
global_route -start_incremental
foreach pin $violators {
    set name [string map {[ \\[ ] \\]} [file dirname $pin]]
    set inst [$block findInst $name]
    set larger [expr {$inst eq "NULL" || [[$inst getMaster] isBlock] ? "NULL" : [larger_master [$inst getMaster]]}]
    if {$larger eq "NULL"} {
        lappend unmended $pin
        continue
    }
    $inst swapMaster $larger
}
puts "eco: round 2, [expr {[llength $violators] - [llength $unmended]}] of [llength $violators] drivers over their limits upsized"
if {[llength $unmended] > 0} {
    puts "eco: round 2, not mended: [join $unmended {, }]"
}
set weak_fixes [buffer_weak_drivers slweco2]
puts "eco: round 2, $weak_fixes slow drivers on setup paths buffered"
if {[llength $violators] > [llength $unmended] || $weak_fixes > 0} {
    route_round 2
} else {
    global_route -end_incremental
}

# closing figures
# The shift constraints left input delays on rst_n and ahb_hresetn that were set with a reference pin, which
# no later read_sdc can replace or unset, so this session no longer times the functional mode (-9.018 ns
# of setup in the closing lines of run F6). The closing timing is read in a fresh session instead, on
# the database and extraction written above.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set ::env(ECO_START) $::stage_start
exec openroad -exit -no_init -threads 4 /dev/stdin << {
    source flow/common.tcl
    source flow/backend.tcl
    set ::stage_start $::env(ECO_START)
    set ::clock_tree_built 1
    read_stage build/eco/mendoza_ace.odb
    read_spef -corner slow build/eco/mendoza_ace_slow.spef
    read_spef -corner fast build/eco/mendoza_ace_fast.spef
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
        -format full_clock_expanded > build/eco/reports/setup_paths.rpt
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco: func %s worst setup slack %+.3f ns, hold %+.3f ns" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    report_figures eco
} >@ stdout 2>@ stderr
