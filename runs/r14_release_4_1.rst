r14: release 4.1, the compact footprint's pins and placement
============================================================

Release 4.1 lays out release 4.0's synthesized netlist again on the compact outline of 2,889.60 by 899.64 um. Its south pins take Metal2 and Metal4 in turn, so that each layer has the strip's pitch of 0.96 um, and global placement puts the sequencer's job side in a region of its own. The outline, the pin places and their order, the grid and its feed points, the RTL, the netlist, the ports, the clock gates, the scan chains, the limits and the power goals are release 4.0's, and the strip keeps release 3.0's layout. This record gives the plan and its review, each layout attempt, the pins, the placement's worst paths before and after, the global route, the clock tree, the worst paths at both grades, power by unit, the gate-level simulation with delays, the ingress discard at both grades, and the sign-off of all four configurations.

Plan and review
---------------

The plan is the specification's section Compact outline, subsections Placement and Pins, and its section Clock tree for the synchronizers. A review from the requirements and that section alone gave R71 to R88 of the design review. Its two findings of high severity on the plan (R71, R72) were on the sequencer: a region that held only the sequencer's registers did not act on the in-flight check's length, and one that moved the bank-side registers away from the bank ports gave no figure for their paths. The plan changed to hold the gates of the sequencer's job side in the region and to leave the bank side beside the bank ports. The review also had the floorplan check hold every pin on its layer's tracks (R76), the integration notes say what the chip must keep free south of the pins (R77), and a few figures of the section corrected (R79, R80, R82). R81 repeats R58, the compact outline's departure from the strip's 4:1 outline and 52% utilization. The gate-level simulation gave R89.

Pins
----

The south edge's 143 pins stand where release 4.0 put them, one on each 0.48 um track east of the report memory, in release 3.0's order, and take Metal2 and Metal4 in turn from the west: 72 on Metal2 and 71 on Metal4, 78 from x = 2,789.76 to 2,826.72 um and 65 from x = 2,842.08 to 2,872.80 um on both sides of the TopMetal1 pair at x = 2,829.12 to 2,839.96 um. ``make compact-check-floorplan`` on the placed layout:

::

   pass: 0 pins off their layer's tracks
   pass: 72 pins on Metal2 of the bottom edge, closest 0.96 um, 0 closer than 0.96 um
   pass: 22 pins on Metal3 of the left edge, closest 0.84 um, 0 closer than 0.84 um
   pass: 71 pins on Metal4 of the bottom edge, closest 0.96 um, 0 closer than 0.96 um
   pass: 43 pins on Metal2 of the top edge, closest 0.96 um, 0 closer than 0.96 um
   pass: 0 south pins within 2.0 um of 26 TopMetal1 straps
   floorplan check: all passed

The same check passes on the strip's placed layout. ``make check-floorplan-bad`` and ``make compact-check-floorplan-bad`` now also move one south pin 0.24 um towards its neighbour on the same layer, and both fail as expected (``failed: 72 pins on Metal2 of the bottom edge, closest 0.72 um, 1 closer than 0.96 um`` on the compact layout, ``143 pins on Metal2`` on the strip). The document Compact footprint pins (``make compact-pin-list``) lists every pin's layer and place from the final DEF. The router reached every pin, and the routed layout has no violation.

Layout attempts
---------------

Each attempt was judged at placement and at global route in the flow's timing at 7.143 ns, and the promising ones were routed. Release 4.0's placement is attempt 1, whose pins stand at release 4.0's places on their new layers. Slack is the worst of func at the slow corner, and the clock figures are the post-route report's mean insertion delay and register skew. The wire is the placement's half-perimeter length.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 9 10 12 11 8

   * - No.
     - Change
     - Placement (ns)
     - Check path
     - Global route (ns)
     - Post-route setup, hold (ns)
     - Clock insertion, skew (ns)
     - Wire (m)
   * - 1
     - Metal2 and Metal4 pins, no region
     - -0.96
     - 3.1 mm
     - +0.492
     - +0.471, +0.124
     - 1.54, 0.13
     - 2.77
   * - 2
     - sequencer registers alone: nine boxes from x = 1,500 to 2,600 um, and three more with a region for the lanes (routed: x = 2,050 to 2,550 um, y = 250 to 690 um)
     - -0.17 to -1.30
     - 3.2 mm
     - +0.253 to +0.567
     - +0.444, +0.111
     - 1.82, 0.36
     - 2.99
   * - 3
     - whole sequencer with its 1,154 gates, region kept through the flow: six boxes, three routed
     - -0.17 to -0.25
     - 0.6 to 1.1 mm
     - +0.405 to +0.534
     - +0.378 to +0.498, +0.067 to +0.107
     - 1.81 to 2.05, 0.39 to 0.74
     - 3.06 to 3.14
   * - 4
     - attempt 3's box of x = 2,100 to 2,450 um, y = 400 to 690 um, with the synchronizers on one leaf
     - -0.17
     - 0.7 mm
     - +0.438
     - +0.422, +0.106
     - 2.05, 0.40
     - 3.06
   * - 5
     - attempt 4 with the region taken away after global placement
     - -0.17
     - 0.7 mm
     - +0.440
     - +0.378, +0.125
     - 2.03, 0.18
     - 3.05
   * - 6
     - the job side alone (516 registers, 570 gates) in attempt 5's box, the region taken away after global placement, the synchronizers on one leaf
     - -0.17
     - 0.7 mm
     - +0.528
     - +0.507, +0.130
     - 1.61, 0.16
     - 2.88

