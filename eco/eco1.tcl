source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
read_stage build/final/mendoza_ace.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out build/eco1/tree/build/eco
set reports build/eco1/reports
file mkdir $out $reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# timing of the release
read_spef -corner slow build/final/parasitics/mendoza_ace_slow.spef
read_spef -corner fast build/final/parasitics/mendoza_ace_fast.spef
report_figures "eco1 start"

# cells of the start
# Every cell other than filler keeps its place and status. The filler comes out, so that the new gates find
# free sites, and the finish stage fills the rows again.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts "eco1: [dict size $start_cells] cells after the filler is taken out"
global_route -start_incremental

# nets of the register block
# The database keeps the brackets of a bus register's name escaped.
proc register_output {name} {
    set prefix [string map {[ \\[ ] \\]} "u_register_block.${name}\$_"]
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] registers named u_register_block.$name"
    }
    return [[lindex $found 0] findITerm Q]
}
proc register_input {name} {
    return [[[register_output $name] getInst] findITerm D]
}
proc port_buffer {port} {
    set net [[$::block findBTerm $port] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        error "eco1: [llength $buffers] port buffers on $port"
    }
    return [lindex $buffers 0]
}
proc input_net {port} {
    return [[[port_buffer $port] findITerm X] getNet]
}

# new gates
# Each gate gets its inputs as nets and makes a net of its own, named after it. Every net whose pins change
# is kept for the reroute.
set added {}
set touched {}
proc add_gate {name master inputs} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco1_$name]
    foreach pin {A B C D} net $inputs {
        if {$net eq ""} break
        if {$pin eq "B" && [string match *nor2b* $master]} {
            set pin B_N
        }
        [$inst findITerm $pin] connect $net
        lappend ::touched $net
    }
    set output [odb::dbNet_create $::block eco1_${name}_net]
    [$inst findITerm [expr {[string match *nor* $master] ? "Y" : "X"}]] connect $output
    lappend ::touched $output
    lappend ::added $inst
    return $output
}
proc move_load {iterm net} {
    lappend ::touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

# address phase
# The word at 0x01C is taken when the transfer is a 32-bit access at that address. That term enables the
# data phase and cancels the error that the old decode gives for the unmapped word.
proc inputs {args} {
    return [lmap port $args {input_net $port}]
}
set address_high [add_gate address_high sg13g2_nor4_1 [inputs ahb_haddr\[11\] ahb_haddr\[10\] ahb_haddr\[9\] ahb_haddr\[8\]]]
set address_middle [add_gate address_middle sg13g2_nor4_1 [inputs ahb_haddr\[7\] ahb_haddr\[6\] ahb_haddr\[5\] ahb_haddr\[1\]]]
set address_low [add_gate address_low sg13g2_nor3_1 [inputs ahb_haddr\[0\] ahb_hsize\[2\] ahb_hsize\[0\]]]
set address_ones [add_gate address_ones sg13g2_and4_1 [inputs ahb_haddr\[4\] ahb_haddr\[3\] ahb_haddr\[2\] ahb_hsize\[1\]]]
set transfer [add_gate transfer sg13g2_and3_1 [inputs ahb_hsel ahb_hready ahb_htrans\[1\]]]
set address_match [add_gate address_match sg13g2_and4_1 [list $address_high $address_middle $address_low $address_ones]]
set configuration_taken [add_gate configuration_taken sg13g2_and2_1 [list $address_match $transfer]]

set active_input [register_input data_active]
set active_next [add_gate active_next sg13g2_or2_1 [list [$active_input getNet] $configuration_taken]]
move_load $active_input $active_next
set error_input [register_input error_first]
set error_next [add_gate error_next sg13g2_nor2b_1 [list $configuration_taken [$error_input getNet]]]
move_load $error_input $error_next

# data phase
# A read of the word drives the set bits of CONFIGURATION (0x12010051) onto the read data, where the old read
# mux gives 0 for that index. A register output that already drives Liberty's fanout limit of 8 (data_index
# bits 0 and 1) gets a buffer, which takes over the register's scan output load and feeds the new gate, so
# that no functional path of the release changes.
proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc register_outputs {args} {
    set nets {}
    foreach name $args {
        set net [[register_output $name] getNet]
        if {[input_loads $net] >= 8} {
            set scan_loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                    lappend scan_loads $iterm
                }
            }
            if {[llength $scan_loads] != 1} {
                error "eco1: $name drives [llength $scan_loads] scan inputs"
            }
            set net [add_gate [string map {[ _ ] {}} $name]_buffer sg13g2_buf_1 [list $net]]
            move_load [lindex $scan_loads 0] $net
        }
        lappend nets $net
    }
    return $nets
}
set index_high [add_gate index_high sg13g2_nor4_1 [register_outputs data_index\[9\] data_index\[8\] data_index\[7\] data_index\[6\]]]
set index_middle [add_gate index_middle sg13g2_nor4_1 [register_outputs data_index\[5\] data_index\[4\] data_index\[3\] data_write]]
set index_low [add_gate index_low sg13g2_and4_1 [register_outputs data_index\[2\] data_index\[1\] data_index\[0\] data_active]]
set configuration_read [add_gate configuration_read sg13g2_and3_1 [list $index_high $index_middle $index_low]]

set configuration 0x12010051
for {set bit 0} {$bit < 32} {incr bit} {
    if {!(($configuration >> $bit) & 1)} continue
    set buffer_input [[port_buffer ahb_hrdata\[$bit\]] findITerm A]
    set read_data [add_gate read_data_$bit sg13g2_or2_1 [list [$buffer_input getNet] $configuration_read]]
    move_load $buffer_input $read_data
}
puts "eco1: [llength $added] gates added"

# placement
# Each gate starts at the mean of the pins that it connects to, the gates that only feed other new gates
# after those, and is then legalized into the free sites nearest to it. Every cell of the start is locked
# meanwhile, so that none of them moves.
proc pin_mean {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
            lassign [[$other getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach pass {1 2} {
    foreach inst $added {
        if {[$inst getPlacementStatus] ne "NONE"} continue
        set location [pin_mean $inst]
        if {$location eq ""} continue
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
global_connect
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco1: %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# routing
# Only the nets whose pins changed lose their wires and are routed again. The start cells stay locked
# through the antenna rounds, so that a diode finds a free site rather than moving a neighbour.
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "eco1: [llength $touched] nets routed again"
lassign [route_in_detail $reports] violations antennas
dict for {name status} $start_cells {
    [$block findInst $name] setPlacementStatus $status
}
set diodes 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && $inst ni $added} {
        incr diodes
    }
}
puts "eco1: $violations routing violations, $antennas antenna violations, $diodes antenna diodes added"
if {$violations > 0 || $antennas > 0} {
    write_db $out/failed.odb
    error "eco1: $violations routing violations and $antennas antenna violations remain"
}
write_db $out/mendoza_ace.odb

# timing after the edit, on fresh parasitics
extract_corners $out/mendoza_ace
report_checks -path_delay max -through [get_pins eco1_*/*] -group_path_count 5 -format full_clock_expanded \
    > $reports/setup_through_eco.rpt
report_checks -path_delay min -through [get_pins eco1_*/*] -group_path_count 5 -format full_clock_expanded \
    > $reports/hold_through_eco.rpt
report_figures eco1
