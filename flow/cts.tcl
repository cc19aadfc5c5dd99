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

# Clock arrival at each macro, as an advance on the mean arrival of its read-capture registers
# at the slow corner. The 512-word macros' clock-to-output (6.8 ns at the slow corner with the
# derate) sets the worst paths of the 140 MHz grade, from the banks into the bank ports' read
# words and from the profile buffer into the detector's capture register, so those macros are
# clocked 0.6 ns ahead. Their address, data and write enable paths keep about 4 ns at 140 MHz,
# and the earlier edge only widens hold into them. The configuration memory and the report
# memory read with over 0.4 ns to spare at 140 MHz, so they run just ahead of their registers.
set macro_clock_advance {
    u_bank0 0.6
    u_bank1 0.6
    u_bank2 0.6
    u_bank3 0.6
    u_profile 0.6
    u_config 0.1
    u_report 0.1
}

proc microns_box {box} {
    global dbu
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# mean of the early and late rising arrival of clk at a pin, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Each candidate is timed at the macro's clock pin, and the best one is kept as
# {score net master tap_master}. A candidate short of the least scores above every one that meets it.
proc time_candidates {buffer masters input nets tap} {
    upvar capture_mean capture_mean least least aim aim clock_pin clock_pin tried tried
    global macro_clock_tap_buffers
    set best ""
    set tap_masters [expr {$tap eq "" ? {{}} : $macro_clock_tap_buffers}]
    foreach net $nets {
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
        if {$tap ne ""} {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            $tap setLocation $x $y
        }
        foreach tap_master $tap_masters {
            if {$tap_master ne ""} {
                replace_cell [get_cells [$tap getName]] $tap_master
            }
            foreach master $masters {
                if {$master ne ""} {
                    replace_cell [get_cells [$buffer getName]] $master
                }
                estimate_parasitics -placement
                set advance [expr {$capture_mean - [clock_arrival $clock_pin]}]
                incr tried
                set score [expr {$advance >= $least ? abs($advance - $aim) : 1000.0 - $advance}]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $net $master $tap_master]
                }
            }
        }
    }
    return $best
}

