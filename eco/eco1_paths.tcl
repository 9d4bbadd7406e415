set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/kit/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db build/final/mendoza_ace.odb
read_spef build/final/parasitics/mendoza_ace_$corner.spef
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# worst paths through the added cells
set pins [get_pins -quiet eco1_*/*]
if {![llength $pins]} {
    error "eco1 paths: no pin of an added cell in build/final/mendoza_ace.odb"
}
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -through $pins -path_delay $side]
    if {![llength $paths]} {
        error "eco1 paths: no $check path through the added cells at the $corner corner"
    }
    set path [lindex $paths 0]
    puts [format "eco1 paths: %s %s %+.3f ns from %s to %s" $corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
