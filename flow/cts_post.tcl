# Timing after the clock tree

source $::env(FLOW_DIR)lib/clock.tcl
source $::env(FLOW_DIR)lib/sram_hold.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_clock_cell [[$iterm getInst] getMaster]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}

proc pin_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Hang every SRAM clock pin on the register tree at the registers' depth. A strong buffer beside the
# pin drives its 25 fF. Near a leaf buffer it takes that buffer's input net. Farther away it takes
# the net one level up, through a buffer shared by the SRAMs there, so that no long stub loads a
# leaf-level net and the macro still sits two buffers below that net like the registers.
set driver_master [$db findMaster BUFx24_ASAP7_75t_L]
set near_limit [expr {round(15.0 * $dbu)}]
set far_groups [dict create]
set sram_index 0
foreach entry $::sram_clock_nets {
    lassign $entry inst_name net_name
    set macro [$block findInst $inst_name]
    set pin [$macro findITerm clk]
    set best ""
    set best_distance 0
    set queue [list [$block findNet $net_name]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach load [clock_loads $net] {
            set output [[$load findITerm Y] getNet]
            if {[llength [clock_loads $output]] > 0} {
                lappend queue $output
                continue
            }
            set distance [pin_distance [$load findITerm A] $pin]
            if {$best eq "" || $distance < $best_distance} {
                set best $load
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts_post: no leaf buffer under $net_name for $inst_name"
    }

    # Stand the driver in the channel that the pin faces, clear of the macro's halo
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set gap [expr {round(2.0 * $dbu)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - $gap - [$driver_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    set driver [odb::dbInst_create $block $driver_master "clkbuf_sram_$sram_index"]
    set output [odb::dbNet_create $block "clknet_sram_$sram_index"]
    [$driver findITerm Y] connect $output
    $pin connect $output
    place_near $driver $x $pin_y

    set source [[$best findITerm A] getNet]
    if {$best_distance <= $near_limit} {
        [$driver findITerm A] connect $source
        puts [format "Clock tree: %s clocked by %s from %s, %.1f um from the nearest leaf buffer" $inst_name \
            [$driver getName] [$source getName] [expr {double($best_distance) / $dbu}]]
    } else {
        set parent ""
        foreach term [$source getITerms] {
            if {[$term isOutputSignal]} {
                set parent [$term getInst]
            }
        }
        if {$parent eq "" || ![is_clock_cell [$parent getMaster]]} {
            error "cts_post: the leaf net $source of $inst_name has no buffer above it"
        }
        set upper [[$parent findITerm A] getNet]
        dict lappend far_groups [$upper getName] [list $driver $pin]
        puts [format "Clock tree: %s clocked by %s below %s, %.1f um from the nearest leaf buffer" $inst_name \
            [$driver getName] [$upper getName] [expr {double($best_distance) / $dbu}]]
    }
    incr sram_index
}

# Feed each far group from one buffer beside the driver nearest the middle of its pins
set group_index 0
dict for {upper members} $far_groups {
    set x 0
    set y 0
    foreach member $members {
        lassign [[lindex $member 1] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set middle ""
    foreach member $members {
        lassign [[lindex $member 0] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$middle eq "" || $distance < $middle_distance} {
            set middle [lindex $member 0]
            set middle_distance $distance
        }
    }
    set feed [odb::dbInst_create $block $buffer_master "clkbuf_sram_group_$group_index"]
    set feed_net [odb::dbNet_create $block "clknet_sram_group_$group_index"]
    [$feed findITerm A] connect [$block findNet $upper]
    [$feed findITerm Y] connect $feed_net
    foreach member $members {
        [[lindex $member 0] findITerm A] connect $feed_net
    }
    lassign [$middle getLocation] middle_x middle_y
    place_near $feed $middle_x [expr {$middle_y + round(2.0 * $dbu)}]
    puts "Clock tree: [$feed getName] feeds [llength $members] SRAM drivers from $upper"
    incr group_index
}

# Read the constraints again, since the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Sort the clk_bb sinks into the free and the gated branch
proc branch_pins {port} {
    set block [ord::get_db_block]
    set free {}
    set gated {}
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net behind_gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_clock_cell $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$behind_gate || [string match ICG* [$master getName]]}]]
                    }
                }
            } elseif {$behind_gate} {
                lappend gated "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                lappend free "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $free $gated]
}

proc arrival_range {names} {
    set low ""
    set high ""
    foreach name $names {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
        }
    }
    return [list $low $high]
}

proc subtree_has_gate {inst} {
    set queue {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach load [clock_loads $net] {
            if {[string match ICG* [[$load getMaster] getName]]} {
                return 1
            }
            lappend queue [[$load findITerm Y] getNet]
        }
    }
    return 0
}

# Centre the free branch's arrivals in the gated branch's, which keeps the window over every clk_bb
# sink smallest, by delaying the earlier branch by whole buffers at the root
lassign [branch_pins clk_bb] free_pins gated_pins
set port_net [[$block findBTerm clk_bb] getNet]
set heads [dict create]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_cell [[$iterm getInst] getMaster]]} {
        dict set heads [expr {[subtree_has_gate [$iterm getInst]] ? "gated" : "free"}] [$iterm getInst]
    }
}
if {![dict exists $heads free] || ![dict exists $heads gated]} {
    error "cts_post: clk_bb does not split into a free and a gated branch at its root"
}
set half_buffer 10.0
set last_offset 0.0
for {set stage 0} {$stage < 12} {incr stage} {
    lassign [arrival_range $gated_pins] gated_low gated_high
    lassign [arrival_range $free_pins] free_low free_high
    set offset [expr {($free_low + $free_high - $gated_low - $gated_high) / 2.0}]
    puts [format "Clock tree: SS arrivals %.1f to %.1f ps behind the clock gate, %.1f to %.1f ps on the free branch (%+.1f ps)" \
        $gated_low $gated_high $free_low $free_high $offset]
    # Stop once a buffer has carried the offset past zero, since the next one would only carry it back
    if {abs($offset) <= $half_buffer || $offset * $last_offset < 0} {
        break
    }
    set last_offset $offset
    set head [dict get $heads [expr {$offset < 0 ? "free" : "gated"}]]
    set head_pin [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
    lassign [$head getLocation] x y
    insert_buffer -net [$port_net getName] -load_pins [get_pins "[$head getName]/$head_pin"] \
        -buffer_cell [$buffer_master getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "clkbuf_balance_$stage" -net_name "clknet_balance_$stage"
    dict set heads [expr {$offset < 0 ? "free" : "gated"}] [$block findInst "clkbuf_balance_$stage"]
    estimate_parasitics -placement
}

# Repair hold with the SRAM inputs held to their FF margin. This session loads both corners, and the
# SS margin would cost about 900 buffers that SS does not need (62 ps into the SRAMs on layout D);
# the ECO holds each corner to its own. The pin uncertainty stays in 4_cts.sdc, so the global route's
# repair keeps the margin too. The ECO and the timing reports read the committed constraints.
set_sram_hold_margin fast
repair_timing_helper

source $::env(FLOW_DIR)padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
