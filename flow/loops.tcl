# averaging loops
# A register under any instance named u_average_real or u_average_imag, or u_average_NAME_real and
# u_average_NAME_imag, belongs to the loop named by that instance and the path above it, so averages added
# to any unit are found without a list of units. Each loop is reported twice: the worst setup slack at its
# registers from any start, and that of the loop alone, from its own registers back to them. A netlist in
# which no loop is found, or a loop in one component only, fails, since the register names are what the
# report rests on.
proc report_loops {file} {
    set loops {}
    foreach cell [all_registers -cells] {
        if {[regexp {^(.*)[./]u_average_((?:[a-z]+_)?)(real|imag)[./]} [get_full_name $cell] -> owner kind component]} {
            dict lappend loops [list $owner $kind$component] $cell
        }
    }
    if {[dict size $loops] == 0} {
        error "loops: no averaging loop registers found"
    }
    foreach key [dict keys $loops] {
        lassign $key owner average
        set partner [string map {real imag imag real} $average]
        if {![dict exists $loops [list $owner $partner]]} {
            error "loops: $owner has the average $average and no $partner"
        }
    }

    file mkdir [file dirname $file]
    set report [open $file w]
    puts $report [format "%-48s %10s %10s" loop "any start" "own loop"]
    set worst_any {}
    set worst_own {}
    foreach key [lsort -dictionary [dict keys $loops]] {
        set cells [dict get $loops $key]
        set data [get_pins -of_objects $cells -filter "lib_pin_name == D"]
        set any [tcl::mathfunc::min {*}[lmap pin $data {get_property $pin slack_max}]]
        set own [get_property [find_timing_paths -from $cells -to $data -path_delay max] slack]
        lappend worst_any $any
        lappend worst_own $own
        puts $report [format "%-48s %10.3f %10.3f" [join $key] $any $own]
    }
    close $report
    puts "loops: [dict size $loops] averaging loops, worst setup slack in $file"
    puts [format "loops: worst %.3f ns from any start, %.3f ns within the loop" \
        [tcl::mathfunc::min {*}$worst_any] [tcl::mathfunc::min {*}$worst_own]]
}
