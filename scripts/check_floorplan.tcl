set database [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/place/mendoza_ace.odb"}]
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set failures 0

proc result {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

# A check that stops on an error fails, so nothing is skipped silently.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not be evaluated: $message"
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc microns_to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# odb gives a full placement blockage a maximum density of 0
proc hard {blockage} {
    set density [$blockage getMaxDensity]
    return [expr {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0)}]
}

if {[catch {read_db $database} message]} {
    puts "FAIL database: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid 0.005

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams $inst
    }
}
set sram_width [expr {[llength $srams] ? [microns [[[lindex $srams 0] getMaster] getWidth]] : 0}]
set sram_height [expr {[llength $srams] ? [microns [[[lindex $srams 0] getMaster] getHeight]] : 0}]

# outline
check outline {
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set ratio [expr {$width / $height}]
    set frozen [expr {abs($width - 1858.56) < 0.005 && abs($height - 1239.00) < 0.005}]
    result outline [expr {abs($ratio - 1.5) <= 0.005 && $width > $height && $frozen}] \
        [format "die %.2f x %.2f um against 1858.56 x 1239.00 frozen, ratio %.4f against 1.5" $width $height $ratio]
}

# utilization
# The outline was sized at RTL freeze for 54% from the first full pass and stays fixed through later RTL
# changes, so the placed design may rise above 54%. It must still leave room for the clock tree and repair,
# which added 2 to 3 points in every full run, below the 62% target density of global placement, so the
# bar is 59%. Below the width floor of two SRAMs and the passage, the core keeps the floor.
check utilization {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    set floor_width [expr {2 * $sram_width + 60.0}]
    set at_floor [expr {[microns [$core dx]] < $floor_width + 0.5}]
    set lowest [expr {54.0 / 1.25}]
    set passed [expr {$utilization <= 59.0 && ($utilization >= $lowest || $at_floor)}]
    result utilization $passed [format "%.1f%% against 54%% at freeze, at most 59%% (cells %.0f um2, macros %.0f um2, core %.0f um2)%s" \
        $utilization $cell_area $macro_area $core_area [expr {$at_floor ? ", core at the width floor" : ""}]]
}

# memories
check macros {
    result macro_count [expr {[llength $srams] == 4}] "[llength $srams] instances of $sram"
    set rows {}
    foreach inst $srams {
        set box [$inst getBBox]
        set name [$inst getName]
        set orient [$inst getOrient]
        result "orientation $name" [expr {$orient eq "MX"}] "$orient, pins face [expr {$orient eq "MX" ? "north" : "south or sideways"}]"
        set west [expr {[$box xMin] == [$core xMin]}]
        set east [expr {[$box xMax] == [$core xMax]}]
        result "flush $name" [expr {$west || $east}] \
            [format "x %.3f to %.3f um, core %.3f to %.3f um" [microns [$box xMin]] [microns [$box xMax]] \
                [microns [$core xMin]] [microns [$core xMax]]]
        result "status $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
        dict lappend rows [$box yMin] $inst
    }
    set bottoms [lsort -integer [dict keys $rows]]
    set pairs [lmap bottom $bottoms {llength [dict get $rows $bottom]}]
    result rows [expr {[llength $bottoms] == 2 && $pairs eq {2 2}}] "[llength $bottoms] rows holding $pairs"
    if {[llength $bottoms] == 2} {
        lassign $bottoms lower upper
        result south_edge [expr {$lower == [$core yMin]}] [format "lower row at %.3f um, core bottom %.3f um" \
            [microns $lower] [microns [$core yMin]]]
        set channel [expr {[microns $upper] - [microns $lower] - $sram_height}]
        result channel [expr {$channel >= 55.0 && $channel <= 70.0}] [format "%.2f um between the rows" $channel]
        set upper_row [dict get $rows $upper]
        set lefts [lsort -integer [lmap inst $upper_row {[$inst getBBox] xMin}]]
        set passage [expr {[microns [lindex $lefts 1]] - [microns [lindex $lefts 0]] - $sram_width}]
        result passage [expr {$passage >= 60.0}] [format "%.2f um between the upper SRAMs" $passage]
    }
}

# keep-outs
# Each row's pin edge has a hard strip, and the passage between the upper SRAMs and the pocket between the
# lower ones have soft blockages.
check keepouts {
    set strips 0
    set gaps 0
    set bottoms [lsort -integer -unique [lmap inst $srams {[$inst getBBox] yMin}]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach inst $srams {
            set macro [$inst getBBox]
            if {[hard $blockage] && [$box yMin] == [$macro yMax]
                && [$box xMin] <= [$macro xMin] && [$box xMax] >= [$macro xMax]} {
                incr strips
            }
        }
        foreach bottom $bottoms {
            set row [lsort -integer [lmap inst $srams {expr {[[$inst getBBox] yMin] == $bottom ? [[$inst getBBox] xMax] : [continue]}}]]
            set left [lindex $row 0]
            set right [tcl::mathfunc::max {*}[lmap inst $srams {expr {[[$inst getBBox] yMin] == $bottom ? [[$inst getBBox] xMin] : [continue]}}]]
            if {[$blockage isSoft] && [$box yMin] <= $bottom && [$box yMax] >= $bottom + [microns_to_dbu $sram_height]
                && [$box xMin] <= $left && [$box xMax] >= $right} {
                incr gaps
            }
        }
    }
    result pin_keepouts [expr {$strips == 4}] "$strips of 4 SRAM pin edges have a hard placement blockage"
    result gap_keepouts [expr {$gaps == 2}] "$gaps of 2 gaps between SRAMs (passage and pocket) have a soft blockage"
    set intruders 0
    foreach blockage [$block getBlockages] {
        if {![hard $blockage]} continue
        set box [$blockage getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                incr intruders
            }
        }
    }
    result keepouts_clear [expr {$intruders == 0}] "$intruders cells inside hard blockages"
}

