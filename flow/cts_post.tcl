# Timing after the clock tree

source $::env(FLOW_DIR)lib/clock.tcl
set block [ord::get_db_block]

# Hang every SRAM clock pin on the leaf net of the nearest register that its old net now clocks
foreach entry $::sram_clock_nets {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    set queue [list [$block findNet $net_name]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[is_clock_cell $master] && ![string match ICG* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$iterm getAvgXY] found sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "cts_post: no register under $net_name for $inst_name"
    }
    $pin connect $best
    puts [format "Clock tree: %s on %s, %.1f um from its register" $inst_name [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Read the constraints again, since the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper

source $::env(FLOW_DIR)padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
