r10: release 1.2, a metal-only ECO on release 1.1's layout
==========================================================

Release 1.2 adds the ``SATURATED`` bit to STATUS and raises the ID's version to 3. The change is made on release 1.1's routed database from its spare cells, in Metal1 to Metal4 and Via1 to Via3 only. The figures below are from a whole ``make signoff`` on main, started at commit 81cec56 (the later commits change only documents and the bad-input targets), on 8 threads, which rebuilt release 1.2's layout, the sky130 reference and every hand-off view, and ran the whole sign-off and then the project's own checks. It ended in ``SIGNOFF PASS prach: 31 passed; not applicable: rebuilt, levels, faults``, with lock, goals, frozen and record (17 of 17) passing, and every own check passed. The release run, at the end, repeated every figure.

Chain of releases
-----------------

``make signoff`` builds release 1.0's layout from ``base/r1_0/rtl/`` with the main flow, release 1.1's functional ECO on it from ``base/r1_1/rtl/`` (``make change``), and release 1.2's metal-only ECO on that from the current RTL (``make metal``). The synthesis of release 1.1's copy of the AXI4-Lite slave is byte for byte the netlist that the files of commit df25eea give, and the change stage reported the figures of r09 (1,819 cells added, 812 removed, 1,565 nets rerouted). The synthesis of the current RTL has 36,663 cells, 36 more than release 1.1's.

Patch
-----

