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

# Synchronizer stages. A first stage whose input is constant gets a tie cell of its own, because
# synthesis shares one tie net with thousands of unreset pins and placement then pulled the
# stage towards them. The net between the stages is kept whole, so that no repair puts a
# buffer on it.
set block [ord::get_db_block]
set synchronizers {}
foreach first [$block getInsts] {
    set name [$first getName]
    if {![string match *u_stage1 $name]} {
        continue
    }
    set second [$block findInst "[string range $name 0 end-1]2"]
    if {$second eq "NULL"} {
        error "no second stage beside $name"
    }
    set stage_net [[$first findITerm Q] getNet]
    if {$stage_net ne [[$second findITerm D] getNet]} {
        error "$name does not drive its second stage"
    }
    $stage_net setDoNotTouch 1

    set tie ""
    set data [$first findITerm D]
    set driver [[$data getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} {
        set tie [odb::dbInst_create $block [[$driver getInst] getMaster] ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_constant]
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        $data disconnect
        $data connect $tie_net
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
    }
    lappend synchronizers [list $first $second $tie]
}
global_connect

global_placement -timing_driven -density $place_density

# Each synchronizer goes to the free row place nearest to its second stage, with the first
# stage and any tie cell just west of it. The cells stay firm, so that no later legalization
# parts them.
set taken {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach synchronizer $synchronizers {
    lassign $synchronizer first second tie
    set cells [list $first $second]
    if {$tie ne ""} {
        set cells [linsert $cells 0 $tie]
    }
    set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
    set height [[$second getMaster] getHeight]
    lassign [$second getLocation] second_x second_y
    set wanted_x [expr {$second_x + [[$second getMaster] getWidth] - $width}]

    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set last [expr {[$box xMin] + ([$box dx] - $width) / $site * $site}]
        if {$last < [$box xMin]} {
            continue
        }
        set x [expr {[$box xMin] + round(double($wanted_x - [$box xMin]) / $site) * $site}]
        set x [expr {min(max($x, [$box xMin]), $last)}]
        set y [$box yMin]
        set free 1
        foreach area $taken {
            lassign $area x0 y0 x1 y1
            if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
                set free 0
                break
            }
        }
        set cost [expr {abs($x - $wanted_x) + abs($y - $second_y)}]
        if {$free && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $x $y [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "no row place for [$second getName]"
    }

    lassign $best cost x y orient
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}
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
