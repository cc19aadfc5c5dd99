r12: release 3.0, a 140 MHz speed grade on release 2.0's footprint
====================================================================

Release 3.0 keeps release 2.0's function, ports, footprint and clock gates, and adds a 140 MHz grade to the 120 MHz one. One layout, closed at 7.143 ns by the main flow, is signed off at each grade by its own configuration (signoff/prach.toml at 8.333 ns, signoff/prach_140.toml at 7.143 ns). This record starts with release 2.0's layout timed at 7.143 ns, the analysis that the plan (specification, section Speed grade) rests on, and goes on with the review, the RTL, each layout attempt, the clock tree, the worst paths, power at both grades, the current density, the kit's full DRC deck and the sign-off.

Release 2.0 at 7.143 ns
-----------------------

Release 2.0's routed database, timed by the flow's own timing with the 140 MHz constraints (``make report-grade CLK_PERIOD_NS=7.143 REPORT_DB=...``, wires extracted with the kit's via resistance and 1.12 times the nominal capacitance, as the endpoint report does), misses setup at 324 endpoints in func at the slow corner. At 8.333 ns the same database reads +0.811 ns, against +0.889 ns at sign-off.

::

   scene        setup (ns)  failing  hold (ns)  failing
   func_slow        -0.343      324      0.330        0
   func_fast         2.117        0      0.126        0

   group         where                 count   worst (ns)  worst path
   macro access  u_bank0/u_sram           64      -0.122  u_bank0/u_sram/A_DOUT[61] -> u_bank_port0/read_word[61]
   macro access  u_bank1/u_sram           64      -0.188  u_bank1/u_sram/A_DOUT[0] -> u_bank_port1/read_word[0]
   macro access  u_bank2/u_sram           64      -0.098  u_bank2/u_sram/A_DOUT[41] -> u_bank_port2/read_word[41]
   macro access  u_bank3/u_sram           64      -0.273  u_bank3/u_sram/A_DOUT[62] -> u_bank_port3/read_word[62]
   macro access  u_profile/u_sram         18      -0.099  u_profile/u_sram/A_DOUT[24] -> u_detector/capture[24]
   into macro    -                         0
   logic depth   lanes[0]                 12      -0.317  lanes[0].u_lane/chirp_out[3] -> lanes[0].u_lane/product_common[27]
   logic depth   lanes[1]                 14      -0.290  lanes[1].u_lane/product_common[1] -> lanes[1].u_lane/sum_i[23]
   logic depth   lanes[2]                 14      -0.343  lanes[2].u_lane/chirp_out[27] -> lanes[2].u_lane/product_c[27]
   logic depth   u_bank_port               1      -0.001  u_bank_port3/stage_source[2][3] -> u_bank_port3/bank_din[14]
   logic depth   u_detector                7      -0.296  u_detector/square_first -> u_detector/power[31]
   gate enable   -                         0
   wires         -                         0
   port          inputs                    2      -0.115  m_axis_rep_tready -> u_report_queue/rep_room

A path counts as wires where nets take 40% of its data delay or more, and none does. The detector's other depth paths are square_part into square (-0.203 ns), power into the noise sums (-0.059 ns) and the scaled floor (+0.112 ns), and the worst clock gate enable keeps +0.369 ns (the peak compare into a detection FIFO gate). Paths into the macros keep +4.67 ns or more at 140 MHz, and hold into them 0.135 to 0.22 ns at the fast corner. The AXI4-Lite ports miss nothing: their 8.3 ns budgets leave 5.56 ns inside at 70 MHz with the clock's uncertainty.

The banks' clock pins saw the edge 0.01 to 0.12 ns ahead of their earliest capture register (mean of early and late arrival), and 0.14 ns behind it on the worst path with the derates, so the 512x64 macro's clock-to-output of 6.80 ns and the capture register's setup of 0.33 ns did not fit. Synthesis of release 2.0's RTL at 7.143 ns already gave an estimated miss of only 0.03 ns, worst on the detector's noise sum, a 39-bit ripple of about 30 cells.

Plan and review
---------------

The plan (specification, section Speed grade) clocks the banks and the profile buffer 0.6 ns ahead of their capture registers, retimes the lanes, the detector's peak compare and scaled floor and the report queue's ready path without a cycle of latency, and leaves the placement and the macros where they are. It was reviewed from the requirements and the plan alone (design review, R35 to R57): 23 cases, 16 of them failing or leaving a fault open, one of high severity (R35, the forwarding loop without a margin target). The plan then named the loop's registers, bounded the tap search to the macro's own tree with a free load, restated the grade's limit by the read paths, and gave the AXI4-Lite and scan port figures of the faster grade.

RTL
---

The timing report above is the reason for the RTL changes after the freeze. Each changed unit is latency-neutral and runs beside release 2.0's unit, taken from commit 7bb935d, in a testbench that compares every output in every cycle (``make retime-units``, tests/unit/README.rst). Each comparison fails on a bad input (``make retime-units-bad``).

==================  ==========================================================  =========================================================
Unit                Change                                                      Comparison
==================  ==========================================================  =========================================================
prach_corr_lane     products summed from radix-4 digit rows whose magnitudes    643,713 cycles, 73,447 result captures, equal; the low
                    are registered a cycle ahead from chirp_out's next value;   borrow taken on equal low bits fails at cycle 1694
                    carry and borrow out of the eleven low bits in the product
                    stage; the sum stage adds two 24-bit operands (+18
                    registers, ungated)
prach_detector      the peak compared with the threshold as it is taken         316,441 cycles, 2,058 detections, 494 summaries, equal;
                    (peak_above, 1 bit on the peak gate); the scaled floor      a detection flagged at a peak equal to the threshold
                    selects after its adder                                     fails
prach_report_queue  every register behind tready loads a value prepared for a   179,171 cycles, 49,323 words sent, equal; a stream read
                    word held and for a word sent, and tready selects last      refused at a full buffer in a cycle that sends fails
==================  ==========================================================  =========================================================

The registers grow from 7,760 to 7,779 and the clock gates stay at 122. Release 2.0's gate equivalence keeps running on release 2.0's own RTL, taken from its commit, against release 1.2's (``make gate-equiv``), and the retiming testbenches compare release 3.0's units with release 2.0's. The detector's square operand was also registered a cycle ahead in one version, behind a gate of its own, and gave nothing after synthesis at 7.143 ns, so it was left out.

Layout attempts
---------------

Every attempt ran the main flow from synthesis to the GDS at 7.143 ns on 6 or 8 threads, in about four minutes, and was judged after the post-route stage by the flow's extraction, then by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 36

   * - Attempt
     - RTL and flow
     - What changed
     - Result
   * - 1
     - release 2.0's RTL; the constraints at 7.143 ns; macro clock arrival by target
     - synthesis and repair at the grade's period, and the banks and profile buffer clocked 0.63 to 0.68 ns ahead of their capture registers
     - flow +0.246 ns setup, +0.131 ns hold; sign-off at 140 MHz passed 30 checks, record aside: setup +0.281 ns, hold +0.128 ns, 45.40 mW, 29,957 cells
   * - 2
     - retimed RTL, the same flow
     - the lanes, the detector and the report queue retimed
     - flow +0.206 ns, +0.129 ns; the report queue's tready paths from -0.115 to +0.672 ns; the lanes unchanged within 0.1 ns; sign-off below
   * - 3
     - as 2, synthesis at high effort
     - to see whether synthesis turns the retimed depth into slack
     - flow +0.229 ns, +0.118 ns, 29,408 cells; the lanes at +0.229 to +0.349 ns; not taken, because it gave nothing on the lanes for five times the synthesis time
   * - 4
     - as 2, synthesis aiming at 95% of the period
     - a margin of 0.36 ns held in synthesis
     - synthesis estimate met with 0.33 ns to spare, flow +0.247 ns, +0.125 ns, 30,238 cells; the lanes still at +0.247 ns; not taken

Attempt 2 is release 3.0. Synthesis sizes the lanes' adders until its own estimate shows no time to spare, at any setting tried, so the retiming shows as area, not as slack: each retimed path keeps 0.2 to 0.35 ns after routing, short of the 0.5 ns at placement that the plan asked of it.

Clock tree
----------

The clock report of the post-route stage (``build/prach/clock_eco.txt``, flow extraction):

::

   clock         scene      leaves  registers  min (ns)  mean (ns)  max (ns)  skew (ns)  
   clk           func_slow  free         2626     1.877      2.008     2.079      0.202  
   clk           func_slow  gated        4399     1.915      2.051     2.115      0.200  
   ing_clk       func_slow  free           69     0.998      1.056     1.072      0.075  
   ing_clk       func_slow  gated         656     1.043      1.063     1.094      0.051  
   axil_clk      func_slow  free           16     2.033      2.077     2.088      0.055  
   axil_clk      func_slow  gated          80     2.001      2.029     2.055      0.054  
   clk           func_fast  free         2626     0.835      0.885     0.913      0.078  
   clk           func_fast  gated        4399     0.852      0.903     0.930      0.079  
   ing_clk       func_fast  free           69     0.417      0.444     0.451      0.034  
   ing_clk       func_fast  gated         656     0.442      0.451     0.463      0.021  
   axil_clk      func_fast  free           16     0.892      0.908     0.913      0.022  
   axil_clk      func_fast  gated          80     0.879      0.892     0.901      0.022  
   
   clock         scene      gates  registers per gate (max)  gate loads (max)  worst slew (ns)  at
   clk           func_slow    103                      1212                 4            0.153  clkbuf_0__00
   ing_clk       func_slow     16                        41                 1            0.112  clkbuf_leaf_
   axil_clk      func_slow      2                        47                 1            0.105  clkbuf_2_0__
   
   macro clock pin            scene      pin (ns)  capture mean  capture min  advance (ns)  launch mean  launch max  slew (ns)
   u_bank0/u_sram/A_CLK       func_slow     1.179         2.042        1.996         0.863        2.073       2.103      0.121
   u_bank0/u_sram/A_CLK       func_fast     0.519         0.901        0.884         0.382        0.909       0.922      0.053
   u_bank1/u_sram/A_CLK       func_slow     1.139         1.993        1.939         0.854        2.031       2.070      0.293
   u_bank1/u_sram/A_CLK       func_fast     0.511         0.880        0.861         0.369        0.893       0.907      0.142
   u_bank2/u_sram/A_CLK       func_slow     1.176         2.030        1.993         0.853        2.082       2.092      0.117
   u_bank2/u_sram/A_CLK       func_fast     0.517         0.893        0.878         0.376        0.913       0.918      0.051
   u_bank3/u_sram/A_CLK       func_slow     1.375         2.012        1.942         0.637        2.034       2.055      0.153
   u_bank3/u_sram/A_CLK       func_fast     0.610         0.886        0.863         0.276        0.898       0.906      0.069
   u_config/u_sram/A_CLK      func_slow     1.828         2.020        1.916         0.192        2.018       2.054      0.059
   u_config/u_sram/A_CLK      func_fast     0.807         0.888        0.848         0.081        0.887       0.902      0.026
   u_profile/u_sram/A_CLK     func_slow     1.413         2.040        1.998         0.627        2.072       2.077      0.169
   u_profile/u_sram/A_CLK     func_fast     0.631         0.901        0.885         0.271        0.913       0.915      0.077
   u_report/u_sram/A_CLK      func_slow     1.735         1.962        1.877         0.227        1.988       1.997      0.132
   u_report/u_sram/A_CLK      func_fast     0.771         0.869        0.835         0.097        0.886       0.887      0.058
   u_report/u_sram/B_CLK      func_slow     1.735         1.962        1.877         0.227        1.988       1.997      0.132
   u_report/u_sram/B_CLK      func_fast     0.771         0.869        0.835         0.097        0.886       0.887      0.058
   
   interface  scene      registers  min (ns)  max (ns)  skew (ns)
   ingress    func_slow         54     0.998     1.072      0.075
   ingress    func_fast         54     0.417     0.451      0.034
   report     func_slow        169     1.938     2.043      0.105
   report     func_fast        169     0.860     0.904      0.044
   axil       func_slow         92     2.001     2.088      0.087
   axil       func_fast         92     0.879     0.913      0.035

The banks and the profile buffer run 0.63 to 0.86 ns ahead of the mean of their capture registers at the slow corner (0.27 to 0.38 ns at the fast corner), and the configuration and report memories 0.19 and 0.23 ns. The tap search moved in discrete tree levels, so bank 0, 1 and 2 took more than the 0.6 ns target. Bank 1's buffer drives a long wire from a high tree net, and its clock pin sees 0.293 ns of slew at the slow corner, within the macro's own limit of 0.595 ns. The strip's layout picture in Kelantan-PRACH releases and footprints, section Footprints (doc/layout.png, from the final GDS), marks the 122 clock gates in yellow and the seven macros' clock buffers in cyan. The insertion delay rose from about 1.78 ns (r11) to 2.15 ns at sign-off, since the tree now also feeds the macros' taps high up and synthesis at 7.143 ns gives a larger netlist.

Worst paths
-----------

The endpoint report of the post-route stage groups the worst setup endpoints by cause at both grades (``build/prach/endpoints.txt``; 1,818 worst endpoints of func at the slow corner):

::

   At a core clock period of 7.143 ns:
   group         where                 count   worst (ns)  worst path
   macro access  u_bank0/u_sram           64       0.626  u_bank0/u_sram/A_DOUT[14] -> u_bank_port0/read_word[14]
   macro access  u_bank1/u_sram           64       0.517  u_bank1/u_sram/A_DOUT[42] -> u_bank_port1/read_word[42]
   macro access  u_bank2/u_sram           64       0.619  u_bank2/u_sram/A_DOUT[0] -> u_bank_port2/read_word[0]
   macro access  u_bank3/u_sram           64       0.295  u_bank3/u_sram/A_DOUT[32] -> u_bank_port3/read_word[32]
   macro access  u_config/u_sram           5       0.882  u_config/u_sram/A_DOUT[50] -> u_axil/capture_word[50]
   macro access  u_profile/u_sram         32       0.384  u_profile/u_sram/A_DOUT[30] -> u_detector/capture[30]
   macro access  u_report/u_sram          13       0.761  u_report/u_sram/B_DOUT[3] -> u_report_queue/capture_word[3]
   into macro    -                         0
   logic depth   lanes[0]                 37       0.294  lanes[0].u_lane/operand_i[1]/Q -> lanes[0].u_lane/product_common[27]
   logic depth   lanes[1]                 43       0.278  lanes[1].u_lane/digit_one_s[1]/Q -> lanes[1].u_lane/product_s[27]
   logic depth   lanes[2]                 40       0.206  lanes[2].u_lane/digit_one_common[0]/Q -> lanes[2].u_lane/product_common[27]
   logic depth   u_bank_port              55       0.416  u_bank_port3/stage_source[2][3]/Q -> u_bank_port3/bank_din[15]
   logic depth   u_detector               56       0.379  u_detector/square_part[1]/Q -> u_detector/square[30]
   gate enable   u_axil                    2      11.169  u_axil/bus_state[1]/Q -> u_axil/u_request_gate/u_gate
   gate enable   u_ingress                16       4.882  u_ingress/write_count[1]/Q -> u_ingress/words[0].u_gate/u_gate
   wires         u_axil                   93       5.734  u_axil/response_error/Q -> u_axil/read_error
   port          inputs                  120       0.672  m_axis_rep_tready -> u_report_queue/unread[7]
   port          outputs                  47       0.857  u_report_queue/slot_head[0]/Q -> m_axis_rep_tdata[11]

   At a core clock period of 8.333 ns:
   group         where                 count   worst (ns)  worst path
   macro access  u_bank0/u_sram           64       1.780  u_bank0/u_sram/A_DOUT[14] -> u_bank_port0/read_word[14]
   macro access  u_bank1/u_sram           64       1.671  u_bank1/u_sram/A_DOUT[42] -> u_bank_port1/read_word[42]
   macro access  u_bank2/u_sram           64       1.773  u_bank2/u_sram/A_DOUT[0] -> u_bank_port2/read_word[0]
   macro access  u_bank3/u_sram           64       1.449  u_bank3/u_sram/A_DOUT[32] -> u_bank_port3/read_word[32]
   macro access  u_config/u_sram           5       2.036  u_config/u_sram/A_DOUT[50] -> u_axil/capture_word[50]
   macro access  u_profile/u_sram         32       1.538  u_profile/u_sram/A_DOUT[30] -> u_detector/capture[30]
   macro access  u_report/u_sram          14       1.915  u_report/u_sram/B_DOUT[3] -> u_report_queue/capture_word[3]
   into macro    -                         0
   logic depth   lanes[0]                 37       1.448  lanes[0].u_lane/operand_i[1]/Q -> lanes[0].u_lane/product_common[27]
   logic depth   lanes[1]                 43       1.432  lanes[1].u_lane/digit_one_s[1]/Q -> lanes[1].u_lane/product_s[27]
   logic depth   lanes[2]                 40       1.360  lanes[2].u_lane/digit_one_common[0]/Q -> lanes[2].u_lane/product_common[27]
   logic depth   u_bank_port              55       1.570  u_bank_port3/stage_source[2][3]/Q -> u_bank_port3/bank_din[15]
   logic depth   u_detector               56       1.533  u_detector/square_part[1]/Q -> u_detector/square[30]
   gate enable   u_axil                    2      13.477  u_axil/bus_state[1]/Q -> u_axil/u_request_gate/u_gate
   gate enable   u_ingress                16       4.882  u_ingress/write_count[1]/Q -> u_ingress/words[0].u_gate/u_gate
   wires         u_axil                   93       6.852  u_axil/response_error/Q -> u_axil/read_error
   port          inputs                  121       1.867  m_axis_rep_tready -> u_report_queue/unread[7]
   port          outputs                  47       1.392  u_ingress/u_read_pointer_sync/bits[3].u_stage2/Q -> s_axis_ing_tready

Every group keeps more at 120 MHz by about 1.15 ns. The worst enable path into a clock gate keeps +1.122 ns at 140 MHz (m_axis_rep_tready into the read pointer gate) and the worst hold of an enable +0.302 ns. The forwarding loop's own endpoints (stage3_sum) keep +1.905 ns at 140 MHz and +3.059 ns at 120 MHz (``make target-check``), and the worst path into bank_din +0.42 ns.

Power
-----

``make power-report`` on each grade's sign-off run (typical corner, the sign-off workload at the grade's period):

