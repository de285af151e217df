# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_DIR)murter_rrm.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)final_pre.tcl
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
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO at %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance misses" \
    $corner $setup_slack $hold_slack $slew_misses $cap_misses]

# Hand a clean layout on unchanged
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0} {
    puts "ECO at $corner: nothing to repair"
    orfs_write_db $::env(ECO_OUTPUT)
    if {[info exists ::env(ECO_SDC)]} {
        orfs_write_sdc $::env(ECO_SDC)
    }
    exit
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
# net costs a new detailed route.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
source $::env(FLOW_DIR)padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net on a new, moved or resized cell, and on the cells within 3 um of one. The
# router's pin access ignores the old wires of those neighbours and can otherwise find no access
# point on a pin beside a new cell (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
set dirty [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach other $changed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] + $reach && [$box xMax] > [$other_box xMin] - $reach
            && [$box yMin] < [$other_box yMax] + $reach && [$box yMax] > [$other_box yMin] - $reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
puts "ECO: [llength $changed] cells new, moved or resized"
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets, unless the repair changed no cell. The router can stop on a pin that it
# finds without an access point, on a net that the repair did not touch (DRT-1231). Drop that net's
# wires as well and route again.
if {[llength $changed] > 0} {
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
}

if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

# Fill and connect the new cells, then hand the layout to the final stage
source $::env(FLOW_DIR)padding.tcl
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(ECO_OUTPUT)
if {[info exists ::env(ECO_SDC)]} {
    orfs_write_sdc $::env(ECO_SDC)
}
