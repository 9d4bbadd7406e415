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

# setup, then hold with scan_en free, as in the ECO stage's first round
repair_setup 0.02 {}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -max_utilization 70 -verbose
set_case_analysis 0 [get_ports scan_en]

route_round 3 build/closure/mendoza_ace
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
