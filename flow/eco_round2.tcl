# The second round runs in a session of its own on the first round's database and extraction, with the
# functional constraints alone, so that its search for slow drivers finds functional paths and never the
# reset paths that the shift constraints leave in the first round's session.
set eco_input build/eco/round_1
source flow/eco_session.tcl
report_figures "eco round 2 start"

# second round: drivers still over their limits
# Capacitance and slew are read again on the fresh extraction, with the antenna diodes on their nets as
# sign-off counts them. Each standard cell whose output is still over its limit is swapped for the next
# larger drive of its kind, up to four times its drive; pins that no such swap can mend are listed.
proc electrical_violators {report} {
    set pins {}
    set section ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            set section $kind
        } elseif {$section ne "fanout" && [regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}
proc larger_master {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> family drive]} {
        return NULL
    }
    foreach step {2 4} {
        set larger [[ord::get_db] findMaster ${family}_[expr {$drive * $step}]]
        if {$larger ne "NULL"} {
            return $larger
        }
    }
    return NULL
}
set violators [electrical_violators $reports/electrical_1.rpt]
set unmended {}
take_snapshot
set diode_nets {}
global_route -start_incremental
foreach pin $violators {
    set name [string map {[ \\[ ] \\]} [file dirname $pin]]
    set inst [$block findInst $name]
    set larger [expr {$inst eq "NULL" || [[$inst getMaster] isBlock] ? "NULL" : [larger_master [$inst getMaster]]}]
    if {$larger eq "NULL"} {
        lappend unmended $pin
        continue
    }
    $inst swapMaster $larger
}
puts "eco: round 2, [expr {[llength $violators] - [llength $unmended]}] of [llength $violators] drivers over their limits upsized"
if {[llength $unmended] > 0} {
    puts "eco: round 2, not mended: [join $unmended {, }]"
}
set weak_fixes [buffer_weak_drivers slweco2]
puts "eco: round 2, $weak_fixes slow drivers on setup paths buffered"
if {[llength $violators] > [llength $unmended] || $weak_fixes > 0} {
    route_round 2 build/eco/mendoza_ace
} else {
    global_route -end_incremental
    write_db build/eco/mendoza_ace.odb
    foreach corner {slow fast} {
        file copy -force build/eco/round_1_$corner.spef build/eco/mendoza_ace_$corner.spef
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
