# Synthesis report

source $::env(FLOW_DIR)/lib/census.tcl

read_db $::env(FLOW_RESULTS)/1_synth.odb
set block [ord::get_db_block]
set census [cell_census $block]

file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/synth.txt w]
foreach channel [list stdout $report] {
    puts $channel "Synthesized netlist of [$block getName]"
    print_census $census $channel
    puts $channel [format "Logic cells (buffers and ties excluded): %d, area %.1f um2" \
        [dict get $census logic count] [dict get $census logic area]]
    puts $channel [format "Sequential cells: %d" [dict get $census flops]]
}
close $report
