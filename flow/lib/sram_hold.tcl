# SRAM hold margin

# Margin over the SRAMs' typical 50 ps hold check by corner, ps
set ::sram_hold_margins {slow 23 fast 4}

proc sram_cells {} {
    set cells [get_cells -filter "ref_name =~ fakeram*" *]
    if {[llength $cells] == 0} {
        error "sram_hold: the design has no SRAM"
    }
    return $cells
}

# Worst hold slack at the SRAM inputs under the constraints as they stand
proc sram_hold_slack {} {
    set pins [get_pins -of_objects [sram_cells] -filter "direction == input && name != clk"]
    set worst ""
    foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "sram_hold: no hold path ends at an SRAM input"
    }
    return $worst
}

# Raise the hold uncertainty at every SRAM clock pin by the margin, so that hold repair keeps the
# margin on paths into the SRAMs alone. A pin uncertainty replaces the clock's own for every check at
# that pin, setup included, so both figures are read back from the constraints and set again there.
proc set_sram_hold_margin {corner} {
    set margin [dict get $::sram_hold_margins $corner]
    set file [file join $::env(OBJECTS_DIR) sram_hold_[pid].sdc]
    write_sdc -no_timestamp $file
    set stream [open $file]
    set constraints [read $stream]
    close $stream
    file delete $file
    set pins [get_pins -of_objects [sram_cells] -filter "name == clk"]
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "sram_hold: [get_full_name $pin] is reached by [llength $clocks] clocks"
        }
        set clock [get_full_name [lindex $clocks 0]]
        foreach check {setup hold} {
            if {![regexp -line "^set_clock_uncertainty -$check (\\S+) $clock\$" $constraints -> value($check)]} {
                error "sram_hold: no $check uncertainty on $clock"
            }
        }
        set_clock_uncertainty -setup $value(setup) $pin
        set_clock_uncertainty -hold [expr {$value(hold) + $margin}] $pin
    }
    puts [format "SRAM hold: %d clock pins keep %d ps over the hold check at %s (uncertainty %.1f ps)" \
        [llength $pins] $margin $corner [expr {$value(hold) + $margin}]]
}

# Return the SRAM clock pins to their clock's uncertainty before the constraints are written
proc unset_sram_hold_margin {} {
    set pins [get_pins -of_objects [sram_cells] -filter "name == clk"]
    unset_clock_uncertainty -setup $pins
    unset_clock_uncertainty -hold $pins
}
