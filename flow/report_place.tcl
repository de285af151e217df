# Placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)lib/census.tcl
source $::env(FLOW_DIR)lib/timing.tcl

# Load the placed block with the full constraints in the functional mode
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set census [cell_census $block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set covered [expr {[dict get $census logic area] + [dict get $census buffer area] + [dict get $census tie area] \
    + [dict get $census tap area] + [dict get $census macro area]}]
set placed_cells [expr {$covered - [dict get $census macro area]}]

set report [open $::env(FLOW_REPORTS)/place.txt w]
foreach channel [list stdout $report] {
    puts $channel "Placed block [$block getName]"
    print_census $census $channel
    set total 0
    foreach kind {logic buffer tie tap} {
        incr total [dict get $census $kind count]
    }
    puts $channel "Cells placed: $total standard cells and [dict get $census macro count] macros"
    puts $channel [format "Core %.1f um2, covered %.1f um2, utilization %.1f%%" $core_area $covered \
        [expr {100.0 * $covered / $core_area}]]
    puts $channel [format "Placed cell area for sizing (taps included): %.1f um2" $placed_cells]
    set cells [expr {[dict get $census logic count] + [dict get $census buffer count] + [dict get $census tie count]}]
    if {100.0 * [dict get $census slvt] / $cells > 28.0} {
        puts $channel "SLVT share over the specification's 28%"
    }
}
report_clock_timing $report slow max clk_bb
report_clock_timing $report slow max clk_ring
report_clock_timing $report fast min clk_bb
report_clock_timing $report slow min clk_bb
report_worst_paths $report slow max clk_bb 5
report_worst_paths $report fast min clk_bb 5
close $report

# Keep the worst paths in full beside the summary
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end > $::env(FLOW_REPORTS)/place_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $::env(FLOW_REPORTS)/place_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 >> $::env(FLOW_REPORTS)/place_paths.txt
