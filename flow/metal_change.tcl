source [file join [file dirname [info script]] settings.tcl]

source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
set change_out $::env(CHANGE_OUT)
read_scenes $::env(BASE_DB)

# Only Metal1 to Metal4 and the vias between them may change, so the changed nets are routed
# below Metal5.
set metal_top_layer Metal4
set_routing_layers -signal $min_signal_layer-$metal_top_layer -clock $min_signal_layer-$max_route_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc find_iterm {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name in the base layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    return $iterm
}

proc find_or_create_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# every cell, fill included, and every net's pins before the change
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The patch, spare gates with their new inputs and the pins that take their outputs, is read after
# the cells are recorded, so that an edit made by the patch itself is caught below.
source $::env(CHANGE_PATCH)

global_route -start_incremental

# A used spare leaves its tie net. Its inputs join the patch's nets and its output a new net.
# Spares are kept dont_touch, so each is released for the edit and held again after it.
set used {}
foreach spare $metal_spares {
    lassign $spare name role output output_net connections
    if {![string match spare_* $name]} {
        error "$name is not a spare cell"
    }
    unset_dont_touch [get_cells $name]
    foreach {pin net_name} $connections {
        set iterm [find_iterm $name $pin]
        $iterm disconnect
        $iterm connect [find_or_create_net $net_name]
    }
    set iterm [find_iterm $name $output]
    if {[$iterm getNet] ne "NULL"} {
        error "the output of spare $name is already connected"
    }
    $iterm connect [find_or_create_net $output_net]
    lappend used [list $name $role]
}
foreach rewire $metal_rewires {
    lassign $rewire inst_name pin net_name
    set iterm [find_iterm $inst_name $pin]
    $iterm disconnect
    $iterm connect [find_or_create_net $net_name]
}
set_dont_touch [get_cells [lmap spare $used {lindex $spare 0}]]

# A net that lost a pin is routed anew, since its old wire still reaches that pin. A net that
# only gained pins keeps its wire, and the router adds the new branches to it, so that its
# shapes on Metal5 and above stay.
set changed_nets {}
set opened_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [net_pins $net]
    if {[dict exists $pins_before $name] && $pins eq [dict get $pins_before $name]} {
        continue
    }
    dict set changed_nets $name $net
    if {![dict exists $pins_before $name]} {
        continue
    }
    foreach pin [dict get $pins_before $name] {
        if {$pin ni $pins} {
            dict set opened_nets $name $net
        }
    }
}
dict for {name net} $opened_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The new and reopened nets keep to the lower layers. A net with wire above them keeps it, since
# a layer range would have the router take that wire up. Every other net is held as it is.
proc highest_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set highest 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
    return $highest
}
set lower_level [[[ord::get_db_tech] findLayer $metal_top_layer] getRoutingLevel]
set held_layers {}
dict for {name net} $changed_nets {
    if {[highest_layer $net] <= $lower_level} {
        lappend held_layers $name
    }
}
set_net_routing -layers $min_signal_layer-$metal_top_layer $held_layers
set other_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed_nets [$net getName]]} {
        lappend other_nets [$net getName]
    }
}
set_dont_touch $other_nets
global_route -end_incremental

# The global routes of the changed nets stay below Metal5, and the router follows them. Its own
# top layer stays that of the base, because it reroutes every net with wire above its top layer.
# Antennas are mended by layer changes only, since a diode would be a new cell.
detailed_route -output_drc $change_out/change_drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_route_layer -first_nets [dict keys $changed_nets] -verbose 1
set antennas [check_antennas -report_file $change_out/change_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations after the change, listed in $change_out/change_antennas.rpt"
}
if {[file size $change_out/change_drc.rpt] > 0} {
    error "the router leaves violations, listed in $change_out/change_drc.rpt"
}
check_placement
global_connect

# no cell added, removed, resized or moved, fill and ties included
set cells_after {}
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [cell_state $inst]
}
set differences 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        puts "cell $name changed: $state"
        incr differences
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "cell $name added: $state"
        incr differences
    }
}
if {$differences} {
    error "$differences cells were added, removed, resized or moved"
}

write_db $change_out/eco.odb
write_def $change_out/eco.def
write_verilog $change_out/eco.v

# spare cells used, nets made or rerouted, and spares left in each cluster
set report [open $change_out/change.txt w]
puts $report "cells added: 0"
puts $report "cells removed: 0"
puts $report "cells resized: 0"
puts $report "cells moved: 0"
puts $report "spare cells used: [llength $used]"
puts $report "nets rerouted: [dict size $changed_nets]"
puts $report "nets routed anew: [dict size $opened_nets]"
puts $report ""
puts $report "spare cell                 cluster  cell                x (um)    y (um)  function"
foreach spare $used {
    lassign $spare name role
    regexp {^spare_(\d+)_} $name -> cluster
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "%-26s %7s  %-16s %9.2f %9.2f  %s" $name $cluster [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $role]
}
puts $report ""
puts $report "net                                            pins before  pins after"
foreach name [lsort [dict keys $changed_nets]] {
    set before [expr {[dict exists $pins_before $name] ? [llength [dict get $pins_before $name]] : 0}]
    set after [llength [net_pins [dict get $changed_nets $name]]]
    puts $report [format "%-46s %11d %11d" $name $before $after]
}
puts $report ""
set left {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]
        && $kind ni {tielo tiehi} && [lsearch -index 0 $used $name] < 0} {
        dict incr left [scan $cluster %d]
    }
}
puts $report "spare cells left in each cluster (gates and flip-flops, without the tie cells):"
dict for {cluster count} [lsort -stride 2 -integer -index 0 $left] {
    puts $report [format "  %3d %2d" $cluster $count]
}
close $report
puts [exec cat $change_out/change.txt]
