source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

set failed {}
proc check {ok text} {
    global failures failed
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr failures
        lappend failed $text
    }
}

proc microns {box} {
    global dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    expr {$ox0 <= $ix0 + 0.01 && $oy0 <= $iy0 + 0.01 && $ox1 >= $ix1 - 0.01 && $oy1 >= $iy1 - 0.01}
}

# outline
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
if {$outline_ratio ne ""} {
    check [expr {abs($ratio - $outline_ratio) < 0.01}] [format "die %.2f by %.2f um, %.3f:1" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]
}
if {$outline_max_area ne ""} {
    check [expr {$die_area <= $outline_max_area}] [format "die %.2f by %.2f um, %.0f um2 (at most %.0f)" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area $outline_max_area]
}

# utilization of cells and macros over the core
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        lappend cells $inst
    } else {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
# The strip was sized for 52% at the RTL freeze and the compact outline by the chip's edge, so a
# netlist with fewer cells places below the target. Only the upper bound, which routing needs, binds.
check [expr {$utilization <= $target_utilization + 1.0}] \
    [format "utilization %.1f%% of %.0f um2 (planned %.1f%%, at most one point above)" $utilization $core_area $target_utilization]
if {$utilization < $target_utilization - 1.0} {
    puts [format "note: utilization %.1f%% is below the planned %.1f%%" $utilization $target_utilization]
}

# macro rows, orientation and pin edges
set middle [expr {($core_y0 + $core_y1) / 2}]
set expected {}
foreach {row wrappers} $macro_rows {
    foreach wrapper $wrappers {
        dict set expected $wrapper $row
    }
}
check [expr {[llength $macros] == [dict size $expected]}] "[llength $macros] macros"
set macro_boxes {}
foreach inst $macros {
    set name [string map {\\/ /} [$inst getName]]
    set wrapper [lindex [split $name /] 0]
    set box [microns [$inst getBBox]]
    dict set macro_boxes $name $box
    lassign $box x0 y0 x1 y1
    if {![dict exists $expected $wrapper]} {
        check 0 "$name belongs to no macro row"
        continue
    }
    set row [dict get $expected $wrapper]
    set centre [expr {($y0 + $y1) / 2}]
    set side [expr {$centre > $middle ? "north" : "south"}]
    check [expr {$side eq $row}] "$name on the $side edge"
    set orient [$inst getOrient]
    check [expr {$orient eq [dict get $macro_orient $row]}] "$name orientation $orient"
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lassign [microns [$iterm getBBox]] px0 py0 px1 py1
            lappend pin_y [expr {($py0 + $py1) / 2}]
        }
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    set facing [expr {$pin_mean < $centre ? "south" : "north"}]
    check [expr {$facing ne $row}] "$name pins face $facing"
}

# halos as hard blockages, soft blockages in the channels
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [microns [$blockage getBBox]]
    } else {
        lappend hard [microns [$blockage getBBox]]
    }
}
dict for {name box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    set row [dict get $expected [lindex [split $name /] 0]]
    if {$row eq "north"} {
        set halo [list [expr {$x0 - $halo_other}] [expr {$y0 - $halo_pin}] [expr {$x1 + $halo_other}] [expr {min($y1 + $halo_other, $die_y1)}]]
    } else {
        set halo [list [expr {$x0 - $halo_other}] [expr {max($y0 - $halo_other, $die_y0)}] [expr {$x1 + $halo_other}] [expr {$y1 + $halo_pin}]]
    }
    set found 0
    foreach keepout $hard {
        if {[covers $keepout $halo]} {
            set found 1
        }
    }
    check $found "$name halo of $halo_pin um on the pin edge and $halo_other um elsewhere"
}
dict for {left lbox} $macro_boxes {
    dict for {right rbox} $macro_boxes {
        set gap [expr {[lindex $rbox 0] - [lindex $lbox 2]}]
        if {$gap <= 0 || $gap > $macro_channel + 1.0 || abs([lindex $lbox 1] - [lindex $rbox 1]) > 1.0} {
            continue
        }
        set row [dict get $expected [lindex [split $left /] 0]]
        check [expr {abs($gap - [dict get $row_channel $row]) < 1.0}] \
            [format "channel of %.2f um between %s and %s (planned %.0f)" $gap $left $right [dict get $row_channel $row]]
        if {$gap <= 2 * $halo_other + 1.0} {
            # the halos fill the channel
            continue
        }
        set channel [list [expr {[lindex $lbox 2] + $halo_other}] [expr {max([lindex $lbox 1], [lindex $rbox 1])}] \
            [expr {[lindex $rbox 0] - $halo_other}] [expr {min([lindex $lbox 3], [lindex $rbox 3])}]]
        set found 0
        foreach keepout $soft {
            if {[covers $keepout $channel]} {
                set found 1
            }
        }
        check $found "soft blockage between $left and $right"
    }
}
set inside 0
foreach inst $cells {
    set box [microns [$inst getBBox]]
    foreach keepout $hard {
        if {[overlaps $keepout $box]} {
            incr inside
            break
        }
    }
}
check [expr {$inside == 0}] "$inside cells inside halos"

