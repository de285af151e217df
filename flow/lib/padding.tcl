# Pin-access padding

# Pad one site each side of every core master with five or more signal pins, counted from the LEF.
proc pad_pin_dense_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || ![$master isCore]} {
                continue
            }
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {$signal_pins >= 5} {
                lappend masters [$master getName]
            }
        }
    }
    set_placement_padding -masters $masters -left 1 -right 1
    puts "Padding: one site each side of [llength $masters] masters with five or more signal pins"
    return $masters
}
