set eco_input build/eco/mendoza_ace
source flow/eco_session.tcl
set reports build/closure/reports
file mkdir $reports

# port budgets on the extraction
# at_mean_arrival takes the registers' mean clock arrival when the constraints are read. The stages before this
# one read them ahead of the extraction, which put the required time of fe_estimate[9] 0.50 ns later than the
# sign-off does (+0.48 ns against -0.022 ns in run F13), and their hold repair put a 1.3 ns delay cell on that
# output. The constraints are read again here, on the extraction, as the sign-off reads them.
read_sdc sdc/func.sdc
report_figures "closure start"
take_snapshot
set diode_nets {}
global_route -start_incremental

# Delay cells on an output's setup path under the margin become buffers. The hold repair below puts back
# what each output really needs.
set delay_cells 0
foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0.02 -group_path_count 200 -endpoint_path_count 1] {
    if {[get_property [get_property $end endpoint] direction] ne "output"} continue
    foreach point [get_property $end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
            incr delay_cells
        }
    }
}
puts "closure: $delay_cells delay cells on output setup paths swapped for buffers"

# An SRAM input whose edge is slower than 0.5 ns at the slow corner gets the strongest drive of its driver's
# kind. The slow-corner limit at these pins is 0.595 ns, and a buffer that placement left north of the upper
# row drove A_DIN[15] of window 3 through the passage with a 1.0 ns edge in run F13.
set upsized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || [get_property $pin slew_max] <= 0.5} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(sg13g2_\w+?)_(\d+)$} [[[$driver getInst] getMaster] getName] -> family]} continue
        foreach drive {16 8 4} {
            set master [[ord::get_db] findMaster ${family}_$drive]
            if {$master ne "NULL"} break
        }
        if {$master ne "NULL" && $master ne [[$driver getInst] getMaster]} {
            [$driver getInst] swapMaster $master
            incr upsized
        }
    }
}
puts "closure: $upsized drivers of slow SRAM inputs upsized"

