# Clock trunk keep-out: place the obstruction rectangles of flow/trunk_keepout.py plan before the detailed
# route, so that the router routes the trunk nets through the sites on M5-M6 and every other net round
# them. flow/route_keepout_lift.tcl takes the same rectangles off again before the database is written.

set ::trunk_keepout_obstructions {}
if {![info exists ::env(TRUNK_KEEPOUT_RECTS)] || $::env(TRUNK_KEEPOUT_RECTS) eq ""} {
    utl::warn FLW 910 "Clock trunk keep-out: TRUNK_KEEPOUT_RECTS is not set, so no site is blocked"
} else {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set handle [open $::env(TRUNK_KEEPOUT_RECTS)]
    set count 0
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 5} {
            error "Clock trunk keep-out: cannot parse '$line' in $::env(TRUNK_KEEPOUT_RECTS)"
        }
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "Clock trunk keep-out: no layer $name"
        }
        lappend ::trunk_keepout_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        incr count
    }
    close $handle
    puts "Clock trunk keep-out: $count obstructions placed from $::env(TRUNK_KEEPOUT_RECTS)"
}
