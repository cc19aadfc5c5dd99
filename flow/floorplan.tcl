source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_verilog $out/synth.v
link_design $top
read_sdc $sdc_file
source $rc_script

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margins

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1

# macros, found by their masters and placed along the long edges from the west
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc find_macro {macros wrapper} {
    set found {}
    foreach inst $macros {
        if {[string match "$wrapper/*" [string map {\\/ /} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro inside $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

set placed {}
foreach {row wrappers} $macro_rows {
    set orient [dict get $macro_orient $row]
    set x [expr {$core_x0 + [dict get $row_west_width $row]}]
    set channel [dict get $row_channel $row]
    foreach wrapper $wrappers {
        set inst [find_macro $macros $wrapper]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$wrapper in $east_end_macros} {
            set x [expr {$core_x0 + floor(($core_x1 - $halo_other - $width - $core_x0) / $site_width) * $site_width}]
        } else {
            set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
        }
        if {$row eq "north"} {
            set y [expr {$core_y0 + floor(($core_y1 - $height - $core_y0) / $row_height) * $row_height}]
        } else {
            set y $core_y0
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        lappend placed $inst
        if {$row eq "south"} {
            set south_end [expr {$x + $width + $halo_other}]
        }
        set x [expr {$x + $width + $channel}]
    }
}
if {[llength $placed] != [llength $macros]} {
    error "placed [llength $placed] of [llength $macros] macros"
}

# halos as hard blockages, deeper on the pin edge
set boxes {}
foreach inst $placed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set below $halo_pin
        set above $halo_other
    } else {
        set below $halo_other
        set above $halo_pin
    }
    set_macro_halo -macro_name [$inst getName] -halo [list $halo_other $halo_pin $halo_other $halo_other]
    create_blockage -region [list [expr {max($x0 - $halo_other, $die_x0)}] [expr {max($y0 - $below, $die_y0)}] \
        [expr {min($x1 + $halo_other, $die_x1)}] [expr {min($y1 + $above, $die_y1)}]]
    lappend boxes [list $x0 $y0 $x1 $y1]
}

# soft blockages in the channels between neighbours of one row, where the halos leave room
foreach left $boxes {
    foreach right $boxes {
        lassign $left lx0 ly0 lx1 ly1
        lassign $right rx0 ry0 rx1 ry1
        set gap [expr {$rx0 - $lx1}]
        if {$gap > 2 * $halo_other + 1.0 && $gap <= $macro_channel + 1.0 && abs($ly0 - $ry0) < 1.0} {
            create_blockage -soft -region [list [expr {$lx1 + $halo_other}] [expr {max($ly0, $ry0)}] \
                [expr {$rx0 - $halo_other}] [expr {min($ly1, $ry1)}]]
        }
    }
}

cut_rows -halo_width_x $halo_other -halo_width_y $halo_other

# Every signal pin stands where release 1.2 put it, because the chip is wired to that footprint.
# The table holds release 1.2's pins, which its floorplan placed by edge: ingress on the north edge
# west of the band's end, reports and AXI4-Lite east of the south row with the forwarded clock beside
# them, and clocks, resets and scan on the west edge.
set pins {}
set pin_table [open [file join [file dirname [info script]] pins.txt]]
while {[gets $pin_table line] >= 0} {
    if {![string match #* $line]} {
        lappend pins $line
    }
}
close $pin_table

# A shorter footprint keeps the west and north pins in place and packs the south edge's pins,
# in the table's order from the west, at the footprint's pitch. They stand east of the south
# row's last halo, centred in the space between it and the east end of the core.
if {$south_pin_pitch ne ""} {
    set south {}
    set others {}
    foreach pin $pins {
        if {[lindex $pin 3] < 1.0} {
            lappend south $pin
        } else {
            lappend others $pin
        }
    }
    set south [lsort -real -index 2 $south]
    set span [expr {([llength $south] - 1) * $south_pin_pitch}]
    set start [expr {($south_end + $core_x1 - $span) / 2}]
    set start [expr {ceil($start / $track_x_pitch) * $track_x_pitch}]
    if {$start < $south_end || $start + $span > $core_x1} {
        error [format "%d south pins at %.2f um need %.1f um, and %.1f um are free east of the south row" \
            [llength $south] $south_pin_pitch $span [expr {$core_x1 - $south_end}]]
    }
    set pins $others
    set index 0
    foreach pin $south {
        lassign $pin name layer x y width height
        if {[llength $south_pin_layers]} {
            set layer [lindex $south_pin_layers [expr {$index % [llength $south_pin_layers]}]]
        }
        lappend pins [list $name $layer [format %.3f [expr {$start + $index * $south_pin_pitch}]] $y $width $height]
        incr index
    }
}
foreach pin $pins {
    lassign $pin name layer x y width height
    if {$x > $die_x1 || $y > $die_y1} {
        error "pin $name at ($x, $y) lies outside the die"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