# scan chain ends
# The sign-off holds every register on a port path to 0.5 ns of the mean register arrival of clk, both as its own
# SDC procedures measure them, and the first and last register of each chain are on the scan ports' paths. Those
# on an SRAM's capture branch sit behind the delay buffers that the tree builder put ahead of the SRAM's clock
# gate, and u_window_1.read_word[49] was 0.502 ns after the mean in run F14. For each such register more than
# 0.45 ns after the mean, the delay buffer on its clock path nearest to it becomes a plain buffer, and the hold
# repair below mends the scan paths that this makes faster. The buffer is swapped, not removed, since a removal
# inside the incremental global route stops with GRT-0703 and one before it leaves the merged net unrouted.
proc through_buffers {iterm direction} {
    set registers {}
    set front [list $iterm]
    while {[llength $front] > 0} {
        set next {}
        foreach pin $front {
            set inst [$pin getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend registers $inst
            } elseif {$direction eq "back" && [$inst findITerm A] ne "NULL"} {
                set driver [[[$inst findITerm A] getNet] getFirstOutput]
                if {$driver ne "NULL"} {
                    lappend next $driver
                }
            } elseif {$direction eq "forward" && [$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"} {
                foreach load [[[$inst findITerm X] getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    return $registers
}
set mean [mean_clock_arrival clk slow]
set swapped {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$port getName]] || [$port getNet] eq "NULL"} continue
    if {[$port getIoType] eq "OUTPUT"} {
        set registers [through_buffers [[$port getNet] getFirstOutput] back]
    } else {
        set registers {}
        foreach load [[$port getNet] getITerms] {
            lappend registers {*}[through_buffers $load forward]
        }
    }
    foreach register $registers {
        set clock [get_pins "[$register getName]/CLK"]
        set arrival [::clock_arrival::at_vertex [lindex [$clock vertices] 0] rise 1]
        if {![dict exists $arrival clk slow]} continue
        set late [expr {[sta::time_sta_ui [dict get $arrival clk slow]] - $mean}]
        if {$late <= 0.45} continue
        set net [[$register findITerm CLK] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[string match delaybuf_* [$driver getName]]} {
                lappend swapped [$driver getName]
                puts [format "closure: %s %.3f ns after the mean, %s becomes sg13g2_buf_16" [$register getName] $late \
                    [$driver getName]]
                break
            }
            set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
}
set swapped [lsort -unique $swapped]
foreach name $swapped {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
}
puts "closure: [llength $swapped] clock delay buffers ahead of late chain ends swapped for buffers"

# output hold against the latest register
# The hand-off views carry no mean clock arrival, so the chip is taken to capture fe_estimate as late as the
# latest register of the clk tree, which is window 3's memory branch (3.02 ns at the slow corner against a mean
# of 2.20 ns on run F14's closure database). The earliest outputs then missed hold by up to 0.135 ns at the fast
# corner where the sign-off, counting from the mean, gave +0.26 ns. The buffer that drives such an output
# becomes a delay cell, the next longer one each pass, until it clears the latest register by the hold
# uncertainty and 0.1 ns at both corners. These outputs have more than 1 ns of setup slack. The margin is wide
# because the nets rerouted after the swap came out shorter than the extraction that this session reads, and
# fe_estimate[39] cleared 0.03 ns here but missed by 0.049 ns at the fast corner on the routed result, in a
# trial of this stage on run F14's ECO database.
# the latest (max) or earliest (min) rising clock arrival at a register of a clock, for each corner
proc clock_arrival_bound {clock side} {
    sta::worst_slack_cmd $side
    set bound {}
    foreach pin [sta::all_registers -clock_pins] {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
            lassign $key name corner
            if {$name ne $clock} continue
            if {![dict exists $bound $corner] || ($side eq "max" ? $time > [dict get $bound $corner] \
                    : $time < [dict get $bound $corner])} {
                dict set bound $corner $time
            }
        }
    }
    return [dict map {corner time} $bound { sta::time_sta_ui $time }]
}
# The cell beside a port becomes the next longer delay cell until the margin that the command returns is 0.1 ns
# at both corners. The margin and the number of swaps are returned.
proc lengthen_until_clear {inst what margin_command} {
    set swaps 0
    foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 {}} {
        set margin [{*}$margin_command]
        if {min([dict get $margin slow], [dict get $margin fast]) >= 0.1} break
        if {$master eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            error "closure: $what misses hold by $margin ns"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr swaps
    }
    return [list $margin $swaps]
}
proc output_hold_margin {port latest} {
    set margin {}
    foreach corner {slow fast} {
        set points [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $port] 0] points]
        set arrival [get_property [lindex $points end] arrival]
        dict set margin $corner [expr {$arrival - [dict get $latest $corner] - 0.05}]
    }
    return $margin
}
set latest [clock_arrival_bound clk max]
set delayed 0
foreach port [get_ports {fe_estimate[*] fe_estimate_valid}] {
    set name [get_full_name $port]
    set driver [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
    lassign [lengthen_until_clear $driver "$name against the latest register" [list output_hold_margin $port $latest]] \
        margin swaps
    if {$swaps > 0} {
        incr delayed
    }
}
puts [format "closure: latest clk register %.3f ns slow, %.3f ns fast, %d output drivers made delay cells" \
    [dict get $latest slow] [dict get $latest fast] $delayed]

# input hold against the earliest register
# Nor do the views carry the mean clock arrival that the sign-off's input budgets count from, so the chip is
# taken to launch each input as early as the earliest register of its clock's tree. Counted so on run F16's
# closure database, fe_sample_valid cleared hold by 0.014 ns at the fast corner beyond the hold uncertainty (the
# hand-off check gave +0.010 ns on the filled database), through its input buffer and an and3 into
# u_sample_capture.sample_valid, while every fe_sample bit cleared it by 0.158 ns or more; on run F18's, 20
# ahb_haddr and ahb_hwdata bits cleared the earliest hclk register by 0.044 to 0.1 ns. The buffer that such an
# input drives becomes a delay cell, the next longer one each pass, until the input clears the earliest
# register by 0.1 ns beyond the hold uncertainty at both corners, and the stage stops if that leaves less than
# 0.5 ns of setup slack on the input (fe_sample_valid had 1.17 ns at the slow corner, the ahb_* inputs over
# 6 ns). Inputs that no register reads have no path and are passed over.
# The hold slack counts the launch from the input delay's reference, which is the port point's arrival; the
# earliest register takes its place.
proc input_hold_margin {port earliest} {
    set margin {}
    set setup {}
    foreach corner {slow fast} {
        set end [lindex [find_timing_paths -path_delay min -corner $corner -from $port] 0]
        set launch [get_property [lindex [get_property $end points] 0] arrival]
        dict set margin $corner [expr {[dict get $earliest $corner] + [get_property $end slack] - $launch}]
        set end [lindex [find_timing_paths -path_delay max -corner $corner -from $port] 0]
        dict set setup $corner [get_property $end slack]
    }
    if {min([dict get $setup slow], [dict get $setup fast]) < 0.5} {
        error "closure: [get_full_name $port] keeps $setup ns of setup slack, under 0.5 ns"
    }
    return $margin
}
foreach {clock inputs} {clk {fe_sample[*] fe_sample_valid} hclk {ahb_*}} {
    set earliest [clock_arrival_bound $clock min]
    set delayed_inputs 0
    foreach port [get_ports $inputs] {
        if {[get_property $port direction] ne "input" || ![llength [find_timing_paths -path_delay min -from $port]]} {
            continue
        }
        set name [get_full_name $port]
        set margin [input_hold_margin $port $earliest]
        if {min([dict get $margin slow], [dict get $margin fast]) >= 0.1} continue
        set loads [[[$block findBTerm $name] getNet] getITerms]
        if {[llength $loads] != 1} {
            error "closure: $name drives [llength $loads] pins, not one input buffer"
        }
        set buffer [[lindex $loads 0] getInst]
        lassign [lengthen_until_clear $buffer "$name against the earliest register" \
            [list input_hold_margin $port $earliest]] margin swaps
        incr delayed_inputs
        puts [format "closure: %s is now %s, hold %+.3f ns slow and %+.3f ns fast against the earliest register" \
            $name [[$buffer getMaster] getName] [dict get $margin slow] [dict get $margin fast]]
    }
    puts [format "closure: earliest %s register %.3f ns slow, %.3f ns fast, %d input buffers made delay cells" \
        $clock [dict get $earliest slow] [dict get $earliest fast] $delayed_inputs]
}

# setup, then hold with scan_en free, as in the ECO stage's first round
repair_setup 0.02 {}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -max_utilization 70 -verbose
set_case_analysis 0 [get_ports scan_en]

route_round 3 build/closure/mendoza_ace
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
