# Timing summaries

# Worst slack, total negative slack and failing endpoints of one clock's path group at one corner.
proc clock_slack_summary {scene path_delay clock} {
    set file [file join $::env(OBJECTS_DIR) slack_[pid]_$scene\_$path_delay\_$clock.txt]
    report_checks -path_delay $path_delay -scenes $scene -path_group $clock -group_path_count 1000000 \
        -endpoint_path_count 1 -format end > $file
    set worst ""
    set total 0.0
    set failing 0
    set endpoints 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            continue
        }
        incr endpoints
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    close $channel
    file delete $file
    return [list $worst $total $failing $endpoints]
}

proc report_clock_timing {report scene path_delay clock} {
    lassign [clock_slack_summary $scene $path_delay $clock] worst total failing endpoints
    set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
    foreach channel [list stdout $report] {
        puts $channel [format "%s %s at %s: worst %s ps, total negative %.1f ps, %d of %d endpoints failing" \
            $clock $check $scene $worst $total $failing $endpoints]
    }
}

# One line for each of the worst paths of a clock: slack, startpoint and endpoint.
proc report_worst_paths {report scene path_delay clock count} {
    set paths [find_timing_paths -path_delay $path_delay -scenes $scene -path_group $clock \
        -group_path_count $count -endpoint_path_count 1]
    foreach channel [list stdout $report] {
        puts $channel "Worst $path_delay paths of $clock at $scene"
        foreach path $paths {
            puts $channel [format "  %8.2f ps  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