Attempt 1 keeps release 4.0's placement, since the pins stand where they stood, and its sequencer path is 0.96 ns short. Attempt 2 tried the plan's first idea, a region for the sequencer's registers near its entry registers. With the region from x = 2,000 or 2,050 um to 2,500 or 2,550 um every box placed within 0.18 ns of the period, with the bank read words worst as in the strip, and 0.25 to 0.57 ns on the global routes. Boxes further west (from x = 1,500 or 1,900 um) took the lanes' place, and the lanes' own paths fell to -0.63 and -0.92 ns. A second region for the lanes, beside the sequencer's on either side, gave -0.31 to -1.30 ns. But the check of the cells in flight stayed 3.2 mm long, because its gates followed the bank ports' flags, and only the strong inverter chain that placement put at the path's head this time closed it. The box at 2,050 um was routed and signed off at both grades with every check passing (+1.505 ns and 39.93 mW at 120 MHz, +0.467 ns and 46.43 mW at 140 MHz, hold +0.113 ns), with 12% more wire than release 4.0 (2.40 m).

Attempt 3 adds the gates whose outputs reach only the region's registers, so that the check's gates stand beside the entry and token registers and the check is 0.6 to 1.1 mm long, with +1.9 to +2.0 ns at placement where it was read. Global placement keeps every other cell out of a region, and the region stayed in the database, so the tree's buffers could not stand in it. The clock's insertion delay rose to about 2 ns, with 0.39 to 0.74 ns of skew, and the box over the band's whole height was filled to only 26%. The box of attempt 4 at about the placement density did best, but its tree put the two stages of the core reset's synchronizer on two leaves, 0.135 ns apart, and hold between them was +0.067 ns, which no repair can mend on the untouchable net between the stages. Attempt 4 puts every synchronizer's stages on one leaf after the tree is built (8 moved), and hold came back to +0.106 ns. Attempt 5 takes the region away after global placement, which brought the skew back to 0.18 ns, but the insertion delay stayed at 2.03 ns and the bank-side registers stood 1 mm from the bank ports, with 10% more wire than release 4.0.

Attempt 6 leaves the bank side (cell locks and unlocks, correlation reads, the current pass's cell and word, the cycle parity, the event bank, fill and valid registers, the lane words, the next cell and the occasion numbers) out of the region, so those registers stay beside the bank ports. The region holds 516 registers and 570 gates with 37,217 um2 in 101,500 um2 of rows. Its wire grows by 4.2% against release 4.0, its clock is within 0.08 ns of release 4.0's, and its post-route setup is the best of all (+0.507 ns, release 4.0 +0.492 ns). Attempt 6 is release 4.1's layout.

Placement's worst paths
-----------------------

Release 4.0's placement (attempt 1) and release 4.1's (attempt 6), at 7.143 ns at the slow corner:

===============================================  =====================  =====================
Path                                             Release 4.0            Release 4.1
===============================================  =====================  =====================
Worst of func                                    -0.958 ns, sequencer   -0.173 ns, bank 1 read
Sequencer, entry_cell into token_count           -0.958 ns, 3.1 mm      +1.638 ns, 714 um
Sequencer's worst endpoint                       -0.958 ns              +1.071 ns
Bank ports (read words)                          -0.170 ns              -0.172 ns
Detector                                         -0.133 ns              -0.131 ns
Lanes (worst of three)                           +0.212 ns              +0.334 ns
Report queue                                     +0.548 ns              +0.428 ns
Ingress unit                                     +0.968 ns              +0.215 ns
Total negative slack                             -101.27 ns             -46.16 ns
Half-perimeter wire, nets over 500 um            2.767 m, 958           2.884 m, 1,047
===============================================  =====================  =====================

The check's path in release 4.1 (``build/compact/place.def``, placement's estimate):

::

   u_seq/entry_cell[0]/Q         sg13g2_sdfrbpq_1  (2323, 484)   0.487
   rebuffer5556                  sg13g2_buf_2      (2157, 484)   0.627
   _23373_ ... _23432_           compare gates     (2101 to 2113, 488 to 511)   2.252
   _23452_ ... _23456_           ready and commit  (2339 to 2347, 514 to 522)   3.315
   _43728_ ... _43740_           token count       (2423 to 2428, 522 to 544)   4.750
   u_seq/token_count[3]/D                          (2431, 548)   4.924   slack +1.638

The sequencer's 717 registers span x = 1,285 to 2,415 um (10th to 90th percentile): its job side between x = 2,100 and 2,450 um, and its bank side beside the bank ports. The ingress unit's worst path falls from +0.97 to +0.22 ns at placement, on a path from the sequencer's correlation reads into the ingress unit's drop counter, and keeps +1.2 ns after routing.

Global route
------------

