set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/final/mendoza_ace.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }

set out [open $build/final/floorplan_cells.txt w]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# cells without fill, each with its index for the nets below
set index 0
set numbers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "memory" : "cell"}]
    puts $out "$kind $index [$inst getName] [box [$inst getBBox]]"
    dict set numbers [$inst getName] $index
    incr index
}

# Nets of up to 16 cells carry the unit names from the named registers to the logic that the synthesis
# left with generated names. Clock, reset and scan enable nets are wider and would join every unit.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set members {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $numbers $name]} {
            lappend members [dict get $numbers $name]
        }
    }
    if {[llength $members] > 1 && [llength $members] <= 16} {
        puts $out "net [lsort -unique -integer $members]"
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach rect [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [$bterm getSigType] [box $rect]"
        }
    }
}
close $out
puts "floorplan picture: $index cells in $build/final/floorplan_cells.txt"
