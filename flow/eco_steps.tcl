# Steps of an ECO on the routed database, shared by the timing ECO (eco.tcl) and the reset-path
# ECO (reset_eco.tcl). STAGE names each stage's files in the output folder. The steps keep the
# cells and pins before the edits in cells_before and pins_before, and the nets whose wires
# were removed in rerouted.

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc worst_slack {scene delay} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}

# cells and pins before the edits
proc eco_record {} {
    global block fill_cells cells_before pins_before
    set block [ord::get_db_block]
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
}

# Cells that the edits left alone are locked, so that only new, resized and moved cells move.
proc eco_legalize {} {
    global block cells_before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
            continue
        }
        if {[cell_state $inst] eq [dict get $cells_before $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# The wires of every net whose pins changed or moved are removed, and the global router routes
# them again.
proc eco_global_route {} {
    global block cells_before pins_before rerouted
    set rerouted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        if {![dict exists $pins_before $name] || $pins ne [dict get $pins_before $name]} {
            dict set rerouted $name $net
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# Fill goes in ahead of the router, as in the routing stage, so that its check covers it.
# The router can stop on a pin without an access point (DRT-1231) on a net that the edits
# did not touch. The wires of the pins and nets that its message names are then removed,
# and the route is run once more.
proc eco_detailed_route {stage} {
    global out fill_cells min_signal_layer max_route_layer block rerouted
    filler_placement $fill_cells
    global_connect
    set route [list detailed_route -output_drc $out/${stage}_drc.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_route_layer -verbose 1]
    if {[catch $route message]} {
        set nets {}
        foreach word [regexp -all -inline {[^\s'",:;()]+} $message] {
            set word [string trimright [string map {\\ {}} $word] .]
            set iterm [$block findITerm $word]
            set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [$block findNet $word]}]
            if {$net ne "NULL" && $net ne ""} {
                dict set nets [$net getName] $net
            }
        }
        if {![string match *DRT-1231* $message] || ![dict size $nets]} {
            error $message
        }
        dict for {name net} $nets {
            puts "wires of $name removed after DRT-1231"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set rerouted $name $net
        }
        {*}$route
    }
    return [check_antennas -report_file $out/${stage}_antennas.rpt]
}

# Rerouted long nets can break the antenna rules again, so diodes and routing are
# repeated, a few rounds at most.
proc eco_route {stage} {
    global out antenna_diode antenna_margin
    set antennas [eco_detailed_route $stage]
    for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
        remove_fillers
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        set antennas [eco_detailed_route $stage]
    }
    if {$antennas > 0} {
        error "$antennas antenna violations remain after the ECO"
    }
    if {[file size $out/${stage}_drc.rpt] > 0} {
        error "the router leaves violations, listed in $out/${stage}_drc.rpt"
    }
    check_placement
    global_connect
}

# changes against the routed database: {added resized moved removed}
proc eco_changes {} {
    global block fill_cells cells_before
    set added {}
    set resized {}
    set moved {}
    set removed {}
    set cells_after {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $fill_cells} {
            continue
        }
        set name [$inst getName]
        dict set cells_after $name $master
        if {![dict exists $cells_before $name]} {
            lappend added [list $name $master]
            continue
        }
        set before [dict get $cells_before $name]
        if {[lindex $before 0] ne $master} {
            lappend resized [list $name [lindex $before 0] $master]
        } elseif {$before ne [cell_state $inst]} {
            lappend moved [list $name $master]
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend removed [list $name [lindex $state 0]]
        }
    }
    return [list $added $resized $moved $removed]
}

proc count_masters {cells index} {
    set counts {}
    foreach cell $cells {
        dict incr counts [lindex $cell $index]
    }
    return [lsort -stride 2 -index 0 $counts]
}

# the worst slack of each scene before and after, and every changed cell and net
proc eco_report_changes {stage changes} {
    global out rerouted
    lassign $changes added resized moved removed
    set report [open $out/${stage}_changes.txt w]
    puts $report "scene        setup before  setup after  hold before  hold after"
    foreach before [lrange [split [string trim [exec cat $out/${stage}_before.txt]] \n] 1 end] \
        after [lrange [split [string trim [exec cat $out/${stage}.txt]] \n] 1 end] {
        puts $report [format "%-12s %12.3f %12.3f %12.3f %11.3f" [lindex $before 0] [lindex $before 1] \
            [lindex $after 1] [lindex $before 3] [lindex $after 3]]
    }
    puts $report ""
    puts $report "cells added: [llength $added]"
    dict for {master count} [count_masters $added 1] {
        puts $report "  $master $count"
    }
    puts $report "cells resized: [llength $resized]"
    dict for {master count} [count_masters $resized 2] {
        puts $report "  to $master $count"
    }
    puts $report "cells moved: [llength $moved]"
    puts $report "cells removed: [llength $removed]"
    dict for {master count} [count_masters $removed 1] {
        puts $report "  $master $count"
    }
    puts $report "nets rerouted: [dict size $rerouted]"
    puts $report ""
    foreach cell [lsort -index 0 $added] {
        puts $report "added $cell"
    }
    foreach cell [lsort -index 0 $resized] {
        puts $report "resized [lindex $cell 0] [lindex $cell 1] -> [lindex $cell 2]"
    }
    foreach cell [lsort -index 0 $moved] {
        puts $report "moved $cell"
    }
    foreach cell [lsort -index 0 $removed] {
        puts $report "removed $cell"
    }
    foreach name [lsort [dict keys $rerouted]] {
        puts $report "rerouted $name"
    }
    close $report
    puts [exec head -30 $out/${stage}_changes.txt]
}
