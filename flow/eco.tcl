set eco_input build/route/mendoza_ace
source flow/eco_session.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt
report_figures "eco start"

# supplies of the cells held against repair
# global_connect skips cells marked dont_touch (ODB-0383), so the reset delay cells of the tree stage had
# their supply pins on no net in run F2, which failed the grid and IR checks. They are released for one
# global_connect and held again.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
puts "eco: supplies of [llength $held] held cells connected"

# antenna margin
# KLayout's antenna deck measured two partial nets of run T1 at 200.2 and 200.9 against its limit of 200, where
# check_antennas gave 189 and 198, because the deck also counts the metal inside the cells and the SRAM. A gate
# whose partial net has no diffusion and comes within 10% of that limit is therefore listed here, on the routed
# database, and gets a diode beside it before the nets are routed again. Clock nets are left to the tree.
check_antennas -verbose -report_file $reports/antenna_margin.rpt
set margin_pins {}
set report [open $reports/antenna_margin.rpt]
set net ""
set pin ""
set layer ""
set cumulative ""
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
        set cumulative ""
        continue
    }
    if {![string match *Metal* $layer]} continue
    if {$cumulative eq "" && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} continue
    if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required] && $cumulative ne ""
            && $required > 0 && $required <= 200 && $cumulative >= 0.9 * $required} {
        dict set margin_pins $pin $net
    }
}
close $report
puts "eco: [dict size $margin_pins] gates within 10% of the antenna limit without diffusion"


take_snapshot

# repair
# Slew and capacitance first, with 20% in hand for the limits that the SRAM pins set, then setup with scan_en
# held low and hold with it free, as in the earlier stages, on the extracted parasitics.
global_route -start_incremental

# Antenna diodes count as loads against Liberty's fanout limit of 8, which sign-off leaves them out of, and
# repair_design then splits their nets with slow buffers. They leave their nets while it runs, and those
# nets are routed again. Nets that an SRAM drives keep theirs, since the read data pins' capacitance limit
# binds there and the diode counts towards it (one pin 2.4 fF over in run F1); those nets have one load.
set diodes {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm A]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} continue
    lappend diodes [list $pin [[$pin getNet] getName]]
    $pin disconnect
}


# Clock pins with a slow edge get a leaf buffer beside them. Sign-off holds clock pins to 150 ps at the
# typical corner, and one register 368 um from its upper-level tree buffer read 170 ps there and 234 ps at
# the slow corner in run F2, so a slow-corner slew above 190 ps (about 140 ps typical) is mended.
set slow_clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm Q] eq "NULL"} continue
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        if {[get_property $pin slew_max] <= 0.190} continue
        lassign [$iterm getAvgXY] found x y
        lappend slow_clock_pins [list [$net getName] $pin $x $y]
    }
}
set clock_fixes [insert_buffers $slow_clock_pins sg13g2_buf_8 clkeco 4.0]
puts "eco: $clock_fixes clock pins behind a leaf buffer of their own"

# An SRAM read data net whose farthest load lies over 150 um from the pin gets a buffer beside the pin.
# Such nets came to 64 to 68 fF against the view's 64 fF after routing in F1 and F2 (228 um for the
# worst): the repair_design runs of the tree and route stages left them over that limit in both runs.
set far_read_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set farthest 0
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found x y
            set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        if {$farthest > 150 * $dbu} {
            lappend far_read_nets [list [[$iterm getNet] getName] $loads $pin_x $pin_y]
        }
    }
}
set memory_fixes [insert_buffers $far_read_nets sg13g2_buf_4 memeco 12.0]
puts "eco: $memory_fixes SRAM read data nets buffered at the pin"

puts "eco: [buffer_weak_drivers slweco1] slow drivers on setup paths buffered"

repair_design -slew_margin 20 -cap_margin 20
set diode_nets {}
foreach diode $diodes {
    lassign $diode pin name
    $pin connect [$block findNet $name]
    dict set diode_nets $name 1
}
# diodes for the antenna margin, and for SRAM inputs whose diode repair_design left on the driver's side of
# a new buffer (A_DIN[4] of window 1 in run T1)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set new_diodes 0
proc add_eco_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master "eco_diode_$::new_diodes"]
    incr ::new_diodes
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    dict set ::diode_nets [$net getName] 1
}
proc has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            return 1
        }
    }
    return 0
}
dict for {pin name} $margin_pins {
    set inst [$block findInst [file dirname $pin]]
    set net [$block findNet $name]
    if {$inst eq "NULL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_diode $net]} continue
    lassign [$inst getLocation] x y
    add_eco_diode $net $x $y
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [has_diode $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        add_eco_diode $net $x [expr {$top + round(12 * $dbu)}]
    }
}
puts "eco: $new_diodes antenna diodes added"

repair_setup 0.02 {}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -max_utilization 70 -verbose
set_case_analysis 0 [get_ports scan_en]

# scan shift
# In scan mode the reset synchronizers pass both resets straight through, so the reset ports reach every
# register's reset pin well inside the clock insertion delay. Removal and hold there are repaired under the
# shift constraints, read over the functional ones once the functional exceptions on rst_n are taken off.
# The shift input delays on both reset ports outlast any later read_sdc, so this session only legalizes and
# routes the round, and the second round searches in a session of its own.
unset_path_exceptions -setup -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
read_sdc sdc/shift.sdc
repair_timing -hold -hold_margin 0.03 -max_utilization 70 -verbose
read_sdc sdc/func.sdc

route_round 1 build/eco/round_1