::

   # 120 MHz
   registers         22.94
   clock tree         9.94
   clock gates        0.23
   other logic        6.21
   SRAMs              0.57
   
   # 140 MHz
   registers         26.68
   clock tree        11.55
   clock gates        0.27
   other logic        7.24
   SRAMs              0.66

=====================  ===============  ====================  ====================
Unit                   Release 2.0, mW  3.0 at 120 MHz, mW    3.0 at 140 MHz, mW
=====================  ===============  ====================  ====================
Clock tree             9.52             9.94                  11.55
Lanes                  7.05             6.85                  7.98
Ingress unit           0.70             0.70                  0.75
Top logic and repair   5.94             6.21                  7.23
Detector               1.24             1.24                  1.44
Sequencer              1.16             1.16                  1.35
Bank ports (four)      10.67            10.68                 12.46
AXI4-Lite slave        0.81             0.81                  0.95
Report queue           0.28             0.28                  0.33
Chirp generator        0.84             0.83                  0.96
Other                  1.10             1.19                  1.38
Total                  39.31            39.89                 46.39
=====================  ===============  ====================  ====================


At 120 MHz release 3.0 draws 39.89 mW against release 2.0's 39.31 mW and the goal of 42.0 mW: the clock tree takes 0.42 mW more, since it also feeds the macros' taps and the netlist that synthesis sizes for 7.143 ns is deeper, and the other logic 0.27 mW more. At 140 MHz it draws 46.39 mW against the goal of 47.0 mW, 16% more than at 120 MHz for 16.7% more edges. The first layout (attempt 1, release 2.0's RTL) drew 45.40 mW at 140 MHz, so the retimed RTL and its layout cost 0.99 mW there, 0.66 mW of it in the clock tree, whose power moves by a few tenths of a milliwatt between layouts. The lanes' registers draw less than at release 2.0 (6.85 against 7.05 mW at 120 MHz): each lane loses the products' 33 low bits, which are no longer registered, and gains 39 registers that load every cycle (the digit magnitudes and the low carry and borrow).

Current density
---------------

``make current-density`` reads the grid analysis of the 140 MHz sign-off run (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) and holds every segment and via to the technology LEF's DC average limit, in mA per um of width and mA per cut:

::

   net   layer       checked   worst        mA  limit mA      x um      y um  at
   VDD   Metal1       243087  0.3511    0.0913    0.2600  1903.297   521.640  0.260 um across shapes
   VDD   Via1           1263  0.0438    0.1751    4.0000  1663.760   521.640  10 cuts
   VDD   Via2           1263  0.0438    0.1751    4.0000  1663.760   521.640  10 cuts
   VDD   Via3           1263  0.0438    0.1751    4.0000  1663.760   521.640  10 cuts
   VDD   Metal4         4028  0.0015    0.0083    5.6200   640.165   793.980  2.810 um pin of u_bank0/u_sram
   VDD   Via4           5675  0.0438    0.1751    4.0000  1663.760   521.640  10 cuts
   VDD   Metal5         4785  0.0019    0.0076    4.0000  2941.718   142.230  2.000 um stripe
   VDD   TopVia1        1484  0.0313    0.1751    5.6000  1663.760   521.640  4 cuts
   VDD   TopMetal1      1603  0.0189    1.1350   60.0000  2174.480   457.380  4.000 um stripe
   VSS   Metal1       240963  0.3650    0.1606    0.4400  1414.092   517.860  0.440 um pin of u_seq/lane_word[18]$_DFFE_PP_
   VSS   Via1           1272  0.0414    0.1654    4.0000  1415.240   517.860  10 cuts
   VSS   Via2           1272  0.0414    0.1654    4.0000  1415.240   517.860  10 cuts
   VSS   Via3           1272  0.0414    0.1654    4.0000  1415.240   517.860  10 cuts
   VSS   Metal4         4328  0.0017    0.0097    5.6200   650.465   721.770  2.810 um pin of u_bank0/u_sram
   VSS   Via4           5976  0.0414    0.1654    4.0000  1415.240   517.860  10 cuts
   VSS   Metal5         5172  0.0047    0.0189    4.0000  1669.547   699.270  2.000 um stripe
   VSS   TopVia1        1496  0.0295    0.1654    5.6000  1415.240   517.860  4 cuts
   VSS   TopMetal1      1609  0.0201    1.2030   60.0000  2181.320   753.060  4.000 um stripe
   VDD: 264771 records, 253503 segments and 10948 vias checked, 0 vias without a record
   VSS: 263648 records, 252072 segments and 11288 vias checked, 0 vias without a record
   CURRENT DENSITY PASS: worst ratio 0.3650 on VSS Metal1 at (1414.092, 517.860), 0.440 um pin of u_seq/lane_word[18]$_DFFE_PP_

The worst ratio is 0.365, on a VSS Metal1 rail segment inside a cell's pin shape, which the check holds to the pin's width. The rail via stacks carry at most 0.175 mA against 4.0 mA for ten cuts. Read per square micron of cut area instead, as the LEF/DEF reference also allows, the same stacks would stand at 1.2 times their limit. The kit's design rules, which would settle the unit, are not on this machine, so that reading stays open.

Full DRC deck
-------------

The kit's extra rules were run once on the release GDS, through the sign-off command with ``[decks] extra_rules = true`` in a copy of the configuration outside the repository (``signoff run ... --only drc``). It passed with no marker (``PASS  drc  3 of 3 items passed``) in 67 minutes on 3 threads, with every rule table of the main and the extra rules empty in its reports. It read the GDS of the working build, which differs from the release run's only in the dates of its cells, the DEF being the same byte for byte. On release 2.0's GDS the same run had also passed with no marker, in 73 minutes.

Sign-off
--------

The sign-off runs of the final layout, ``signoff run signoff/prach.toml --record`` and ``signoff run signoff/prach_140.toml --record`` on the working build of the release commit's files, one after the other on 8 threads, each took about 27 minutes and ended in ``SIGNOFF PASS prach: 30 passed`` and ``SIGNOFF PASS prach_140: 30 passed``, with the record check not applicable while ``runs/signoff.csv`` was written:

::

   grade    setup func  hold func  setup shift  hold shift  power_mw  clock  sequential  energy_nj  port skew  clock slew  IR drop
   120 MHz  +1.432      +0.131     +4.671       +0.132      39.89     10.18  22.94       140,732    0.144 ns   52 ps       0.19% (2.23 mV)
   140 MHz  +0.278      +0.131     +4.671       +0.132      46.39     11.82  26.68       140,489    0.144 ns   52 ps       0.22% (2.60 mV)

   synth_cells 30,007   logic_cells 29,259   registers 7,779   cell_area_um2 807,722   wire 2.19 m   drc 0   lvs clean
   lines 99.92%   branches 99.53%   mutants 30 of 30, control 20 of 20   root 13,066 cycles   occasion 422,774 (120 MHz), 423,377 (140 MHz)

The release run is ``make release`` from a clean clone of commit c5cc42f with an empty build folder, on 8 threads. In 57 minutes it built the layout, byte for byte the working build's DEF, release 1.2's power grid DEF from that release's commit, the sky130 reference and the hand-off views of both grades, read each view back, and ended in ``SIGNOFF PASS prach: 31 passed`` and ``SIGNOFF PASS prach_140: 31 passed`` under the release bars, with lock, goals, frozen and record among them, and then every own check passed. Its figures equal those above.

The worst setup path at 140 MHz is bank 3's read word (u_bank3/u_sram/A_DOUT[32] into u_bank_port3/read_word[32]), +0.278 ns, and at 120 MHz +1.432 ns. Hold, shift mode, port skew and clock slew are the same layout's at both grades, and every one stays within its limit.

Figures of the 120 MHz grade that moved by more than 2% against release 2.0 (r11), with a slack's bound at 2% of the period:

=========================  ===========  ===========  ==========================================================
Figure                     Release 2.0  Release 3.0  Why
=========================  ===========  ===========  ==========================================================
setup_slack_ns             +0.889       +1.432       the layout is closed at 7.143 ns, so the 120 MHz grade keeps
                                                     the slack of the faster grade plus 1.15 ns
excepted_endpoints         220          188          the nine exceptions are unchanged; the new netlist has 32
                                                     fewer endpoints behind them, which were not listed one by one
clock_power_mw             9.75         10.18        the tree also feeds the macros' taps, and is 0.37 ns deeper
clock_latency_ns           1.78         2.15         synthesis at 7.143 ns and the macros' taps high in the tree
port_skew_ns               0.099        0.144        the deeper tree spreads the registers at the report stream
                                                     more; the limit is 2% of the period or 300 ps of the mean
clock_slew_ps              61           52           a new tree, in which no spare flip-flop or gate stands at the
                                                     end of a long leaf
max_delays_ns              8.138        8.138        unchanged at 120 MHz; 7.143 ns at 140 MHz, the shorter period
=========================  ===========  ===========  ==========================================================

Power (39.89 against 39.31 mW), cells (30,007 against 29,683), cell area (807,722 against 799,309 um2), wire (2.19 against 2.20 m), the workload energy (140,732 against 138,661 nJ), IR drop (0.19% at 120 MHz) and hold (+0.131 against +0.123 ns) moved by less than 2%. The 140 MHz grade's figures have no earlier run; its period, uncertainty and occasion cycles follow from its limits.

What was skipped, and what would come next
------------------------------------------

* The retimed paths keep 0.2 to 0.35 ns after routing, short of the 0.5 ns at placement that the plan asked of them. Synthesis spends the time that the retiming frees as area, and attempts 3 and 4 showed that neither a higher effort nor a tighter aim moves the lanes. Attempt 1, without the retiming, already closed 140 MHz at sign-off (+0.281 ns), so the lanes' retiming is not what closed the grade, and it costs 3% of the lanes' area. The report queue's retiming is the one that moved a path that mattered (tready into unread, from -0.22 ns to +1.10 ns at placement).
* The tap search moves in whole tree levels, so three banks took 0.85 ns of advance against a target of 0.6 ns, and bank 3, at 0.64 ns, sets the worst path. A buffer chain or a finer search could even them out.
* The macros' cycle time is not in their views, so the grade rests on the access time alone (specification, section Speed grade).
* The discard of the ingress FIFO after rst_n falls was not measured at 140 MHz (design review, R37).
* The current density check reads the LEF's cut limits per cut. Read per square micron of cut area, the rail via stacks would stand at 1.2 times their limit at 140 MHz (0.175 mA against 0.144 mA for ten Via1 cuts).
* No gate-level simulation with delays was run at either grade. Sign-off's gate simulations run without delays.
* ``make checks-bad`` ran on the working build. The view check's bad input first failed for a missing core clock period, because the check read the period only from the grade's hand-off make, and after the fix (the commit after the release) it failed on the view as intended. Every other bad input failed with its message.
* Releases 2.0 and 1.2 were not rebuilt again. ``signoff lock`` in checkouts of 7bb935d and 0238d00 fails on the missing 140 MHz limits file, so their own sign-off now fails the lock check.
* The starting utilization is 50.6%, below the 52% that sized the outline at the RTL freeze, because the footprint is held.
* Carried over: the bank ports' in-flight table and sums stay on their clock, the sign-off testbench is held, the saturation rests on the saturation case and the control unit testbench, the chip's TopMetal2 feed points are assumed, the SPEF views scale one extraction per corner, the Liberty clock-to-output arcs carry no derate, and the spare flip-flops are not in a scan chain.
