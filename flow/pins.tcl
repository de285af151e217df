# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Find the edges of the macro rows
set south_top 0.0
set north_bottom $die_y1
set north_west $die_x1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$y0 < $die_y1 / 2.0} {
        set south_top [expr {max($south_top, $y1)}]
    } else {
        set north_bottom [expr {min($north_bottom, $y0)}]
        set north_west [expr {min($north_west, $x0)}]
    }
    if {[string match *u_ref_store* [$inst getName]]} {
        if {[$inst getOrient] eq "MY"} {
            set channel_west $x1
        } else {
            set channel_east $x0
        }
    }
}

# West: samples just above the ring banks, pass-through input above them
set samples_top [expr {$south_top + 22.0}]
set_io_pin_constraint -pin_names {s_axis_tdata[*] s_axis_tvalid s_axis_tuser} \
    -region [format "left:%.3f-%.3f" [expr {$south_top + 2.0}] $samples_top]
set_io_pin_constraint -pin_names {pt_in_data[*] pt_in_valid} \
    -region [format "left:%.3f-%.3f" [expr {$samples_top + 1.0}] [expr {$die_y1 - 2.0}]]

# East: pass-through output below the energy banks
set_io_pin_constraint -pin_names {pt_out_data[*] pt_out_valid} \
    -region [format "right:%.3f-%.3f" 2.0 [expr {$north_bottom - 2.0}]]

# North: reports and the ring, west of the drift store
set_io_pin_constraint -pin_names {m_rpt_tdata[*] m_rpt_tvalid m_rpt_tlast m_rpt_tready ring_in_data[*] ring_in_valid
    ring_out_data[*] ring_out_valid clk_ring rst_ring_n} \
    -region [format "top:%.3f-%.3f" 2.0 [expr {$north_west - 2.0}]]

# South: clk_bb in the middle of the reference stores' channel, the test and reset pins beside it
set centre [expr {($channel_west + $channel_east) / 2.0}]
place_pin -pin_name clk_bb -layer M5 -location [list $centre 0] -pin_size {0.024 0.192} -force_to_die_boundary
set_io_pin_constraint -pin_names {rst_bb_n scan_en test_mode scan_in[*] scan_out[*]} \
    -region [format "bottom:%.3f-%.3f" [expr {$channel_west + 1.0}] [expr {$channel_east - 1.0}]]
puts [format "Pins: clk_bb at x %.3f, south pins in %.3f-%.3f, west above %.3f, east below %.3f, north west of %.3f" \
    $centre $channel_west $channel_east $south_top $north_bottom $north_west]
