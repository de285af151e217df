# Clock trunk keep-out: take off the obstructions that flow/route_keepout.tcl placed for the detailed route

if {[info exists ::trunk_keepout_obstructions]} {
    foreach obstruction $::trunk_keepout_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "Clock trunk keep-out: [llength $::trunk_keepout_obstructions] obstructions lifted"
    set ::trunk_keepout_obstructions {}
}