``flow/metal_patch.py`` compares release 1.1's routed netlist with the new synthesis at every endpoint and finds two that change, bits 1 and 4 of the read data register. Each counter's all-ones condition is taken from the saturation logic. Where a net of it has wire on Metal5 (``WAIT_COUNT``'s all-ones net, and one input of the increment gates of ``JOB_COUNT`` and ``LOST_COUNT``), the script takes it back to its driver's inputs, which lie below Metal5:

::

   counter        all ones when
   overrun_count  eco1_net_476 and eco1_net_481
   drop_count     eco1_net_551 and eco1_net_556
   invalid_count  eco1_net_633
   wait_count     eco1_net_721 and eco1_net_726
   job_count      eco1_net_796 and not eco1_net_797 and not eco1_net_798 and not eco1_net_799 and not eco1_net_801
   lost_count     not eco1_net_867 and not eco1_net_868 and not eco1_net_869 and not eco1_net_870 and eco1_net_876

   overrun_count  8192 values, 1 at the top, 0 mismatches
   (the same for the other five)

   u_axil/response_data[1] D: pin eco1_103/A2 takes clear where eco1_net_60 (word 1) is 1, else eco1_net_100
   u_axil/response_data[4] D: pin eco1_158/A takes eco1_net_102 where eco1_net_96 (not word 0) is 1, else eco1_net_152
   patched netlist equals the new synthesis at all 25239 endpoints over 16384 patterns

``clear`` is the AND of the six counters' not-all-ones terms. Bit 1's multiplexer passes it, where word 1 is selected, into the AND-OR-invert gate that gathers the counter words' terms, whose inputs are active low. Bit 4's multiplexer passes, where word 0 is selected, a net of the read logic that the search found to give the ID's new version bit there. Both selects are word decodes that the read multiplexer already has. The first version of the patch took ``WAIT_COUNT``'s all-ones net and the two increment inputs directly. Its route then added a Via4 and Metal5 stubs on those nets, because the router joined the new branches to their Metal5 wires, and that version was replaced.

Change
------

The change stage (``flow/metal_change.tcl``) reported:

::

   cells added: 0
   cells removed: 0
   cells resized: 0
   cells moved: 0
   spare cells used: 17
   nets rerouted: 48
   nets routed anew: 7

   spare cell                 cluster  cell                x (um)    y (um)  function
   spare_77_aoi21_0                77  sg13g2_a21oi_1     3096.96    442.26  clear_overrun_count_invalid_count
   spare_77_nand2_1                77  sg13g2_nand2_1     3090.72    434.70  clear_drop_count
   spare_77_nand2_0                77  sg13g2_nand2_1     3101.76    442.26  clear_wait_count
   spare_18_nor2_0                 18  sg13g2_nor2_1      3269.28    317.52  job_count_low_0
   spare_77_nor2_0                 77  sg13g2_nor2_1      3104.64    442.26  job_count_low_1
   spare_17_nand2_1                17  sg13g2_nand2_1     3035.04    317.52  clear_job_count_nand
   spare_77_mux2_0                 77  sg13g2_mux2_1      3092.16    446.04  clear_job_count
   spare_17_nor2_0                 17  sg13g2_nor2_1      3035.52    321.30  lost_count_low_0
   spare_18_aoi21_0                18  sg13g2_a21oi_1     3271.20    313.74  lost_count_low_1
   spare_17_nand2_0                17  sg13g2_nand2_1     3024.96    317.52  clear_lost_count_nand
   spare_17_mux2_0                 17  sg13g2_mux2_1      3036.96    317.52  clear_lost_count
   spare_31_nand2_0                31  sg13g2_nand2_1     3211.20    521.64  clear_rest_nand_0
   spare_31_nand2_1                31  sg13g2_nand2_1     3208.80    525.42  clear_rest_nand_1
   spare_31_aoi21_0                31  sg13g2_a21oi_1     3210.72    525.42  clear_rest
   spare_31_mux2_0                 31  sg13g2_mux2_1      3213.12    521.64  clear
   spare_30_mux2_0                 30  sg13g2_mux2_1      2976.48    525.42  response_data_1_mux
   spare_18_mux2_0                 18  sg13g2_mux2_1      3273.60    317.52  response_data_4_mux

The 48 nets are 17 new nets of the spares' outputs, 24 nets that only gained pins and kept their wires, 5 that lost pins, the two tie nets among them, and 2 whose pins changed at an equal count. The 7 nets that lost or traded pins were routed anew. ``spare_18_aoi21_0`` and ``spare_31_aoi21_0`` serve as NOR gates, with one AND input tied high, because each cluster has a single NOR gate. The used clusters keep 4 to 8 free spares each, and the other 76 clusters all of theirs. Each spare stands within 200 um of the centre of the pins that it joins, 186 um at most. The project's spare check counts the used spares out:

::

   spare cells used: 17, in clusters 17 18 30 31 77
     cluster 17: 4 used, 5 free
     cluster 18: 3 used, 6 free
     cluster 30: 1 used, 8 free
     cluster 31: 4 used, 5 free
     cluster 77: 5 used, 4 free
   SPARE PASS

Masks
-----

``flow/metal_masks.py`` compares the routed DEF of both releases, net by net. A via counts on its cut layer and on both metal layers that it joins:

::

   nets compared: 45706; changed by the patch: 48; other nets whose wires moved: 2
     moved: net3558
     moved: net7413

   layer        shapes added  shapes removed  held
   Metal1                 64              47
   Metal2                332             191
   Metal3                308              88
   Metal4                 81               3
   Metal5                  0               0  yes
   TopMetal1               0               0  yes
   TopMetal2               0               0  yes
   TopVia1                 0               0  yes
   TopVia2                 0               0  yes
   Via1                   64              47
   Via2                  105              44
   Via3                   52               2
   Via4                    0               0  yes

   MASKS PASS: no held layer changed; 2 nets outside the change moved

The masks that change are Metal1 to Metal4 and Via1 to Via3. Every other net is marked dont_touch during the route, and still the router moved two nets beside the new wires, ``net3558`` and ``net7413``, to make room. No base layer and no mask above Metal4 changed. Sign-off's ``frozen`` check, against release 1.1's DEF:

::

   PASS  frozen       10 of 10 items passed
         pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
         layer/Metal5, layer/TopMetal1, layer/Via4, layer/TopVia1: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50

Sign-off counts 50 rerouted nets: the 48 of the change and the 2 that the router moved. ``equiv`` proved the final netlist equal to the synthesis of the new RTL (6 of 6 items), and ``rtl`` passed (7 of 7).

.. figure:: ../doc/layout.png
   :width: 100%

   Release 1.2 from its GDS (``make build/prach/r1_2/eco.png``), with the 17 used spare cells in red beside the AXI4-Lite slave at the east end.

.. figure:: ../doc/layout_change.png
   :width: 100%

   The change region of release 1.2 (``make build/prach/r1_2/change.png``), Metal2 to Metal4, with the 17 used spare cells in red: cluster 30 at the top left, 31 at the top right, 77 in the middle, 17 at the bottom left and 18 at the bottom right.

Timing
------

The post-route timing stage of release 1.2 (``flow/metal_timing.tcl``) only reports, and would have stopped the flow if a scene had missed its target. The new logic is off the critical paths, and the flow's figures are those of release 1.1:

::

   scene        setup (ns)  failing  hold (ns)  failing
   func_slow         0.853        0      0.318        0
   func_fast         2.873        0      0.120        0
   shift_slow        3.394        0      0.318        0
   shift_fast        5.369        0      0.120        0

The worst endpoints of release 1.2, from ``build/prach/r1_2/endpoints.txt``:

::

   scene       check kind      slack  budget depth   data  startpoint -> endpoint
   func_slow   setup reg-reg   0.747       -    37  6.955  u_detector/square_first -> u_detector/power[31]
   func_slow   setup reg-reg   0.799       -    36  6.920  u_detector/square_part[1] -> u_detector/square[30]
   shift_slow  setup in-out    3.451  +0.190    21  3.323  ing_rst_n -> s_axis_ing_tready
   func_fast   hold  reg-reg   0.126       -     0  0.130  u_core_reset_sync/u_stage1 -> u_stage2/SCD
   func_fast   hold  reg-reg   0.128       -     0  0.130  u_core_reset_sync/u_stage1 -> u_stage2/D
   shift_fast  hold  in-reg    0.116  +0.009     1  0.154  s_axis_ing_tdata[9] -> u_ingress/input_word[9]/D
   shift_fast  hold  in-reg    0.123  +0.009     3  0.143  scan_en -> u_ing_reset_sync/u_stage1/SCE

None of them passes through the new logic. At the flow's nominal extraction the worst setup path into read data bit 1 runs from ``JOB_COUNT`` through the spare gates with +3.258 ns at the slow corner, and bit 4's worst setup path has +2.194 ns. Their worst hold paths, +0.349 and +0.368 ns at the fast corner, are the registers' own hold loops.

The flow's endpoint report now agrees with sign-off on port paths. On release 1.1 sign-off's worst hold endpoint, the input ``s_axis_ing_tdata[9]`` in shift mode at the fast corner (+0.111 ns), stood at +0.136 ns in the flow, behind the three that the report listed. Four causes add up to the 25 ps. The platform's RC script leaves the vias at a tenth of the kit's resistance, which sign-off uses (16.8 ps). The flow read one nominal extraction into every scene, where sign-off scales it by 1.12 at slow and 0.88 at fast (12.4 ps). The two extractors differ on short nets (about 6 ps). The flow counted the port budget from one reference register for both corners, picked before any wire was read, where sign-off picks it at each corner alone (9.8 ps the other way). The report now extracts with the kit's via resistances, scales each corner, recounts each port path's budget from that scene's own mean clock arrival, and lists the worst input-to-register, register-to-output and input-to-output path of each scene and check. Release 1.1's layout, before and after the change to the report:

=============  =====  ==================================================  ===========  ==========  ========
Scene          Check  Path                                                Flow before  Flow after  Sign-off
=============  =====  ==================================================  ===========  ==========  ========
shift fast     hold   s_axis_ing_tdata[9] to input_word[9]                0.136        0.116       0.111
shift fast     hold   scan_en to u_ing_reset_sync stage 1, SCE            0.137        0.123       0.121
shift fast     hold   core reset synchronizer, stage 1 to stage 2         0.120        0.126       0.127
func fast      hold   s_axis_ing_tdata[9] to input_word[9]                0.201        0.175       0.169
func fast      hold   s_axil_arready register to its port                 0.175        0.172       0.171
shift fast     hold   s_axil_rdata[23] register to its port               0.231        0.272       0.271
func slow      hold   m_axis_rep_tready to slot_head[0]                   0.548        0.586       0.585
func fast      setup  read pointer synchronizer to s_axis_ing_tready      2.873        2.897       2.905
shift fast     setup  ing_rst_n to s_axis_ing_tready                      5.369        5.459       5.463
shift slow     setup  ing_rst_n to s_axis_ing_tready                      3.394        3.451       3.471
func slow      setup  read pointer synchronizer to s_axis_ing_tready      1.039        0.975       1.012
func slow      setup  square_first to power[31]                           0.853        0.747       0.848
=============  =====  ==================================================  ===========  ==========  ========

Hold now agrees within 0.006 ns, and setup at the fast corner within 0.045 ns. Setup at the slow corner reads 0.02 to 0.14 ns below sign-off, most on long chains of short nets, because the flow's extraction gives nets under 5 fF about 10% more capacitance than sign-off's. The old agreement on the worst setup path (0.853 against 0.848) was two errors cancelling. On release 1.2's layout the report lists ``s_axis_ing_tdata[9]`` first at shift fast with +0.116 ns, against sign-off's +0.111 ns, and its worst func fast hold is +0.126 ns against sign-off's +0.127 ns. The flow's own hold repair and the hand-off SPEF still use the platform's via values and one nominal extraction.

Figures
-------

=================================  ===================================  ===================================
Figure (sign-off unless named)     r09, release 1.1                     r10, release 1.2
=================================  ===================================  ===================================
Setup slack, func slow             +0.848 ns                            +0.848 ns
Setup slack, shift slow (ports)    +3.471 ns                            +3.471 ns
Hold slack, worst                  +0.111 ns (shift), +0.127 ns (func)  +0.111 ns (shift), +0.127 ns (func)
Port skew, clk, slow               0.072 ns                             0.072 ns
Clock slew, worst                  71 ps (spare_60_flop_0)              71 ps (spare_60_flop_0)
Synthesized cells, registers       36,627, 7,760                        36,663, 7,760
Placed cells (with spares)         45,860                               45,860
Cell area (no macros)              846,240 um2                          846,240 um2
Wire length                        2.51 m                               2.51 m
IR drop, worst rail                0.17% (1.99 mV, VDD)                 0.17% (1.99 mV, VDD)
Power, workload, typical           64.4 mW                              64.4 mW
Line and branch coverage           99.9%, 99.7%                         99.9%, 99.7%
Mutants caught, all / control      30 of 30 / 20 of 20                  30 of 30 / 20 of 20
DRC markers, LVS                   0, clean                             0, clean
=================================  ===================================  ===================================

No figure of the record moved by more than 2%, so ``runs/signoff.csv`` is release 1.1's, and the record check passed against it (17 of 17). The hand-off views were written from release 1.2's database and read back: the SPEF views hold 45,655 nets and 368.61 pF nominal, scaled by 1.12, 1.00 and 0.88, and the Liberty views lie within 45.4 ps (slow), 25.9 ps (typical) and 15.0 ps (fast) of the block's own timing, all on ``s_axil_rdata``.

Own checks
----------

Every own check passed on the same build:

::

   port reports: PASS, 4 runs give the same 12 words
   port names: PASS
   X PASS  (RTL and netlist)
   SCAN PASS  (8 chains of 970)
   FIGURE update_cycles 6
   forward loop: PASS  (worst 2.901 ns, u_bank_port3)
   IR SHARE PASS
   BENCH PASS  (saturation case, RTL)
   COUNTER NETS PASS: 192 register outputs in build/prach/r1_2/eco.v
   BENCH PASS  (saturation case, routed netlist of release 1.2)
   ECO CONES PASS  (release 1.1's change)
   SPARE PASS

The saturation case fails on release 1.1, on its RTL and on its routed netlist, with ``ID reads 50524123, expected 50524133`` and then ``STATUS 00000000 after the drops, expected 00000002 (SATURATED 1)``, 10 errors before the testbench stops. The control unit testbench fails on release 1.1's slave with 26 errors (5 ID reads and 21 STATUS reads). Both pass on release 1.2's RTL, and the saturation case on release 1.2's routed netlist. ``make checks-bad`` passed: the held-mask comparison fails on a DEF with one Metal5 wire moved by one track, and the all-ones check on another counter's net.

Release run
-----------

The release run is ``make release`` from a clean clone of commit 0238d00 with an empty build folder, on 8 threads, with CI running beside it on another clean clone for 13 of its minutes. It rebuilt release 1.0's layout from ``base/r1_0/rtl/``, release 1.1's ECO from ``base/r1_1/rtl/``, release 1.2's metal-only ECO from the current RTL, the sky130 reference and every hand-off view, ran the whole sign-off under the release bars and then the project's own checks. It took 39 minutes and ended in ``SIGNOFF PASS prach: 31 passed; not applicable: rebuilt, levels, faults``, with the report marked as a release and nothing pending. Every own check passed. Its syntheses and routed DEFs of all three releases are identical, byte for byte, to those of the working build above, and every sign-off figure came out the same. The GDS files differ only in the write dates of the library header and of 417 structure headers.

What was skipped
----------------

The comparison of the patched netlist with the new synthesis in ``flow/metal_patch.py``, the change stage's stop on a changed cell and the timing stage's stop on a missed target have not been seen to fail on a bad input. Sign-off's ``equiv`` and ``frozen`` checks cover the same ground on the final layout. The sign-off bench cannot bring a counter to the top, so ``SATURATED`` rests on the saturation case and the control unit testbench, and the sign-off's mutants drew none in it. The kit's extra DRC rules, the TopMetal1 density, the chip's own TopMetal2 grid and per-corner extraction rules are left out as in r09.

What would be tried next
------------------------

The router moved two nets beside the new wires although they were marked dont_touch. Holding every other net as fixed special wiring in a scratch session, and splicing the changed nets' wires back, would keep them. Nets with wire on Metal5 could then also be joined without a new Via4, which would save the six gates that ``JOB_COUNT`` and ``LOST_COUNT`` now take. The flow's hold repair would use the kit's via resistance and scaled corners, as its endpoint report now does.
