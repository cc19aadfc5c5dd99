source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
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

# Pins and ports that a net reaches through buffers and inverters, each with the
# number of inversions on the way.
proc reach {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
            set buffer [expr {$cell ne "" && [get_property $cell is_buffer]}]
            set inverter [expr {$cell ne "" && [get_property $cell is_inverter]}]
            if {!$buffer && !$inverter} {
                lappend found [list pin $iterm $inversions]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$inversions + $inverter}]
                }
            }
        }
    }
    return $found
}

# spare flip-flops stay off the chains
set scan_masters [dict values $scan_twins]
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
        dict set registers [$inst getName] 0
    }
}

# chains from scan_in to scan_out
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set fault ""
    while {$fault eq ""} {
        set next {}
        foreach target [reach $net] {
            lassign $target kind object inversions
            if {$kind eq "port" && $object eq "scan_out\[$index\]"} {
                lappend next [list port $object $inversions]
            } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
                lappend next [list pin $object $inversions]
            }
        }
        if {[llength $next] != 1} {
            set fault "[llength $next] scan successors after [expr {$last eq {} ? {the input} : $last}]"
            break
        }
        lassign [lindex $next 0] kind object inversions
        if {$inversions % 2} {
            set fault "inverted scan data after $last"
            break
        }
        if {$kind eq "port"} {
            break
        }
        set inst [$object getInst]
        set last [$inst getName]
        if {![dict exists $registers $last] || [dict get $registers $last]} {
            set fault "$last is no free scan register"
            break
        }
        dict set registers $last 1
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    check [expr {$fault eq ""}] [string trimright "chain $index from scan_in\[$index\] to scan_out\[$index\], $length registers $fault"]
    check [expr {![string match *u_stage1 $last]}] "chain $index ends on $last"
    lappend lengths $length
}
set missed [llength [lmap {name on} $registers {if {$on} continue; set name}]]
check [expr {$missed == 0}] "$missed of [dict size $registers] scan registers on no chain"
check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths"

# a synchronizer's first stage drives its second stage alone, unbuffered and side by side
dict for {name on} $registers {
    if {![string match *u_stage1 $name]} {
        continue
    }
    set first [$block findInst $name]
    set second_name "[string range $name 0 end-1]2"
    set second [$block findInst $second_name]
    if {$second eq "NULL"} {
        check 0 "$name has a second stage"
        continue
    }
    set others 0
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $second} {
            incr others
        }
    }
    check [expr {$others == 0}] "$name drives $second_name alone"
    set first_box [$first getBBox]
    set second_box [$second getBBox]
    set beside [expr {[$first_box yMin] == [$second_box yMin]
        && ([$first_box xMax] == [$second_box xMin] || [$second_box xMax] == [$first_box xMin])}]
    check $beside "$name beside $second_name"
}

# scan enable at every register, and a test enable at every clock gate, none inverted
proc enabled_pins {port} {
    global block
    set found {}
    foreach target [reach [[$block findBTerm $port] getNet]] {
        lassign $target kind object inversions
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCE"} {
            dict set found [[$object getInst] getName] $inversions
        }
    }
    return $found
}
set scan_enabled [enabled_pins scan_en]
set test_enabled [enabled_pins test_mode]
set missing 0
set inverted 0
dict for {name on} $registers {
    if {![dict exists $scan_enabled $name]} {
        incr missing
    } elseif {[dict get $scan_enabled $name] % 2} {
        incr inverted
    }
}
check [expr {$missing == 0 && $inverted == 0}] \
    "scan_en at [expr {[dict size $registers] - $missing}] of [dict size $registers] registers, $inverted inverted"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate} {
        continue
    }
    set name [$inst getName]
    set source ""
    if {[dict exists $scan_enabled $name] && [dict get $scan_enabled $name] % 2 == 0} {
        set source scan_en
    } elseif {[dict exists $test_enabled $name] && [dict get $test_enabled $name] % 2 == 0} {
        set source test_mode
    }
    check [expr {$source ne ""}] "clock gate $name enabled in test by [expr {$source eq {} ? {neither port} : $source}]"
}

if {$failures > 0} {
    puts "scan check: $failures failed"
    exit 1
}
puts "scan check: all passed"
