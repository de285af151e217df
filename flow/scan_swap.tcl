# Scan flop swap

# The SDFH and SDFL flops give QN = !(SE ? SI : D), exactly as DFFHQN and DFFLQN give QN = !D, so the
# swap keeps every net. SI is tied to the flop's own QN until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> edge size vt]} {
        lappend kept [list $name $master_name]
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }

    # Record the connections, then rebuild the flop under its own name
    set data [pin_net $inst D]
    set clock [pin_net $inst CLK]
    set output [pin_net $inst QN]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_QN]
    }
    foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable_net SI $output] {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}

puts "Scan swap: $swapped flops now scan flops, [llength $kept] kept"
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "Flops kept without scan"
puts $report [format "%-60s %-28s %s" instance master reason]
foreach entry $kept {
    lassign $entry name master_name
    if {[string match DFFASRHQN* $master_name]} {
        set reason "asynchronous reset, no scan twin"
    } else {
        set reason "no scan twin"
    }
    puts $report [format "%-60s %-28s %s" $name $master_name $reason]
    puts [format "  kept %s (%s): %s" $name $master_name $reason]
}
close $report
