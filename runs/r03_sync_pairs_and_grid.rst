r03: synchronizer pairs and the grid's via markers
==================================================

After the divider's reset synchronizer was added, scan stitching stopped with ``u_core_reset_sync/u_stage1 does not drive u_core_reset_sync/u_stage2``. Placement had put the first stage at x = 540 um and the second at x = 1,262 um, and repair had buffered the net between them (``rebuffer8306``). The first stage's D pin was on the tie-high net that synthesis shares with 7,165 constant pins, among them the unreset RESET_B pins of the ingress FIFO's words, and timing-driven placement pulled it into the FIFO along that net. The other synchronizers were 4 to 120 um apart.

Each synchronizer's first stage now gets its own tie cell before global placement, is moved beside its second stage after it and held there, and the net between the stages is kept from repair. The scan check now requires that a first stage drives only its second stage, with no buffer, and that the two abut in one row. All 17 synchronizers pass in the routed DEF.

The router's 2 Cut Short markers on VDD TopVia1 came from the grid: the Metal5 band straps were offset so that their top edges lay on rail centres, and where the grid generator started an extra TopMetal1 piece in the gap between u_bank1 and u_config, the strap's TopVia1 array partly covered the rail stack's. The straps are now centred in a row, 0.67 um clear of every rail stack, and the router finds no violation on the new grid (2 on the old).

With the new placement two banks shared one clock leaf, which left no room for the configuration memory's clock buffer. A full leaf now passes the macro to the leaf with the next most capture registers.

============================  ============  ============
Routed result                 Before (r02)  After
============================  ============  ============
Setup, func slow (ns)         +0.882        +0.920
Hold, fast (ns)               +0.074        +0.051
Global route overflow         0             0
Router violations             2             0
============================  ============  ============

The figures after are from the rebuild of commit 2ea4115 in build/prach, which the second sign-off run (r04) reads.
