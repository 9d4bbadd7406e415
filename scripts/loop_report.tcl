source flow/common.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set ::clock_tree_built 1
read_stage $build/final/mendoza_ace.odb
read_spef -corner slow $build/final/parasitics/mendoza_ace_slow.spef
read_spef -corner fast $build/final/parasitics/mendoza_ace_fast.spef

# averaging loops
# A register under any instance named u_average_real or u_average_imag, or u_average_NAME_real and
# u_average_NAME_imag, belongs to the loop named by that instance and the path above it, so averages added
# to any unit are found without a list of units. A loop found in one component only means that the names
# have changed, and fails like a netlist without loops.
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

set file $build/final/reports/loops.rpt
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
