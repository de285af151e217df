# Scan chain count

set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts [format "Scan: %d scan flops, %d a chain over eight chains; chains not stitched, SI follows QN" \
    $scan_flops [expr {($scan_flops + 7) / 8}]]
