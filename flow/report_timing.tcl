# Timing by mode and corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)lib/timing.tcl

# Load one corner, as sign-off does, so that no clock mixes two corners
set scene $::env(CORNERS)
set mode $::env(REPORT_MODE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# A clock gate whose test enable is held at 1 passes no edge in OpenSTA, so its registers would go
# untimed in shift and drop out of the mean clock arrival that the port budgets count from. Holding
# the test enable at 0 with the enable free times the same clock arcs. It is set before the SDC is
# read, which measures that arrival.
if {$mode eq "shift"} {
    set test_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
    set_case_analysis 0 $test_pins
    puts "Shift: [llength $test_pins] clock-gate test enables held at 0 for the timer"
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)murter_rrm.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted ([file tail $::env(REPORT_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report [open $::env(REPORT_FILE) w]
puts $report "Timing of [file tail $::env(REPORT_ODB)] in $mode mode at $scene, parasitics $parasitics"
foreach clock {clk_bb clk_ring} {
    report_clock_timing $report $scene max $clock
    report_clock_timing $report $scene min $clock
}
report_worst_paths $report $scene max clk_bb 10
report_worst_paths $report $scene min clk_bb 10
report_worst_paths $report $scene min clk_ring 5
close $report

# Keep the worst paths in full beside the summary
set paths [string map {.txt _paths.txt} $::env(REPORT_FILE)]
report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {fanout capacitance slew} > $paths
report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {fanout capacitance slew} >> $paths
