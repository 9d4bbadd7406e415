source flow/common.tcl
read_stage build/floorplan/mendoza_ace.odb

# The flow leaves scan_en free, so that the shift paths get their hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# global placement
global_placement -density 0.62 -timing_driven -routability_driven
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
