# Port register clock arrivals

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SKEW_INPUT)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_DIR)murter_rrm.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)final_pre.tcl

# Extract the layout at SS, where the port registers' window is judged
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/skew_slow.spef
read_spef $::env(RESULTS_DIR)/skew_slow.spef
set_propagated_clock [all_clocks]

# Measure every clk_bb register's SS arrival and their mean, as the port budgets of the constraints do
lassign [::clock_arrival::measure clk_bb] name latencies means
set mean [lindex [dict values $means] 0]
set period [[sta::find_clock clk_bb] period]
set window [expr {0.05 * $period}]
set limit [expr {0.85 * $window}]
set arrivals [dict create]
dict for {pin corners} $latencies {
    dict set arrivals [sta::get_full_name $pin] [lindex [dict values $corners] 0]
}
puts [format "port_skew: %d registers, SS mean arrival %.1f ps, window %.1f ps, acting above %.1f ps" \
    [dict size $arrivals] [expr {1e12 * $mean}] [expr {1e12 * $window}] [expr {1e12 * $limit}]]

# Speed the leaf buffer of every register that lies late in the window, which binds the port registers,
# by its SLVT twin. The twin has the same footprint and pins, so the routed wires stay as they are.
set swaps [dict create]
dict for {name arrival} $arrivals {
    set offset [expr {$arrival - $mean}]
    if {$offset <= $limit} {
        continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    puts [format "port_skew: %s %+.1f ps from the mean, clocked by %s (%s)" $name [expr {1e12 * $offset}] \
        [get_full_name $cell] $master]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
        dict set swaps [get_full_name $cell] $twin
    }
}
set output [open $::env(SKEW_SWAPS) w]
dict for {inst twin} $swaps {
    puts $output "$inst $twin"
}
close $output
puts "port_skew: [dict size $swaps] leaf buffers to swap"
