# Track grid

# Origin, step and count of a layer's tracks across its wires, in um, from the block's track grid.
proc layer_tracks {layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "layer_tracks: $layer_name has no track grid"
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}] $count]
}

# Every fourth M7 track, counted from the first track of the grid, is kept for the routes above the block.
proc reserved_m7_tracks {} {
    lassign [layer_tracks M7] origin step count
    set tracks {}
    for {set index 0} {$index < $count} {incr index 4} {
        lappend tracks [expr {$origin + $index * $step}]
    }
    return $tracks
}
