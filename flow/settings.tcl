set top prach_top
set out $::env(FLOW_OUT)

# views
set lef_files $::env(LEF_FILES)
set lib_files $::env(LIB_FILES)
set rc_script $::env(RC_SCRIPT)
set rcx_rules [file join [file dirname $rc_script] rcx_patterns.rules]
set sdc_file $::env(SDC_FILE)

# The outline comes from the first synthesis. It has 647,200 um2 of cells, and 112,400 um2 more
# once the 7,721 registers take their scan twins. Placement adds about 34,600 um2 (timing repair,
# port buffers and tie cells) and the macros cover 826,900 um2, so 1,621,100 um2 fill 3,117,500 um2
# of core at 52%. Margins of three rows and 21 sites keep the die at the origin. A 4:1 die then
# takes 31.5 sites per row plus 147, and 232 rows of 7,455 sites give a core of 3,578.40 by
# 876.96 um (3,138,100 um2) in a die of 3,598.56 by 899.64 um.
set core_rows 232
set core_sites 7455
set core_margins {11.34 11.34 10.08 10.08}
set site CoreSite
set site_width 0.48
set row_height 3.78
set target_utilization 52.0
# the outline that the floorplan check holds: a 4:1 strip
set outline_ratio 4.0
set outline_max_area {}

# Macro rows from the west, turned so that their pins face the central band. The configuration
# memory stands at the east end of its row, beside the AXI4-Lite slave, which leaves the rows
# east of bank 1 to the lanes and the chirp generator.
set macro_rows {
    north {u_bank0 u_bank1 u_config}
    south {u_bank2 u_bank3 u_profile u_report}
}
set east_end_macros {u_config}
set macro_orient {north R0 south MX}
set west_width 240.0
set macro_channel 40.0
# the west end and the channels of each row, where a footprint makes them differ
set row_west_width [dict create north $west_width south $west_width]
set row_channel [dict create north $macro_channel south $macro_channel]
set halo_pin 20.0
set halo_other 10.0

# pins by edge
set ingress_pins {s_axis_ing_*}
set report_pins {m_axis_rep_*}
set axil_pins {s_axil_*}
set west_pins {clk rst_n ing_clk ing_rst_n test_mode scan_en scan_in* scan_out*}
set pin_hor_layer Metal3
set pin_ver_layer Metal2
# Every pin stands where release 1.2 put it (flow/pins.txt). A footprint may instead pack the
# south edge's pins, in the table's order, at this pitch east of the south row, taking the layers
# of the list in turn from the west (an empty list keeps the table's layer).
set south_pin_pitch {}
set south_pin_layers {}
set south_pin_strap_clearance {}
# Pins of one edge on one layer stand at least this many tracks apart, so that the chip's router
# has a free track beside each of them.
set pin_layer_tracks 2

# tracks on the cells' grid
set track_x_pitch 0.48
set track_y_pitch 0.42

# routing
set min_route_layer Metal1
set max_route_layer TopMetal1

# scan twins
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Power grid. TopMetal1 straps come in pairs, VSS three tracks east of VDD, with the first pair
# half a pitch in from the west edge of the core. Centred on a track, a strap blocks three tracks
# at any width up to 4.2 um.
set rail_width 0.44
set topmetal1_width 4.0
set topmetal1_pitch 255.36
set topmetal1_spacing 2.84
set topmetal1_offset 122.26
set metal5_width 2.0
set macro_metal5_pitch 15.0

# placement
set dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set place_density 0.60
# placement regions, each {name {name patterns, ! to leave out} {x0 y0 x1 y1}} in um; the strip has none
set placement_regions {}
set tie_cells {sg13g2_tiehi sg13g2_tielo}

# Spare clusters on release 1.1's grid: one beside the pin edge of each macro, then a hexagonal
# grid of this radius over the standard cells. A grid point needs this many cells within the
# radius and must lie clear of the macros' halos.
set spare_file [file join [file dirname [info script]] spares.txt]
set spare_radius 140.0
set spare_edge_offset 12.0
set spare_halo 10.0
set spare_least_cells 20
set spare_clock_reach 150.0
set physical_cells {^sg13g2_(fill|decap|antenna)}

# Scan chains run up and down columns of this width. Of 10 to 45 um, 30 gave the least wire.
set scan_chains 8
set scan_column_width 30.0
set port_buffer sg13g2_buf_1
set clock_gate sg13g2_slgcp_1

# clock tree, within the fanout limit of 8 that the cells' library sets
set cts_cluster_size 8
# On the strip the synchronizer stages stay on the leaves that the tree builder gives them, one or two.
set synchronizer_one_leaf 0
set cts_max_skew 0.15
set macro_clock_pins {A_CLK B_CLK}
set macro_clock_buffer sg13g2_buf_4
# A footprint may aim each macro's clock advance (ns, by wrapper) and let the tree stage choose
# the buffer's strength from this list, with the buffer in front of the macro's clock pin.
set macro_clock_aim {}
set macro_clock_buffers {}
set macro_clock_tap_buffers {}
set macro_clock_own_gate {}

# core clock periods of the speed grades, at each of which the one layout is signed off
set grade_periods {8.333 7.143}

# Timing repair keeps 0.1 ns of hold in hand, because the SRAM inputs lost up to 0.18 ns of
# hold slack between the placement estimate and the global routes.
set setup_margin 0.0
set hold_margin 0.1

# Routing. Global routing leaves most of Metal2 and half of Metal3 free for pin access.
set min_signal_layer Metal2
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# A footprint other than the strip (FOOTPRINT) changes only what its outline requires.
if {[info exists ::env(FOOTPRINT)] && $::env(FOOTPRINT) ne "" && $::env(FOOTPRINT) ne "strip"} {
    source [file join [file dirname [info script]] footprint_$::env(FOOTPRINT).tcl]
}
