define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(LIBERTY_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(NETLIST)
link_design mendoza_ace
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_sdc $::env(SDC)

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
puts "readback: clocks [lsort $clocks]"

# all seven checks, each with the objects it finds
# check_setup prints every finding as a warning, unconstrained endpoints and unclocked registers included.
if {[check_setup -verbose]} {
    puts "readback: check_setup clean"
}
report_worst_slack -max
report_worst_slack -min
puts "readback: done"
