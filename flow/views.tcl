set_thread_count 4

# one corner a session
# With both corners loaded, the fast view gets the slow corner's clock-to-output and hides hold misses at the
# level above, so make runs this script once for each corner with VIEW_CORNER set.
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/kit/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db build/final/mendoza_ace.odb

# constraints without port drivers
# write_timing_model counts a port's driving cell into every arc, which makes hold at the level above look
# better than it is, so the views come from the functional constraints less set_driving_cell.
set views build/views
file mkdir $views
set source [open sdc/func.sdc]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set target [open $views/func_views.sdc w]
puts $target $constraints
close $target
set ::clock_tree_built 1
read_sdc $views/func_views.sdc
read_spef build/final/parasitics/mendoza_ace_$corner.spef

report_worst_slack -max
report_worst_slack -min

# timing model and abstract as the tools write them
# make completes both afterwards. The Liberty view gets its supply pins, and the abstract's obstructions
# become the whole outline less the pin shapes, because write_abstract_lef starts them at the lowest shape
# of the layout and lays them over the pins.
file mkdir $views/written
write_timing_model -library_name mendoza_ace_$corner -cell_name mendoza_ace $views/written/mendoza_ace_$corner.lib
puts "views: $views/written/mendoza_ace_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/written/mendoza_ace.lef
    puts "views: $views/written/mendoza_ace.lef"
}