The first routing pass overflowed 834 tracks on 553 gcell edges (release 4.0 1,018), and the congestion iterations cleared all but 2 tracks on 2 edges, which the final report shows as 0 on every layer. The tightest area is at x = 2,736 um, y = 432 um, 85% of what detailed routing can fill. Detailed routing ended with no violation and no antenna.

=========  ===================  ===================
Layer      Release 4.1 (%)      Release 4.0 (%)
=========  ===================  ===================
Metal2     33.51                32.74
Metal3     27.93                27.04
Metal4     19.02                18.25
Metal5     17.15                15.64
TopMetal1  2.13                 1.88
=========  ===================  ===================

On the global routes (``make compact-route-grades``) setup is +0.528 ns at 7.143 ns, with the profile buffer's read word worst, and every group keeps +0.55 ns or more but for it.

.. image:: ../doc/layout_compact.png
   :alt: Compact layout of release 4.1, with its 123 clock gates in yellow and the macros' clock and tap buffers in cyan

The layout picture (``make compact-layout-picture``, from the post-route GDS) marks the 123 clock gates in yellow and the macros' clock and tap buffers in cyan. The sequencer's job side stands under the configuration memory, between the lanes and the AXI4-Lite slave.

Clock tree
----------

The clock report of the post-route stage (``build/compact/clock_eco.txt``, flow extraction), slow corner:

::

   clock         scene      leaves  registers  min (ns)  mean (ns)  max (ns)  skew (ns)
   clk           func_slow  all          7010     1.539      1.611     1.695      0.156

   macro clock pin            scene      pin (ns)  capture mean  capture min  advance (ns)  launch mean  launch max  slew (ns)
   u_bank0/u_sram/A_CLK       func_slow     0.761         1.601        1.574         0.840        1.613       1.631      0.042
   u_bank1/u_sram/A_CLK       func_slow     0.792         1.603        1.580         0.811        1.620       1.632      0.062
   u_bank2/u_sram/A_CLK       func_slow     0.799         1.595        1.580         0.796        1.619       1.635      0.045
   u_bank3/u_sram/A_CLK       func_slow     0.708         1.598        1.574         0.890        1.624       1.655      0.053
   u_config/u_sram/A_CLK      func_slow     1.401         1.600        1.563         0.199        1.601       1.613      0.064
   u_profile/u_sram/A_CLK     func_slow     0.871         1.643        1.603         0.772        1.642       1.662      0.090
   u_report/u_sram/A_CLK      func_slow     1.411         1.589        1.554         0.178        1.628       1.656      0.069

Every 512-word macro is clocked 0.77 to 0.89 ns ahead of its capture registers after routing (release 4.0: 0.71 to 0.85 ns), and the configuration and report memories 0.18 to 0.20 ns. The insertion delay at the registers is 1.61 ns on average against 1.54 ns in release 4.0, and the register skew 0.156 ns against 0.131 ns. The worst macro clock slew is 0.090 ns (profile buffer), as in release 4.0. After the tree was built, 11 synchronizers had their first stage moved onto the second stage's leaf, each leaf having a load free, and none needed a trade. The worst hold after routing is +0.130 ns at the fast corner, on a sequencer scan path.

The endpoint report of the post-route stage (``build/compact/endpoints.txt``), the 1,804 worst setup endpoints of func at the slow corner by cause, at each grade's period (in this record the cell name suffixes are kept):

