Kelantan-PRACH integration notes
================================

Kelantan-PRACH is delivered as one flat hard block for IHP SG13G2. It is placed as a strip between the front end on its north edge and the uplink processor on its south edge, with its clocks entering at the west end. The ports and the register map are given in the Kelantan-PRACH interface description.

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

The chip joins the block's TopMetal1 straps from its TopMetal2 straps, which cross them. The block's own static drop, fed where TopMetal2 crosses the straps, must leave room in the specification's 3% per rail for the chip's grid above it, because the two drops add. The block's measured drop is given in the README with the run that measured it.

Clocks and timing
-----------------

clk and ing_clk are asynchronous to each other. The block forwards its AXI4-Lite clock at axil_clk_out, and the AXI4-Lite budgets of 8.3 ns in and out count from that pin, so the AXI4-Lite master must be clocked from axil_clk_out as it leaves the block. The ingress budget of 3.7 ns in and out counts from the mean arrival of ing_clk at the ingress registers, and the report budget of 3.3 ns from the mean arrival of clk. The SDC files in constraints/ give every clock, budget and exception, by mode (func, shift).

In scan shift (test_mode = 1, scan_en = 1, clk at 25 MHz) every register is clocked by clk, and eight chains run from scan_in[i] to scan_out[i].

Resets
------

rst_n, ing_rst_n and s_axil_aresetn are asserted asynchronously and released inside the block through a synchronizer in each domain. Any of them may be asserted alone at any time, with the effects given in the interface description, section Resets.
