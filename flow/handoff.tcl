source [file join [file dirname [info script]] settings.tcl]

set handoff $::env(HANDOFF_DIR)
set session $::env(HANDOFF_SESSION)
foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set failures 0

proc check {ok text} {
    global failures
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

if {$session eq "abstract"} {
    # netlist without fill
    write_verilog -remove_cells $fill_cells $handoff/$top.v

    # abstract
    set lef_file $handoff/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # abstract read back
    read_lef -library $lef_file
    set master [[ord::get_db] findMaster $top]
    set die [$block getDieArea]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
        [format "abstract is %.2f by %.2f um, as the die" [expr {[$master getWidth] / $dbu}] \
        [expr {[$master getHeight] / $dbu}]]
    set missing {}
    foreach bterm [$block getBTerms] {
        set mterm [$master findMTerm [$bterm getName]]
        if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
            lappend missing [$bterm getName]
        }
    }
    check [expr {[llength $missing] == 0}] \
        [string trim "[llength [$block getBTerms]] ports are abstract pins of the same direction $missing"]
    foreach supply {VDD VSS} {
        set layers {}
        foreach mpin [[$master findMTerm $supply] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        check [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"}] \
            "$supply pin has [llength $layers] shapes on [lsort -unique $layers]"
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        lappend obstructed [[$box getTechLayer] getName]
    }
    puts "obstructions on [lsort -unique $obstructed]"
} elseif {$session eq "sdc"} {
    # The port budgets take their reference registers from the clock arrivals at the slow
    # corner, so its extraction is read before the constraints.
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC_IN)
    write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
} elseif {$session eq "extract"} {
    # The platform's rules hold one nominal model, which the corners' files scale. The vias
    # take the kit's resistance, as in sign-off and in the flow's own timing.
    source [file join [file dirname [info script]] extraction.tcl]
    extract_kit_vias $::env(HANDOFF_SPEF)
} else {
    # The views are timed without the port driving cell, because the timing model would
    # otherwise count its delay into every arc and hide hold misses at the chip level.
    read_sdc $::env(VIEW_SDC_FILE)

    # wires of this corner
    read_spef $::env(HANDOFF_SPEF)
    report_parasitic_annotation

    # timing view
    set corner $::env(HANDOFF_CORNER)
    set library ${top}_$corner
    set lib_file $handoff/$library.lib
    write_timing_model -library_name $library $lib_file

    # timing view read back
    read_liberty $lib_file
    set undirected {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set pin [get_lib_pins -quiet $library/$top/$name]
        if {[llength $pin] != 1 || [get_property $pin direction] ne [string tolower [$bterm getIoType]]} {
            lappend undirected $name
        }
    }
    check [expr {[llength $undirected] == 0}] \
        [string trim "every signal port has a pin and direction in $library $undirected"]
}

if {$failures > 0} {
    puts "hand-off check: $failures failed"
    exit 1
}
puts "hand-off check: all passed"
