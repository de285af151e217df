# Outline size

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set target 0.52
set repair 0.10
set site_width 0.054
# The south edge of the core lies on both the 0.27 um rows and the 0.048 um M4 grid of the SRAM pins,
# so the south macro row stands flush with it and on track.
set row_height 0.27
set margin 2.16

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the synthesized cells and macros
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[regexp {^DFF[HL]QNx[0-9]} [$master getName]]} {
            incr plain_flops
        }
    }
}

# Take the scan swap's cost from the library
set swap_cost [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_L]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_L]]}]
set scan_area [expr {$plain_flops * $swap_cost}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap]

# Use the measured routed area once a routed layout exists, and warn when the netlist has moved away
# from it. The routed area holds the clock tree's and the repairs' buffers, which the 52 % counts.
set derived_area [expr {($cell_area + $scan_area) * (1.0 + $repair)}]
if {[info exists ::env(FINAL_CELL_AREA)] && $::env(FINAL_CELL_AREA) ne ""} {
    set placed_area $::env(FINAL_CELL_AREA)
    set basis "routed cell area $placed_area um2 (taps included)"
    set drift [expr {100.0 * ($cell_area + $scan_area - $placed_area) / $placed_area}]
    if {abs($drift) > 12.0} {
        utl::warn FLW 902 [format "The scan netlist has %.1f um2, %+.0f%% from the routed area; measure it again" \
            [expr {$cell_area + $scan_area}] $drift]
    }
} else {
    set placed_area $derived_area
    set basis [format "synthesized %.1f um2 + scan swap %d x %.4f um2 = %.1f um2, plus %.0f%% repair" \
        $cell_area $plain_flops $swap_cost $scan_area [expr {100 * $repair}]]
}

# Iterate for the taps, whose count follows the outline
set height [expr {sqrt(($placed_area + $macro_area) / $target / 2.0)}]
for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {int($height / $row_height)}]
    # Two end caps a row, and one tap every 50 um of it, because tapcell staggers them 25 um apart
    set taps [expr {$rows * (2 + int(2.0 * $height / 50.0))}]
    if {[info exists ::env(FINAL_CELL_AREA)] && $::env(FINAL_CELL_AREA) ne ""} {
        set taps 0
    }
    set core_area [expr {($placed_area + $taps * $tap_area + $macro_area) / $target}]
    set height [expr {sqrt($core_area / 2.0)}]
}

# Snap to rows and sites, 2:1 with the long side east-west
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {ceil(2.0 * $height / $site_width) * $site_width}]
set utilization [expr {($placed_area + $taps * $tap_area + $macro_area) / ($width * $height)}]

puts "Outline derivation"
puts "  basis: $basis"
if {$taps > 0} {
    puts [format "  cells %.1f um2, taps about %d x %.4f um2, macros %.1f um2" $placed_area $taps $tap_area $macro_area]
} else {
    puts [format "  cells %.1f um2, macros %.1f um2" $placed_area $macro_area]
}
puts [format "  core %.3f x %.3f um = %.1f um2 at %.1f%% (target %.0f%%)" $width $height [expr {$width * $height}] \
    [expr {100 * $utilization}] [expr {100 * $target}]]

# Double the margin east and west, so the die is 2:1 as well as the core
set margin_x [expr {2 * $margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin [expr {$margin_x + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin_x + $width}] [expr {2 * $margin + $height}]]
puts "  die $::env(DIE_AREA), core $::env(CORE_AREA)"
