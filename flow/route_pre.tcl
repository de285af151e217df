# Global route settings

source $::env(FLOW_DIR)padding.tcl
source $::env(FLOW_DIR)lib/clock.tcl

# Mark the built tree as clock nets so the router can tell trunk from leaf
lassign [classify_clock_nets {clk_bb clk_ring}] trunk leaf mixed
puts "Clock nets: [llength $trunk] trunk on M5-M6, [llength $leaf] leaf, [llength $mixed] mixed"
foreach name $mixed {
    utl::warn FLW 901 "Clock net $name feeds both clock cells and clock pins, so it gets the signal layers"
}
source $::env(FLOW_DIR)route_layers.tcl
