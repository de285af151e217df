# Cell census

# Count and measure the block's instances by kind: logic, buffer, tie, tap, fill and macro.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -glob -- $name {
        TAPCELL* { return tap }
        FILLER* - DECAP* { return fill }
        TIEHI* - TIELO* { return tie }
        BUFx* - HB* { return buffer }
    }
    return logic
}

proc cell_census {block} {
    set census [dict create]
    foreach kind {logic buffer tie tap fill macro} {
        dict set census $kind count 0
        dict set census $kind area 0.0
    }
    dict set census slvt 0
    dict set census flops 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set census $kind count [expr {[dict get $census $kind count] + 1}]
        dict set census $kind area [expr {[dict get $census $kind area] + $area}]
        if {$kind in {logic buffer tie} && [string match *_SL [$master getName]]} {
            dict incr census slvt
        }
        if {[$master isSequential]} {
            dict incr census flops
        }
    }
    return $census
}

# Print the census as a table, one kind a line.
proc print_census {census {channel stdout}} {
    puts $channel [format "%-8s %8s %12s" kind cells area_um2]
    foreach kind {logic buffer tie tap fill macro} {
        puts $channel [format "%-8s %8d %12.1f" $kind [dict get $census $kind count] [dict get $census $kind area]]
    }
    set cells [expr {[dict get $census logic count] + [dict get $census buffer count] + [dict get $census tie count]}]
    if {$cells > 0} {
        puts $channel [format "SLVT share of standard cells: %d of %d (%.1f%%)" [dict get $census slvt] $cells \
            [expr {100.0 * [dict get $census slvt] / $cells}]]
    }
}
