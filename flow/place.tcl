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

# Placement regions of the footprint. A region holds the registers whose names match one of its
# patterns and none of those that begin with !, and the gates whose outputs reach only those
# registers and such gates, because the flat netlist gives the gates no unit name. Global placement
# keeps every other cell out of it.
foreach region $placement_regions {
    lassign $region region_name patterns box
    set core [$block getCoreArea]
    set core_dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $core_dbu)}}] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] || $x0 >= $x1 || $y0 >= $y1} {
        error "placement region $region_name $box lies outside the core"
    }
    set members [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set member 0
        foreach pattern $patterns {
            if {[string index $pattern 0] eq "!"} {
                if {[string match [string range $pattern 1 end] $name]} {
                    set member 0
                    break
                }
            } elseif {[string match $pattern $name]} {
                set member 1
            }
        }
        if {$member} {
            dict set members [$inst getName] $inst
        }
    }
    set registers [dict size $members]
    if {$registers == 0} {
        error "placement region $region_name has no member"
    }

    # gates of the members' logic, added from the registers backwards
    set added 1
    while {$added} {
        set added 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[dict exists $members [$inst getName]] || [$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
                continue
            }
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                        if {![dict exists $members [[$load getInst] getName]]} {
                            incr outside
                        }
                    }
                }
                if {[llength [[$iterm getNet] getBTerms]] > 0} {
                    incr outside
                }
            }
            if {$loads > 0 && $outside == 0} {
                dict set members [$inst getName] $inst
                set added 1
            }
        }
    }

    set db_region [odb::dbRegion_create $block $region_name]
    $db_region setRegionType INCLUSIVE
    odb::dbBox_create $db_region $x0 $y0 $x1 $y1
    dict for {name inst} $members {
        $db_region addInst $inst
    }
    set area 0.0
    dict for {name inst} $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($core_dbu * $core_dbu)}]
    }
    puts [format "placement region %s: %d registers and %d gates, %.0f um2, in %s um" $region_name $registers \
        [expr {[dict size $members] - $registers}] $area $box]
}

global_placement -timing_driven -density $place_density

# The regions guide global placement alone. Taken away again, they leave room in them for the clock
# tree's and the repairs' buffers, which join no region.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Each clock gate moves to the centre of the registers that it clocks, so that the tree under
# it stays short.
set dbu [$block getDbUnitsPerMicron]
set moved 0
set longest 0.0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    if {![llength $xs]} {
        continue
    }
    set master [$gate getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2.0)}]
    lassign [$gate getLocation] old_x old_y
    set longest [expr {max($longest, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
}
puts [format "clock gates moved to their registers: %d, the farthest by %.1f um" $moved $longest]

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

# Spare clusters: one beside the pin edge of each macro, then a hexagonal grid over the
# standard cells, and a cluster at the farthest cell for any still out of reach.
set spare_kinds {}
set spares [open $spare_file]
foreach line [split [read $spares] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words]} {
        lappend spare_kinds $words
    }
}
close $spares

set cell_points {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] $inst]
    } elseif {![regexp $physical_cells [$master getName]]} {
        lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

# Later stages add cells at the ports (the scan input buffers) and in the channels between
# macros (repair buffers on long nets), so these places are covered too, moved into the core.
set core [$block getCoreArea]
set places {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach place $places {
    lassign $place x y
    set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
    set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    lappend cell_points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set spare_centres {}
set macro_boxes {}
foreach entry [lsort -index 0 $macros] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
        x0 y0 x1 y1
    lappend macro_boxes [list [expr {$x0 - $spare_halo}] [expr {$y0 - $spare_halo}] \
        [expr {$x1 + $spare_halo}] [expr {$y1 + $spare_halo}]]
    if {[$inst getOrient] eq "R0"} {
        set edge_y [expr {$y0 - $spare_edge_offset}]
    } else {
        set edge_y [expr {$y1 + $spare_edge_offset}]
    }
    lappend spare_centres [list [expr {($x0 + $x1) / 2}] $edge_y]
}

set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
    die_x0 die_y0 die_x1 die_y1
set pitch [expr {$spare_radius * sqrt(3.0)}]
set row 0
for {set y [expr {$die_y0 + $pitch * sqrt(3.0) / 4}]} {$y < $die_y1} {set y [expr {$y + $pitch * sqrt(3.0) / 2}]} {
    for {set x [expr {$die_x0 + ($row % 2 ? $pitch / 2 : $pitch / 4)}]} {$x < $die_x1} {set x [expr {$x + $pitch}]} {
        set free 1
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set free 0
            }
        }
        foreach centre $spare_centres {
            if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $pitch / 2} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set near 0
        foreach point $cell_points {
            if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $spare_radius && [incr near] >= $spare_least_cells} {
                lappend spare_centres [list $x $y]
                break
            }
        }
    }
    incr row
}

set distances {}
foreach point $cell_points {
    lassign $point x y
    lappend distances [tcl::mathfunc::min {*}[lmap centre $spare_centres {
        expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}}]]
}
while {[tcl::mathfunc::max {*}$distances] > $spare_radius} {
    set farthest [lsearch -real -exact $distances [tcl::mathfunc::max {*}$distances]]
    set centre [lindex $cell_points $farthest]
    lappend spare_centres $centre
    lassign $centre centre_x centre_y
    set distances [lmap distance $distances point $cell_points {
        expr {min($distance, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}}]
}
puts [format "spare clusters: %d, farthest standard cell %.1f um from one" [llength $spare_centres] \
    [tcl::mathfunc::max {*}$distances]]

# A spare flip-flop is left out where no register on the clock port's own net lies within
# reach, because the tree would then join it by a long wire.
set clock_net [[$block findBTerm clk] getNet]
set clock_points {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $clock_gate} {
        lappend clock_points [$inst getLocation]
    }
}

set db [ord::get_db]
set fixed_spares {}
set spare_flops 0
set index 0
foreach centre $spare_centres {
    lassign $centre x y
    set cluster [format %02d $index]
    incr index
    set low [odb::dbNet_create $block spare_${cluster}_low]
    set high [odb::dbNet_create $block spare_${cluster}_high]
    foreach kind $spare_kinds {
        lassign $kind kind master count
        if {$kind eq "flop"} {
            set near 0
            foreach point $clock_points {
                if {abs([lindex $point 0] - $x * $dbu) + abs([lindex $point 1] - $y * $dbu) <= $spare_clock_reach * $dbu} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                puts "spare_${cluster}_flop left out: no register on clk within $spare_clock_reach um"
                continue
            }
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$copy]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED

            # inputs low, the reset high, and the flip-flop on the clock port's net
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$master eq "sg13g2_tielo" && $pin eq "L_LO"} {
                    $iterm connect $low
                } elseif {$master eq "sg13g2_tiehi" && $pin eq "L_HI"} {
                    $iterm connect $high
                } elseif {$pin eq "RESET_B"} {
                    $iterm connect $high
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            if {$kind eq "flop"} {
                incr spare_flops
            } else {
                lappend fixed_spares [$inst getName]
            }
        }
    }
}
global_connect

# The flip-flops stay free, because the tree builder cannot connect a dont_touch register.
set_dont_touch [get_cells $fixed_spares]
puts "spare cells: [expr {[llength $fixed_spares] + $spare_flops}], $spare_flops of them flip-flops"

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
