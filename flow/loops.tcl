# averaging loops
# Each loop is reported twice: the worst setup slack at its state registers from any start, and that of
# the loop alone, from its own registers back to them. A netlist in which no loop is found fails, since the
# register names are what the report rests on.
proc report_loops {file} {
    set loops {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {![regexp {^(u_correlator_\d+|u_data_aided)[./](lag|baseline)\[(\d+)\][./]u_average_((?:reference_|antenna_)?(?:real|imag))[./]} \
                $name -> unit kind index component]} {
            continue
        }
        dict lappend loops "$unit $kind $index $component" $cell
    }
    if {[dict size $loops] == 0} {
        error "loops: no averaging loop registers found"
    }

    set report [open $file w]
    puts $report [format "%-44s %10s %10s" loop "any start" "own loop"]
    set worst_any {}
    set worst_own {}
    foreach key [lsort -dictionary [dict keys $loops]] {
        set cells [dict get $loops $key]
        set data [get_pins -of_objects $cells -filter "lib_pin_name == D"]
        set any [tcl::mathfunc::min {*}[lmap pin $data {get_property $pin slack_max}]]
        set own [get_property [find_timing_paths -from $cells -to $data -path_delay max] slack]
        lappend worst_any $any
        lappend worst_own $own
        puts $report [format "%-44s %10.3f %10.3f" $key $any $own]
    }
    close $report
    puts "loops: [dict size $loops] averaging loops, worst setup slack in $file"
    puts [format "loops: worst %.3f ns from any start, %.3f ns within the loop" \
        [tcl::mathfunc::min {*}$worst_any] [tcl::mathfunc::min {*}$worst_own]]
}
