source flow/common.tcl
read_stage build/floorplan/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails join the TopMetal1 straps, which are the block's supply pins, by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4, the shortest VDD! pins over 38.8 um of the
# macro's height. Horizontal Metal5 straps every 36 um cross every one of them and join the TopMetal1 straps
# above, and leave most of Metal5 over the macros to the signals between the channel and the passage. Metal5
# straps over the standard cells would lie parallel to the rails, and pdngen then leaves the rails
# between them unconnected (PDN-0179), so the core has none.
define_pdn_grid -name memory -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 36.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/floorplan/mendoza_ace.odb