::

   At a core clock period of 7.143 ns:

   The 1804 worst setup endpoints of func_slow, down to +13.171 ns, by cause:

   group         where                 count   worst (ns)  worst path
   macro access  u_bank0/u_sram           64       0.612  u_bank0/u_sram/A_DOUT[27] -> u_bank_port0/read_word[27]$_DFF_P_/D
   macro access  u_bank1/u_sram           64       0.573  u_bank1/u_sram/A_DOUT[14] -> u_bank_port1/read_word[14]$_DFF_P_/D
   macro access  u_bank2/u_sram           64       0.566  u_bank2/u_sram/A_DOUT[38] -> u_bank_port2/read_word[38]$_DFF_P_/D
   macro access  u_bank3/u_sram           64       0.666  u_bank3/u_sram/A_DOUT[51] -> u_bank_port3/read_word[51]$_DFF_P_/D
   macro access  u_config/u_sram          18       0.920  u_config/u_sram/A_DOUT[7] -> u_axil/capture_word[7]$_DFF_P_/D
   macro access  u_profile/u_sram         32       0.526  u_profile/u_sram/A_DOUT[11] -> u_detector/capture[11]$_DFF_P_/D
   macro access  u_report/u_sram          26       0.663  u_report/u_sram/B_DOUT[4] -> u_report_queue/capture_word[4]$_DFF_P_/D
   into macro    -                         0
   logic depth   lanes[0]                 41       0.594  lanes[0].u_lane/operand_i[0]$_DFF_P_/Q -> lanes[0].u_lane/product_common[27]$_DFF_P_/D
   logic depth   lanes[1]                 44       0.507  lanes[1].u_lane/operand_i[2]$_DFF_P_/Q -> lanes[1].u_lane/product_common[27]$_DFF_P_/D
   logic depth   lanes[2]                 50       0.573  lanes[2].u_lane/digit_one_c[0]$_DFF_P_/Q -> lanes[2].u_lane/product_c[26]$_DFF_P_/D
   logic depth   u_axil                   94       0.939  u_ingress/ev_overrun$_DFF_PN0_/Q -> u_axil/overrun_count[31]$_DFFE_PN0P_/D
   logic depth   u_bank_port              52       0.549  u_bank_port0/stage_source[2][1]$_DFF_P_/Q -> u_bank_port0/bank_din[15]$_DFF_P_/D
   logic depth   u_chirp_gen               4       2.812  u_core_reset/u_core_reset_sync/u_stage2/Q -> u_chirp_gen/next_count[0]$_DFF_PN0_/RESET_B
   logic depth   u_detector               33       0.698  u_detector/square_first$_DFF_P_/Q -> u_detector/power[31]$_DFF_P_/D
   logic depth   u_ingress               727       0.859  u_core_reset/u_core_reset_sync/u_stage2/Q -> u_ingress/u_write_pointer_sync/bits[2].u_stage1/RESET_B
   logic depth   u_report_queue           15       3.039  u_core_reset/u_core_reset_sync/u_stage2/Q -> u_report_queue/summary$_DFFE_PN0P_/RESET_B
   logic depth   u_seq                   129       0.607  u_core_reset/u_core_reset_sync/u_stage2/Q -> u_seq/event_valid[1]$_DFF_PN0_/RESET_B
   gate enable   u_axil                    2      11.437  u_axil/acknowledge_seen$_DFF_PN0_/Q -> u_axil/u_read_answer_gate/u_gate/GATE
   gate enable   u_detector                1       1.116  u_detector/capture[0]$_DFF_P_/Q -> u_detector/u_peak_gate/u_gate/GATE
   gate enable   u_ingress                16       4.691  u_ingress/write_count[0]$_DFFE_PN0P_/Q -> u_ingress/words[0].u_gate/u_gate/GATE
   wires         u_axil                   98       5.474  u_report_queue/capture_word[29]$_DFF_P_/Q -> u_axil/request$_DFFE_PN0P_/SCD
   wires         u_axil_reset_sync         3       5.426  u_clock_div/toggle$_DFF_PN0_/Q -> u_axil_reset_sync/u_stage1/SCD
   wires         u_bank_port               1       6.326  u_ingress/fifo_word[0][25]$_DFF_P_/Q -> u_bank_port2/read_word[1]$_DFF_P_/SCD
   wires         u_ingress                14       5.847  u_bank_port2/read_word[0]$_DFF_P_/Q -> u_ingress/fifo_word[8][21]$_DFF_P_/SCD
   port          inputs                  108       0.997  m_axis_rep_tready -> u_report_queue/unread[7]$_DFFE_PN0P_/D
   port          outputs                  40       1.418  u_ingress/u_read_pointer_sync/bits[3].u_stage2/Q -> s_axis_ing_tready

   At a core clock period of 8.333 ns:

   The 1804 worst setup endpoints of func_8333_slow, down to +15.479 ns, by cause:

   group         where                 count   worst (ns)  worst path
   macro access  u_bank0/u_sram           64       1.766  u_bank0/u_sram/A_DOUT[27] -> u_bank_port0/read_word[27]$_DFF_P_/D
   macro access  u_bank1/u_sram           64       1.727  u_bank1/u_sram/A_DOUT[14] -> u_bank_port1/read_word[14]$_DFF_P_/D
   macro access  u_bank2/u_sram           64       1.720  u_bank2/u_sram/A_DOUT[38] -> u_bank_port2/read_word[38]$_DFF_P_/D
   macro access  u_bank3/u_sram           64       1.820  u_bank3/u_sram/A_DOUT[51] -> u_bank_port3/read_word[51]$_DFF_P_/D
   macro access  u_config/u_sram          18       2.074  u_config/u_sram/A_DOUT[7] -> u_axil/capture_word[7]$_DFF_P_/D
   macro access  u_profile/u_sram         32       1.680  u_profile/u_sram/A_DOUT[11] -> u_detector/capture[11]$_DFF_P_/D
   macro access  u_report/u_sram          27       1.817  u_report/u_sram/B_DOUT[4] -> u_report_queue/capture_word[4]$_DFF_P_/D
   into macro    -                         0
   logic depth   lanes[0]                 41       1.748  lanes[0].u_lane/operand_i[0]$_DFF_P_/Q -> lanes[0].u_lane/product_common[27]$_DFF_P_/D
   logic depth   lanes[1]                 44       1.661  lanes[1].u_lane/operand_i[2]$_DFF_P_/Q -> lanes[1].u_lane/product_common[27]$_DFF_P_/D
   logic depth   lanes[2]                 50       1.727  lanes[2].u_lane/digit_one_c[0]$_DFF_P_/Q -> lanes[2].u_lane/product_c[26]$_DFF_P_/D
   logic depth   u_axil                   94       2.093  u_ingress/ev_overrun$_DFF_PN0_/Q -> u_axil/overrun_count[31]$_DFFE_PN0P_/D
   logic depth   u_bank_port              52       1.703  u_bank_port0/stage_source[2][1]$_DFF_P_/Q -> u_bank_port0/bank_din[15]$_DFF_P_/D
   logic depth   u_chirp_gen               4       3.966  u_core_reset/u_core_reset_sync/u_stage2/Q -> u_chirp_gen/next_count[0]$_DFF_PN0_/RESET_B
   logic depth   u_detector               33       1.852  u_detector/square_first$_DFF_P_/Q -> u_detector/power[31]$_DFF_P_/D
   logic depth   u_ingress               727       2.013  u_core_reset/u_core_reset_sync/u_stage2/Q -> u_ingress/u_write_pointer_sync/bits[2].u_stage1/RESET_B
   logic depth   u_report_queue           15       4.193  u_core_reset/u_core_reset_sync/u_stage2/Q -> u_report_queue/summary$_DFFE_PN0P_/RESET_B
   logic depth   u_seq                   129       1.761  u_core_reset/u_core_reset_sync/u_stage2/Q -> u_seq/event_valid[1]$_DFF_PN0_/RESET_B
   gate enable   u_axil                    2      13.745  u_axil/acknowledge_seen$_DFF_PN0_/Q -> u_axil/u_read_answer_gate/u_gate/GATE
   gate enable   u_detector                1       2.270  u_detector/capture[0]$_DFF_P_/Q -> u_detector/u_peak_gate/u_gate/GATE
   gate enable   u_ingress                16       4.691  u_ingress/write_count[0]$_DFFE_PN0P_/Q -> u_ingress/words[0].u_gate/u_gate/GATE
   wires         u_axil                   98       6.592  u_report_queue/capture_word[29]$_DFF_P_/Q -> u_axil/request$_DFFE_PN0P_/SCD
   wires         u_axil_reset_sync         3       6.544  u_clock_div/toggle$_DFF_PN0_/Q -> u_axil_reset_sync/u_stage1/SCD
   wires         u_bank_port               1       7.321  u_ingress/fifo_word[0][25]$_DFF_P_/Q -> u_bank_port2/read_word[1]$_DFF_P_/SCD
   wires         u_ingress                14       6.842  u_bank_port2/read_word[0]$_DFF_P_/Q -> u_ingress/fifo_word[8][21]$_DFF_P_/SCD
   port          inputs                  107       2.177  m_axis_rep_tready -> u_report_queue/unread[7]$_DFFE_PN0P_/D
   port          outputs                  40       1.419  u_ingress/u_read_pointer_sync/bits[3].u_stage2/Q -> s_axis_ing_tready

