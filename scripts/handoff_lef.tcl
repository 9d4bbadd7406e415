set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(LEF)

set master [[ord::get_db] findMaster mendoza_ace]
if {$master eq "NULL"} {
    error "handoff: no macro mendoza_ace in $::env(LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

set out [open $::env(DUMP) w]
puts $out "size [um [$master getWidth]] [um [$master getHeight]]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $out [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}
foreach box [$master getObstructions] {
    puts $out [list obstruction [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
        [um [$box yMax]]]
}
close $out
puts "handoff: [llength [$master getMTerms]] pins of mendoza_ace read"
