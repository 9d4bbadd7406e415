# scan chains by location
# Chains 0 to 14 take the clk flip-flops in fifteen bands of equal count from north to south, and chain 15
# takes every hclk flip-flop. Each chain enters from its scan_in pin on the east edge, runs west along the
# upper half of its band and back east along the lower half to its scan_out pin, so no chain mixes clocks
# and none needs a lockup latch.
set block [ord::get_db_block]

proc placed_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} continue
        set location [$inst getLocation]
        lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
    }
    return $flops
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# A chain never ends on a synchronizer's first stage, whose output may be metastable in functional mode.
proc first_stage {inst} {
    return [regexp {(^|[./])stage1(\[|\$|_reg|$)} [$inst getName]]
}

proc stitch {chain flops} {
    set flops [lsort -real -decreasing -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    set upper [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set lower [lsort -real -increasing -index 1 [lrange $flops $half end]]
    set order {}
    foreach flop [concat $upper $lower] {
        lappend order [lindex $flop 0]
    }
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        incr last -1
    }
    if {[first_stage [lindex $order end]]} {
        error "scan chain $chain can only end on a synchronizer's first stage"
    }

    set source [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $source
        set source [output_net $inst]
    }

    set port [$::block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $source
    if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
    }
    puts [format "scan chain %d: %d flip-flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    return [llength $order]
}

set compute_flops [lsort -real -decreasing -index 2 [placed_flops clk]]
set fabric_flops [placed_flops hclk]
set count [llength $compute_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set next [expr {($chain + 1) * $count / 15}]
    stitch $chain [lrange $compute_flops $first [expr {$next - 1}]]
}
stitch 15 $fabric_flops

set stitched [expr {$count + [llength $fabric_flops]}]
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    }
}
if {$stitched != $flops} {
    error "scan chains hold $stitched of $flops scan flip-flops"
}
