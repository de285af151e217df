# SRAM path slack, one mode and corner

set mode $::env(SRAM_MODE)
set corner $::env(SRAM_CORNER)
set role [dict get {SS slow FF fast TT typical} $corner]
set sides [dict get {SS {max min} FF {min} TT {max}} $corner]
set out $::env(SRAM_OUT)
file mkdir $out
puts "sram_slack: mode $mode, corner $corner ([join $sides {, }])"

# Read the corner's libraries, with the sign-off run's own SEQ libraries in place of the kit's
set nldm [file normalize $::env(PLATFORM_DIR)/lib/NLDM]
set seq $::env(SRAM_SIGNOFF)/liberty$nldm
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $seq/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libs $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend libs $nldm/fakeram_256x64.lib $nldm/fakeram7_128x64.lib
suppress_message STA 1212
foreach lib $libs {
    if {![file exists $lib]} { error "sram_slack: $lib is missing" }
    read_liberty $lib
}

# Read the final database and the sign-off run's parasitics for the corner
read_db $::env(SRAM_ODB)
set spef $::env(SRAM_SIGNOFF)/parasitics/$corner.spef
if {![file exists $spef]} { error "sram_slack: $spef is missing" }
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef
puts "sram_slack: read $spef"

# Read the block's constraints for the mode and corner
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/murter_rrm.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because the SDC's arrival query fixed each net's reduced model
read_parasitics $spef
set_cmd_units -time ns -capacitance fF -resistance kohm

set srams [get_cells -filter "ref_name =~ fakeram*" *]
puts "sram_slack: [llength $srams] SRAM instances"
if {[llength $srams] == 0} { error "sram_slack: no SRAM instance found" }

proc worst_path {side args} {
    set best {}
    foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [$path slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
        }
    }
    return $best
}

# A missing path is written as none, so that the summary fails on it
proc emit {table check direction scope best} {
    if {$best eq ""} {
        puts $table "$check\t$direction\t$scope\tnone"
        puts "sram_slack: $check $direction $scope no path"
        return
    }
    lassign $best slack start end
    puts $table "$check\t$direction\t$scope\t[format %.4f [expr {$slack * 1e9}]]\t$start\t$end"
    puts "sram_slack: $check $direction $scope [format %.4f [expr {$slack * 1e9}]] ns from $start to $end"
}

set table [open $out/sram_slack.tsv w]
puts $table "# sram_slack.tcl, mode $mode, corner $corner"
foreach side $sides {
    set check [dict get {max setup min hold} $side]

    # Record the whole design's worst slack, to compare with sign-off
    set worst [sta::worst_slack_cmd $side]
    puts $table "$check\tdesign\t-\t[format %.4f [expr {$worst * 1e9}]]"
    puts "sram_slack: $check design worst [format %.4f [expr {$worst * 1e9}]] ns"

    # Find the worst path from and to every SRAM together
    emit $table $check from all [worst_path $side -from $srams]
    emit $table $check to all [worst_path $side -to $srams]
    set fields {slew cap fanout}
    report_checks -path_delay $side -from $srams -format full_clock_expanded -fields $fields -digits 4 > $out/from_sram_$check.rpt
    report_checks -path_delay $side -to $srams -format full_clock_expanded -fields $fields -digits 4 > $out/to_sram_$check.rpt

    # Report the worst access arc without derate, to compare with its derated delay in the path
    set file [open $out/from_sram_$check.rpt]
    set text [read $file]
    close $file
    if {[regexp {(\S+)/(rd_out\[\d+\])} $text -> instance pin]} {
        report_dcalc -from $instance/clk -to $instance/$pin -digits 4 > $out/sram_arc_$check.rpt
        puts "sram_slack: $check arc $instance/clk to $pin in sram_arc_$check.rpt"
    }

    # Find the worst path of each SRAM
    foreach sram $srams {
        set name [get_full_name $sram]
        emit $table $check from $name [worst_path $side -from $sram]
        emit $table $check to $name [worst_path $side -to $sram]
    }
}
close $table
puts "sram_slack: wrote $out/sram_slack.tsv"
