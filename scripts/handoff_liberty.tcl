read_liberty $::env(LIBERTY)
set cells [get_lib_cells */mendoza_ace]
if {[llength $cells] != 1} {
    error "handoff: [llength $cells] cells named mendoza_ace in $::env(LIBERTY)"
}
set out [open $::env(DUMP) w]
foreach pin [get_lib_pins -of_objects $cells] {
    puts $out [list [get_name $pin] [get_property $pin direction]]
}
close $out
puts "handoff: [get_full_name $cells] read"
