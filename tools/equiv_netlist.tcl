read_db $::env(EQUIV_DB)

# The reference has no scan outputs, so the copy drops their ports and keeps the drivers.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    if {$port in $::env(SCAN_OUTPUTS)} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "no port of $::env(SCAN_OUTPUTS) in the placed design"
}
puts "equivalence netlist: $removed scan output bits removed"

write_verilog $::env(EQUIV_NETLIST)
