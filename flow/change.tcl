source [file join [file dirname [info script]] settings.tcl]

source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
set change_out $::env(CHANGE_OUT)
read_scenes $::env(BASE_DB)
set_routing_layers -signal $min_signal_layer-$max_route_layer -clock $min_signal_layer-$max_route_layer

# the patch: changed registers, copied cone cells and their connections, spare cells
source $::env(CHANGE_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the base layout"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    return $iterm
}

# cells and pins of the base
set cells_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

remove_fillers
global_route -start_incremental

# old cones off the changed registers
set swept_nets {}
foreach name $eco_registers {
    set iterm [find_iterm $name D]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        lappend swept_nets [$net getName]
    }
}

# Gates that no longer drive anything are removed, back to the registers, macros and ports.
# Antenna diodes go with the nets they protected.
set sequential {^sg13g2_(s?df|dl|s?lgcp)}
proc net_loads {net} {
    global antenna_diode
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
            incr loads
        }
    }
    return $loads
}

set removed {}
while {[llength $swept_nets]} {
    set net [$block findNet [lindex $swept_nets end]]
    set swept_nets [lrange $swept_nets 0 end-1]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [regexp $sequential [[$driver getMaster] getName]]} {
        continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
            && [net_loads [$iterm getNet]] > 0} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            lappend swept_nets [$input_net getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $antenna_diode} {
            lappend removed [list [$inst getName] $antenna_diode]
            odb::dbInst_destroy $inst
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    foreach iterm [$driver getITerms] {
        set output_net [$iterm getNet]
        if {[$iterm isOutputSignal] && $output_net ne "NULL" && $output_net ne $net} {
            lappend swept_nets [$output_net getName]
        }
    }
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# new cones, with their inputs on the base's drivers
foreach cell $eco_cells {
    lassign $cell name master x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]

    # The port buffer's output stands for the port, as the port timing expects one load.
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}

# Inputs that would load a base driver past the fanout limit of 8 get a buffer for each
# group of eight new loads.
set outside {}
foreach connection $eco_connections {
    lassign $connection instance pin target
    set kind [lindex $target 0]
    if {$kind eq "new"} {
        set net [$block findNet [lindex $target 1]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $target 1]]
        }
        [find_iterm $instance $pin] connect $net
        continue
    }
    if {$kind eq "pin"} {
        set net [[find_iterm [lindex $target 1] [lindex $target 2]] getNet]
        if {$net eq "NULL"} {
            error "pin [lindex $target 1]/[lindex $target 2] has no net"
        }
    } elseif {$kind eq "port"} {
        set net [port_net [lindex $target 1]]
    } else {
        error "unknown connection $connection"
    }
    dict lappend outside [$net getName] [list $instance $pin]
}
set eco_fanout_buffer sg13g2_buf_2
set fanout_buffers 0
dict for {name loads} $outside {
    set net [$block findNet $name]
    set room [expr {8 - [net_loads $net]}]
    if {[llength $loads] <= $room} {
        foreach load $loads {
            [find_iterm {*}$load] connect $net
        }
        continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    if {$groups > $room} {
        error "$name has no room for [llength $loads] more loads"
    }
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
        set buffer [odb::dbInst_create $block [$db findMaster $eco_fanout_buffer] eco1_fanout_$fanout_buffers]
        set buffered [odb::dbNet_create $block eco1_fanout_net_$fanout_buffers]
        incr fanout_buffers
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        set xs {}
        set ys {}
        foreach load $members {
            [find_iterm {*}$load] connect $buffered
            lassign [[find_inst [lindex $load 0]] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
    }
}
puts "fanout buffers: $fanout_buffers"

# Spare clusters. Gate inputs and the flop's data and scan pins are tied low and its reset high.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk [$net getName]]} {
        set sinks 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        lappend leaves [list $net {*}[$driver getLocation] $sinks 0]
    }
}

set spare_clusters {}
foreach spare $spare_cells {
    lassign $spare name master x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    regexp {^spare_(\d+)_} $name -> cluster
    dict lappend spare_clusters $cluster $inst
}
# Each spare flip-flop takes the nearest leaf of clk's tree that has room under the fanout limit
# and no other spare. A flip-flop with no such leaf within 150 um is left out, so that no long
# clock wire joins the tree.
set spare_clock_reach 150.0
set clock_of {}
dict for {cluster insts} $spare_clusters {
    set kept {}
    foreach inst $insts {
        if {![string match spare_*_flop_* [$inst getName]]} {
            lappend kept $inst
            continue
        }
        lassign [$inst getLocation] x y
        set best -1
        set best_distance 0
        set index 0
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y sinks taken
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$sinks < 8 && !$taken && ($best < 0 || $distance < $best_distance)} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        if {$best < 0 || $best_distance > $spare_clock_reach * $dbu} {
            puts "[$inst getName] left out: no free leaf of clk within $spare_clock_reach um"
            odb::dbInst_destroy $inst
            continue
        }
        dict set clock_of [$inst getName] [lindex $leaves $best 0]
        lset leaves $best 4 1
        lappend kept $inst
    }
    dict set spare_clusters $cluster $kept
}