# pins by edge
proc pin_edges {pattern} {
    global block die_x0 die_y0 die_x1 die_y1
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [microns $box] x0 y0 x1 y1
                set layer [[$box getTechLayer] getName]
                if {abs($y1 - $die_y1) < 0.01} {
                    set edge top
                } elseif {abs($y0 - $die_y0) < 0.01} {
                    set edge bottom
                } elseif {abs($x0 - $die_x0) < 0.01} {
                    set edge left
                } elseif {abs($x1 - $die_x1) < 0.01} {
                    set edge right
                } else {
                    set edge inside
                }
                lappend found [list [$bterm getName] $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer]
            }
        }
    }
    return $found
}

set last_macro_x 0.0
dict for {name box} $macro_boxes {
    if {[dict get $expected [lindex [split $name /] 0]] eq "south"} {
        set last_macro_x [expr {max($last_macro_x, [lindex $box 2])}]
    }
}
set west_end [expr {$core_x0 + [dict get $row_west_width north]}]
set groups [list \
    ingress top $ingress_pins [list $die_x0 $west_end] \
    report bottom $report_pins [list $last_macro_x $die_x1] \
    axil bottom $axil_pins [list $last_macro_x $die_x1] \
    forwarded bottom axil_clk_out [list $last_macro_x $die_x1]]
foreach pattern $west_pins {
    lappend groups west left $pattern [list $die_x0 $die_x1]
}
set pin_layers {}
foreach {group edge patterns span} $groups {
    set count 0
    set misplaced 0
    foreach pattern $patterns {
        foreach pin [pin_edges $pattern] {
            lassign $pin name side x y layer
            dict set pin_layers $layer 1
            incr count
            if {$side ne $edge || $x < [lindex $span 0] || $x > [lindex $span 1]} {
                incr misplaced
                puts "  $name on the $side edge at ([format %.1f $x], [format %.1f $y])"
            }
        }
    }
    check [expr {$count > 0 && $misplaced == 0}] "$group pins $patterns: $count on the $edge edge, $misplaced elsewhere"
}
set clock_x [lindex [lindex [pin_edges axil_clk_out] 0] 2]
set nearest 1e9
foreach pin [pin_edges s_axil_*] {
    set nearest [expr {min($nearest, abs([lindex $pin 2] - $clock_x))}]
}
check [expr {$nearest < 5.0}] [format "axil_clk_out %.2f um from the nearest AXI4-Lite pin" $nearest]

# each edge's pins in release 1.2's order (flow/pins.txt), from the west or from the south
set planned {}
set pin_table [open [file join [file dirname [info script]] pins.txt]]
while {[gets $pin_table line] >= 0} {
    if {![string match #* $line]} {
        lassign $line name layer x y
        dict set planned $name [list $x $y]
    }
}
close $pin_table
set placed {}
foreach pin [pin_edges *] {
    lassign $pin name side x y
    if {![dict exists $planned $name]} {
        check 0 "pin $name is not in the pin table"
        continue
    }
    lassign [dict get $planned $name] plan_x plan_y
    set along [expr {$side in {top bottom} ? $x : $y}]
    set plan_along [expr {$side in {top bottom} ? $plan_x : $plan_y}]
    dict lappend placed $side [list $name $along $plan_along]
}
foreach side {left top bottom} {
    if {![dict exists $placed $side]} {
        check 0 "no pins on the $side edge"
        continue
    }
    set by_place [lmap pin [lsort -real -index 1 [dict get $placed $side]] {lindex $pin 0}]
    set by_plan [lmap pin [lsort -real -index 2 [dict get $placed $side]] {lindex $pin 0}]
    check [expr {$by_place eq $by_plan}] "[llength $by_place] pins on the $side edge in the table's order"
}
check [expr {![dict exists $placed right] && ![dict exists $placed inside]}] "no pins on the east edge or inside the die"

# pins of one edge on one layer stand on its tracks, at least pin_layer_tracks tracks apart
set by_layer {}
set off_track {}
foreach pin [pin_edges *] {
    lassign $pin name side x y layer
    if {$side in {top bottom left}} {
        set along [expr {$side in {top bottom} ? $x : $y}]
        set pitch [expr {$side in {top bottom} ? $track_x_pitch : $track_y_pitch}]
        dict lappend by_layer "$side $layer" [list $name $along]
        if {abs($along / $pitch - round($along / $pitch)) > 0.001} {
            lappend off_track $name
        }
    }
}
check [expr {[llength $off_track] == 0}] "[llength $off_track] pins off their layer's tracks[expr {[llength $off_track] ? ": [lrange $off_track 0 4]" : ""}]"
dict for {key pins} $by_layer {
    lassign $key side layer
    set pitch [expr {$pin_layer_tracks * ($side in {top bottom} ? $track_x_pitch : $track_y_pitch)}]
    set pins [lsort -real -index 1 $pins]
    set closest ""
    set close 0
    foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
        set gap [expr {[lindex $right 1] - [lindex $left 1]}]
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
        if {$gap < $pitch - 0.001} {
            incr close
            if {$close <= 5} {
                puts [format "  %s and %s on %s %.2f um apart" [lindex $left 0] [lindex $right 0] $layer $gap]
            }
        }
    }
    set closest [expr {$closest eq "" ? "no neighbour" : [format "closest %.2f um" $closest]}]
    check [expr {$close == 0}] [format "%d pins on %s of the %s edge, %s, %d closer than %.2f um" \
        [llength $pins] $layer $side $closest $close $pitch]
}

