# Clock network

proc is_clock_cell {master} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

# Walk from the clock ports through buffers, inverters and clock gates, mark every net on the way as a
# clock net and return {trunk leaf mixed}: trunk nets feed buffers or gates that drive on, leaf nets
# feed only register or macro clock pins, mixed nets both. The tree builder's dummy loads, buffers with
# an open output, count as neither.
proc classify_clock_nets {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set seen [dict create]
    set trunk {}
    set leaf {}
    set mixed {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        $net setSigType CLOCK
        set drives_cells 0
        set drives_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![is_clock_cell $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
                incr drives_sinks
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr drives_cells
                    lappend queue [$output getNet]
                }
            }
        }
        if {$drives_cells > 0 && $drives_sinks > 0} {
            lappend mixed [$net getName]
        } elseif {$drives_cells > 0} {
            lappend trunk [$net getName]
        } else {
            lappend leaf [$net getName]
        }
    }
    return [list $trunk $leaf $mixed]
}
