set database $::env(FILL_DATABASE)
set work $::env(FILL_TIMING_WORK)
set step $::env(FILL_TIMING_STEP)

# grounded fill
# In a scratch copy every fill shape becomes a wire of VSS, so that the extraction counts its capacitance to
# every signal wire beside it as capacitance to ground. Floating fill couples less, so the slack read on this copy
# bounds the slack of the filled layout from below. The shapes are the database's fill, or those of a fill
# folder when FILL_SHAPES names one.
if {$step eq "extract"} {
    source flow/common.tcl
    source flow/backend.tcl
    read_db $database
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
        error "fill timing: no net VSS in $database"
    }
    set wire [odb::dbSWire_create $ground ROUTED]
    set count 0
    if {[info exists ::env(FILL_SHAPES)]} {
        foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            set layer [$tech findLayer $name]
            set handle [open $::env(FILL_SHAPES)/$name.txt]
            while {[gets $handle line] >= 0} {
                lassign $line layer_name x1 y1 x2 y2
                odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
                incr count
            }
            close $handle
        }
    } else {
        foreach fill [$block getFills] {
            set box [$fill getRect]
            odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            incr count
        }
    }
    if {$count == 0} {
        error "fill timing: no fill shape for $database"
    }
    puts "fill timing: $count fill shapes tied to VSS"
    extract_corners $work/grounded
    exit
}

# worst slack of one mode at one corner, on the parasitics as extracted or on the grounded copy's
# The parasitics are read before the constraints, whose port delays count from the mean clock arrival on them.
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set spef [dict get [dict create extracted [file dirname $database]/parasitics/mendoza_ace_$corner.spef \
    grounded $work/grounded_$corner.spef] $parasitics]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/kit/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "fill timing: no $check path in $mode at the $corner corner"
    }
    set path [lindex $paths 0]
    puts [format "fill timing: %s %s %s %+.3f ns %s, to %s" $mode $corner $check [get_property $path slack] \
        $parasitics [get_full_name [get_property $path endpoint]]]
}

# critical nets
# Every net on a setup, recovery or gating path whose slack is under the margin, one path an endpoint.
if {[info exists ::env(CRITICAL_SLACK)]} {
    set nets [dict create]
    set paths [find_timing_paths -path_delay max -slack_max $::env(CRITICAL_SLACK) -group_path_count 100000 \
        -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            # A port's net is also the net of the cell pin beside it, and get_nets fails on a port's pin.
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} continue
            foreach net [get_nets -quiet -of_objects $pin] {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    set handle [open $work/critical_${mode}_$corner.txt w]
    foreach net [lsort [dict keys $nets]] {
        puts $handle $net
    }
    close $handle
    puts "fill timing: $mode $corner [llength $paths] paths under $::env(CRITICAL_SLACK) ns, [dict size $nets] nets"
}
