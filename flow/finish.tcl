source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
read_stage build/closure/mendoza_ace.odb

set block [ord::get_db_block]
set final build/final
file mkdir $final/parasitics $final/reports

# filler
# Plain fill only, since the kit's decap cells break M1.b beside some wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# database, DEF and netlist
# All three are written before extraction, which drops the router's patches from the database.
write_db $final/mendoza_ace.odb
write_def $final/mendoza_ace.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/mendoza_ace.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $final/mendoza_ace_power.v

# parasitics
extract_corners $final/parasitics/mendoza_ace

# final timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $final/reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $final/reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/reports/electrical.rpt
report_clock_skew > $final/reports/skew.rpt
report_figures finish

# stream out
# KLayout finds the LEFs through the technology file, relative to the DEF's folder, so the file is written
# beside the DEF. Streamed from elsewhere, the GDS would lose its vias with only a warning.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
    --output $final/klayout.lyt --lef-files {*}$lefs --reference-dir $final --map-files $platform/sg13g2.map
set gds_files [list $platform/gds/sg13g2_stdcell.gds $platform/gds/$sram.gds]

# The SRAM's LEF names bit-cell kit cells that its GDS leaves empty, as the platform also allows.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=mendoza_ace -rd in_def=$final/mendoza_ace.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$final/mendoza_ace.gds -rd tech_file=$final/klayout.lyt \
    -rd layer_map=$platform/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py > $final/reports/stream.log 2>@1
puts "finish: GDS streamed, see $final/reports/stream.log"
