# Timing view of one mode and corner

source $::env(SCRIPTS_DIR)/util.tcl

# Load one corner only, because with several loaded every view gets the slow clock-to-output
set scene $::env(CORNERS)
set mode $::env(HANDOFF_MODE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Hold the clock gates' test enable at 0 in shift, as the flow's timing reports do. With it at 1
# OpenSTA passes no clock edge through the gates, and their registers would drop out of the view.
if {$mode eq "shift"} {
    set test_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
    set_case_analysis 0 $test_pins
    puts "Shift: [llength $test_pins] clock-gate test enables held at 0 for the timer"
}

# Read the block's constraints without set_driving_cell, because write_timing_model would count the
# clock port's driver (25 ps) into every arc
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# Write the view
set view $::env(HANDOFF_LIB)
write_timing_model -scene $scene -library_name [file rootname [file tail $view]] -cell_name murter_rrm $view
puts "Handoff: wrote $view"

# Measure the same arcs on the layout for the view check, as write_timing_model sees the block: port
# delays, external loads and derates set aside, no clock uncertainty, each port timed from 0 ps
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
set_load 0 [all_outputs]
set reference [open $::env(HANDOFF_REFERENCE) w]
puts $reference "# mode $mode scene $scene"
puts $reference "sdc $::env(HANDOFF_SDC)"
puts $reference "period clk_bb [get_property [get_clocks clk_bb] period]"

# Take one port of each interface
set inputs {s_axis_tdata[0] s_axis_tvalid pt_in_data[0] pt_in_valid m_rpt_tready ring_in_data[0] ring_in_valid}
set outputs {pt_out_data[0] pt_out_valid m_rpt_tdata[0] m_rpt_tvalid ring_out_data[0] ring_out_valid}
if {$mode eq "shift"} {
    lappend inputs {scan_in[1]}
    lappend outputs {scan_out[1]}
}

foreach name $inputs {
    set port [get_ports $name]
    set clock [expr {[string match ring_* $name] ? "clk_ring" : "clk_bb"}]
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $port
    set setup [find_timing_paths -from $port -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $setup] == 0} {
        puts $reference "input $name $clock none"
        continue
    }
    # Read each search's paths before the next one, which frees them
    set setup_slack [get_property [lindex $setup 0] slack]
    set endpoint [get_full_name [get_property [lindex $setup 0] endpoint]]
    set hold [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $hold] == 0} {
        puts $reference "input $name $clock none"
        continue
    }
    set hold_slack [get_property [lindex $hold 0] slack]
    puts $reference [format "input %s %s setup %.3f hold %.3f to %s" $name $clock \
        [expr {$period - $setup_slack}] [expr {-$hold_slack}] $endpoint]
}

foreach name $outputs {
    set port [get_ports $name]
    set clock [expr {[string match ring_* $name] ? "clk_ring" : "clk_bb"}]
    set_output_delay 0 -clock $clock $port
    set paths [find_timing_paths -to $port -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $reference "output $name $clock none"
        continue
    }
    set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    set startpoint [get_full_name [get_property [lindex $paths 0] startpoint]]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set load [sta::redirect_string_begin; report_net -digits 4 [$net getName]; sta::redirect_string_end]
    set load_ff 0.0
    regexp {Total capacitance:\s+([0-9.eE+-]+)} $load -> load_ff
    puts $reference [format "output %s %s clock_to_output %.3f load %s from %s" $name $clock \
        $arrival $load_ff $startpoint]
}

# Insertion delay of clk_bb at its registers
set latest ""
set earliest ""
set total 0.0
set count 0
foreach pin [all_registers -clock clk_bb -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        continue
    }
    set total [expr {$total + $late}]
    incr count
    if {$latest eq "" || $late > $latest} {
        set latest $late
    }
    if {$earliest eq "" || $early < $earliest} {
        set earliest $early
    }
}
puts $reference [format "insertion clk_bb min %.3f max %.3f mean %.3f registers %d" $earliest $latest \
    [expr {$total / max($count, 1)}] $count]
close $reference
puts "Handoff: wrote $::env(HANDOFF_REFERENCE)"
