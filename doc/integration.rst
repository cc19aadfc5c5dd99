Kelantan-PRACH integration notes
================================

Kelantan-PRACH is delivered as one flat hard block for IHP SG13G2. It is placed as a strip between the front end on its north edge and the uplink processor on its south edge, with its clocks entering at the west end. The ports and the register map are given in the Kelantan-PRACH interface description.

Release 3.0 has the function, ports and register map of release 2.0, and its ID still reads 0x5052_4133. It is one new layout, made by the main flow and closed at 140 MHz, that is signed off in two speed grades: 120 MHz, as before, and 140 MHz. Its footprint is that of releases 1.2 and 2.0, so a chip floorplan made for them takes it unchanged.

================================  ==========================================================
Item                              Release 3.0 against release 2.0
================================  ==========================================================
Outline, pins, pin order, edges   unchanged
Routing layers                    unchanged (Metal1 to TopMetal1)
Supply straps and feed points     unchanged (``signoff/power_sources.toml``)
Masks                             all made again (new placement and routing)
Core clock                        120 MHz or 140 MHz, by speed grade
AXI4-Lite clock (axil_clk_out)    clk divided by two: 60 MHz or 70 MHz
Ingress clock                     unchanged, 122.88 MHz at both grades
Port budgets                      unchanged, but the scan ports in functional mode, which
                                  keep 40% of the period outside (2.86 ns at 140 MHz)
Power                             see Power, for each grade
Views                             one set for each grade, with its Liberty and SDC
Latency at the ports              unchanged, cycle for cycle
================================  ==========================================================

Release 4.0 is the same design in a second footprint, 709 um shorter, described in section Compact footprint. Release 4.2 keeps the function, ports, register map, ID, pins and outlines, and mends the ingress port's reopening after an rst_n pulse shorter than a clk cycle (Kelantan-PRACH interface description, section Resets). Both footprints are new layouts, so all masks of both are made again, and each grade has a new set of views. Release 4.3 keeps release 4.2's RTL, pins and outlines and changes its layouts by an ECO on the path from rst_n to m_axis_rep_tvalid alone, about 20 cells added and 30 removed on each footprint with their nets, so that tvalid falls at most 2.7 ns (strip) and 3.2 ns (compact) after rst_n at the slow corner (Kelantan-PRACH interface description, section Resets). The masks of both footprints are made again, and each grade has a new set of views.

Release 2.0 was a new layout of release 1.2's function on release 1.2's footprint. Release 1.2 was a metal-only ECO on release 1.1's layout, and release 1.1 a functional ECO with spare cells on release 1.0's layout. All of them keep release 1.0's footprint.

Outline and pins
----------------

=================  ==========================================================
Item               Value
=================  ==========================================================
Die                3,598.56 um by 899.64 um (4:1), origin at the lower left
Core               3,578.40 um by 876.96 um
Routing layers     Metal1 to TopMetal1 (TopMetal2 is left to the chip)
Supply pins        VDD and VSS, TopMetal1 straps running north to south
=================  ==========================================================

==================================================  ======  ==============================
Ports                                               Edge    Part of the edge
==================================================  ======  ==============================
clk, rst_n, ing_clk, ing_rst_n, test_mode, scan_*   west    whole edge
s_axis_ing_*                                        north   west part
m_axis_rep_*, s_axil_*, axil_clk_out                south   east corner
==================================================  ======  ==============================

Signal pins are on Metal2 (north and south edges) and Metal3 (west edge). The exact pin positions are in the LEF abstract.

Power
-----

The block's supply pins are pairs of TopMetal1 straps, 4.0 um wide, running north to south over the whole core. The VDD strap of the first pair is centred at x = 131.60 um from the die's lower left corner and the others follow every 255.36 um (14 pairs), with each VSS strap 6.84 um east of its VDD strap. Three shorter pairs stand in channels between macros (x = 1,052.72, 1,875.80 and 2,334.08 um for VDD). The LEF abstract gives every strap as a pin shape.

On the sign-off workload at the typical corner the block draws 39.32 mW at 120 MHz and 45.72 mW at 140 MHz (run r16), within the goals of 42.0 mW and 47.0 mW. The static drop at 140 MHz is 0.19% (2.33 mV), and no supply segment or via carries more than 0.38 of the technology LEF's DC average current limit, read per cut on the via layers (``make current-density``).

