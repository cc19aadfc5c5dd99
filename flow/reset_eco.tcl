# Reset-path ECO on the routed database of the timing ECO: the functional mode reads the bounds on
# the fall of m_axis_rep_tvalid after rst_n (RESET_PATH_SDC) beside its own constraints, setup repair
# shortens the legs that miss them, hold repair follows where a scene falls below its margin, and the
# changed nets are routed again. No cell that the repairs leave alone moves.
source [file join [file dirname [info script]] settings.tcl]

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set ::clock_tree_built 1
read_scenes $out/eco.odb
read_sdc -mode func $::env(RESET_PATH_SDC)
set scenes {func_slow func_fast shift_slow shift_fast}
set_routing_layers -signal $min_signal_layer-$max_route_layer -clock $min_signal_layer-$max_route_layer

# the start and end of each leg
proc reset_path_legs {} {
    return [list \
        [list [get_ports rst_n] [get_pins u_core_reset/u_request_sync/u_stage2/RESET_B]] \
        [list [get_pins u_core_reset/u_request_sync/u_stage2/CLK] [get_pins {u_report_queue/stream_open$_DFF_PN0_/RESET_B}]] \
        [list [get_pins {u_report_queue/stream_open$_DFF_PN0_/CLK}] [get_ports m_axis_rep_tvalid]]]
}

# the three legs at both corners of the functional mode
proc report_reset_path {file} {
    set legs [reset_path_legs]
    set report [open $file w]
    puts $report "leg                                  scene      arrival (ns)  slack (ns)"
    foreach leg $legs {
        lassign $leg from to
        foreach scene {func_slow func_fast} {
            set path [lindex [find_timing_paths -scenes $scene -path_delay max -from $from -to $to \
                -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} {
                close $report
                error "no path from [get_full_name $from] to [get_full_name $to] at $scene"
            }
            puts $report [format "%-36s %-10s %12.3f %11.3f" [get_full_name $from] $scene \
                [get_property $path arrival] [get_property $path slack]]
        }
    }
    close $report
    puts [exec cat $file]
}

annotate_corners $out/reset_eco_before.spef
report_scenes $out/reset_eco_before.txt
report_reset_path $out/reset_eco_legs_before.txt

eco_record
set hold_before [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack $scene min}]]

# Buffers and delay cells of a net's tree below NET, found by walking through them to their loads
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_buffers [$output getNet]]
            }
        }
    }
    return $found
}

remove_fillers
global_route -start_incremental
# The repairs of the earlier stages buffered the long wires of the reset input and of the request
# for slew alone, in chains of small buffers that sizing cannot make fast enough. Those trees are
# taken out below the input's port buffer and below the request's bypass multiplexer. Setup repair
# builds them again for time, and design repair mends any slew or load limit that it leaves broken.
set block [ord::get_db_block]
set rst_n_net [[$block findBTerm rst_n] getNet]
set port_loads {}
foreach iterm [$rst_n_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads [$iterm getInst]
    }
}
if {[llength $port_loads] == 1 && [regexp {^sg13g2_buf} [[[lindex $port_loads 0] getMaster] getName]]} {
    foreach iterm [[lindex $port_loads 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            set rst_n_net [$iterm getNet]
        }
    }
}
set request_net [[[$block findInst u_core_reset/u_request_sync/u_bypass] findITerm X] getNet]
set taken_out [concat [tree_buffers $rst_n_net] [tree_buffers $request_net]]
puts "buffers taken out of the reset and request trees: [llength $taken_out]"
if {[llength $taken_out]} {
    remove_buffers [get_cells $taken_out]
}

# The repairs may buffer only the nets of the three legs' paths: every other net is held untouched
# while they run, so that the rest of the layout keeps its wires. Cells may still change size.
set leg_nets {}
foreach leg [reset_path_legs] {
    lassign $leg from to
    set path [lindex [find_timing_paths -scenes func_slow -path_delay max -from $from -to $to \
        -sort_by_slack -group_path_count 1] 0]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            dict set leg_nets [string map {\\ {}} [get_full_name $net]] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $leg_nets [string map {\\ {}} [$net getName]]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "nets held untouched for the repairs: [llength $held_nets]; free: [dict size $leg_nets]"

# Setup repair buffers the long net for time, and a second call starts from the wires of the first.
repair_timing -setup -setup_margin $setup_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -case_ports

# Setup repair may also size or move cells off the legs' paths. Those take their former size and
# place again, so that the rest of the layout stays as it was.
set leg_path_cells {}
foreach leg [reset_path_legs] {
    lassign $leg from to
    foreach scene {func_slow func_fast} {
        set path [lindex [find_timing_paths -scenes $scene -path_delay max -from $from -to $to \
            -sort_by_slack -group_path_count 1] 0]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} {
                dict set leg_path_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
            }
        }
    }
}
set restored 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict exists $leg_path_cells [string map {\\ {}} $name]]} {
        continue
    }
    set former [dict get $cells_before $name]
    if {[cell_state $inst] ne $former} {
        lassign $former master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}
puts "cells off the legs' paths given their former size and place again: $restored"

# Hold repair aims at the worst hold slack that the layout had before this stage, less a picosecond
# so that the end that set it is not padded over rounding, or at the flow's margin if that is higher.
# It pads only the ends that fall below that aim, so that no hold figure gets worse and no other end
# changes, and it runs only where some scene falls below it, because every change costs routed nets.
set hold_aim [expr {max($hold_margin, $hold_before - 0.001)}]
set hold_failing {}
foreach scene $scenes {
    if {[worst_slack $scene min] < $hold_aim} {
        lappend hold_failing $scene
    }
}
puts [format "hold below %.3f ns after the setup repair: %s" $hold_aim $hold_failing]
if {[llength $hold_failing]} {
    repair_timing -hold -hold_margin $hold_aim -hold_missed_only
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

eco_legalize
eco_global_route
eco_route reset_eco

write_db $out/reset_eco.odb
write_def $out/reset_eco.def
write_verilog $out/reset_eco.v

set changes [eco_changes]

# timing on the new wires
annotate_corners $out/reset_eco.spef
report_design_area
report_scenes $out/reset_eco.txt
report_reset_path $out/reset_eco_legs.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded > $out/reset_eco_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded >> $out/reset_eco_paths.txt

eco_report_changes reset_eco $changes

foreach scene $scenes {
    if {[worst_slack $scene max] < 0.0 || [worst_slack $scene min] < 0.0} {
        error "$scene misses its setup or hold after the reset-path ECO (reset_eco.txt)"
    }
}