# packed south pins stay clear of the TopMetal1 straps' via stacks over the south rows
if {$south_pin_strap_clearance ne ""} {
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox yMin] / $dbu < $core_y0 + 4 * $row_height} {
                    lappend spans [list [expr {[$sbox xMin] / $dbu - $south_pin_strap_clearance}] [expr {[$sbox xMax] / $dbu + $south_pin_strap_clearance}]]
                }
            }
        }
    }
    set under 0
    foreach pin [dict get $placed bottom] {
        foreach span $spans {
            if {[lindex $pin 1] > [lindex $span 0] && [lindex $pin 1] < [lindex $span 1]} {
                incr under
                puts "  [lindex $pin 0] under a TopMetal1 strap at x = [format %.2f [lindex $pin 1]]"
            }
        }
    }
    check [expr {[llength $spans] > 0 && $under == 0}] "$under south pins within $south_pin_strap_clearance um of [llength $spans] TopMetal1 straps"
}

# signal pins and wires within the routing layers, supplies no higher than TopMetal1
set low [[$tech findLayer $min_route_layer] getRoutingLevel]
set high [[$tech findLayer $max_route_layer] getRoutingLevel]
check [expr {$min_route_layer eq "Metal1" && $max_route_layer eq "TopMetal1"}] "routing layers $min_route_layer to $max_route_layer"
foreach layer [dict keys $pin_layers] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    check [expr {$level >= $low && $level <= $high}] "signal pins on $layer"
}
set top_shapes 0
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {[$sbox isVia]} {
                set layer [[$sbox getBlockVia] getTopLayer]
                if {$layer eq "NULL"} {
                    set layer [[$sbox getTechVia] getTopLayer]
                }
            }
            if {[$layer getRoutingLevel] > $high} {
                incr top_shapes
            }
            dict set supply_layers [$layer getName] 1
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [$tech getLayers] {
            if {[$layer getRoutingLevel] > $high && [$wire getLength $layer] > 0} {
                incr top_shapes
            }
        }
    }
}
check [expr {$top_shapes == 0}] "$top_shapes shapes above $max_route_layer"
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
check [expr {[dict keys $supply_pins] eq $max_route_layer}] "supply pins on [dict keys $supply_pins]"

# tracks left free by the straps in the central band, between the two macro rows
set band_y0 $core_y0
set band_y1 $core_y1
dict for {name box} $macro_boxes {
    if {[lindex $box 3] < $middle} {
        set band_y0 [expr {max($band_y0, [lindex $box 3])}]
    } else {
        set band_y1 [expr {min($band_y1, [lindex $box 1])}]
    }
}
foreach {layer_name horizontal} {Metal5 1 TopMetal1 0} {
    set layer [$tech findLayer $layer_name]
    set pitch [expr {[$layer getPitch] / $dbu}]
    set keep [expr {[$layer getSpacing] / $dbu + [$layer getWidth] / $dbu / 2}]
    set straps {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox getWireShapeType] ne "STRIPE"} {
                    continue
                }
                lassign [microns $sbox] x0 y0 x1 y1
                if {$horizontal && $y1 > $band_y0 && $y0 < $band_y1 && ($x1 - $x0) > ($y1 - $y0)} {
                    lappend straps [list [expr {$y0 - $keep}] [expr {$y1 + $keep}]]
                } elseif {!$horizontal && $y1 > $band_y0 && $y0 < $band_y1 && ($y1 - $y0) > ($x1 - $x0)} {
                    lappend straps [list [expr {$x0 - $keep}] [expr {$x1 + $keep}]]
                }
            }
        }
    }
    if {$horizontal} {
        set from $band_y0
        set to $band_y1
    } else {
        set from $core_x0
        set to $core_x1
    }
    set tracks 0
    set blocked 0
    for {set track [expr {ceil($from / $pitch) * $pitch}]} {$track < $to} {set track [expr {$track + $pitch}]} {
        incr tracks
        foreach span $straps {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                incr blocked
                break
            }
        }
    }
    set free [expr {100.0 * ($tracks - $blocked) / $tracks}]
    check [expr {$free >= 70.0}] [format "%s tracks free in the central band: %.1f%% of %d" $layer_name $free $tracks]
}

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    foreach text $failed {
        puts "  failed: $text"
    }
    exit 1
}
puts "floorplan check: all passed"
