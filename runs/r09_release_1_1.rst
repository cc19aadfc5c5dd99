r09: release 1.1, a functional ECO on release 1.0's layout
==========================================================

Release 1.1 makes the six event counters saturate at 0xFFFF_FFFF and raises the ID's version to 2. The change reaches the layout as an ECO on release 1.0's routed database, which also receives 872 spare cells. The release run is ``make release`` from a clean clone of commit df25eea with an empty build folder, on 8 threads. It rebuilt release 1.0's layout from ``base/rtl/`` with the main flow, applied the ECO, ran the timing stage, wrote the GDS, the sky130 reference and every hand-off view, ran the whole sign-off under the release bars and then the project's own checks.

The run took 37 minutes, with CI running beside it for 14 of them. The sign-off ended in ``SIGNOFF PASS prach: 31 passed; not applicable: rebuilt, levels, faults``, with the report marked as a release. Lock, goals, frozen and record (17 of 17, against the figures renewed on the same commit) passed, and nothing is pending. Every own check passed, and the floorplan and scan checks of the base passed. The release run's base synthesis, base DEF and release 1.1 DEF are identical, byte for byte, to those of the working builds that this record quotes, and every sign-off figure below came out the same.

Base
----

The base's synthesis reads release 1.0's copy of the AXI4-Lite slave and gives, byte for byte, the netlist that synthesis gives from the files of commit 665f5b8, whose only change after release 1.0's commit 0fded33 is in the tool notes. Two builds of the base's whole flow on 8 threads gave the same DEF and netlist byte for byte, and the base's timing stage reports the same figures as r07 and r08 (382 buffers added, 119 cells resized, +0.853 ns setup and +0.121 ns hold at the flow's extraction), so the base is release 1.0's layout. The change stage is deterministic in the same way: two runs gave the same DEF.

Change
------

``flow/eco_patch.py`` takes the 224 registers named in ``flow/eco_registers.txt`` and copies their cones from the new synthesis. Its comparison of both syntheses over 512 random patterns found no other endpoint changed. As expected it cannot see the saturation, which needs a counter at the top.

::

   registers: 7762, named by the change: 224, endpoints differing over 512 random patterns: 0
   cone cells in the new synthesis: 942, cone inputs: 360
   spare clusters: 81, farthest standard cell 139.9 um from one

The change stage (``flow/change.tcl``) reported, against the base:

::

   registers with new cones: 224
   cells added: 1819      (942 cone cells, 5 fanout buffers, 872 spare cells)
   cells removed: 812
   cells resized: 0
   cells moved: 0
   nets rerouted: 1565

   unit            cells  x min (um)  x max (um)  y min (um)  y max (um)
   u_axil            942      2936.2      3270.7       151.2       691.7
   fanout buffer       5      3087.4      3118.6       287.3       487.6
   spare             872        10.1      3520.8        11.3       884.5

The copied cones stand beside the AXI4-Lite slave at the east end, within 335 um in x and 540 um in y, because their inputs include registers of the sequencer, the report queue and the detector that the read multiplexer reads. Five base registers would have driven more than eight loads, and each got a buffer for its new loads. 19 spare flip-flops were left out because no free leaf of clk lay within 150 um. The timing stage that follows found every scene within its margins and changed nothing:

::

   scene        setup before  setup after  hold before  hold after
   func_slow           0.853        0.853        0.318       0.318
   func_fast           2.873        2.873        0.120       0.120
   shift_slow          3.394        3.394        0.318       0.318
   shift_fast          5.369        5.369        0.120       0.120

.. figure:: ../doc/layout.png
   :width: 100%

   Release 1.1 from its GDS (``make build/prach/r1_1/eco.png``): the cells of the ECO in red, beside the AXI4-Lite slave at the east end, and the spare cells in blue.

Sign-off's ``frozen`` check, against the base's DEF, with the 812 removed cells and the spare flip-flops listed as exceptions in ``signoff/frozen_except.toml``:

