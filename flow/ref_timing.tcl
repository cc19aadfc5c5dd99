set out $::env(FLOW_OUT)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $out/synth.v
link_design prach_top
read_sdc $::env(SDC_FILE)

# Synthesis leaves the buffer trees of wide nets to layout. Build them here, without
# placement, so that static timing sees their loads shared out.
repair_design -pre_placement

# areas from the netlist, macros apart
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

report_checks -path_delay max -group_path_count 1 > $out/ref_clocks.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 > $out/ref_paths.txt

# The SRAMs have a typical view only and the netlist has no wires yet, so every figure is an estimate.
set summary [open $out/ref_timing.txt w]
puts $summary "sky130 reference synthesis, slow cells with typical SRAM views (estimates)"
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
foreach clock {clk ing_clk axil_clk axil_clk_out} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
    foreach path $paths {
        puts $summary [format "worst setup slack %s %.3f ns (no wires)" $clock [get_property $path slack]]
    }
}
puts $summary [format "worst setup slack %.3f ns (no wires)" [worst_slack -max]]
close $summary
