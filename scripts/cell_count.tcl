set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "build/final/mendoza_ace.odb"}]
read_db $database

# placed cells by kind
# Filler and decap are counted apart, as the specification counts placed standard cells without them.
set counts [dict create macro 0 filler 0 decap 0 antenna 0 clock_buffer 0 buffer 0 logic 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_fill_* $master]} {
        set kind filler
    } elseif {[string match sg13g2_decap_* $master]} {
        set kind decap
    } elseif {[string match sg13g2_antennanp* $master]} {
        set kind antenna
    } elseif {[string match clkbuf_* [$inst getName]] || [string match sg13g2_slgcp_* $master]} {
        set kind clock_buffer
    } elseif {[string match sg13g2_buf_* $master]} {
        set kind buffer
    } else {
        set kind logic
    }
    dict incr counts $kind
}
set standard [expr {[dict get $counts clock_buffer] + [dict get $counts buffer] + [dict get $counts logic] \
    + [dict get $counts antenna]}]
if {$standard == 0} {
    puts "FAIL cell count: no standard cells in $database"
    exit 1
}
dict for {kind count} $counts {
    puts [format "%-13s %7d" $kind $count]
}
puts "cells: $standard placed standard cells without filler and decap ([dict get $counts macro] SRAMs apart)"
