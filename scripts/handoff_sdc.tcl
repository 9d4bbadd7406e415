source flow/common.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set mode $::env(MODE)
read_db $build/final/mendoza_ace.odb
source $platform/setRC.tcl

# The port delays are taken from a register clock pin near the mean arrival, which the constraints find
# by timing the clock trees, so the parasitics are read before the constraints.
read_spef -corner slow $build/final/parasitics/mendoza_ace_slow.spef
read_spef -corner fast $build/final/parasitics/mendoza_ace_fast.spef
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc

# rst_n is bounded by a maximum delay alone, which OpenSTA 3.1 still reports as an input without a delay
# when the file is read back. A zero input delay against clk is added for the chip: the maximum delay
# still sets the path's limit and the hold false path stays, so no slack changes.
if {$mode eq "func"} {
    set_input_delay 0.0 -clock [get_clocks clk] [get_ports rst_n]
}

# written out resolved, so that the hand-off needs no helper of the sign-off machine
write_sdc -no_timestamp $build/handoff/mendoza_ace_$mode.sdc
puts "handoff: $build/handoff/mendoza_ace_$mode.sdc from sdc/$mode.sdc"
