# One mode at one corner, in a session of its own, as sign-off times it: the extraction is read before the
# constraints, so that the port budgets count from the mean clock arrival on the extraction.
set base $::env(CHECK_BASE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/kit/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $base.odb
read_spef ${base}_$corner.spef
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc

# Recovery and removal paths count with setup and hold.
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "check: no $check path in $mode at the $corner corner"
    }
    set path [lindex $paths 0]
    puts [format "check: %s %s %s %s %+.3f ns at %s" [file tail $base] $mode $corner $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