At 140 MHz every group keeps +0.5 ns or more, the lanes (+0.507 ns) and the profile buffer's read word (+0.526 ns) worst, where release 4.0's worst were the bank ports' forwarding select into bank_din (+0.492 ns) and the lanes. The sequencer's worst is a recovery path of the core reset (+0.607 ns), and no sequencer data path is among the groups' worst.

Power
-----

``make compact-power-report`` on each grade's sign-off run (typical corner, the sign-off workload at the grade's period), against release 4.0's (run r13):

=====================  ================  ================  ================  ================
Unit                   4.0, 120 MHz      4.1, 120 MHz      4.0, 140 MHz      4.1, 140 MHz
=====================  ================  ================  ================  ================
Clock tree             9.50              9.63              11.04             11.19
Lanes                  6.87              6.91              8.01              8.05
Bank ports (four)      10.67             10.68             12.45             12.46
Top logic and repair   6.28              6.46              7.32              7.53
Detector               1.24              1.23              1.44              1.44
Sequencer              1.16              1.13              1.35              1.31
Chirp generator        0.82              0.81              0.96              0.94
AXI4-Lite slave        0.81              0.81              0.95              0.95
Ingress unit           0.70              0.70              0.75              0.75
Report queue           0.28              0.28              0.33              0.33
Other                  1.11              1.12              1.26              1.29
Total                  39.44             39.76             45.86             46.24
=====================  ================  ================  ================  ================

Each grade's power is 0.8% above release 4.0's, within 2% of it and within the goals (42.0 and 47.0 mW). The registers draw what they drew, as the netlist and the workload are the same. The rise is in the top logic and repair buffers (+0.21 mW at 140 MHz) and the clock tree (+0.15 mW), where the routed wire grows by 5% (2.26 m against 2.15 m). At placement the half-perimeter length grows by 4.2% and 89 more nets span over 500 um along the block, as the job side's region draws the sequencer's gates away from the bank ports and the lanes. The sequencer itself draws 0.04 mW less.

IR drop and current density
---------------------------

The grid and its feed points are release 4.0's. The worst static drop is 0.19% (2.27 mV) at 120 MHz and 0.22% (2.64 mV) at 140 MHz, against 0.21% and 0.24% in release 4.0, within the block's 1% share (``make compact-ir-share``: ``IR SHARE PASS: worst rail 0.189% (2.26 mV)``). ``make compact-current-density`` on the 140 MHz run:

::

   worst via per cut (held): ratio 0.0389 on VDD Via1 at (1444.880, 461.160), 0.1555 mA against 4.0000 mA, 10 cuts, 0.3610 um2
   worst via per um2 of cut area (not held): ratio 1.0769 on VDD Via1 at (1444.880, 461.160), 0.1555 mA against 0.1444 mA, 10 cuts, 0.3610 um2
   CURRENT DENSITY PASS: worst ratio 0.3086 on VDD Metal1 at (1977.225, 770.955), 0.260 um pin of _34095_

