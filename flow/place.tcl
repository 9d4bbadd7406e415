source flow/common.tcl
read_stage build/floorplan/mendoza_ace.odb

# The flow leaves scan_en free, so that the shift paths get their hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# running sums of the lower-row windows
# The sums of windows 2 and 3 also feed the estimator bus north of the upper SRAM row, and the global placer
# drew all 192 of them there, so their update from the channel crossed the row on long nets (-0.59 ns at
# the ECO stage in run F12). Held in the channel instead, they filled it, and the placer spread the windows'
# address logic over the upper row (-8.6 ns at global route). They are therefore held in the pocket between
# the lower SRAMs, under the passage, where the soft blockage keeps other logic out: the adders stay in the
# channel above them, and the bus goes straight up the passage. The fields sit in the order 0, 3, 1 and 2
# from the top, so that the adder's input and output fields are nearest the channel, five registers a row
# for each window on two thirds of the sites.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend memories [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set lower_row [lrange [lsort -integer -index 0 $memories] 0 1]
set pocket_top [lindex $lower_row 0 1]
set pocket_left [lindex [lsort -integer -index 3 $lower_row] 0 3]
set pocket_right [lindex [lsort -integer -index 2 $lower_row] end 2]
set pocket_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $pocket_top && [$box xMin] >= $pocket_left && [$box xMax] <= $pocket_right} {
        lappend pocket_rows [list [$box yMin] $row]
    }
}
set pocket_rows [lsort -integer -decreasing -index 0 $pocket_rows]
set site [[[lindex $pocket_rows 0 1] getSite] getWidth]
set pitch [expr {(3 * [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth] / 2 + $site - 1) / $site * $site}]
set per_row 5
if {[llength $pocket_rows] < 20 || 2 * $per_row * $pitch > [[[lindex $pocket_rows 0 1] getBBox] dx]} {
    error "placement: the pocket holds [llength $pocket_rows] rows, too few or too narrow for the running sums"
}
set held {}
foreach inst [$block getInsts] {
    if {![regexp {^u_window_([23])\.sums\\?\[(\d+)} [$inst getName] -> window bit]} continue
    set slot [expr {[lsearch {0 3 1 2} [expr {$bit / 24}]] * 24 + $bit % 24}]
    lassign [lindex $pocket_rows [expr {$slot / $per_row}]] y row
    set box [$row getBBox]
    set half [expr {([$box dx] / 2) / $site * $site}]
    set x [expr {[$box xMin] + ($window == 2 ? $half - $per_row * $pitch : $half) + ($slot % $per_row) * $pitch}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
}
if {[llength $held] != 192} {
    error "placement: [llength $held] running-sum registers found in windows 2 and 3, 192 expected"
}
puts "placement: 192 running-sum registers of windows 2 and 3 held in the pocket between the lower SRAMs"

# global placement
global_placement -density 0.62 -timing_driven -routability_driven
foreach inst $held {
    $inst setPlacementStatus PLACED
}
source flow/scan_stitch.tcl
write_db build/place/1_global.odb

# ports and electrical repair
# buffer_ports skips scan_mode, which case analysis holds, so its buffer goes in by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_4 -buffer_name input_scan_mode -net_name scan_mode_buffered
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells that placement added
global_connect
write_db build/place/mendoza_ace.odb
