source [file join [file dirname [info script]] settings.tcl]

# both corners, both modes
source [file join [file dirname [info script]] scenes.tcl]
read_scenes $out/stitch.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM clock pins leave the tree while it is built and are joined to the register
# tree afterwards, so that no macro is clocked later than its capture registers.
set macro_clocks {}
set macro_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && $net ne "NULL"} {
            lappend macro_clocks $iterm
            dict set macro_roots [$inst getName] $net
            $iterm disconnect
        }
    }
}

# Tree nets keep one load free for a macro clock pin, and the limit goes back to the
# library's 8 once the tree is built.
set_max_fanout [expr {$cts_cluster_size - 1}] [current_design]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_max_fanout $cts_cluster_size [current_design]

# Each macro is clocked from the tree two levels above the leaf that clocks most of its
# read-capture registers, through a buffer of its own beside that net's driver, so that
# it runs ahead of them and adds no load to their branch.
estimate_parasitics -placement
set macros [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]]
foreach inst $macros {
    set name [$inst getName]
    set cell_name [string map {\\/ /} $name]
    set leaves {}
    foreach pin [get_fanout -from [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"] -endpoints_only] {
        set capture [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$capture findITerm CLK] ne "NULL"} {
            dict incr leaves [[$capture findITerm CLK] getNet]
        }
    }
    if {![dict size $leaves]} {
        error "no capture registers at $name"
    }

    # The macro stays on the buffer tree of its own clock net. A capture register behind a
    # clock gate of its own is followed up through that gate into this tree first.
    set tree {}
    set pending [list [dict get $macro_roots $name]]
    while {[llength $pending]} {
        set pending [lassign $pending tree_net]
        dict set tree [$tree_net getName] 1
        foreach iterm [$tree_net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {_(buf|inv)_} $master]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }

    # Macros side by side can share that net, so a full one passes the macro on to the leaf
    # with the next most capture registers.
    set net ""
    foreach {leaf count} [lsort -integer -decreasing -stride 2 -index 1 $leaves] {
        set candidate $leaf
        set inverted 0
        while {![dict exists $tree [$candidate getName]]} {
            set driver [[$candidate getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {$master eq $clock_gate} {
                set candidate [[$driver findITerm CLK] getNet]
            } elseif {[regexp {_(buf|inv)_} $master]} {
                set inverted [expr {$inverted ^ [string match *_inv_* $master]}]
                set candidate [[$driver findITerm A] getNet]
            } else {
                error "capture registers of $name at [$leaf getName] are not below its clock [[dict get $macro_roots $name] getName]"
            }
        }

        # The tree may hold inverter pairs, so only a net of the leaf's polarity can take the macro.
        set level 0
        while {$inverted || $level < $macro_clock_levels} {
            if {[$candidate getFirstOutput] eq "NULL"} {
                break
            }
            set driver [[$candidate getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {![regexp {_(buf|inv)_} $master]} {
                break
            }
            set inverted [expr {$inverted ^ [string match *_inv_* $master]}]
            set candidate [[$driver findITerm A] getNet]
            incr level
        }
        if {$inverted} {
            error "no net of the leaf's polarity above [$leaf getName] for the clock of $name"
        }
        if {[llength [$candidate getITerms]] - 1 < $cts_cluster_size} {
            set net $candidate
            break
        }
    }
    if {$net eq ""} {
        error "no room above any capture register leaf for the clock of $name"
    }

    set pins {}
    foreach iterm $macro_clocks {
        if {[$iterm getInst] eq $inst} {
            $iterm connect $net
            lappend pins $cell_name/[[$iterm getMTerm] getName]
        }
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set wrapper [lindex [split $cell_name /] 0]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${wrapper}_clock_buffer -net_name ${wrapper}_clock
    puts "$pins from [$net getName], $level levels above [$leaf getName] ($count of\
        [tcl::mathop::+ {*}[dict values $leaves]] capture registers)"
}
detailed_placement

# A spare flip-flop whose leaf driver stands out of reach is removed, so that no long wire
# joins it to the tree.
set kept 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
    if {$distance > $spare_clock_reach} {
        puts [format "%s left out: %.1f um from its leaf %s" [$inst getName] $distance [$leaf getName]]
        odb::dbInst_destroy $inst
    } else {
        incr kept
    }
}
puts "spare flip-flops on the tree: $kept"

# Every net of the clock network, from the clock sources through buffers, inverters, muxes
# and clock gates, may drive at most the library's fanout limit.
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pending [get_nets -of_objects $source]
    }
}
set seen {}
set crowded 0
set gate_loads {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    set count [expr {[llength $loads] + [llength $ports]}]
    if {$count > $cts_cluster_size} {
        puts "clock net $name drives $count loads"
        incr crowded
    }
    foreach pin $loads {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] name] eq $clock_gate} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            dict set gate_loads [get_full_name $cell] [llength [get_pins -quiet -of_objects \
                [get_nets -of_objects $output] -filter "direction == input"]]
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend pending [get_nets -of_objects $output]
        }
    }
}
set widest [tcl::mathfunc::max 0 {*}[dict values $gate_loads]]
puts "clock network: [dict size $seen] nets, [dict size $gate_loads] clock gates driving at most $widest loads"
if {$crowded > 0} {
    error "$crowded clock nets over the fanout limit of $cts_cluster_size"
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func

estimate_parasitics -placement
report_scenes $out/cts_tree.txt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair may take buffers out of the scan enable tree, which func mode holds constant
# and so does not judge. Shift mode switches it, so its fanout is repaired here.
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_scenes $out/cts.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded > $out/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded >> $out/cts_paths.txt

write_db $out/cts.odb
write_def $out/cts.def
