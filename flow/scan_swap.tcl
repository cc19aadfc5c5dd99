source [file join [file dirname [info script]] settings.tcl]

read_db $out/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The scan enable reaches every register now, so that placement and repair see its load.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The twins have two pins more, which swapMaster refuses, so each register is made anew
# under its own name and joined to its old nets.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable

    # Each scan input holds its own register's output until the chains are stitched after
    # global placement, so that no endpoint is left unconstrained meanwhile.
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_hold"]
        [$twin findITerm Q] connect $output
    }
    [$twin findITerm SCD] connect $output
    dict incr swapped $master
}

# every register must now be a scan register
set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr plain
    }
}
dict for {master count} $swapped {
    puts "scan swap: $count $master to [dict get $scan_twins $master]"
}
if {$plain > 0} {
    error "$plain registers left without a scan twin"
}

write_db $out/scan.odb
write_def $out/scan.def
