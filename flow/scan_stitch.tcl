# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_height [expr {10 * 0.270 * [$block getDbUnitsPerMicron]}]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order units along rising (or falling) bands, each band run in the other direction from the one before
proc snake {units band_height descending} {
    set keyed {}
    foreach unit $units {
        lassign [lindex $unit 0] x y
        set band [expr {int($y / $band_height)}]
        lappend keyed [list $band $x $unit]
    }
    set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    if {$descending} {
        set bands [lreverse $bands]
    }
    set result {}
    set forward 1
    foreach band $bands {
        set members [lsearch -all -inline -index 0 $keyed $band]
        set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
        foreach entry $members {
            lappend result [lindex $entry 2]
        }
        set forward [expr {!$forward}]
    }
    return $result
}

# Take units in x order until a chain holds exactly its share of flops. A synchronizer pair that
# would overshoot by one waits for the next chain, so a pair is never split.
proc take_flops {unitsName target} {
    upvar $unitsName units
    set taken {}
    set count 0
    set deferred {}
    set index 0
    while {$count < $target && $index < [llength $units]} {
        set unit [lindex $units $index]
        incr index
        set size [llength [lindex $unit 1]]
        if {$count + $size > $target} {
            lappend deferred $unit
            continue
        }
        lappend taken $unit
        incr count $size
    }
    set units [concat $deferred [lrange $units $index end]]
    if {$count != $target} {
        error "scan_stitch: chain filled to $count of $target flops"
    }
    return $taken
}

proc unit_flops {units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}[lindex $unit 1]
    }
    return $flops
}

# Sort the flops by clock and find the synchronizers
set scan_flops {}
set kept {}
set sources [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
        continue
    }
    if {![string match SDF* $master_name]} {
        lappend kept [list [$inst getName] $master_name]
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    if {![dict exists $sources [$clock_net getName]]} {
        dict set sources [$clock_net getName] [clock_source [$inst findITerm CLK]]
    }
    set source [dict get $sources [$clock_net getName]]
    if {$source ni {clk_bb clk_ring}} {
        error "scan_stitch: [$inst getName] is clocked from '$source'"
    }
    dict set scan_flops [$inst getName] $source
}

# Keep each rrm_sync pair together, first stage ahead of the second, so that the first stage only
# ever feeds its own second stage and never ends a chain.
set paired [dict create]
set sync_units {}
dict for {name source} $scan_flops {
    if {![regexp {^(.*)/stage1_q(\\?\[[0-9]+\\?\])?\$} $name -> prefix bit]} {
        continue
    }
    set partner ""
    dict for {other other_source} $scan_flops {
        if {[string first "$prefix/q$bit\$" $other] == 0} {
            set partner $other
        }
    }
    if {$partner eq "" || [dict get $scan_flops $partner] ne $source} {
        error "scan_stitch: no second stage for synchronizer $name"
    }
    dict set paired $name 1
    dict set paired $partner 1
    lappend sync_units [list $source [list $name $partner]]
}

set units [dict create clk_bb {} clk_ring {}]
foreach entry $sync_units {
    lassign $entry source flops
    dict lappend units $source [list [inst_centre [$block findInst [lindex $flops 0]]] $flops]
}
dict for {name source} $scan_flops {
    if {![dict exists $paired $name]} {
        dict lappend units $source [list [inst_centre [$block findInst $name]] [list $name]]
    }
}
set ring_units [dict get $units clk_ring]
set ring_flops [llength [unit_flops $ring_units]]
set total [dict size $scan_flops]
puts [format "Scan: %d scan flops (%d on clk_ring), %d synchronizer pairs, %d flops without scan" \
    $total $ring_flops [llength $sync_units] [llength $kept]]

# Share the flops out, the first chains taking one more where the count does not divide
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# Cut the clk_bb flops into eight strips west to east. The strip over the ring node also takes the
# clk_ring flops, so its share of clk_bb flops is smaller.
set ring_x 0
foreach unit $ring_units {
    set ring_x [expr {$ring_x + [lindex $unit 0 0]}]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_units])}]
