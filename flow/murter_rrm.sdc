# Murter-RRM constraints (ps, fF)

# Without a mode the flow is reading, and it gets the functional clocks with the shift paths timed
set flow_run 0
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
    set flow_run 1
}
if {$mode ni {func shift}} {
    error "murter_rrm.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
    set bb_period 904.2245
    set ring_period 10000.0
} else {
    set bb_period 10000.0
    set ring_period 10000.0
}
create_clock -name clk_bb -period $bb_period [get_ports clk_bb]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
if {$mode eq "func"} {
    # Hold the scan path and the test bypasses off in the functional mode.
    set_case_analysis 0 [get_ports test_mode]
    if {$flow_run} {
        # Leave scan_en free so that the flow repairs hold on the shift paths, which the functional
        # clocks time alike. The enable itself is held constant in both sign-off modes.
        set_false_path -from [get_ports scan_en]
    } else {
        # Select the functional D input of every scan flop.
        set_case_analysis 0 [get_ports scan_en]
    }
} else {
    # Open the clock gate and bypass the reset synchronizers while shifting.
    set_case_analysis 1 [get_ports test_mode]
    # Select the scan input of every scan flop.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry the wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets
source /opt/signoff/sdc.tcl
set bb_outside [at_mean_arrival clk_bb]
set ring_outside [at_mean_arrival clk_ring]

# The flow holds the input ports to 25 ps more hold slack than sign-off asks, because their hold moved
# by up to 22 ps from the global route's estimate to the extracted layout.
set input_min [expr {$flow_run ? -25 : 0}]

if {$mode eq "func"} {
    set_input_delay {*}$bb_outside -max 360 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser}]
    set_input_delay {*}$bb_outside -min $input_min [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser}]

    set_input_delay {*}$bb_outside -max 450 [get_ports {pt_in_data[*] pt_in_valid}]
    set_input_delay {*}$bb_outside -min $input_min [get_ports {pt_in_data[*] pt_in_valid}]
    set_output_delay {*}$bb_outside -max 450 [get_ports {pt_out_data[*] pt_out_valid}]
    set_output_delay {*}$bb_outside -min 0 [get_ports {pt_out_data[*] pt_out_valid}]

    set_input_delay {*}$bb_outside -max 410 [get_ports m_rpt_tready]
    set_input_delay {*}$bb_outside -min $input_min [get_ports m_rpt_tready]
    set_output_delay {*}$bb_outside -max 410 [get_ports {m_rpt_tdata[*] m_rpt_tvalid m_rpt_tlast}]
    set_output_delay {*}$bb_outside -min 0 [get_ports {m_rpt_tdata[*] m_rpt_tvalid m_rpt_tlast}]

    set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
    set_input_delay {*}$ring_outside -min $input_min [get_ports {ring_in_data[*] ring_in_valid}]
    set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
    set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

    set_input_delay {*}$bb_outside -max 450 [get_ports {scan_en test_mode}]
    set_input_delay {*}$bb_outside -min $input_min [get_ports {scan_en test_mode}]

    # Time each scan input against the clock of the flops that it feeds. The chain that holds the
    # clk_ring flops starts in the ring node.
    set ring_data_pins [dict create]
    foreach pin [all_registers -clock clk_ring -data_pins] {
        dict set ring_data_pins [get_full_name $pin] 1
    }
    foreach port [get_ports {scan_in[*]}] {
        set outside $bb_outside
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[dict exists $ring_data_pins [get_full_name $pin]]} {
                set outside $ring_outside
            }
        }
        set_input_delay {*}$outside -max 450 $port
        set_input_delay {*}$outside -min $input_min $port
    }
    set_output_delay {*}$bb_outside -max 450 [get_ports {scan_out[*]}]
    set_output_delay {*}$bb_outside -min 0 [get_ports {scan_out[*]}]
} else {
    set bb_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser pt_in_data[*] pt_in_valid m_rpt_tready scan_in[*] scan_en test_mode rst_bb_n}]
    set bb_outputs [get_ports {pt_out_data[*] pt_out_valid m_rpt_tdata[*] m_rpt_tvalid m_rpt_tlast scan_out[*]}]
    set_input_delay {*}$bb_outside -max 4500 $bb_inputs
    set_input_delay {*}$bb_outside -min 0 $bb_inputs
    set_output_delay {*}$bb_outside -max 4500 $bb_outputs
    set_output_delay {*}$bb_outside -min 0 $bb_outputs

    set ring_inputs [get_ports {ring_in_data[*] ring_in_valid rst_ring_n}]
    set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
    set_input_delay {*}$ring_outside -max 4500 $ring_inputs
    set_input_delay {*}$ring_outside -min 0 $ring_inputs
    set_output_delay {*}$ring_outside -max 4500 $ring_outputs
    set_output_delay {*}$ring_outside -min 0 $ring_outputs
}

# Resets and crossings
if {$mode eq "func"} {
    set_input_delay {*}$bb_outside 0 [get_ports rst_bb_n]
    set_input_delay {*}$ring_outside 0 [get_ports rst_ring_n]
    # Bound the asynchronous resets to one clk_bb period, because they only reach the synchronizers.
    set_max_delay $bb_period -ignore_clock_latency -from [get_ports {rst_bb_n rst_ring_n}]
    # Drop their hold checks, because the synchronizers release them.
    set_false_path -hold -from [get_ports {rst_bb_n rst_ring_n}]

    # Bound the clk_bb to clk_ring crossing to one clk_bb period. The toggle handshake holds the data
    # stable long before it is sampled, so the clocks need not be related.
    set_max_delay $bb_period -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_ring]
    # Drop the crossing's hold checks for the same reason.
    set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_ring]
    # Bound the clk_ring to clk_bb crossing alike.
    set_max_delay $bb_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_bb]
    # Drop its hold checks too.
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_bb]
} else {
    # Bound the asynchronous resets as in the functional mode, because the tester holds them released
    # while shifting.
    set_max_delay $bb_period -ignore_clock_latency -from [get_ports {rst_bb_n rst_ring_n}]
    # Drop their removal checks for the same reason.
    set_false_path -hold -from [get_ports {rst_bb_n rst_ring_n}]

    # Drop the hold checks from clk_ring into the D inputs of the clk_bb registers. While shifting
    # every scan flop samples SI, so these inputs are not sampled, and the clk_bb tree's 250 ps of
    # extra latency would fail them. The one scan path across the crossing ends on SI behind a lockup
    # latch and stays timed, and every input port keeps its hold checks into the clk_ring registers.
    set bb_inputs [get_pins -of_objects [all_registers -clock clk_bb] -filter "name == D"]
    set_false_path -hold -from [get_clocks clk_ring] -to $bb_inputs
}