::

   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 812 changes
         note: clock_tree: frozen.except allows 62 changes
   figures: cells_added=1819 cells_removed=812 cells_resized=0 cells_moved=0 nets_rerouted=2575

Sign-off counts 2,575 rerouted nets, against the change stage's 1,565 nets whose pins changed, because it also counts nets whose pins stayed and whose wires the router moved. ``equiv`` proved the final netlist equal to the new synthesis (6 of 6 items), and ``rtl`` matched it to the RTL, with 249 of 25,234 compare points resting on random cycles (the lanes' products among them), as in r07.

Two earlier versions of the change were replaced. In the first, spare flip-flops took the nearest leaf with room, and three of them shared one leaf, which brought the worst hold slack at the flow's extraction to +0.105 ns. In the second, each leaf took one spare, and the flow's hold slack came back to +0.118 ns. Its whole sign-off passed, with +0.107 ns of hold, but some flip-flops then ran 400 to 600 um of clock wire, and the worst clock slew rose to 144 ps against the limit of 150 ps, on ``spare_57_flop_0``. A reach of 150 um from leaf to flip-flop brought the slew back to 71 ps.

Figures
-------

=================================  ===================  ===================
Figure (sign-off unless named)     r08, release 1.0     r09, release 1.1
=================================  ===================  ===================
Setup slack, func slow             +0.848 ns            +0.848 ns
Setup slack, shift slow (ports)    +3.493 ns            +3.471 ns
Hold slack, worst                  +0.112 ns (shift)    +0.111 ns (shift), +0.127 ns (func)
Port skew, clk, slow               0.092 ns             0.072 ns
Clock slew, worst                  not recorded         71 ps (spare_60_flop_0)
Synthesized cells, registers       36,485, 7,760        36,627, 7,760
Placed cells (with spares, fill)   not recorded         45,860
Cell area (no macros)              834,308 um2          846,240 um2
Wire length                        2.48 m               2.51 m
IR drop, worst rail                0.17% (1.99 mV)      0.17% (1.99 mV, VDD)
Power, workload, typical           64.0 mW              64.4 mW
Line and branch coverage           99.9%, 99.7%         99.9%, 99.7%
Mutants caught, all / control      29 of 30 / 20 of 20  30 of 30 / 20 of 20
DRC markers, LVS                   0, clean             0, clean
=================================  ===================  ===================

Every own check passed on the same build:

::

   port reports: PASS, 4 runs give the same 12 words
   port names: PASS
   X PASS  (RTL and netlist)
   scan chains: PASS, lengths 970 970 970 970 970 970 970 970  (62 spare scan registers off the chains, inputs tied low)
   SCAN PASS
   FIGURE update_cycles 6
   forward loop: PASS  (worst 2.901 ns, u_bank_port3)
   IR SHARE PASS: worst rail 0.166% (1.99 mV) against the block's share of 1.0%
   BENCH PASS  (saturation case, RTL)
   COUNTER NETS PASS: 192 register outputs in build/prach/r1_1/eco.v
   BENCH PASS  (saturation case, routed netlist)
   changed registers: 224, cells of the removed cones: 812, still present: 0
   ECO CONES PASS
   spare clusters: 81, spare cells: 872, farthest standard cell: eco1_274 at 141.9 um (limit 150 um)
   SPARE PASS

The mutant that held the configuration memory's read enable at 1 (mutant 14) was set aside by the sign-off's own rule and redrawn in this run, so 30 of 30 were caught. In release 1.0 it survived. The saturation case fails on release 1.0, on its RTL and on its routed netlist, at the ID register and at every counter (19 failures), and the control unit testbench fails there with 16 errors.