The specification's 3% of static drop per rail is shared: the block takes 1% (12 mV) from its TopMetal1 straps to any cell, and the chip's grid and package keep 2% (24 mV). The block was signed off with the chip's TopMetal2 straps taken every 200 um per net from east to west (VDD at y = 50 um and VSS at y = 150 um, each plus multiples of 200 um), which cross its straps at 74 points on VDD and 60 on VSS (signoff/power_sources.py). Release 2.0 draws 39.3 mW on the sign-off workload at the typical corner (run r11), against 64.4 mW for release 1.2. Its drop was then 2.34 mV (0.19%) on VSS, and the project's own check holds it to the 1% share. The largest current into one crossing was about 2.1 mA. The chip's grid must reach every pair at least every 200 um along it, with at least two TopVia2 cuts at each crossing, and a chip grid with fewer crossings must be checked again with its own feed points.

Compact footprint
-----------------

Release 4.0 is release 3.0 on a shorter die, for a chip that places the block along a shorter edge of its front end. Its function, ports, register map, clocks, budgets, scan chains and speed grades are release 3.0's, and so is everything in the other sections unless this one says otherwise. Release 4.1 is a new layout of the same outline: the south edge's pins take Metal2 and Metal4 in turn, and the sequencer is placed in a region of its own. Its outline, pin places and order, grid and feed points are release 4.0's, and release 4.2 keeps them on a new layout of its own. It is delivered as its own set of views for each grade (build/handoff/compact/120 and build/handoff/compact/140).

=================  ==========================================================
Item               Value
=================  ==========================================================
Die                2,889.60 um by 899.64 um (2,599,600 um2), origin at the lower left
Core               2,869.44 um by 876.96 um
Routing layers     Metal1 to TopMetal1 (TopMetal2 is left to the chip)
Supply pins        VDD and VSS, TopMetal1 straps running north to south
=================  ==========================================================

Every port keeps its edge and release 3.0's order along it. The west pins stand where the strip has them, because the height is the same.