# Each macro gets a buffer of its own, fed from the tree net of the capture registers' polarity
# whose arrival comes closest to the target without passing it. The search starts at the leaf
# that clocks most of those registers and climbs one net at a time, so that the macro stays on
# the buffer tree of its own clock.
estimate_parasitics -placement
set macros [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]]
foreach inst $macros {
    set name [$inst getName]
    set cell_name [string map {\\/ /} $name]
    set wrapper [lindex [split $cell_name /] 0]
    if {![dict exists $macro_clock_advance $wrapper]} {
        error "no clock arrival target for $cell_name"
    }
    set leaves {}
    set captures {}
    foreach pin [get_fanout -from [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"] -endpoints_only] {
        set capture [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$capture findITerm CLK] ne "NULL"} {
            dict incr leaves [[$capture findITerm CLK] getNet]
            lappend captures [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        }
    }
    if {![dict size $leaves]} {
        error "no capture registers at $name"
    }
    set capture_mean [expr {[tcl::mathop::+ {*}[lmap pin $captures {clock_arrival $pin}]] / [llength $captures]}]
    set target [expr {$capture_mean - [dict get $macro_clock_advance $wrapper]}]

    # The macro stays on the buffer tree of its own clock net. A capture register behind a
    # clock gate of its own is followed up through that gate into this tree first.
    set tree {}
    # A macro with a clock gate of its own (footprints that list it) is tapped above the gate
    # that clocks it, through a copy of that gate with the same enables.
    set own_gate ""
    if {$wrapper in $macro_clock_own_gate} {
        set own_gate [[[dict get $macro_roots $name] getFirstOutput] getInst]
        if {[[$own_gate getMaster] getName] ne $clock_gate} {
            error "$cell_name is listed for a clock gate of its own, but no clock gate drives its clock"
        }
        dict set macro_roots $name [[$own_gate findITerm CLK] getNet]
    }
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

    # nets of the leaf's polarity with a free load, from the leaf up to the root buffer
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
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
    set nets {}
    while {[$candidate getFirstOutput] ne "NULL"} {
        if {!$inverted && [llength [$candidate getITerms]] - 1 < $cts_cluster_size} {
            lappend nets $candidate
        }
        set driver [[$candidate getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {_(buf|inv)_} $master]} {
            break
        }
        set inverted [expr {$inverted ^ [string match *_inv_* $master]}]
        set candidate [[$driver findITerm A] getNet]
    }
    if {![llength $nets]} {
        error "no net of the leaf's polarity with a free load above [$leaf getName] for the clock of $name"
    }

    set pins {}
    foreach iterm $macro_clocks {
        if {[$iterm getInst] eq $inst} {
            $iterm connect [lindex $nets 0]
            lappend pins $cell_name/[[$iterm getMTerm] getName]
        }
    }
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -buffer_name ${wrapper}_clock_buffer \
        -net_name ${wrapper}_clock
    set buffer [[[[$inst findITerm [file tail [lindex $pins 0]]] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set clock_pin [get_pins [lindex $pins 0]]
    if {[dict size $macro_clock_aim]} {
        # Finer tap (footprints that set an aim): the buffer stands just outside the halo in
        # front of the macro's clock pin, so that its wire to the macro is short, and is timed
        # from every candidate net in each of the listed strengths. The pair whose advance meets
        # the least and comes closest to the aim is kept, or the one with the largest advance.
        lassign [microns_box [[$inst findITerm [file tail [lindex $pins 0]]] getBBox]] px0 py0 px1 py1
        lassign [microns_box [$inst getBBox]] mx0 my0 mx1 my1
        set near_x [expr {round(($px0 + $px1) / 2 * $dbu)}]
        if {[$inst getOrient] eq "R0"} {
            set near_y [expr {round(($my0 - $halo_pin - 2 * $row_height) * $dbu)}]
        } else {
            set near_y [expr {round(($my1 + $halo_pin + $row_height) * $dbu)}]
        }
        $buffer setLocation $near_x $near_y
        set least [dict get $macro_clock_advance $wrapper]
        set aim [dict get $macro_clock_aim $wrapper]
        set buffer_pin A
        set masters $macro_clock_buffers
        set kind "macro buffer"
        if {$own_gate ne ""} {
            set copy [odb::dbInst_create $block [$own_gate getMaster] ${wrapper}_clock_gate]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$own_gate findITerm $pin] getNet]
            }
            set gated [[$buffer findITerm X] getNet]
            set feed [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            [$copy findITerm GCLK] connect $gated
            [$copy findITerm CLK] connect $feed
            $copy setLocation $near_x $near_y
            set buffer $copy
            set buffer_pin CLK
            set masters {{}}
            set kind "copy of [$own_gate getName]"
            set input [$copy findITerm CLK]
        }

        set tried 0
        set started [clock milliseconds]
        set direct [time_candidates $buffer $masters $input $nets ""]

        # A tap buffer at the tree net's driver takes the long wire to the macro's buffer, so that
        # the tree net itself sees one small input and its other loads keep their arrival. The
        # macro is fed straight from the tree net only where no tap meets the least.
        set buffer_input $input
        insert_buffer -buffer_cell [lindex $macro_clock_tap_buffers 0] -load_pins [list [$buffer getName]/$buffer_pin] \
            -buffer_name ${wrapper}_clock_tap -net_name ${wrapper}_clock_trunk
        set tap [[[$buffer_input getNet] getFirstOutput] getInst]
        set input [$tap findITerm A]
        set tapped [time_candidates $buffer $masters $input $nets $tap]
        if {[lindex $tapped 0] < 100.0 || [lindex $direct 0] >= [lindex $tapped 0]} {
            lassign $tapped score net master tap_master
            set way "a tap ($tap_master) and"
            replace_cell [get_cells [$tap getName]] $tap_master
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
            }
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            $tap setLocation $x $y
        } else {
            lassign $direct score net master
            set way "no tap,"
            set trunk [$buffer_input getNet]
            $input disconnect
            $buffer_input disconnect
            odb::dbInst_destroy $tap
            odb::dbNet_destroy $trunk
            $buffer_input connect $net
        }
        if {$master ne ""} {
            replace_cell [get_cells [$buffer getName]] $master
        } else {
            set master $kind
        }
        estimate_parasitics -placement
        set arrival [clock_arrival $clock_pin]
        puts [format "%s from %s by %s %s near the macro: %.3f ns against %.3f ns at %d capture registers, advance %.3f ns (least %.2f, aim %.2f, %d tried)" \
            [join $pins ", "] [$net getName] $way $master $arrival $capture_mean [llength $captures] \
            [expr {$capture_mean - $arrival}] $least $aim $tried]
        puts [format "  %d candidates in %.0f s" $tried [expr {([clock milliseconds] - $started) / 1000.0}]]
        if {$capture_mean - $arrival < $least - 0.05} {
            puts "no net of the tree reaches the target of $cell_name"
        }
        continue
    }

    # The buffer is placed beside each candidate's driver in turn and timed there. It stays on
    # the first net that meets the target, or on the highest one.
    set chosen ""
    foreach net $nets {
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        $buffer setLocation $x $y
        estimate_parasitics -placement
        set arrival [clock_arrival $clock_pin]
        set chosen [list $net $arrival]
        if {$arrival <= $target} {
            break
        }
    }
    lassign $chosen net arrival
    puts [format "%s from %s: %.3f ns against %.3f ns at %d capture registers, target %.3f ns" \
        [join $pins ", "] [$net getName] $arrival $capture_mean [llength $captures] $target]
    if {$arrival > $target + 0.05} {
        puts "no net of the tree reaches the target of $cell_name"
    }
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

# Each synchronizer's two stages hang on one leaf, so that the skew between them, which hold repair
# cannot mend on the untouchable net between them, is only that of one leaf. Where the tree builder
# parted them, one stage moves to the other's leaf if that has a load free, or else trades leaves
# with the register there that stands nearest to it, so that no leaf passes the fanout limit.
proc leaf_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc leaf_partner {leaf inst} {
    global clock_gate
    lassign [$inst getLocation] x y
    set partner ""
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || ![[$other getMaster] isSequential] ||
            [[$other getMaster] getName] eq $clock_gate || [string match *u_stage? [$other getName]] ||
            [string match spare_* [$other getName]]} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$partner eq "" || $distance < [lindex $partner 0]} {
            set partner [list $distance $iterm]
        }
    }
    return [lindex $partner 1]
}

