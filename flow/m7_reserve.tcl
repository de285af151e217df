# M7 reservation

source $::env(FLOW_DIR)lib/tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]

# Block every fourth M7 track across the whole block
set reserved [reserved_m7_tracks]
foreach x $reserved {
    set centre [expr {round($x * $dbu)}]
    odb::dbObstruction_create $block $layer [expr {$centre - $half_width}] [$die yMin] \
        [expr {$centre + $half_width}] [$die yMax]
}
puts "M7 reservation: [llength $reserved] tracks blocked, pitch [expr {4 * [lindex [layer_tracks M7] 1]}] um"

# Stop unless every supply wire on M7 is a minimum-width line centred on a free track
lassign [layer_tracks M7] origin step
set origin [expr {round($origin * $dbu)}]
set step [expr {round($step * $dbu)}]
set lines 0
set misplaced 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            incr lines
            set offset [expr {([$box xMin] + [$box xMax]) / 2 - $origin}]
            if {[$box getDX] != 2 * $half_width || $offset % $step != 0 || ($offset / $step) % 4 == 0} {
                incr misplaced
            }
        }
    }
}
if {$misplaced > 0} {
    error "M7 reservation: $misplaced of $lines supply lines are off the free tracks"
}
puts "M7 reservation: all $lines supply lines on free tracks"
