# worst setup and hold slack, and the failing endpoints, of each mode and corner
proc report_scenes {file} {
    set report [open $file w]
    puts $report "scene        setup (ns)  failing  hold (ns)  failing"
    foreach scene [get_scenes] {
        set line [format "%-12s" [get_name $scene]]
        foreach delay {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0]
            set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
            append line [format "  %9.3f  %7d" [get_property [lindex $worst 0] slack] [llength $paths]]
        }
        puts $report $line
    }
    close $report
    puts [exec cat $file]
}
