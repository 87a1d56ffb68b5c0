read_db $::env(EQUIV_LAYOUT)
set inputs $::env(EQUIV_INPUTS)
write_verilog $inputs/place.v

# SCAN OUTPUTS
# The RTL ties the scan outputs low, and stitched chains drive them. Once the
# netlist holds scan flops, the check holds scan_en low and compares a copy
# without the scan outputs, which also leave the reference.
set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set removed {}
if {$scan_flops > 0} {
    foreach bterm [$block getBTerms] {
        if {![regexp {^(scan_out)\\?(\[\d+\\?\])?$} [$bterm getName] -> port]} continue
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        if {$port ni $removed} { lappend removed $port }
    }
}
write_verilog $inputs/compared.v

set out [open $inputs/removed_ports.txt w]
foreach port $removed { puts $out $port }
close $out
puts "equivalence netlist: $scan_flops scan flops, ports left out: [expr {[llength $removed] ? $removed : {none}}]"
