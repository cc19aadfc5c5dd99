source [file join [file dirname [info script]] settings.tcl]

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set ::clock_tree_built 1
read_scenes $out/final.odb
set scenes {func_slow func_fast shift_slow shift_fast}
set_routing_layers -signal $min_signal_layer-$max_route_layer -clock $min_signal_layer-$max_route_layer

annotate_corners $out/eco_before.spef
report_scenes $out/eco_before.txt

eco_record

# Each repair runs only where some scene misses its margin, because every change costs
# routed nets.
set setup_failing {}
set hold_failing {}
foreach scene $scenes {
    if {[worst_slack $scene max] < $setup_margin} {
        lappend setup_failing $scene
    }
    if {[worst_slack $scene min] < $hold_margin} {
        lappend hold_failing $scene
    }
}
puts "setup below margin: $setup_failing; hold below margin: $hold_failing"

remove_fillers
global_route -start_incremental
if {[llength $setup_failing]} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[llength $hold_failing]} {
    repair_timing -hold -hold_margin $hold_margin
}

eco_legalize
eco_global_route
eco_route eco

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

set changes [eco_changes]

# timing on the new wires
annotate_corners $out/eco.spef
report_design_area
report_scenes $out/eco.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded > $out/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded >> $out/eco_paths.txt

eco_report_changes eco $changes

source [file join [file dirname [info script]] report_endpoints.tcl]