The worst element is a Metal1 rail segment inside a cell's pin, at 0.31 of its limit (release 4.0 0.32). Read per square micron of cut area, as the LEF syntax would have it, three VDD stacks and two VSS stacks are over their limit, the worst at 1.08 times (release 4.0 1.05), and the check holds the limits per cut, as the kit's process specification gives them (design review, R65).

Gate-level simulation with delays
---------------------------------

``make gate-sim`` (outside CI; tests/README.rst, section Gate-level simulation) wrote the timer's SDF of each routed database at the slow corner (late delays) and the fast corner (early delays), one corner a session, from the flow's extraction scaled as the flow scales it, and ran the bench's two-cell workload and its three reset cases on the routed netlist, with the core clock at 7.143 ns and the ingress clock at 122.88 MHz, the cell and macro models' timing checks on, and every SDF entry applied. The strip's runs were made on its working build, whose final DEF is release 3.0's, and the compact footprint's on release 4.1's layout (``make gate-sim-compact``, 3 runs at a time). Each run is one thread.

=========  ======  ==========  ======  ==================  ==========================================
Footprint  Corner  Case        Time    Violations as a     Result
                                       reset falls
=========  ======  ==========  ======  ==================  ==========================================
strip      slow    port        278 s   32                  pass, the 12 report words equal the RTL's
strip      slow    core_reset  284 s   42                  fail, one report word taken after rst_n fell
strip      slow    ing_reset   301 s   32                  pass
strip      slow    axil_reset  278 s   32                  pass
strip      fast    port        258 s   0                   pass, the 12 report words equal the RTL's
strip      fast    core_reset  399 s   0                   pass
strip      fast    ing_reset   276 s   0                   pass
strip      fast    axil_reset  259 s   0                   pass
compact    slow    port        265 s   6                   pass, the 12 report words equal the RTL's
compact    slow    core_reset  276 s   10                  fail, one report word taken after rst_n fell
compact    slow    ing_reset   282 s   6                   pass
compact    slow    axil_reset  256 s   6                   pass
compact    fast    port        230 s   0                   pass, the 12 report words equal the RTL's
compact    fast    core_reset  370 s   0                   pass
compact    fast    ing_reset   241 s   0                   pass
compact    fast    axil_reset  235 s   0                   pass
=========  ======  ==========  ======  ==================  ==========================================

Each strip SDF file holds 146,819 path, 104,906 wire and about 141,800 check entries, and each compact one 146,043, 104,307 and about 141,630, every one applied. The list of synchronizer first stages (``tests/gate_sim_async.txt``, 19 instances with a reason each) and the scan inputs that cross between the clock domains took 183 checks out on the strip (28 scan inputs) and 127 on the compact layout (14). No violation was reported outside those rules. The violations as a reset falls are ``$setup`` violations within two cycles of a reset's fall, on registers that the reset is clearing, which the timer does not time and the run counts apart. None was reported at the fast corner.

``core_reset`` fails at the slow corner on both footprints with ``report word 50000000 taken while rst_n is low`` and ``1 report words left between the fall of rst_n and the core reset``, and stops at its limit of ten errors, so its later steps (the reset sweep, the short pulse and the stream pulses) were not reached there. m_axis_rep_tvalid falls with rst_n through gates alone, from the rst_n pin on the west edge through the request synchronizer's reset and its bypass to the report queue's valid at the east end. The flow's timing on the routed databases gives 5.97 ns from the fall of rst_n to the fall of tvalid on the strip and 5.37 ns on the compact layout at the slow corner (``report_checks -unconstrained`` with the reset arcs enabled). The bench lowers rst_n 4.4 ns before the block's next clk edge and keeps tready high, so one more word is taken at that edge after rst_n has fallen. The RTL and the netlists without delays never do this. The interface description now gives the delay for each footprint and says that a receiver not reset by rst_n must take no word within it (design review, R89). No constraint bounds the path, and the design is unchanged, so the failing case stays in as a listed miss.

The simulator evaluates every timing check of the language with its SDF limits, conditions and negative limits, and applies path delays (conditional ones too) and wire delays, also into output ports. It leaves out an SDF entry that matches no check, and an empty value, and both are counted, so a run fails on an entry left out. A delay left at the models' zero would hide a path that misses the period or a hold race, and an SRAM access left at the model's 1 ns would hide the 6.5 ns read of the banks. The SDF carries no derate, so the early delays of the slow corner and the late ones of the fast corner are not simulated. ``make gate-sim-probe`` showed this on one cell for each check, and ``make gate-sim-probe-bad`` failed without the ``$setup`` cell's limit (``GATE SIM PROBE FAIL``). ``make gate-sim-bad`` made the wire from bank 0's read data bit 0 to its register 8 ns longer in the strip's slow SDF and failed with ``GATE SIM FAIL strip slow port: 7 testbench failures, the first: BENCH FAIL at 4298760000: 6 report words still missing after 60000 cycles`` and one ``$setup`` violation downstream, at ``u_detector/fifo_zone[1][3]``, and the report comparison gave ``report word 6 is missing, rtl gives 40000a00``. A whole run of both footprints at 4 runs at a time took 23 minutes.

