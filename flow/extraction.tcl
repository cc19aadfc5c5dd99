# The platform's RC script leaves the database's via resistance at a tenth of the kit's (2 ohms
# for 20 on Via1), and sign-off times the slow corner with 1.12 and the fast corner with 0.88
# times the nominal capacitance. Timing on routed wires therefore extracts with the kit's via
# resistance, and each corner reads its own scaled copy.
set corner_capacitance {slow 1.12 fast 0.88}

# cut layer resistance of the LEF files
proc kit_via_resistance {} {
    global lef_files
    set vias {}
    foreach lef $lef_files {
        set file [open $lef]
        set layer ""
        set cut 0
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
                set cut 0
            } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
                set cut 1
            } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
                dict set vias $layer $ohms
            } elseif {[regexp {^\s*END\s} $line]} {
                set cut 0
            }
        }
        close $file
    }
    return $vias
}

# The session's via resistance is put back after the extraction, so that the resizer's estimates
# and the written database keep the platform's values.
proc extract_kit_vias {spef_file} {
    global rcx_rules lef_files
    set kit_vias [kit_via_resistance]
    set tech [ord::get_db_tech]
    set session_vias {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT"} {
            continue
        }
        set name [$layer getName]
        if {![dict exists $kit_vias $name]} {
            error "no resistance for the cut layer $name in $lef_files"
        }
        dict set session_vias $name [$layer getResistance]
        $layer setResistance [dict get $kit_vias $name]
    }
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
    dict for {name ohms} $session_vias {
        [$tech findLayer $name] setResistance $ohms
    }
}

# a copy of an extraction with its capacitance unit scaled
proc scale_spef {spef_file scaled factor} {
    set source [open $spef_file]
    set target [open $scaled w]
    set found 0
    while {!$found && [gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $factor}] $unit"
            set found 1
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$found} {
        error "no capacitance unit in $spef_file"
    }
}

# Each scene reads the extraction with its capacitance unit scaled for the corner that ends
# its name.
proc annotate_corners {spef_file} {
    global corner_capacitance
    extract_kit_vias $spef_file
    set annotated {}
    dict for {corner factor} $corner_capacitance {
        set scaled [file rootname $spef_file]_$corner.spef
        scale_spef $spef_file $scaled $factor

        foreach scene [get_scenes] {
            set name [get_name $scene]
            if {[string match *_$corner $name]} {
                read_spef -corner $name $scaled
                lappend annotated $name
            }
        }
        file delete $scaled
    }

    set missing {}
    foreach scene [get_scenes] {
        if {[get_name $scene] ni $annotated} {
            lappend missing [get_name $scene]
        }
    }
    if {[llength $missing]} {
        error "no corner capacitance for the scenes $missing"
    }
}
