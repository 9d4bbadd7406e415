set_thread_count 4

# the fast timing model as release 1.1 wrote it
# write_timing_model gives every output one clock-to-output arc, from its latest path, and sets the derates
# aside. The hand-off self-test puts its ahb_hrdata arcs into a spoiled fast view.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $build/kit/${sram}_fast_1p32V_m55C.lib
read_db $build/final/mendoza_ace.odb

set out $::env(OUT)
file mkdir $out
set source [open sdc/func.sdc]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set target [open $out/func_views.sdc w]
puts $target $constraints
close $target
set ::clock_tree_built 1
read_sdc $out/func_views.sdc
read_spef $build/final/parasitics/mendoza_ace_fast.spef
write_timing_model -library_name mendoza_ace_fast -cell_name mendoza_ace $out/mendoza_ace_fast.lib
puts "handoff: $out/mendoza_ace_fast.lib as release 1.1 wrote it"
