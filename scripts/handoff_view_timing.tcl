# the view in a wrapper whose ports meet its pins directly, driven and loaded as the link drives and loads it
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design mendoza_ace_link
read_sdc $::env(SDC)

set ports {}
set listing [open $::env(PORTS)]
foreach line [split [string trim [read $listing]] \n] {
    dict set ports {*}$line
}
close $listing
set out [open $::env(DUMP) w]
source [file dirname [info script]]/handoff_port_paths.tcl
dump_port_paths $out $ports
close $out
puts "view timing: paths of [dict size $ports] ports in $::env(DUMP)"
