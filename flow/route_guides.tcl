# Trunk guides

source $::env(FLOW_DIR)lib/clock.tcl

# The global router drops a clock edge below its layer range when the range has no room left at
# that edge, and the net's later routes then use that layer too. Move every such wire guide of a
# trunk net up to M6 (horizontal) or M5 (vertical), with via guides down to the old layer wherever
# another guide of the net meets it, so the detailed router keeps the trunk on M5-M6.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set horizontal_layer [$tech findLayer M6]
set vertical_layer [$tech findLayer M5]
set trunk_levels [list [$vertical_layer getRoutingLevel] [$horizontal_layer getRoutingLevel]]
lassign [classify_clock_nets {clk_bb clk_ring}] trunk leaf mixed
if {[llength $mixed] > 0} {
    error "route_guides: clock nets that feed both the tree and its sinks: [lrange $mixed 0 4]"
}

proc routing_layer {tech level} {
    return [$tech findRoutingLayer $level]
}

set moved 0
set moved_nets 0
foreach name $trunk {
    set net [$block findNet $name]
    set guides [$net getGuides]
    set lifted {}
    foreach guide $guides {
        set layer [$guide getLayer]
        set level [$layer getRoutingLevel]
        set box [$guide getBox]
        if {$level in $trunk_levels || $level <= 1 || [[$guide getViaLayer] getName] ne [$layer getName]} {
            continue
        }
        if {[$box dx] <= [$block getGCellTileSize] && [$box dy] <= [$block getGCellTileSize]} {
            continue
        }
        lappend lifted $guide
    }
    if {[llength $lifted] == 0} {
        continue
    }
    incr moved_nets
    set tile [$block getGCellTileSize]
    foreach guide $lifted {
        set layer [$guide getLayer]
        set level [$layer getRoutingLevel]
        set box [$guide getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set target [expr {[$box dx] >= [$box dy] ? $horizontal_layer : $vertical_layer}]
        set target_level [$target getRoutingLevel]

        # Find the tiles where the rest of the net meets this guide
        set joints {}
        foreach other $guides {
            if {$other eq $guide || [lsearch -exact $lifted $other] >= 0} {
                continue
            }
            set other_level [[$other getLayer] getRoutingLevel]
            if {abs($other_level - $level) > 1} {
                continue
            }
            set other_box [$other getBox]
            set ox0 [expr {max($x0, [$other_box xMin])}]
            set oy0 [expr {max($y0, [$other_box yMin])}]
            set ox1 [expr {min($x1, [$other_box xMax])}]
            set oy1 [expr {min($y1, [$other_box yMax])}]
            if {$ox0 < $ox1 && $oy0 < $oy1} {
                lappend joints [list $ox0 $oy0 [expr {min($ox1, $ox0 + $tile)}] [expr {min($oy1, $oy0 + $tile)}]]
            }
        }

        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] 0
        foreach joint [lsort -unique $joints] {
            set rect [odb::new_Rect {*}$joint]
            set low [expr {min($level, $target_level)}]
            set high [expr {max($level, $target_level)}]
            for {set step $low} {$step < $high} {incr step} {
                odb::dbGuide_create $net [routing_layer $tech $step] [routing_layer $tech [expr {$step + 1}]] $rect 0
            }
        }
        incr moved
    }
}
puts "Trunk guides: $moved wire guides of $moved_nets trunk nets moved onto M5-M6, [llength $trunk] trunk nets"

# Widen every trunk wire guide by a tile on each side across its direction. A guide one tile wide
# can hold few free tracks beside the M5 and M6 supply straps, and the detailed router then leaves
# the guide for M4 or M3.
set die [$block getDieArea]
set tile [$block getGCellTileSize]
set widened 0
foreach name $trunk {
    set net [$block findNet $name]
    set wires {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] in $trunk_levels && [[$guide getViaLayer] getName] eq [$layer getName]} {
            lappend wires $guide
        }
    }
    foreach guide $wires {
        set layer [$guide getLayer]
        set box [$guide getBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set rect [odb::new_Rect [$box xMin] [expr {max([$die yMin], [$box yMin] - $tile)}] \
                [$box xMax] [expr {min([$die yMax], [$box yMax] + $tile)}]]
        } else {
            set rect [odb::new_Rect [expr {max([$die xMin], [$box xMin] - $tile)}] [$box yMin] \
                [expr {min([$die xMax], [$box xMax] + $tile)}] [$box yMax]]
        }
        odb::dbGuide_create $net $layer $layer $rect 0
        incr widened
    }
}
puts "Trunk guides: $widened wire guides on M5-M6 widened by one tile each side"