Ingress discard at both grades
------------------------------

``make discard-check`` swept the fall of rst_n over 32 phases of clk by 32 phases of ing_clk at each grade on the RTL, with the FIFO full, and measured the clk edge at which the FIFO's read side leaves its run state:

=======  ===================  =====================================  ========================
Grade    Discard, clk edge    Phases at each edge                    Time after rst_n falls
=======  ===================  =====================================  ========================
120 MHz  4 to 6               1 at edge 4, 570 at 5, 453 at 6        33.2 to 49.1 ns
140 MHz  5 to 7               234 at edge 5, 711 at 6, 79 at 7       30.9 to 45.7 ns
=======  ===================  =====================================  ========================

The interface description (section Resets) and the specification (section Resets) now give these figures, and the check holds the RTL to them. The 140 MHz figure is one edge later than at 120 MHz, as design review R37 expected. The old 120 MHz figure of 5 or 6 edges was one short at its low end, which needs the clk edge before the fall and the ing_clk edge after it to lie less than 0.39 ns apart. ``make discard-check-bad`` failed on a 140 MHz bound of 5 to 6 (``link down at edge 7, outside 5 to 6``) and on a read side one cycle late (``link down at edge 7, outside 4 to 6`` at 120 MHz). The discard was not measured in the gate-level simulation. At 120 MHz an edge 7 is missed by only 0.585 ns in the RTL, a margin that the delays of the path and the clock trees can use up, so R37 stays open there.

Sign-off
--------

``signoff run signoff/prach_compact.toml --record`` and ``signoff run signoff/prach_compact_140.toml --record`` on release 4.1's layout, side by side on 6 threads each, took about 38 minutes (the compact gate-level simulation ran beside them) and ended in ``SIGNOFF PASS prach_compact: 30 passed`` and ``SIGNOFF PASS prach_compact_140: 30 passed``. The parasitics check read every net whole without the post-route move of release 4.0's spare tie cell, so that move is gone. frozen passed (the port list and each edge's pin order against the strip's final DEF), and ``runs/signoff.csv`` was written:

::

   config             setup func  hold func  setup shift  hold shift  power_mw  clock  sequential  port skew  clock slew  IR drop
   prach_compact      +1.508      +0.132     +5.051       +0.132      39.76     9.87   22.86       0.108 ns   63 ps       0.19% (2.27 mV)
   prach_compact_140  +0.526      +0.132     +5.051       +0.132      46.24     11.47  26.59       0.108 ns   63 ps       0.22% (2.64 mV)

   die 2,889.60 by 899.64 um (2,599,600 um2)   cell_area_um2 797,877   utilisation 64.6%   wire 2.26 m   drc 0   lvs clean
   synth_cells 30,007   logic_cells 29,259   registers 7,779   root 13,066 cycles   occasion 422,774 (120 MHz), 423,377 (140 MHz)

Against the aims of this release: setup at 140 MHz +0.526 ns (at least +0.40 ns), at 120 MHz +1.508 ns (at least +1.35 ns), hold +0.132 ns (at least +0.10 ns), power 0.8% above release 4.0's at both grades (within 2%), IR drop 10% and 8% lower and current density 0.31 against 0.32 of the limit (no worse by more than 10%).

Figures of the compact footprint that differ by more than 2% from release 4.0's, with a slack's bound at 2% of the period:

=========================  ============  ============  ==============================================================
Figure                     Release 4.0   Release 4.1   Why
=========================  ============  ============  ==============================================================
setup_slack_ns, shift      +4.485        +5.051        the worst shift path runs from the rst_n pin to a bank port's
                                                       register through the reset's buffer tree, which each
                                                       placement builds anew
clock_latency_ns           1.65          1.73          a new tree on the new placement; in the flow's report the mean
                                                       insertion delay rises from 1.54 to 1.61 ns
clock_skew_ns              0.121         0.190         the same; the flow's report gives 0.156 ns among all registers
                                                       against 0.131 ns
port_skew_ns               0.070         0.108         sign-off's figure is the shift mode's, where all 7,779
                                                       registers count as port registers; the earliest is the AXI4-Lite
                                                       reset synchronizer's second stage (1.613 ns against a mean of
                                                       1.721 ns) on the small axil_clk tree. In functional mode the
                                                       port skew is at most 0.049 ns at every corner (limit 0.5 ns)
clock_slew_ps              57            63            a new tree; the worst slew lies on a leaf, within the 150 ps
                                                       limit
ir_drop_pct                0.21, 0.24    0.19, 0.22    the same grid and feed points; the current is spread
                                                       differently by the new placement
wire_length_um             2.15 m        2.26 m        the region of the sequencer's job side (section Power)
placed_cells               38,484        39,412        1,456 hold buffers against 899 for the tree's larger skew,
                                                       1,840 clock buffers against 1,677, 772 spare cells against
                                                       750, and 137 fewer filler cells (counted in attempt 1)
excepted_endpoints         176           160           the nine exceptions are unchanged; fewer endpoints lie behind
                                                       them after the new layout's repair
=========================  ============  ============  ==============================================================

