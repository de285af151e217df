# Macro rows and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set site_width 0.054
set channel [expr {round(10.0 / $site_width) * $site_width}]
set mouth 4.0
set halo 1.0

# Find the SRAMs of one group by master and instance name
proc group_macros {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count $master_name under $pattern, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set ring_banks [group_macros fakeram_256x64 *u_capture* 4]
set reference_stores [group_macros fakeram_256x64 *u_ref_store* 2]
set energy_banks [group_macros fakeram_256x64 *u_energy* 4]
set drift_store [group_macros fakeram7_128x64 *u_drift* 1]

set macro_master [[lindex $ring_banks 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $channel}]
set drift_master [[lindex $drift_store 0] getMaster]
set drift_width [expr {double([$drift_master getWidth]) / $dbu}]
set drift_height [expr {double([$drift_master getHeight]) / $dbu}]

# Snap a coordinate to the site grid of the core
proc snap_x {x origin site_width} {
    return [expr {$origin + round(($x - $origin) / $site_width) * $site_width}]
}

# Place one facing pair, the west macro mirrored so both pin columns face the channel, and return the channel
proc place_pair {west east x y macro_width channel} {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
    return [list [expr {$x + $macro_width}] $y [expr {$x + $macro_width + $channel}]]
}

# Place the south row: ring banks from the west edge, reference stores at the centre
set south_y $core_y0
set ring_end [expr {$core_x0 + 2 * $pair_width}]
set reference_x [snap_x [expr {$core_x0 + $core_width / 2.0 - $macro_width - $channel / 2.0}] $core_x0 $site_width]
if {$reference_x < $ring_end} {
    error [format "floorplan: core %.1f um wide is too narrow for the south row (%.1f um)" $core_width \
        [expr {3 * $pair_width}]]
}
set channels {}
lappend channels [place_pair {*}[lrange $ring_banks 0 1] $core_x0 $south_y $macro_width $channel]
lappend channels [place_pair {*}[lrange $ring_banks 2 3] [expr {$core_x0 + $pair_width}] $south_y $macro_width $channel]
lappend channels [place_pair {*}$reference_stores $reference_x $south_y $macro_width $channel]
puts [format "South row: ring banks at x %.3f to %.3f, reference stores at x %.3f to %.3f" \
    $core_x0 $ring_end $reference_x [expr {$reference_x + $pair_width}]]

# Place the north row: energy banks flush east, drift store west of them. Their pins need the 0.048 um
# M4 grid, so the row may stand up to 0.048 um below the core's north edge.
set m4_grid 0.048
set north_y [expr {floor(($core_y1 - $macro_height) / $m4_grid + 1e-6) * $m4_grid}]
set energy_x [snap_x [expr {$core_x1 - 2 * $pair_width}] $core_x0 $site_width]
set drift_x [snap_x [expr {$energy_x - $drift_width}] $core_x0 $site_width]
lappend channels [place_pair {*}[lrange $energy_banks 0 1] $energy_x $north_y $macro_width $channel]
lappend channels [place_pair {*}[lrange $energy_banks 2 3] [expr {$energy_x + $pair_width}] $north_y $macro_width $channel]
set drift_y [expr {floor(($core_y1 - $drift_height) / $m4_grid + 1e-6) * $m4_grid}]
place_macro -macro_name [[lindex $drift_store 0] getName] -location [list $drift_x $drift_y] -orientation R0
puts [format "North row: drift store at x %.3f, energy banks at x %.3f to %.3f" $drift_x $energy_x $core_x1]
if {$core_y0 + $macro_height + 10.0 > $north_y} {
    error "floorplan: core too low for two macro rows"
}

# Keep the channels and their mouths free of the placer's logic; repair may still use them
foreach span $channels {
    lassign $span x0 y x1
    if {$y == $south_y} {
        set y0 $y
        set y1 [expr {$y + $macro_height + $mouth}]
    } else {
        set y0 [expr {$y - $mouth}]
        set y1 [expr {$y + $macro_height}]
    }
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Give every macro a halo, which also cuts the rows round it
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $ring_banks $reference_stores $energy_banks $drift_store] {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Swap flops for scan flops
source $::env(FLOW_DIR)scan_swap.tcl
