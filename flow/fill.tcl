source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
set source $::env(FILL_SOURCE)
set shapes $::env(FILL_SHAPES)
set final $::env(FILL_FINAL)
read_stage $source/mendoza_ace.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $final/parasitics $final/reports

# metal fill
# The boxes come in nanometres from the GDS, whose unit equals the database's.
if {[$block getDefUnits] != 1000} {
    error "fill: the database counts [$block getDefUnits] units a micron, the fill shapes 1000"
}
set count 0
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    set handle [open $shapes/$name.txt]
    set layer_count 0
    while {[gets $handle line] >= 0} {
        lassign $line layer_name x1 y1 x2 y2
        if {$layer_name ne $name} {
            error "fill: line '$line' of $shapes/$name.txt is not on $name"
        }
        odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
        incr layer_count
    }
    close $handle
    if {$layer_count == 0} {
        error "fill: no fill on $name"
    }
    puts "fill: $layer_count fill shapes on $name"
    incr count $layer_count
}
puts "fill: $count metal fill shapes in the database"

# database, DEF and netlist, as the finish stage writes them
write_db $final/mendoza_ace.odb
write_def $final/mendoza_ace.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/mendoza_ace.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $final/mendoza_ace_power.v

# parasitics and timing
extract_corners $final/parasitics/mendoza_ace
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $final/reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $final/reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/reports/electrical.rpt
report_figures fill

# stream out
# As in the finish stage, the technology file lies beside the DEF. The stream puts the DEF's fill in a cell of its
# own, which the merge takes into the top cell with the Activ and GatPoly fill.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
    --output $final/klayout.lyt --lef-files {*}$lefs --reference-dir $final --map-files $platform/sg13g2.map
set gds_files [list $platform/gds/sg13g2_stdcell.gds $platform/gds/$sram.gds]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=mendoza_ace -rd in_def=$final/mendoza_ace.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$final/streamed.gds -rd tech_file=$final/klayout.lyt \
    -rd layer_map=$platform/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py > $final/reports/stream.log 2>@1
exec klayout -zz -rd in_gds=$final/streamed.gds -rd device_fill=$shapes/Activ.gds -rd top=mendoza_ace \
    -rd out_gds=$final/mendoza_ace.gds -r scripts/fill_merge.py > $final/reports/merge.log 2>@1
file delete $final/streamed.gds
puts "fill: GDS streamed and merged, see $final/reports/stream.log and merge.log"
