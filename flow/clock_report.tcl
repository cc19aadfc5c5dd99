source [file join [file dirname [info script]] settings.tcl]

set fast_lib_files $::env(FAST_LIB_FILES)
foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
set stage $::env(CLOCK_STAGE)
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
define_scene func_slow -mode func -liberty $lib_files
define_scene func_fast -mode func -liberty $fast_lib_files
source $rc_script
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
    estimate_parasitics -placement
}

# Latency of a pin's rising edge from one clock, midway between the early and late
# arrivals, or nothing where that clock does not reach it.
proc latency {scene clock pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set report [open $out/clock_$stage.txt w]
puts $report "clock         scene      registers  min (ns)  mean (ns)  max (ns)  skew (ns)  earliest and latest register"

# registers of each clock, macros and clock gates left out
set registers {}
foreach clock {clk ing_clk axil_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    dict set registers $clock $pins
}

set means {}
foreach scene {func_slow func_fast} {
    dict for {clock pins} [dict get $registers] {
        set values {}
        foreach pin $pins {
            set value [latency $scene $clock $pin]
            if {$value ne ""} {
                lappend values [list $value [get_full_name $pin]]
            }
        }
        set values [lsort -real -index 0 $values]
        lassign [lindex $values 0] low first
        lassign [lindex $values end] high last
        set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
        dict set means $scene $clock $mean
        puts $report [format "%-13s %-10s %9d  %8.3f  %9.3f  %8.3f  %9.3f  %s %s" $clock $scene [llength $values] \
            $low $mean $high [expr {$high - $low}] $first $last]
    }

    # the forwarded clock against the registers that it times
    set forwarded [latency $scene axil_clk_out [get_ports axil_clk_out]]
    puts $report [format "%-13s %-10s %9s  %8s  %9.3f  %8s  %9.3f" axil_clk_out $scene port "" $forwarded "" \
        [expr {$forwarded - [dict get $means $scene axil_clk]}]]
}

# Each macro clock pin against its earliest read-capture register, where a positive
# margin means the macro is clocked first.
puts $report ""
puts $report "macro clock pin            scene      pin (ns)  capture min (ns)  margin (ns)"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [string map {\\/ /} [$inst getName]]]
    set captures {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        if {$clock_pin ne ""} {
            lappend captures $clock_pin
        }
    }
    foreach pin [get_pins -quiet [lmap name $macro_clock_pins {string cat [get_full_name $cell] / $name}]] {
        foreach scene {func_slow func_fast} {
            set arrival [latency $scene clk $pin]
            if {$arrival eq "" || ![llength $captures]} {
                continue
            }
            set earliest [tcl::mathfunc::min {*}[lmap capture $captures {latency $scene clk $capture}]]
            puts $report [format "%-26s %-10s %8.3f  %16.3f  %11.3f" [get_full_name $pin] $scene $arrival $earliest \
                [expr {$earliest - $arrival}]]
        }
    }
}
close $report

puts [exec cat $out/clock_$stage.txt]
