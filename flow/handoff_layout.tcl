# Abstract and netlists

read_db $::env(HANDOFF_ODB)
set name $::env(HANDOFF_NAME)
set work [pwd]

# Write the abstract with whole-layer obstructions; the M7 layer is cut into strips afterwards
write_abstract_lef -bloat_occupied_layers $work/${name}_raw.lef
puts "Handoff: wrote $work/${name}_raw.lef"

# Write the netlist for simulation and timing without taps, fill and decap
set physical [list]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]
            || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/$name.v
puts "Handoff: wrote $::env(HANDOFF_OUT)/$name.v without [llength $physical] physical-only masters"

# Write the netlist for the top's LVS with every cell and the supplies
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/${name}_lvs.v
puts "Handoff: wrote $::env(HANDOFF_OUT)/${name}_lvs.v"
