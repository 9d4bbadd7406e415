# worst paths of every timed port, rising and falling, latest and earliest, in full with their clock paths
proc dump_port_paths {out ports} {
    dict for {name direction} $ports {
        foreach rf {rise fall} {
            foreach side {max min} {
                set end [expr {$direction eq "input" ? "-${rf}_from" : "-${rf}_to"}]
                sta::redirect_string_begin
                report_checks $end [get_ports $name] -path_delay $side -format full_clock_expanded -fields {slew} \
                    -digits 6
                puts $out [list path $name $rf $side]
                puts $out [sta::redirect_string_end]
            }
        }
    }
}
