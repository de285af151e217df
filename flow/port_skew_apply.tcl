# Leaf buffer swaps

read_db $::env(SKEW_INPUT)
set block [ord::get_db_block]
set swapped 0
set input [open $::env(SKEW_SWAPS)]
foreach line [split [read $input] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name twin
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $twin]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "port_skew_apply: $name or $twin not found"
    }
    puts "port_skew_apply: $name [[$inst getMaster] getName] -> $twin"
    $inst swapMaster $master
    incr swapped
}
close $input
puts "port_skew_apply: $swapped leaf buffers swapped"
write_db $::env(SKEW_OUTPUT)