Power (+0.8%), cell area (797,877 against 791,218 um2, +0.8%), hold (+0.132 against +0.125 ns), setup at both grades (+0.050 ns and +0.018 ns, within 2% of the period), the workload energy and the bench figures moved by less than 2% or not at all.

Release run
-----------

The release run is ``make release`` from a clean clone of commit b83a4a1 with an empty build folder, on 8 threads. In 78 minutes (17:12 to 18:30) it built both layouts from the one synthesized netlist, release 1.2's power grid DEF from that release's commit, the sky130 reference and the hand-off views of both grades on both footprints, read each view back, ran the four configurations two at a time under the release bars, and then every own check on the strip's layout and the layout checks on the compact one:

::

   SIGNOFF PASS prach: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_140: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_compact_140: 31 passed; not applicable: rebuilt, levels, faults

   build/prach/final.def     SHA-1 402d4cf111c9fa335e067d2c8c7edeb35f34e44a   (release 3.0's)
   build/compact/eco.def     SHA-1 30f40ff64cc39780ae8062de22d6bf3b213c0b27   (the working build's)
   build/compact/final.def   SHA-1 d8d49e3e293d70cc8a8d05bb3c76a4b8f1ea2f6f

Lock, goals, frozen and record passed in all four, and nothing was pending. The strip's final DEF equals release 3.0's byte for byte, so the shared scripts' changes (pin layers, regions, the synchronizers' leaves and the removed tie cell move, all left off on the strip) moved nothing there. The compact layout equals the working build's that the ``--record`` runs read, and the record check found each configuration's figures equal to ``runs/signoff.csv``. The own checks passed on both layouts:

* floorplan, every item of each outline, the new pin items among them, and scan chains (eight chains of 972 and 973 registers) with the scan shift;
* port reports (the same 12 words from both RTLs and all four netlists) and port names;
* update latency (written in cycle 6) and forwarding loop, whose worst endpoint keeps +1.661 ns at 7.143 ns on the compact layout (u_bank_port1);
* the saturation case on each routed netlist, spare cells (72 clusters and 772 cells on the compact layout, the farthest standard cell 136.8 um from a cluster), IR share (0.186% strip, 0.189% compact) and current density (worst 0.365 of the limit on the strip, 0.309 on the compact footprint);
* once: unknown outputs, the saturation case on the RTL, gate equivalence of release 2.0, the control unit testbench, the 140 MHz design description, the retimed units and the ingress discard at both grades (4 to 6 and 5 to 7 clk edges, 1,024 phases each).

After the release run, ``make checks-bad`` was run as a whole on its build and passed in 14 minutes: each of its 43 bad inputs was rejected with the expected message, the floorplan check's new pin moved by 0.24 um and the discard check's two among them. On the release build's compact layout the floorplan check's bad inputs were run as well (``make compact-check-floorplan-bad``), and all three failed as expected. The gate-level simulation's bad inputs (``make gate-sim-bad``, ``make gate-sim-probe-bad``) are outside ``checks-bad`` and were run on their own.

Hand-off views
--------------

The release run wrote the compact footprint's views for both grades into build/handoff/compact/120 and /140 and read each back. The SDC check passed for both modes at both grades, and the view check compared 224 hold, 164 max, 164 min and 227 setup arcs of each corner's Liberty view with the block's own timing, with the largest difference 8.6 ps (slow), 7.0 ps (typical) and 1.6 ps (fast). The LEF abstract gives each south pin on its own layer, for example s_axil_rdata[4] on Metal4 at x = 2,826.62 to 2,826.82 um and s_axil_rdata[3] on Metal2 at x = 2,841.98 to 2,842.18 um, each 0.72 um deep from the die's edge. The views' GDS is the layout's.

What was skipped, and what would come next
------------------------------------------

* The gate-level simulation's core reset case fails at the slow corner on both footprints (section Gate-level simulation with delays). m_axis_rep_tvalid falls 6.0 ns (strip) and 5.4 ns (compact) after rst_n, and no constraint or sign-off check bounds that path. Next would be a maximum delay on it in the constraints, or a registered close of the stream, which changes the design (design review, R89).
* The gate-level simulation runs on the nominal delays of each corner without sign-off's derates, counts ``$setup`` violations within two cycles of a reset's fall apart without asking to which domain a register belongs, and runs outside CI. The discard of the ingress FIFO was not measured in it.
* The region of the sequencer's job side is a box in the footprint's settings. It was chosen among the boxes tried, not computed from the unit's area and connections.
* The post-route setup of the forms tried ranged from +0.378 to +0.507 ns with the same placement figures, so about 0.1 ns of the final figure depends on the tree and the repairs of each run.
* The chip's router was not tried on the 143 south pins from a stand-in neighbour.
* The kit's extra DRC rules were not run on release 4.1's GDS. Release 4.0's compact GDS passed them (run r13).
* ``make release`` was not run again in a checkout of f0296f7 (release 4.0). ``signoff lock`` passes there, since the limits are unchanged.
* Carried over: the compact outline departs from the requirements' 4:1 outline and 52% utilization (design review, R58, R81); the macros' cycle time is not in their views; the chip's TopMetal2 feed points are assumed; the SPEF views scale one extraction per corner; the Liberty clock-to-output arcs carry no derate; the spare flip-flops are not in a scan chain.
