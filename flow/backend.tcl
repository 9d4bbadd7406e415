set ::stage_start [clock seconds]

# stage figures
# Setup and hold are read at each corner on its own, so that the fast corner's hold is not hidden behind the
# slow corner's, and every line starts with the stage's name for the make targets to collect.
proc report_figures {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup wns %.3f ns tns %.2f ns, hold wns %.3f ns tns %.2f ns" $stage $corner \
            [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    set core [$block getCoreArea]
    puts [format "%s: %d cells, cell area %.0f um2 without memories and fill, core %.0f um2" $stage $cells $area \
        [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
    puts [format "%s: run time %d s" $stage [expr {[clock seconds] - $::stage_start}]]
}

# rebuffer chains
# repair_timing can string long chains of rebuffer cells on a side path and then give up on it. Chains of
# four or more are taken out before the next round. The names are always listed, because remove_buffers
# with no argument strips every buffer in the design, the clock tree included.
proc remove_rebuffer_chains {{shortest 4}} {
    set block [ord::get_db_block]
    set rebuffers {}
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"} {
            dict set rebuffers [$inst getName] $inst
        }
    }
    set chained {}
    dict for {name inst} $rebuffers {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
            set driver [$input getFirstOutput]
            if {$driver ne "NULL" && [dict exists $rebuffers [[$driver getInst] getName]]} continue
        }
        set chain [list $name]
        set current $inst
        while 1 {
            set net [[$current findITerm X] getNet]
            if {$net eq "NULL"} break
            set next {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [dict exists $rebuffers [[$load getInst] getName]]} {
                    lappend next [$load getInst]
                }
            }
            if {[llength $next] != 1} break
            set current [lindex $next 0]
            lappend chain [$current getName]
        }
        if {[llength $chain] >= $shortest} {
            lappend chained {*}$chain
        }
    }
    puts "rebuffer chains: [llength $chained] of [dict size $rebuffers] rebuffer cells in chains of $shortest or more"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

# setup repair
# One round of repair_timing, and a second one if rebuffer chains had to be taken out after the first, with
# the parasitics estimated again in between by the caller's command. Chains that the second round strings
# again are taken out too and left unrepaired: in run F1 such a chain of 21 buffers added 2.3 ns to the
# worst path of the routed database.
proc repair_setup {margin estimate} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization 70 -verbose
    if {[remove_rebuffer_chains] > 0} {
        {*}$estimate
        repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization 70 -verbose
        if {[remove_rebuffer_chains] > 0} {
            {*}$estimate
        }
    }
}

# parasitics at both corners
# The flow's IHP rules are nominal only. Sign-off takes the slow corner's capacitance 12% above them and the
# fast corner's 12% below, so each corner gets an extraction of its own, scaled alike, and reads only its own.
proc extract_corners {base} {
    foreach {corner factor} {slow 1.12 fast 0.88} {
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef ${base}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner ${base}_$corner.spef
    }
}

# detailed route with antenna rounds
# The router gets 8 threads. A run that still has violations after 40 iterations is not converging, so the
# caller fails its stage on the counts that this returns.
proc route_in_detail {reports} {
    set_thread_count 8
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/antenna.rpt] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
        detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
    }
    set_thread_count 4
    global_connect

    set violations 0
    if {[file exists $reports/drc.rpt]} {
        set report [open $reports/drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    return [list $violations $antennas]
}
