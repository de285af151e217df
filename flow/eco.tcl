# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_DIR)murter_rrm.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)final_pre.tcl
source $::env(FLOW_DIR)lib/sram_hold.tcl
set block [ord::get_db_block]
set corner $::env(CORNERS)

# Extract the layout as the final stage does, one corner a session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_$corner.spef
read_spef $::env(RESULTS_DIR)/eco_$corner.spef
source $::env(FLOW_DIR)route_pre.tcl
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set sram_slack [sram_hold_slack]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO at %s: worst setup slack %.1f ps, worst hold slack %.1f ps (%.1f ps into the SRAMs), %d slew and %d capacitance misses" \
    $corner $setup_slack $hold_slack $sram_slack $slew_misses $cap_misses]

# Hold the SRAM inputs to the margin from here on, so that a path into an SRAM below it counts as a
# miss to repair
set_sram_hold_margin $corner
set hold_slack [worst_slack -min]

# Hand a clean layout on unchanged. The input file is copied, because extract_parasitics has dropped
# the router's patches from this session's database, and a database written now would lack them
# (24,484 M2 minimum-area misses at sign-off).
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0} {
    puts "ECO at $corner: nothing to repair"
    unset_sram_hold_margin
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    file mtime $::env(ECO_OUTPUT) [clock seconds]
    if {[info exists ::env(ECO_SDC)]} {
        orfs_write_sdc $::env(ECO_SDC)
    }
    exit
}

# The resizer judges slew on its own wire estimate, which missed a 112-load net whose far pins saw
# 387 ps on the extracted layout of the frozen RTL (its driver 129 ps). So the slew misses are read
# from the extracted parasitics here, and on each net the pins that miss are split off in groups of
# at most 16, nearest in x, each behind a buffer at the group's centre.
proc split_slow_loads {report_file} {
    report_check_types -max_slew -violators > $report_file
    set nets [dict create]
    set stream [open $report_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                error "ECO: slew miss on $name, which is not a pin of the design"
            }
            # A driver that misses has loads that miss too, and they are split off
            if {[get_property $pin direction] eq "input"} {
                dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
    }
    close $stream
    set block [ord::get_db_block]
    set buffers 0
    dict for {net pins} $nets {
        set placed {}
        foreach pin $pins {
            set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
            lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
        }
        set placed [lsort -integer -index 0 $placed]
        set groups [expr {([llength $placed] + 15) / 16}]
        set size [expr {([llength $placed] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $placed]} {incr first $size} {
            set group [lrange $placed $first [expr {$first + $size - 1}]]
            set sum_x 0
            set sum_y 0
            set group_pins {}
            foreach item $group {
                lassign $item x y pin
                incr sum_x $x
                incr sum_y $y
                lappend group_pins $pin
            }
            set micron [$block getDbUnitsPerMicron]
            set location [list [expr {double($sum_x) / [llength $group] / $micron}] \
                [expr {double($sum_y) / [llength $group] / $micron}]]
            insert_buffer -load_pins $group_pins -buffer_cell BUFx4f_ASAP7_75t_L -location $location \
                -buffer_name eco_slew_buf -net_name eco_slew_net
            incr buffers
        }
        puts "ECO: [llength $pins] load pins of $net over the slew limit, split behind $groups buffers"
    }
    puts "ECO: $buffers buffers split [dict size $nets] nets with slew misses"
}

# Record every cell's place and master, and lock them, so that only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair slew, setup and hold on the extracted parasitics. The hold margin is smaller than the
# earlier stages' 10 ps, because extraction has removed their estimate's error and every repaired
# net costs a new detailed route. Paths into the SRAMs keep their own margin on top.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
split_slow_loads $::env(REPORTS_DIR)/eco_slew_$corner.txt
repair_design -verbose
repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
source $::env(FLOW_DIR)padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route every signal net again from its guide. The incremental detailed route, with only the nets
# near changed cells unrouted, ended on layout B in 2,077,729 markers and a crash; routing all nets
# from the kept guides is what the routing stage itself does.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
puts "ECO: [llength $changed] cells new, moved or resized"
set rerouted 0
if {[llength $changed] > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route, unless the repair changed no cell. Should the router stop on a pin that it finds without an
# access point (DRT-1231), drop that net's wires as well and route again.
# The clock trunk keep-out of the routing stage holds in this route too (flow/route_keepout.tcl)
if {[llength $changed] > 0} {
    source $::env(FLOW_DIR)route_keepout.tcl
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
                -verbose 1 {*}[env_var_or_empty DETAILED_ROUTE_ARGS]
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pins] == 0 || $attempt >= 3} {
            source $::env(FLOW_DIR)route_keepout_lift.tcl
            error "ECO: detailed routing failed: $message"
        }
        foreach {match name} $pins {
            set split [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
            set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "ECO: no access point on $name, [$net getName] routed again"
        }
    }
    source $::env(FLOW_DIR)route_keepout_lift.tcl
}

if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

# Fill and connect the new cells, then hand the layout to the final stage
source $::env(FLOW_DIR)padding.tcl
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
unset_sram_hold_margin
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(ECO_OUTPUT)
if {[info exists ::env(ECO_SDC)]} {
    orfs_write_sdc $::env(ECO_SDC)
}
