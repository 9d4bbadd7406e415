source flow/common.tcl
source flow/backend.tcl
read_stage build/place/mendoza_ace.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports build/cts/reports
file mkdir $reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement
report_figures "cts start"

# memory clock pins
# Each SRAM shares its gated clock with the 64 flip-flops that capture its read data. The tree builder would
# put the macro on a tree of its own with its own insertion delay, so the clock pin leaves the net here and
# joins the branch of its capture flip-flops once the tree is built.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set clock_pin [$inst findITerm A_CLK]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend captures [$load getInst]
            }
        }
    }
    lappend memories [list $inst [$clock_pin getNet] $captures]
    puts "memory [$inst getName]: clock [[$clock_pin getNet] getName], [llength $captures] capture flip-flops"
    $clock_pin disconnect
}

# clock trees
# Liberty's fanout limit of 8 binds the clock nets too, so clusters hold at most 7 sinks, which leaves each
# memory's leaf room for its clock pin, and the root is buffered every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -repair_clock_nets

# memory clock pins on their capture branch
# The pin joins the leaf net that clocks most of its capture flip-flops, or the first net above it with
# room under the fanout limit.
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
foreach memory $memories {
    lassign $memory inst gated captures
    set leaves {}
    foreach flop $captures {
        set leaf [[$flop findITerm CLK] getNet]
        dict incr leaves [$leaf getName]
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set net [$block findNet $leaf_name]
    while {[sink_count $net] >= 8} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set buffer_input [[$driver getInst] findITerm A]
        if {$buffer_input eq "NULL" || [$buffer_input getNet] eq $gated} {
            set net $gated
            break
        }
        set net [$buffer_input getNet]
    }
    [$inst findITerm A_CLK] connect $net
    puts [format "memory %s: clock pin on %s with %d sinks, %d of %d capture flip-flops on %s" \
        [$inst getName] [$net getName] [sink_count $net] [dict get $leaves $leaf_name] [llength $captures] $leaf_name]
}

# clock nets over the fanout limit
# A compact gated branch of about 100 sinks gets a single root buffer that drives all of its clusters. The
# loads of such a net are split by location into groups of at most 8, each behind a buffer of its own.
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [sink_count $net] <= 8} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [$iterm getInst] [$iterm getMTerm] [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set loads [lsort -integer -index 2 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $members {
            lassign $load inst mterm x y
            set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
            if {$pin eq ""} {
                error "clock split: [$inst getName]/[$mterm getName] not found"
            }
            lappend pins $pin
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $members] / double($dbu)}] [expr {$sum_y / [llength $members] / double($dbu)}]]
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
            -buffer_name "clksplit_[$net getName]_$group" -net_name "[$net getName]_split_$group"
    }
    puts "clock net [$net getName]: loads split into $groups groups"
}

# registers far from their clock driver
# The tree builder can hang a few registers straight on an upper level of the tree, hundreds of microns
# from its buffer, and their clock slew then breaks 150 ps at the typical corner. Such registers get a
# leaf buffer of their own beside them.
set reach [expr {150 * $dbu}]
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm Q] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
            if {$pin eq ""} {
                error "far registers: [[$iterm getInst] getName]/CLK not found"
            }
            lappend far $pin
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $far] == 0} continue
    set location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
    insert_buffer -net [$net getName] -load_pins $far -buffer_cell sg13g2_buf_8 -location $location \
        -buffer_name "clkfar_[$net getName]" -net_name "[$net getName]_far"
    puts "clock net [$net getName]: [llength $far] far registers behind a leaf buffer"
}

# reset into the synchronizers
# In scan shift the synchronizers pass rst_n straight through, and the port then reached the first two
# stages of the compute reset synchronizer well inside the clock insertion delay: removal missed by 0.42 ns
# at the slow corner and 0.21 ns at the fast one in run F1, and hold repair does not mend removal. Two delay
# cells on the reset branch of each synchronizer that rst_n clears add about 1.2 ns at the slow corner and
# 0.5 ns at the fast one. In functional mode these branches keep the 7.14 ns bound that the constraints give
# rst_n, which had about 1.7 ns to spare in F1.
foreach synchronizer {u_reset_compute u_reset_compute_fabric} {
    set reset_pins {}
    foreach stage {stage1 stage2} {
        foreach inst [$block getInsts] {
            if {[string match "$synchronizer.$stage\$*" [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
                lappend reset_pins [$inst findITerm RESET_B]
            }
        }
    }
    if {[llength $reset_pins] != 2 || [[[lindex $reset_pins 0] getNet] getName] ne [[[lindex $reset_pins 1] getNet] getName]} {
        error "reset delay: expected the two stages of $synchronizer on one reset net"
    }
    foreach delay {0 1} {
        set net [[lindex $reset_pins 0] getNet]
        set pins {}
        foreach iterm $reset_pins {
            lappend pins [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/RESET_B]
        }
        lassign [[lindex $reset_pins 0] getAvgXY] found x y
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_dlygate4sd3_1 \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name reset_delay_${synchronizer}_$delay -net_name reset_delayed_${synchronizer}_$delay
        [[[[lindex $reset_pins 0] getNet] getFirstOutput] getInst] setDoNotTouch 1
    }
    puts "reset delay: two delay cells ahead of the stages of $synchronizer"
}

# tree figures before repair
estimate_parasitics -placement
report_clock_skew > $reports/skew_before_repair.rpt
report_figures "cts tree"

# port budgets from the built tree
# The constraints are read again with the tree built, so the port delays count from the registers' mean
# clock arrival and the clocks are propagated.
set ::clock_tree_built 1
read_sdc sdc/func.sdc
estimate_parasitics -placement
report_figures "cts propagated"

# setup repair at both corners
# Setup is repaired with scan_en held low as in functional sign-off, since a free enable times its own
# port to every hclk register's scan mux against clk, which neither mode has. The margin of 0.1 ns is kept
# because global routing reads setup worse than placement does.
repair_design -slew_margin 10 -cap_margin 10
repair_setup 0.1 {estimate_parasitics -placement}

# hold repair at both corners
# The enable is freed here, so that the shift paths from each flip-flop to the next one's scan input get
# their hold repair with the functional ones. A margin of 0.03 ns left nothing at sign-off on this kit.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -verbose
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_figures cts

write_db build/cts/mendoza_ace.odb
