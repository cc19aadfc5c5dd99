source [file join [file dirname [info script]] settings.tcl]

foreach lib $lib_files {
    read_liberty $lib
}
read_db $out/pdn.odb

# Every message while the constraints are read counts as a fault, because a name or pattern
# that matches nothing gives only a warning and leaves the constraint out.
log_begin $out/place_sdc.log
read_sdc $sdc_file
log_end
set faults 0
set log [open $out/place_sdc.log]
foreach line [split [read $log] \n] {
    if {$line ne "" && ![regexp {^(read \S+ )?generated-by: } $line]} {
        puts "constraints: $line"
        incr faults
    }
}
close $log
if {$faults > 0} {
    error "$faults messages while reading $sdc_file"
}

# Every endpoint must be timed. The resets are bounded by a maximum delay in place of an
# input delay, and a port that carries a clock needs no output delay.
set asynchronous_inputs {rst_n ing_rst_n s_axil_aresetn}
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -clock_gating \
    -multiple_clock -generated_clocks -loops > $out/place_setup.txt
set kind ""
set count 0
set listed 0
set report [open $out/place_setup.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (.+)\.$} $line -> verb number text]} {
        if {$listed != $count} {
            puts "constraints: $count $kind, $listed of them listed"
            incr faults
        }
        set kind $text
        set count $number
        set listed 0
    } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
        incr listed
        if {[string match *set_input_delay $kind] && $name in $asynchronous_inputs} {
            continue
        }
        if {[regexp {set_output_delay|unconstrained endpoint} $kind] && $name in $clock_sources} {
            continue
        }
        puts "constraints: $kind: $name"
        incr faults
    } elseif {$line ne ""} {
        puts "constraints: unread line of check_setup: $line"
        incr faults
    }
}
close $report
if {$listed != $count} {
    puts "constraints: $count $kind, $listed of them listed"
    incr faults
}
if {$faults > 0} {
    error "$faults faults in the constraints of $sdc_file"
}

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

# every supply pin on its own net, and each grid in one piece
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 20} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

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
write_verilog $out/place.v
