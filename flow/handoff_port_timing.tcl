# Port timing of the layout

source $::env(SCRIPTS_DIR)/util.tcl

# Load one corner only, as the view's own session does
set scene $::env(CORNERS)
set mode $::env(HANDOFF_MODE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Hold the clock gates' test enable at 0 in shift, as the view's session does
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
}

# Read the constraints without the port delays, loads and derates, which write_timing_model sets
# aside as well. They are never made, because OpenSTA crashes some time after an input delay with a
# reference pin is removed, and the arrivals that the SDC's budget procedures time stay derated
# after unset_timing_derate.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set skipped {set_input_delay set_output_delay set_load set_timing_derate}
foreach command $skipped {
    rename ::$command ::handoff_$command
    proc ::$command {args} {}
}
read_sdc $::env(HANDOFF_SDC)
foreach command $skipped {
    rename ::$command ""
    rename ::handoff_$command ::$command
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

set output [open $::env(HANDOFF_PORT_TIMING).tmp w]
puts $output "# Port timing of murter_rrm in $mode mode at the $scene corner, written by flow/handoff_port_timing.tcl"
set inputs [get_ports [all_inputs -no_clocks]]
set outputs [get_ports [all_outputs]]
puts $output "ports $mode $scene inputs [llength $inputs] outputs [llength $outputs]"
set start [clock seconds]

# Group the inputs so that no two in a group reach the same endpoint. One search from a group then
# finds each input's own worst path to every endpoint, where a search for each input alone takes
# 0.1 s.
set groups {}
set claimed {}
foreach port $inputs {
    set reached [lmap pin [get_fanout -from $port -endpoints_only -flat] {get_full_name $pin}]
    set index 0
    while {$index < [llength $groups]} {
        set free 1
        foreach pin $reached {
            if {[dict exists [lindex $claimed $index] $pin]} {
                set free 0
                break
            }
        }
        if {$free} {
            break
        }
        incr index
    }
    if {$index == [llength $groups]} {
        lappend groups {}
        lappend claimed {}
    }
    lset groups $index [concat [lindex $groups $index] [list $port]]
    set taken [lindex $claimed $index]
    foreach pin $reached {
        dict set taken $pin 1
    }
    lset claimed $index $taken
}
puts "Handoff: [llength $inputs] inputs in [llength $groups] groups, [llength $outputs] outputs"

# Keep the largest figure of each arc, or the smallest
proc keep {key value where {largest 1}} {
    upvar 1 figures figures
    if {[dict exists $figures $key]} {
        set kept [lindex [dict get $figures $key] 0]
        if {$largest ? $value <= $kept : $value >= $kept} {
            return
        }
    }
    dict set figures $key [list $value $where]
}

set figures [dict create]
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    # Measure setup and hold as write_timing_model does: data arrival less clock latency plus the
    # check for setup, the reverse for hold, and the largest over the endpoints
    foreach members $groups {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_from $members -path_delay min_max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
                set port [get_full_name [get_property $end startpoint]]
                set endpoint [get_property $end endpoint]
                set arrival [sta::time_sta_ui [$end data_arrival_time]]
                if {[$endpoint is_top_level_port]} {
                    if {[$end min_max] eq "max"} {
                        set table [expr {[$end end_transition] eq "^" ? "cell_rise" : "cell_fall"}]
                        keep [list [get_full_name $endpoint] $port combinational $table] $arrival $clock_name
                    }
                    continue
                }
                set target [$end target_clk_edge]
                if {$target eq "NULL" || [get_full_name [$target clock]] ne $clock_name} {
                    continue
                }
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set check [sta::time_sta_ui [$end margin]]
                set clock_edge [expr {[$target transition] eq "^" ? "rising" : "falling"}]
                if {[$end min_max] eq "max"} {
                    set key [list $port $clock_name setup_$clock_edge ${edge}_constraint]
                    set value [expr {$arrival - $latency + $check}]
                } else {
                    set key [list $port $clock_name hold_$clock_edge ${edge}_constraint]
                    set value [expr {$latency - $arrival + $check}]
                }
                keep $key $value [get_full_name $endpoint]
            }
        }
    }

    # Measure clock to output from each launching edge
    foreach launch {rise fall} {
        set launch_time [sta::time_sta_ui [$clock time $launch]]
        set kind [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}]
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${launch}_from $clock -${edge}_to $outputs -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set arrival [sta::time_sta_ui [$end data_arrival_time]]
                keep [list [get_full_name [get_property $end endpoint]] $clock_name $kind cell_$edge] \
                    [expr {$arrival - $launch_time}] [get_full_name [get_property $end startpoint]]
            }
        }
    }

    # Measure the insertion delay at the clock's registers
    set rise_time [sta::time_sta_ui [$clock time rise]]
    set fall_time [sta::time_sta_ui [$clock time fall]]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set pin_name [get_full_name $pin]
        foreach edge {rise fall} {
            set edge_time [expr {$edge eq "rise" ? $rise_time : $fall_time}]
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {$late ne ""} {
                keep [list $clock_name - max_clock_tree_path cell_$edge] [expr {$late - $edge_time}] $pin_name
            }
            if {$early ne ""} {
                keep [list $clock_name - min_clock_tree_path cell_$edge] [expr {$early - $edge_time}] $pin_name 0
            }
        }
    }
    puts "Handoff: $clock_name measured at [expr {[clock seconds] - $start}] s"

    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

# Write every arc with the path or pin that sets it
dict for {key figure} $figures {
    puts $output [format "arc %s %s %s %s %.4f %s" {*}$key {*}$figure]
}

# Write the load of each output net, where the view's tables are read
foreach port $outputs {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set report [sta::redirect_string_begin; report_net -digits 4 [$net getName]; sta::redirect_string_end]
    if {[regexp {Total capacitance:\s+([0-9.eE+-]+)} $report -> load]} {
        puts $output "load $name $load"
    }
}
close $output
file rename -force $::env(HANDOFF_PORT_TIMING).tmp $::env(HANDOFF_PORT_TIMING)
puts "Handoff: wrote $::env(HANDOFF_PORT_TIMING) in [expr {[clock seconds] - $start}] s"