=================================================  ======  ==========================================================
Ports                                              Edge    Place (pin centres, from the die's lower left)
=================================================  ======  ==========================================================
clk, rst_n, ing_clk, ing_rst_n, test_mode, scan_*  west    as in the strip, y = 2.10 to 897.54 um, Metal3
s_axis_ing_*                                       north   as in the strip, x = 199.20 to 239.52 um, 0.96 um pitch, Metal2
m_axis_rep_*, s_axil_*, axil_clk_out               south   x = 2,789.76 to 2,826.72 um and 2,842.08 to 2,872.80 um,
                                                           one pin on each 0.48 um track, Metal2 and Metal4 in turn,
                                                           0.96 um pitch on each layer
=================================================  ======  ==========================================================

The south edge's 143 pins stand one on each 0.48 um track, in two runs on both sides of a TopMetal1 pair, and take Metal2 and Metal4 in turn from the west (72 on Metal2, 71 on Metal4). On each layer a pin then has a free track on either side, as at the strip's 0.96 um pitch. The chip must place the block with its origin on a 0.48 um grid, reach each pin from the south on the pin's own layer, and keep its own Metal2 and Metal4 shapes south of the pins clear of those wires. The block draws nothing but the pins' wires between the pins and its first row (y = 0 to 11.34 um). Every pin shape is 0.20 by 0.72 um at the die's edge. Compact footprint pins lists each pin's layer and position, and the LEF abstract of each grade gives the same shapes. The macros stand in two rows along the long edges, and the abstract obstructs Metal1 to TopMetal1 over the whole block except the pins.

The supply straps follow the strip's rules: pairs of 4.0 um TopMetal1 straps every 255.36 um, each VSS strap 6.84 um east of its VDD strap, here with the first VDD strap at x = 168.08 um and eleven pairs across the core, and three shorter pairs over rows that cross no pair (x = 13.04, 1,052.72 and 2,831.12 um for VDD). The chip's TopMetal2 straps, taken every 200 um per net as for the strip (VDD at y = 50 um and VSS at y = 150 um, each plus multiples of 200 um), cross them at 58 points on VDD and 47 on VSS (``signoff/power_sources_compact.toml``). On the sign-off workload at the typical corner the block draws 39.47 mW at 120 MHz and 45.90 mW at 140 MHz (run r16). The static drop at 140 MHz is 0.18% (2.15 mV), within the block's 1% share. The largest current into one crossing was about 2.1 mA in release 4.0 (run r13; the strip: 2.2 mA), and was not computed again for releases 4.1 to 4.3. The chip's grid must reach every pair at least every 200 um along it, with at least two TopVia2 cuts at each crossing, as for the strip.

The clock arrives at the port registers 2.02 ns after clk on average at the slow corner, against 1.72 ns in the strip, and 1.08 ns after ing_clk, against 0.93 ns (sign-off's port skew check, run r16). The port budgets are unchanged and already allow for it, and the Liberty views of each grade give the compact block's own arcs.

Clocks and timing
-----------------

The core clock is 120 MHz or 140 MHz, by speed grade, and everything that the chip must know about the grade follows from it: the AXI4-Lite clock is half of it, and the hand-off views of each grade are timed at its period. clk and ing_clk are asynchronous to each other, and at 140 MHz the core clock is the faster of the two. The block forwards its AXI4-Lite clock at axil_clk_out, and the AXI4-Lite budgets of 8.3 ns in and out count from that pin, so the AXI4-Lite master must be clocked from axil_clk_out as it leaves the block. The ingress budget of 3.7 ns in and out counts from the mean arrival of ing_clk at the ingress registers, and the report budget of 3.3 ns from the mean arrival of clk. The hand-off SDC files give every clock, budget and exception, by mode (func, shift). The block's clock arrives at its port registers at the slow corner 1.72 ns after clk on average, and 0.93 ns after ing_clk (sign-off's port skew check, run r16), and the port budgets already allow for it.

Scan
----

==================  ===================================================================
Item                Value
==================  ===================================================================
Chains              eight, scan_in[i] to scan_out[i], 972 or 973 registers each (7,780 in all)
Shift               test_mode = 1, scan_en = 1, clk at 25 MHz, 40% of the period outside the block on every port
Capture             test_mode = 1, scan_en = 0
Clocks in test      every register on clk, through the ingress clock mux, the divider's open gate and the clock gates
Resets in test      the reset ports act directly, without their synchronizers, and must be held released during shift
==================  ===================================================================

The chains are ordered by location from west to east, and none ends on a synchronizer's first stage. In functional mode scan_out shows the last register of each chain.

scan_en is the test enable of u_core_gate and of the 120 register gates. It opens them all, so the tester must hold scan_en high through the whole shift, as before, or the chains stop at the gated registers. In capture scan_en is low and each gate follows its enable, so a gated register captures only in a cycle in which its enable is high. test_mode does not act on the register gates.

Resets
------

rst_n, ing_rst_n and s_axil_aresetn are asserted asynchronously and released inside the block through a synchronizer in each domain. Any of them may be asserted alone at any time, with the effects given in the interface description, section Resets.

The core reset takes effect 34 or 35 clk cycles after rst_n falls, once the ports are closed, and it needs clk running. The delay line that applies it has no reset of its own, so the block is brought up in this order:

1. Assert rst_n, ing_rst_n and s_axil_aresetn. The clocks may still be stopped. ``s_axis_ing_tready`` is low from the assertion of ing_rst_n and ``m_axis_rep_tvalid`` from that of rst_n, and the AXI4-Lite readies and valids from that of s_axil_aresetn, without a clock edge. axil_clk_out is low while rst_n and s_axil_aresetn are both asserted. The data outputs are not defined until clk has run.
2. Start clk and ing_clk, and hold rst_n low for at least 40 clk cycles with clk running.
3. Release the three resets in any order. axil_clk_out starts on the fourth clk edge after the first of rst_n and s_axil_aresetn is released, and the ports open within 55 clk cycles after rst_n rises.

After power-up rst_n needs no minimum width. A pulse shorter than a clk cycle still closes the ports and resets the core, and the report stream closes as rst_n falls, so a receiver reset by the same rst_n takes no word from before the reset and only whole reports after it. The chip's reset controller must keep clk running through every core reset.

Spare cells
-----------

The block holds 881 spare cells in 83 clusters for metal-only fixes, one cluster beside the pin edge of each macro and the others spread so that every standard cell lies within 150 um of a cluster. Each cluster has two two-input NAND gates, one two-input NOR gate, two inverters, an and-or-invert gate, a two-to-one multiplexer, a buffer, a tie-low and a tie-high cell, and 51 clusters also hold a scan flip-flop. The cells are named ``spare_<cluster>_<kind>_<index>``, with the kinds nand2, nor2, inv, aoi21, mux2, buf, tielo, tiehi and flop, and their nets ``spare_<cluster>_low`` and ``spare_<cluster>_high``. Gate inputs are tied low. The flip-flops have their data, scan input and scan enable tied low and their reset high, are clocked from a leaf of the tree of clk, and are not in a scan chain. The spare cells appear in the routed netlist, the DEF and the GDS, and the gates and ties are marked dont_touch in the block's database. All of them are free in release 2.0. A fix that uses them changes Metal1 and above only, and must be timed again with the chip.

Hand-off views
--------------

``make handoff`` writes the views below for each grade, into build/handoff/120 and build/handoff/140, from the final database of release 3.0 after the post-route timing stage, and then reads each of them back. The layout, netlist, abstract and parasitics are the same in both sets, and the Liberty views and the SDC are each timed at their grade's period. Each Liberty view is written in a session with only its own corner loaded, from the functional constraints without the driving cell, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses above the block.

=================================  ===================================================================
View                               Content
=================================  ===================================================================
prach_top.gds                      the block with the kit's cells and SRAMs merged, the GDS that sign-off passed
prach_top.lef                      the abstract: pins on their metal, supply pins on TopMetal1, obstructions Metal1 to TopMetal1
prach_top.v                        the routed netlist, without fill cells
prach_top_func.sdc                 the functional constraints and the reset path's bounds as the timing tool read them on the final database
prach_top_shift.sdc                the scan shift constraints, written in the same way
prach_top_CORNER.lib               timing views for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
prach_top_CORNER.spef              the extracted parasitics of each corner, with the capacitance of that corner
=================================  ===================================================================

The SDC files need no other file. They hold every clock, the generated and forwarded AXI4-Lite clocks, the port budgets, the case settings and the exceptions, each exception and case setting with its reason as a comment. The port budgets count from a named register's clock pin (-reference_pin), the register nearest the mean clock arrival of its clock at the slow corner. The read-back check reads each file alone into a new session on the final database and fails on a warning or error of the SDC reader, on an unconstrained endpoint, and on a clock, case setting or exception that the committed constraints have and the file lacks. The forwarded clock's port axil_clk_out is the only endpoint without an output delay, because it carries a clock.

The platform's extraction rules are nominal only. The views are extracted once, with the vias at the kit's resistance (20 ohms on Via1 to Via4) rather than the tenth of it that the platform's RC settings give. Sign-off times the slow corner with the capacitance of that extraction times 1.12 and the fast corner with 0.88, so each corner's SPEF carries its own capacitance: ground and coupling capacitance are scaled by 1.12 (slow), 1.00 (typical) and 0.88 (fast), and resistance is the same in all three. The flow's own post-route timing and hold repair read the same extraction with the same factors. Each Liberty view is written with its own corner's SPEF. The scaling step reads its output back and fails unless the total capacitance is the stated multiple of the nominal, 296.68 pF over 39,083 nets on the strip and 310.87 pF over 39,419 nets on the compact footprint (run r16).

The timing views leave out three things. The crossing exceptions between clk and ing_clk are not in them, which is safe because those exceptions cover only paths between registers inside the block, and every port is timed against exactly one of the two clocks. The views therefore have no path that an exception would change. They are written without the reset path's bounds, which end on inner pins and run through clear arcs that a view has no arc for, so the fall of m_axis_rep_tvalid after rst_n is given by the interface description alone. s_axil_bresp[0] and s_axil_rresp[0] are constant and have no arcs. The setup and hold checks at the inputs include the block's 5% derates, while the clock-to-output arcs are written without them, so the chip's own cell derate must be applied to the block as to any other cell.

Every view was checked against the block's own timing of its ports on the final database, at the same corner and with the same constraints without the driving cell. The check takes the view's arcs at zero input and clock transition and at the 20 fF output load added to the output pin's own capacitance, which is the load that a timer gives the arc, applies the 5% derate to the clock-to-output arcs, and fails on any arc that differs by more than 20 ps or 2%, whichever is larger, or that exists on one side only. On the layouts of run r16 it compared 227 setup, 224 hold and 164 clock-to-output arcs at each corner, and the largest differences were 6.5 ps (slow), 5.3 ps (typical) and 2.5 ps (fast) on the strip and 10.7 ps, 5.0 ps and 2.3 ps on the compact footprint, all on setup arcs of AXI4-Lite inputs. The reset ports have setup arcs only, against the recovery of their synchronizers.

Known open items
----------------

* The chip's TopMetal2 grid was assumed for the IR sign-off (see Power). A grid with fewer crossings must be checked again.
* The kit's extra DRC rules are not among the release bars, because the block has over 10,000 cells. They were run on release 4.3's GDS of both footprints and gave no marker (run r16). Sign-off runs the main rules and LVS, which gave 0 DRC markers and a clean LVS at both grades.
* The 140 MHz grade rests on the macros' access time, since their views give no cycle time (Kelantan-PRACH specification, section Speed grade).
* The SPEF views scale the nominal extraction for each corner, as sign-off does, rather than extracting each corner with its own rules.
* The clock-to-output arcs of the Liberty views carry no derate (see Hand-off views).
* The core reset needs clk running, and rst_n must be held low for at least 40 clk cycles with clk running at power-up (see Resets).
* m_axis_rep_tvalid falls after rst_n falls without a clock edge, up to 2.7 ns later on the strip and 3.2 ns on the compact footprint at the slow corner, within the constraints' 4.8 ns. A report receiver that is not reset by rst_n must take no word within that time (Kelantan-PRACH interface description, section Resets).
* TopMetal1 covers about 3% of the block's area, under the kit's 25% density minimum, so the chip's fill must cover it.

