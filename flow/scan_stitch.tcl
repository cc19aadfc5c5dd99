source [file join [file dirname [info script]] settings.tcl]

foreach lib $lib_files {
    read_liberty $lib
}
read_db $out/place.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]

# Scan registers, whatever clock gate they are behind. Spare flip-flops stay off the chains.
set scan_masters [dict values $scan_twins]
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
        dict set registers [$inst getName] $inst
    }
}

# A synchronizer's first stage is followed by its own second stage, so that its output
# still feeds one flip-flop alone and no chain can end on it.
set units {}
set paired {}
set stage_nets {}
dict for {name inst} $registers {
    if {![string match *u_stage1 $name]} {
        continue
    }
    set second_name "[string range $name 0 end-1]2"
    if {![dict exists $registers $second_name]} {
        error "no second stage beside $name"
    }
    set second [dict get $registers $second_name]
    if {[[$inst findITerm Q] getNet] ne [[$second findITerm D] getNet]} {
        error "$name does not drive $second_name"
    }
    lappend units [list $inst $second]
    lappend paired $second_name
    lappend stage_nets [[$inst findITerm Q] getNet]
}
dict for {name inst} $registers {
    if {![string match *u_stage1 $name] && $name ni $paired} {
        lappend units [list $inst]
    }
}

# Units are ordered up and down narrow columns from west to east, and the sequence is cut
# into chains of equal length, so each chain covers one slice of the core.
set ordered {}
foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set column [expr {int(($x - $core_x0) / $scan_column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $key $unit]
}
set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]

# A chain closes before a unit that would take it past its even share of the registers left.
set remaining [dict size $registers]
set chains {}
set chain {}
foreach entry $ordered {
    set unit [lindex $entry 2]
    set left [expr {$scan_chains - [llength $chains]}]
    set most [expr {($remaining + $left - 1) / $left}]
    set least [expr {$remaining / $left}]
    if {$left > 1 && ([llength $chain] + [llength $unit] > $most
            || ([llength $chain] >= $least && [llength $chain] + [llength $unit] > $least))} {
        lappend chains $chain
        set remaining [expr {$remaining - [llength $chain]}]
        set chain {}
    }
    lappend chain {*}$unit
}
lappend chains $chain
set lengths [lmap chain $chains {llength $chain}]
if {[llength $chains] != $scan_chains
        || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains of $lengths registers are not balanced"
}

# clock net of a register ahead of its clock gates, which scan shift keeps open
proc clock_root {inst} {
    global clock_gate
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $clock_gate} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        set driver [$net getFirstOutput]
    }
    return $net
}

# The scan inputs are timed against clk in functional mode, so a chain that would start on a
# register of the ingress clock starts instead on its first register of clk outside a synchronizer.
set core_clock [[$block findBTerm clk] getNet]
set chains [lmap chain $chains {
    set first [lsearch -exact [lmap inst $chain {expr {[clock_root $inst] eq $core_clock
        && ![string match *u_stage* [$inst getName]]}}] 1]
    if {$first < 0} {
        error "a scan chain holds no register of clk"
    }
    list [lindex $chain $first] {*}[lreplace $chain $first $first]
}]

# Placement keeps the nets between synchronizer stages untouchable, which also refuses the
# scan connections, so they are opened for the stitch alone.
foreach net $stage_nets {
    $net setDoNotTouch 0
}

# stitch each chain from its input port to its output port
set ties {}
set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The output buffer from placement has a tie cell at its input until now.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match *buf* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set input [$driver findITerm A]
    lappend ties [$input getNet]
    $input disconnect
    $input connect $previous
    incr index
}

foreach net $stage_nets {
    $net setDoNotTouch 1
}

# tie cells that served only the scan outputs
foreach net [lsort -unique $ties] {
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $tie ne ""} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# input port buffers, as placement gave the other ports
for {set index 0} {$index < $scan_chains} {incr index} {
    insert_buffer -net "scan_in\[$index\]" -buffer_cell $port_buffer \
        -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
}

# Clock domains met along each chain, by the register clock nets before the tree. A gated
# register counts with the net ahead of its clock gate, which scan shift keeps open.
set index 0
foreach chain $chains {
    set changes 0
    set last ""
    foreach inst $chain {
        set clock [[clock_root $inst] getName]
        if {$last ne "" && $clock ne $last} {
            incr changes
        }
        set last $clock
    }
    puts [format "scan chain %d: %d registers, %d changes of clock domain" $index [llength $chain] $changes]
    incr index
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $out/stitch.odb
write_def $out/stitch.def
