# Port paths through the SRAMs

set mode $::env(SRAM_MODE)
set corner $::env(SRAM_CORNER)
set out $::env(SRAM_OUT)
file mkdir $out
puts "port_sram: mode $mode, corner $corner libraries, no parasitics"

# Read the corner's libraries and the final database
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
    if {![file exists $lib]} { error "port_sram: $lib is missing" }
    read_liberty $lib
}
read_db $::env(SRAM_ODB)

# Read the block's constraints for the mode
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(FLOW_DIR)/murter_rrm.sdc

set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $srams] == 0} { error "port_sram: no SRAM instance found" }

# List the paths between ports and SRAM pins, unconstrained ones included. A path that starts at a
# clock port is the SRAM's own clock, every other one is a data path.
set table [open $out/port_sram.tsv w]
puts $table "# port_sram.tcl, mode $mode, corner $corner"
foreach {label from to} [list inputs_to_sram [all_inputs] $srams sram_to_outputs $srams [all_outputs]] {
    set count 0
    set data 0
    foreach side {max min} {
        foreach path [sta::find_timing_paths -path_delay $side -unconstrained -from $from -to $to -group_path_count 1000] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [$path pin]]
            set kind [expr {$start in {clk_bb clk_ring} ? "clock" : "data"}]
            incr count
            if {$kind eq "data"} { incr data }
            puts $table "path\t$label\t$side\t$kind\t$start\t$end"
        }
    }
    puts $table "count\t$label\t$count\t$data"
    puts "port_sram: $label $count paths, $data of them data paths"
}
close $table
puts "port_sram: wrote $out/port_sram.tsv"
