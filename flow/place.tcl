source [file join [file dirname [info script]] settings.tcl]

foreach lib $lib_files {
    read_liberty $lib
}
read_db $out/pdn.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

global_placement -timing_driven -density $place_density
report_design_area

# port buffers, then slew, load and fanout
# The scan enable is held by case analysis, and repair leaves such nets unbuffered unless asked.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 > $out/place_clocks.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full > $out/place_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -endpoint_path_count 1 > $out/place_ends.txt

# worst endpoints of each clock, with their start points
set worst [open $out/place_worst.txt w]
foreach clock {clk ing_clk axil_clk axil_clk_out} {
    puts $worst $clock
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 50 -endpoint_path_count 1] {
        puts $worst [format "  %7.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $worst

# bank read paths, from each macro's clock to the capture registers at its pins
set redirect >
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    report_checks -path_delay max -from [get_cells $bank/u_sram] -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} $redirect $out/place_bank_reads.txt
    set redirect >>
}

write_db $out/place.odb
write_def $out/place.def
