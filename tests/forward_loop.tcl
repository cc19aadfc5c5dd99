foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LOOP_DB)
set ::clock_tree_built $::env(LOOP_CLOCK_TREE)
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
    read_spef $::env(LOOP_SPEF)
} else {
    estimate_parasitics -placement
}

# sum register, operand select and four 16-bit adds, back to the sum register, in each bank port
set failures {}
for {set port 0} {$port < 4} {incr port} {
    set registers [get_cells u_bank_port$port/stage3_sum*]
    set count [llength $registers]

    # the data pins alone, because after the scan swap each scan input is an endpoint as well
    set data_pins [get_pins u_bank_port$port/stage3_sum*/D]
    set paths [find_timing_paths -from $registers -to $data_pins -path_delay max \
        -group_path_count [expr {4 * $count}] -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$count != 64 || [llength $paths] != $count} {
        lappend failures "u_bank_port$port: $count sum registers and [llength $paths] loop endpoints, 64 of each expected"
        continue
    }
    puts [format "u_bank_port%d: %d loop endpoints, worst slack %.3f ns" $port [llength $paths] $worst]
    if {$worst < 0.0} {
        lappend failures [format "u_bank_port%d: the forwarding loop misses the cycle by %.3f ns" $port [expr {-$worst}]]
    }
    report_checks -from $registers -to $data_pins -path_delay max -fields {fanout cap slew} -digits 3
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "forward loop: FAIL"
    exit 1
}
puts "forward loop: PASS"