dict for {cluster insts} $spare_clusters {
    set low [odb::dbNet_create $block spare_${cluster}_low]
    set high [odb::dbNet_create $block spare_${cluster}_high]
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$master eq "sg13g2_tielo" && $pin eq "L_LO"} {
                $iterm connect $low
            } elseif {$master eq "sg13g2_tiehi" && $pin eq "L_HI"} {
                $iterm connect $high
            } elseif {$pin eq "RESET_B"} {
                $iterm connect $high
            } elseif {$pin eq "CLK"} {
                $iterm connect [dict get $clock_of [$inst getName]]
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }
}
set_dont_touch [get_cells spare_*]

# New cells go into free sites with every base cell locked.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# wires of every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before $name] || $pins ne [dict get $pins_before $name]} {
        dict set rerouted $name $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

proc route_change {} {
    global change_out fill_cells min_signal_layer max_route_layer
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $change_out/change_drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_route_layer -verbose 1
    return [check_antennas -report_file $change_out/change_antennas.rpt]
}
set antennas [route_change]

# Rerouted long nets can break the antenna rules again, so diodes and routing are repeated,
# a few rounds at most.
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set antennas [route_change]
}
if {$antennas > 0} {
    error "$antennas antenna violations remain after the change"
}
if {[file size $change_out/change_drc.rpt] > 0} {
    error "the router leaves violations, listed in $change_out/change_drc.rpt"
}
check_placement
global_connect

write_db $change_out/final.odb
write_def $change_out/final.def
write_verilog $change_out/final.v

# changes against the base
set added {}
set resized {}
set moved {}
set cells_after {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        continue
    }
    set name [$inst getName]
    dict set cells_after $name $master
    if {![dict exists $cells_before $name]} {
        lappend added [list $name $master {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
        continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne $master} {
        lappend resized [list $name [lindex $before 0] $master]
    } elseif {$before ne [cell_state $inst]} {
        lappend moved [list $name $master]
    }
}
set removed_cells {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed_cells [list $name [lindex $state 0]]
    }
}

# new cells by the unit whose logic they copy, and spare cells by cluster
set units {}
foreach cell $eco_cells {
    dict set unit_of [lindex $cell 0] [lindex $cell 4]
}
foreach cell $added {
    lassign $cell name master x y
    if {[dict exists $unit_of $name]} {
        set unit [dict get $unit_of $name]
    } elseif {[string match spare_* $name]} {
        set unit spare
    } elseif {[string match eco1_fanout_* $name]} {
        set unit "fanout buffer"
    } else {
        set unit $master
    }
    dict lappend units $unit [list $x $y]
}

proc put_cells {report title cells} {
    puts $report "$title: [llength $cells]"
    set counts {}
    foreach cell $cells {
        dict incr counts [lindex $cell 1]
    }
    dict for {master count} [lsort -stride 2 -index 0 $counts] {
        puts $report "  $master $count"
    }
}

set report [open $change_out/change.txt w]
puts $report "registers with new cones: [llength $eco_registers]"
put_cells $report "cells added" $added
put_cells $report "cells removed" $removed_cells
puts $report "cells resized: [llength $resized]"
puts $report "cells moved: [llength $moved]"
puts $report "nets rerouted: [dict size $rerouted]"
puts $report ""
puts $report "unit            cells  x min (um)  x max (um)  y min (um)  y max (um)"
dict for {unit points} $units {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    puts $report [format "%-14s %6d %11.1f %11.1f %11.1f %11.1f" $unit [llength $points] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
puts $report ""
foreach cell [lsort -index 0 $added] {
    puts $report [format "added %s %s %.2f %.2f" {*}$cell]
}
foreach cell [lsort -index 0 $removed_cells] {
    puts $report "removed $cell"
}
foreach cell [lsort -index 0 $resized] {
    puts $report "resized $cell"
}
foreach cell [lsort -index 0 $moved] {
    puts $report "moved $cell"
}
foreach name [lsort [dict keys $rerouted]] {
    puts $report "rerouted $name"
}
close $report
puts [exec head -40 $change_out/change.txt]

# timing and electrical checks on the new wires, ahead of any repair
extract_parasitics -ext_model_file $rcx_rules
write_spef $change_out/change.spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $change_out/change.spef
}
report_scenes $change_out/change_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $change_out/change_electrical.txt
puts [exec cat $change_out/change_electrical.txt]