set by_x [lsort -integer -index {0 0} [dict get $units clk_bb]]
set ring_chain 0
for {set pass 0} {$pass < 2} {incr pass} {
    set remaining $by_x
    set strips {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set target [lindex $sizes $chain]
        if {$chain == $ring_chain} {
            set target [expr {$target - $ring_flops}]
        }
        lappend strips [take_flops remaining $target]
    }
    set found $ring_chain
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set strip [lindex $strips $chain]
        if {[llength $strip] > 0 && $ring_x >= [lindex $strip 0 0 0]} {
            set found $chain
        }
    }
    if {$found == $ring_chain} {
        break
    }
    set ring_chain $found
}

# Order each strip: up its west half and down its east half, so both ends lie near the south ports.
# The ring chain starts in the ring node, passes a lockup latch and runs down its whole strip.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lindex $strips $chain]
    if {$chain == $ring_chain} {
        set ring_order [snake $ring_units $band_height 0]
        set order [snake $strip $band_height 1]
        lappend chains [list [unit_flops $ring_order] [unit_flops $order]]
    } else {
        set half [expr {[llength $strip] / 2}]
        set west [snake [lrange $strip 0 [expr {$half - 1}]] $band_height 0]
        set east [snake [lrange $strip $half end] $band_height 1]
        lappend chains [list {} [unit_flops [concat $west $east]]]
    }
}

# Find the net on a flop's QN, making one if it is open
proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_QN"]
        $output connect $net
    }
    return $net
}

proc connect_scan_input {inst net} {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

# Wire the chains from scan_in to scan_out
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report "# Scan chains of murter_rrm, generated by flow/scan_stitch.tcl at placement"
puts $report "# Each chain runs from scan_in\[i\] to scan_out\[i\]. A flop (SDFH) shifts SI to QN inverted;"
puts $report "# a lockup latch (DLLx1, open while its clock is low) passes D to Q unchanged."
puts $report "# Columns: chain, cell position from scan_in, kind, clock net at stitching, instance (unescaped)"
set latches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] head body
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $scan_in
    }
    set previous $scan_in
    set position 0
    set lines {}
    foreach name $head {
        set inst [$block findInst $name]
        connect_scan_input $inst $previous
        set previous [output_net $block $inst]
        lappend lines [list $position flop [[[$inst findITerm CLK] getNet] getName] $name]
        incr position
    }

    # Pass from clk_ring to clk_bb through a latch on the last ring flop's clock, which holds the bit
    # for half a clk_ring cycle and so covers the far later clk_bb tree.
    if {[llength $head] > 0} {
        set last [$block findInst [lindex $head end]]
        set latch_name "scan_lockup_$chain"
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        lassign [inst_centre $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm Q] connect $previous
        lappend latches $latch_name
        lappend lines [list $position latch [[[$last findITerm CLK] getNet] getName] $latch_name]
        incr position
    }
    foreach name $body {
        set inst [$block findInst $name]
        connect_scan_input $inst $previous
        set previous [output_net $block $inst]
        lappend lines [list $position flop [[[$inst findITerm CLK] getNet] getName] $name]
        incr position
    }

    # Move the scan_out driver from its tie to the last flop
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [expr {[llength $head] + [llength $body]}] flops [llength $head] on clk_ring"
    foreach line $lines {
        lassign $line position kind clock name
        puts $report [format "%d %5d %-5s %-8s %s" $chain $position $kind $clock [string map {\\ ""} $name]]
    }
    puts [format "Scan: chain %d holds %d flops (%d on clk_ring), ends on %s" $chain \
        [expr {[llength $head] + [llength $body]}] [llength $head] [lindex $body end]]
}

# Check that every clock gate takes its test enable from test_mode
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "test_mode"} {
        error "scan_stitch: clock gate [$inst getName] has its test enable off test_mode"
    }
}

puts $report "# Flops on no chain"
foreach entry $kept {
    lassign $entry name master_name
    puts $report "# [string map {\\ ""} $name] $master_name: asynchronous reset with no scan twin; test_mode bypasses this reset synchronizer"
}
puts $report "# Lockup latches: $latches"
puts $report "# Clock gates with the test enable on test_mode: $gates"
close $report
puts "Scan: [llength $latches] lockup latches, $gates clock gates on test_mode, [llength $kept] flops on no chain"
puts "Scan: chain list written to $::env(FLOW_REPORTS)/scan_chains.txt"
