# Padding before legalization

source $::env(FLOW_DIR)lib/padding.tcl
pad_pin_dense_masters
