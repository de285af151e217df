# Clock tree settings

source $::env(FLOW_DIR)padding.tcl

# Estimate clock wires on M5, where the trunk runs, instead of the platform's average layer
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets, so the tree builder gives them no macro tree of their own.
# cts_post.tcl hangs each one on the register tree afterwards.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend ::sram_clock_nets [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_nets] SRAM clock pins held back from the tree"
