# Setup repair after detailed placement

source $::env(FLOW_DIR)padding.tcl

# Repair setup, which the slow corner binds
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup

# Legalize the repaired cells with their padding
detailed_placement
optimize_mirroring
utl::info FLW 13 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
