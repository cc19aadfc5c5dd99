source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extraction.tcl]

# one corner a session
set corner $::env(SDF_CORNER)
if {![dict exists $corner_capacitance $corner]} {
    error "no corner $corner, only [dict keys $corner_capacitance]"
}
set scene func_$corner
set corner_libs [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $lib_files}]
foreach lib $corner_libs {
    read_liberty $lib
}

# The timer leaves the reset pins' arcs to the outputs out of its paths, and their SDF rows would
# then hold no delay. Arcs from pins that the case settings hold constant stay without one,
# because those pins never switch in functional mode.
set sta_preset_clear_arcs_enabled 1

set ::clock_tree_built 1
set db_file $::env(SDF_DB)
read_db $db_file
read_sdc -mode func $sdc_file
define_scene $scene -mode func -liberty $corner_libs
set_mode func
source $rc_script

# The routed database's own extraction is taken, scaled for the corner as the flow scales it. An
# extraction older than its database belongs to an earlier layout, so it stops the run.
set spef_file $::env(SDF_SPEF)
if {[file mtime $spef_file] < [file mtime $db_file]} {
    error "$spef_file is older than $db_file"
}
set scaled $out/${scene}.spef
scale_spef $spef_file $scaled [dict get $corner_capacitance $corner]
read_spef -corner $scene $scaled
file delete $scaled

write_sdf -scene $scene -digits 4 $::env(SDF_FILE)
