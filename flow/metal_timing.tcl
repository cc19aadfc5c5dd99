source [file join [file dirname [info script]] settings.tcl]

source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
read_scenes $out/eco.odb
set scenes {func_slow func_fast shift_slow shift_fast}

# one nominal extraction in every scene, as in the post-route timing stage
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco.spef
foreach scene $scenes {
    read_spef -corner $scene $out/eco.spef
}
report_scenes $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing_electrical.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded > $out/timing_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded >> $out/timing_paths.txt

# A metal-only release adds no cell here, so a scene below its target stops the flow and the
# repair goes into the patch, with spare cells.
set failing {}
foreach scene $scenes {
    foreach delay {max min} {
        set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < 0.0} {
            lappend failing "$scene $delay $slack"
        }
    }
}
puts [exec cat $out/timing.txt]
if {[llength $failing]} {
    error "targets missed after the metal-only change: $failing"
}

source [file join [file dirname [info script]] report_endpoints.tcl]