Every figure of the record lies within 2% of release 1.0's: the hold slack moved from +0.112 ns to +0.111 ns, the cell area by 1.4% and the wire by 1.3%. The record was renewed all the same, by a whole run with ``--record`` on the layout of commit df25eea before the release run, so that release 1.1 is compared with its own figures from now on. The second version of the change had moved the hold slack past the band, to +0.107 ns. Its worst hold endpoint, as now, is the input ``s_axis_ing_tdata[9]`` in shift mode at the fast corner, whose budget counts from the register nearest the mean arrival of the test clock. The spare flip-flops are more sinks of that clock, and the budget's reference register moved from ``lanes[1].u_lane/product_s[26]`` in release 1.0 to ``lanes[0].u_lane/product_s[7]`` in that version and to ``u_ingress/fifo_word[15][25]`` in release 1.1, as the hand-off SDC files of the three layouts show.

Endpoints and layer usage
-------------------------

From ``build/prach/r1_1/endpoints.txt``, which the timing stage writes with the flow's extraction:

::

   scene       check   slack depth   data  wire  wire sram sram    skew  startpoint -> endpoint
   func_slow   setup   0.853    37  6.854   0.0%    20% no   no    -0.193  u_detector/square_first -> u_detector/power[31]
   func_slow   setup   0.901    36  6.819   0.0%    21% no   no    -0.183  u_detector/square_part[1] -> u_detector/square[30]
   func_slow   setup   0.925    34  6.768   0.1%    22% no   no    -0.196  lanes[0].u_lane/chirp_out[15] -> lanes[0].u_lane/product_s[27]
   shift_slow  setup   3.394    21  3.202   1.4%    70% no   no         -  ing_rst_n -> s_axis_ing_tready
   func_fast   hold    0.120     0  0.130   0.0%    10% no   no    +0.092  u_core_reset/u_core_reset_sync/u_stage1 -> u_stage2/SCD
   func_fast   hold    0.123     0  0.130   0.0%    10% no   no    +0.092  u_core_reset/u_core_reset_sync/u_stage1 -> u_stage2/D
   func_fast   hold    0.138     0  0.139   0.1%    40% no   no    +0.105  u_seq/pass_pipe[3] -> u_seq/pass_pipe[2]/SCD
   shift_fast  hold    0.132     3  0.139   8.2%    42% no   no         -  scan_en -> u_bank_port0/stage_addr[3][4]/SCE

The worst setup paths are those of release 1.0, inside the detector's power multiplier and a lane's product, and the change left them alone. The worst hold endpoints at the flow's extraction are the second stage of the core reset synchronizer, whose first stage sits next to it, with the capture clock 0.09 ns later than the launch clock. Sign-off's worst hold endpoint is the input port named above, at +0.111 ns, which the flow's report does not list among its three worst. The cause of that difference was not traced. The layer usage after the first global route is the base's, because the change routes incrementally:

::

   layer        resource    demand   usage  overflow
   Metal2         218792     56375  25.77%         0
   Metal3         373300     89919  24.09%         0
   Metal4         522479     74305  14.22%         0
   Metal5         789708    116628  14.77%         0
   TopMetal1       66944       645   0.96%         0
   Total         1971223    337872  17.14%         0

What would be tried next
------------------------

A later fix of a few gates would use the spare cells nearest its logic, reconnected in Metal1 and above, with the change stage's incremental routing. The spare flip-flops would need a chain of their own or a listed exception in the scan check. Spare flip-flops for the region of the lanes would need leaves of their own gated clock, or a clock gate among the spares. The ECO's cones could be trimmed to the bits whose function changed, since the read data register's 30 bits outside the version field were copied unchanged.

What was skipped or left unchecked: the sign-off runs never reach the top of a counter, so the saturation is covered only by the project's saturation case, which deposits the start values from the testbench, on the RTL and on the routed netlist. The sign-off's mutants drew none in the saturation logic. The random comparison of the two syntheses cannot see the saturation, and the equivalence check is what proves the final netlist equal to the new synthesis. The kit's extra DRC rules, the TopMetal1 density, the chip's own TopMetal2 grid and per-corner extraction rules are left out as in r08.
