source [file join [file dirname [info script]] settings.tcl]

read_db $out/scan.odb

# supplies, with the SRAM array and periphery both on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps north to south, which are the block's supply pins.
# TopMetal2 stays free for the chip. The straps come in pairs, each VSS strap three tracks east
# of its VDD strap.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing $topmetal1_spacing -offset $topmetal1_offset -starts_with POWER -snap_to_grid
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supply pins stand upright on Metal4, VDD! near the pin edge and VDDARRAY! beyond it.
# Straps at this pitch cross both parts of every macro in either orientation.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $macro_metal5_pitch \
    -offset [expr {$macro_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Packed south pins (footprints that set a pitch) move off the tracks under any TopMetal1 strap that
# reaches the south edge's rows, because its via stacks at every rail block Metal2 there. They keep
# the table's order from the west, on the free tracks east of the south row that lie closest together.
if {$south_pin_pitch ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]

    set south_end 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box yMax] < $middle} {
            set south_end [expr {max($south_end, [$box xMax] / double($dbu) + $halo_other)}]
        }
    }

    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox yMin] < [$core yMin] + 4 * $row_height * $dbu} {
                    lappend straps [list [expr {[$sbox xMin] / double($dbu) - $south_pin_strap_clearance}] \
                        [expr {[$sbox xMax] / double($dbu) + $south_pin_strap_clearance}]]
                }
            }
        }
    }

    set south {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMin] == [$die yMin] && [$bterm getSigType] ni {POWER GROUND}} {
                    lappend south [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [[$box getTechLayer] getName] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
                        [expr {([$box yMax] - [$box yMin]) / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
            }
        }
    }
    set south [lsort -real -index 1 $south]

    set tracks {}
    for {set x [expr {ceil($south_end / $track_x_pitch) * $track_x_pitch}]} {$x <= $core_x1} {set x [expr {$x + $south_pin_pitch}]} {
        set free 1
        foreach span $straps {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                set free 0
            }
        }
        if {$free} {
            lappend tracks $x
        }
    }
    set count [llength $south]
    if {[llength $tracks] < $count} {
        error "[llength $tracks] free tracks east of the south row for $count south pins"
    }
    set first 0
    for {set index 1} {$index + $count <= [llength $tracks]} {incr index} {
        if {[lindex $tracks [expr {$index + $count - 1}]] - [lindex $tracks $index] <
            [lindex $tracks [expr {$first + $count - 1}]] - [lindex $tracks $first]} {
            set first $index
        }
    }
    set index 0
    foreach pin $south x [lrange $tracks $first [expr {$first + $count - 1}]] {
        lassign $pin name old_x layer width height y
        if {[llength $south_pin_layers]} {
            set layer [lindex $south_pin_layers [expr {$index % [llength $south_pin_layers]}]]
        }
        incr index
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    }
    puts [format "%d south pins on free tracks from %.2f to %.2f um, clear of %d strap spans" $count \
        [lindex $tracks $first] [lindex $tracks [expr {$first + $count - 1}]] [llength $straps]]
}

write_db $out/pdn.odb
write_def $out/pdn.def