# supplies
check supplies {
    set floating {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    result supplies [expr {[llength $floating] == 0}] \
        "[llength $floating] supply pins off their net[expr {[llength $floating] ? ": [join [lrange $floating 0 4] {, }]" : ""}]"
}

# pins
check pins {
    set upper_top [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]]
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp {^(fe_|clk$|rst_n$)} $name]} {
            set side west
        } elseif {[regexp {^(ahb_|hclk$)} $name]} {
            set side north
        } elseif {[regexp {^scan_} $name]} {
            set side east
        } else {
            lappend misplaced "$name has no side"
            continue
        }
        set box [$bterm getBBox]
        switch $side {
            west { set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] > $upper_top}] }
            north { set ok [expr {[$box yMax] == [$die yMax]}] }
            east { set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] > $upper_top}] }
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            set ok 0
        }
        if {!$ok} {
            lappend misplaced "$name off the $side edge"
        }
        incr count
    }
    result pin_sides [expr {[llength $misplaced] == 0 && $count > 0}] \
        "$count signal pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"
}

# routing layers in the flow's settings
check layers {
    set highest {}
    foreach file [concat [glob flow/*.tcl] [glob flow/*.mk]] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach {match layer} [regexp -all -inline {set_routing_layers\s+-signal\s+\S+-(\S+)} $text] {
            lappend highest "$file $layer"
        }
        foreach {match layer} [regexp -all -inline {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text] {
            lappend highest "$file $layer"
        }
    }
    set over [lsearch -all -inline -not -regexp $highest {Metal[1-5]$}]
    result routing_layers [expr {[llength $highest] > 0 && [llength $over] == 0}] \
        "[llength $highest] settings, highest signal layers: [lsort -unique [lmap entry $highest {lindex $entry 1}]]"
    set high_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[string match TopMetal* [[$shape getTechLayer] getName]]} {
                incr high_wires
                break
            }
        }
    }
    result routed_layers [expr {$high_wires == 0}] "$high_wires signal nets with wires on TopMetal1 or TopMetal2"
}

# scan
# Every flip-flop is a scan flip-flop. The chains are traced from each scan_in pin through buffers to a
# scan input and on from each flip-flop's Q to the next, so that a chain counts only what is stitched.
proc follow {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

check scan {
    set plain {}
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
        if {[$inst findITerm SCD] eq "NULL"} {
            lappend plain [$inst getName]
        } else {
            dict set flops [$inst getName] $inst
        }
    }
    result scan_flops [expr {[llength $plain] == 0 && [dict size $flops] > 0}] \
        "[dict size $flops] scan flip-flops, [llength $plain] plain[expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}]"

    set gates 0
    set gate_masters {}
    foreach inst [$block getInsts] {
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            incr gates
            dict incr gate_masters [[$inst getMaster] getName]
        }
    }
    result clock_gates [expr {$gates > 0 && [dict keys $gate_masters] eq "sg13g2_slgcp_1"}] "$gates clock gates: $gate_masters"

    set enable_loads 0
    set pending [list [[$block findBTerm scan_en] getNet]]
    set reached {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCE"} {
                dict set reached [$inst getName] 1
            } elseif {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    set missing 0
    dict for {name inst} $flops {
        if {![dict exists $reached $name]} {
            incr missing
        }
    }
    result scan_enable [expr {$missing == 0}] "$missing scan flip-flops without scan_en on their test enable"

    set on_chain {}
    set lengths {}
    set max_length 400
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            result "chain $chain" 0 "no scan_in\[$chain\] port"
            continue
        }
        set members {}
        set clocks {}
        set ending ""
        set net [$port getNet]
        set problem ""
        while {$problem eq ""} {
            set next [follow $net]
            if {[llength $next] != 1} {
                set problem "[llength $next] successors after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in"}]"
                break
            }
            lassign [lindex $next 0] kind what
            if {$kind eq "port"} {
                set ending $what
                break
            }
            if {[dict exists $on_chain [$what getName]]} {
                set problem "[$what getName] is on two chains"
                break
            }
            dict set on_chain [$what getName] $chain
            lappend members $what
            dict incr clocks [clock_source $what]
            set net [[$what findITerm Q] getNet]
            if {$net eq "NULL"} {
                set problem "[$what getName] has no Q net"
            }
        }
        set length [llength $members]
        set expected_clock [expr {$chain == 15 ? "hclk" : "clk"}]
        if {$problem eq "" && $ending ne "scan_out\[$chain\]"} {
            set problem "ends on $ending"
        }
        if {$problem eq "" && [dict keys $clocks] ne $expected_clock} {
            set problem "clocks $clocks, expected only $expected_clock"
        }
        if {$problem eq "" && [regexp {(^|[./])stage1(\[|\$|_reg|$)} [[lindex $members end] getName]]} {
            set problem "ends on the synchronizer stage [[lindex $members end] getName]"
        }
        if {$problem eq "" && $chain < 15 && $length > $max_length} {
            set problem "longer than $max_length"
        }
        if {$chain < 15} {
            lappend lengths $length
        }
        result "chain $chain" [expr {$problem eq "" && $length > 0}] \
            "$length flip-flops[expr {$problem eq "" ? "" : ", $problem"}]"
    }
    result chains_cover [expr {[dict size $on_chain] == [dict size $flops]}] \
        "[dict size $on_chain] of [dict size $flops] scan flip-flops on a chain"
    if {[llength $lengths] == 15} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        result chain_balance [expr {$spread <= 1}] "clk chains from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
    }
}

puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
