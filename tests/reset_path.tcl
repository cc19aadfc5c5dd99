# The fall of m_axis_rep_tvalid after the fall of rst_n on a routed database, in the flow's timing
# with its own extraction and the clear arcs followed, at the slow corner against the figure that the
# interface description gives for the footprint (section Resets), and at the fast corner for the
# record. A missing figure, path or report fails.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]

proc fail {message} {
    puts "RESET PATH FAIL: $message"
    exit 1
}

# the interface description's table: a row of the footprint's name and a delay in ns
set footprint [expr {$::env(FOOTPRINT) in {"" strip} ? "Strip" : [string totitle $::env(FOOTPRINT)]}]
set doc [open $::env(RESET_PATH_DOC)]
set lines [split [read $doc] \n]
close $doc
set header [lsearch -regexp $lines {^Footprint\s+rst_n fall to tvalid low\s*$}]
if {$header < 0} {
    fail "no table of the fall of tvalid in $::env(RESET_PATH_DOC)"
}
set figure ""
foreach line [lrange $lines [expr {$header + 2}] end] {
    if {[regexp {^=+} $line]} {
        break
    }
    if {[regexp {^(\S+)\s+([0-9]+\.[0-9]+) ns\s*$} $line -> name value]} {
        if {$name eq $footprint} {
            set figure $value
        }
    } else {
        fail "unread line of the table in $::env(RESET_PATH_DOC): $line"
    }
}
if {$figure eq ""} {
    fail "no row for $footprint in the table of $::env(RESET_PATH_DOC)"
}

set ::clock_tree_built 1
read_scenes $::env(RESET_PATH_DB)
annotate_corners $::env(RESET_PATH_SPEF)
set sta_preset_clear_arcs_enabled 1

set delays {}
foreach scene {func_slow func_fast} {
    set paths [find_timing_paths -scenes $scene -path_delay max -unconstrained -from [get_ports rst_n] \
        -fall_to [get_ports m_axis_rep_tvalid] -group_path_count 1]
    if {[llength $paths] != 1} {
        fail "[llength $paths] paths from rst_n to the fall of m_axis_rep_tvalid at $scene, one expected"
    }
    report_checks -scenes $scene -path_delay max -unconstrained -from [get_ports rst_n] \
        -fall_to [get_ports m_axis_rep_tvalid] -format full -digits 3
    dict set delays $scene [get_property [lindex $paths 0] arrival]
}

set slow [dict get $delays func_slow]
puts [format "reset path %s: rst_n fall to m_axis_rep_tvalid low %.3f ns at the slow corner, %.3f ns at the fast\
    corner; the interface description gives %s ns" $footprint $slow [dict get $delays func_fast] $figure]
if {$slow > $figure} {
    fail [format "%.3f ns at the slow corner, over the interface description's %s ns for the %s footprint" \
        $slow $figure [string tolower $footprint]]
}
puts "reset path: PASS"
