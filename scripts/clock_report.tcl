source flow/common.tcl

# The routed database is read with its extracted parasitics where they exist, and the tree after clock
# tree synthesis with placement estimates otherwise.
set odb build/final/mendoza_ace.odb
set spef build/final/parasitics/mendoza_ace
if {[info exists ::env(CLOCK_REPORT_ODB)]} {
    set odb $::env(CLOCK_REPORT_ODB)
}
set ::clock_tree_built 1
read_stage $odb
if {[file exists ${spef}_slow.spef] && $odb eq "build/final/mendoza_ace.odb"} {
    read_spef -corner slow ${spef}_slow.spef
    read_spef -corner fast ${spef}_fast.spef
    puts "clock report: $odb with ${spef}_slow.spef and ${spef}_fast.spef"
} else {
    estimate_parasitics -placement
    puts "clock report: $odb with placement estimates"
}

# insertion delay and skew at the register clock pins
foreach corner {slow fast} {
    foreach clock {clk hclk} {
        puts "clock report: $clock at the $corner corner"
        report_clock_latency -clocks $clock -scenes $corner
    }
}

# tree structure
# Each clock net is walked from its port through buffers and clock gates, counting the cells on the way
# and the deepest sink, and the widest net is compared with the fanout limit of 8.
set block [ord::get_db_block]
proc walk {net depth} {
    upvar 1 buffers buffers gates gates deepest deepest widest widest sinks sinks widest_net widest_net
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master]} {
            if {[string match sg13g2_buf_* $master]} {
                incr buffers
            } else {
                incr gates
            }
            set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "GCLK"}]]
            if {[$output getNet] ne "NULL"} {
                walk [$output getNet] [expr {$depth + 1}]
            }
        } else {
            incr sinks
            set deepest [expr {max($deepest, $depth)}]
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
puts [format "%-6s %8s %8s %8s %8s %10s  %s" clock sinks buffers gates depth "max loads" "widest net"]
foreach clock {clk hclk} {
    set buffers 0
    set gates 0
    set deepest 0
    set widest 0
    set sinks 0
    set widest_net ""
    walk [[$block findBTerm $clock] getNet] 0
    puts [format "%-6s %8d %8d %8d %8d %10d  %s" $clock $sinks $buffers $gates $deepest $widest $widest_net]
}

# memories against their capture flip-flops
# Arrivals are the latest over both corners, which is the slow corner's.
set memories [get_cells -filter "ref_name == $sram" *]
puts [format "%-32s %12s %14s %10s" memory "clock pin" "captures mean" difference]
foreach memory $memories {
    set clock_pin [get_pins [get_full_name $memory]/A_CLK]
    set captures {}
    foreach output [get_pins -of_objects $memory -filter "direction == output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[get_property $load lib_pin_name] eq "D"} {
                lappend captures [get_property [get_pins [get_full_name [get_cells -of_objects $load]]/CLK] arrival_max_rise]
            }
        }
    }
    set memory_arrival [get_property $clock_pin arrival_max_rise]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$captures]] / [llength $captures]}]
    puts [format "%-32s %12.3f %14.3f %10.3f" [get_full_name $memory] $memory_arrival $mean [expr {$memory_arrival - $mean}]]
}
