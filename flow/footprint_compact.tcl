# Compact footprint: the block's netlist on a die 2,889.60 um long, the strip's height kept
# (specification, section Compact outline). Only what the outline requires differs from the strip.

# 232 rows of 5,978 sites give a core of 2,869.44 by 876.96 um (2,516,384 um2) in a die of
# 2,889.60 by 899.64 um (2,599,620 um2). The strip's 1,588,000 um2 of cells and macros at first
# placement fill it at 63.1%.
set core_sites 5978
set target_utilization 63.1
set outline_ratio {}
set outline_max_area 2600000.0

# The north row keeps the strip's places for bank 0 and bank 1, with the ingress pins west of
# bank 0, and the configuration memory at the new east end. The south row needs 2,688.4 um of
# macros, so its west end and its channels keep only the 10 um halos and 10 um of wiring room
# at the west edge. The south edge's pins stand east of the report memory, one on each track,
# Metal2 and Metal4 in turn, so that each layer has a pin on every second track (0.96 um) as in the
# strip.
set row_west_width [dict create north 240.0 south 20.0]
set row_channel [dict create north 40.0 south 20.0]
set south_pin_pitch 0.48
set south_pin_layers {Metal2 Metal4}
set south_pin_strap_clearance 2.0

# TopMetal1 pairs at the strip's pitch, centred on the core: the first VDD strap stands about
# 158 um from the west end and the last about 158 um from the east end.
set topmetal1_offset 158.7

# Each macro's clock buffer stands in front of its clock pin, fed by a tap buffer at a tree net's
# driver, and the tree stage times the pair from each tree net above the capture leaf in three
# strengths each. The 512-word macros aim at 0.9 ns ahead of their read-capture registers, at least
# 0.6 ns, so that the four banks and the profile buffer come out alike; the configuration and report
# memories aim at 0.2 ns, at least 0.1 ns.
set macro_clock_aim {
    u_bank0 0.9
    u_bank1 0.9
    u_bank2 0.9
    u_bank3 0.9
    u_profile 0.9
    u_config 0.2
    u_report 0.2
}
set macro_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set macro_clock_tap_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The profile buffer is clocked behind the core clock gate, whose subtree is too shallow here for
# 0.6 ns of advance, so it gets a copy of that gate with the same enables in front of its clock pin.
set macro_clock_own_gate {u_profile}

# The sequencer's job side (its queue, entry, tokens and passes) and the logic that only it reads
# are placed under the configuration memory, in a box sized for their 37,000 um2 at the placement
# density. Placed freely, the unit parted at both ends of the lanes, and its check of the cells in
# flight ran from the entry registers to the bank ports and back over about 3 mm of wire. The bank
# side (correlation reads, lane words, unlocks) stays free beside the bank ports.
set placement_regions {{sequencer {u_seq/* !u_seq/cell_locked* !u_seq/corr_* !u_seq/cur_cell* !u_seq/cur_last*
    !u_seq/cur_valid* !u_seq/cur_word* !u_seq/cycle_parity* !u_seq/event_bank* !u_seq/event_fill* !u_seq/event_valid*
    !u_seq/lane_word* !u_seq/next_cell* !u_seq/next_last* !u_seq/occasion_number* !u_seq/u_cell_locked_gate*
    !u_seq/unlock*} {2100 400 2450 690}}}

# The tree builder parts some synchronizers' stages over two leaves, and the skew between them is
# then hold that no repair can mend, so each pair is put on one leaf.
set synchronizer_one_leaf 1