if {$synchronizer_one_leaf} {
    set moved 0
    set traded 0
    foreach first [$block getInsts] {
        if {![string match *u_stage1 [$first getName]]} {
            continue
        }
        set second [$block findInst "[string range [$first getName] 0 end-1]2"]
        set first_clock [$first findITerm CLK]
        set second_clock [$second findITerm CLK]
        set first_leaf [$first_clock getNet]
        set second_leaf [$second_clock getNet]
        if {$first_leaf eq $second_leaf} {
            continue
        }
        if {[leaf_loads $second_leaf] < $cts_cluster_size} {
            $first_clock disconnect
            $first_clock connect $second_leaf
            incr moved
            continue
        }
        if {[leaf_loads $first_leaf] < $cts_cluster_size} {
            $second_clock disconnect
            $second_clock connect $first_leaf
            incr moved
            continue
        }
        set partner [leaf_partner $second_leaf $first]
        set stage_clock $first_clock
        set stage_leaf $first_leaf
        set other_leaf $second_leaf
        if {$partner eq ""} {
            set partner [leaf_partner $first_leaf $second]
            set stage_clock $second_clock
            set stage_leaf $second_leaf
            set other_leaf $first_leaf
        }
        if {$partner eq ""} {
            error "no register to trade leaves with on [$first_leaf getName] or [$second_leaf getName] for [$first getName]"
        }
        $stage_clock disconnect
        $partner disconnect
        $stage_clock connect $other_leaf
        $partner connect $stage_leaf
        incr traded
    }
    puts "synchronizers put on one leaf: $moved by a move, $traded by a trade"
}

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

# A spare flip-flop's inputs stay on its cluster's tie cells. Repair can put a buffer behind a tie
# cell that also feeds other pins, so any buffer between a spare tie cell and a spare flip-flop
# is taken out again.
set unbuffered 0
set spare_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_flop_*]
foreach name $spare_flops {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {_buf_} [[$driver getMaster] getName]] || [[$driver findITerm A] getNet] eq "NULL"} {
            continue
        }
        set tie_net [[$driver findITerm A] getNet]
        if {[$tie_net getFirstOutput] eq "NULL" || ![string match spare_*_tie* [[[$tie_net getFirstOutput] getInst] getName]]} {
            continue
        }
        $iterm disconnect
        $iterm connect $tie_net
        incr unbuffered
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
}
puts "spare flip-flop inputs taken back to their tie cells: $unbuffered"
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
