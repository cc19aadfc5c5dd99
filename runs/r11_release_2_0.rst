r11: release 2.0, register clock gating on a new layout
=======================================================

Release 2.0 has release 1.2's function on the same footprint, and gates the clocks of the registers that hold most of the time. This record starts with the analysis of release 1.2's power that the plan (specification, section Power) rests on, and goes on with the review, the RTL, each layout attempt and the sign-off.

Release 1.2's power
-------------------

The tables below are written by ``flow/power_by_unit.py`` (``make power-report``) from release 1.2's sign-off run of r10: the power of every instance on the sign-off workload at the typical corner (``power/instances.tsv``) and the activity it was computed with (``activity/activity.tcl``). A register's load rate is the share of its clock's cycles in which its output changes. A group is a register without its bit index, and its rate is that of its busiest bit, a lower bound of the share of cycles in which the group takes a new value. A register is quiet below 1%.

::

   # power by kind, mW (typical corner, the run's workload); total 64.38
   registers         41.88
   clock tree        15.82
   clock gates        0.01
   other logic        6.09
   SRAMs              0.57

   unit                  total     regs  registers  quiet  enabled
   clock tree            15.82     0.00          0      0        0
   lanes                  8.32     8.32       1146    324      303
   u_ingress              7.53     7.53       1435   1435     1347
   top logic and repair   6.08     0.00          0      0        0
   u_detector             3.89     3.89        858    841      753
   u_seq                  3.45     3.45        678    594      533
   u_bank_port3           3.41     3.41        656    396      145
   u_bank_port1           3.40     3.40        656    588      145
   u_bank_port0           3.35     3.35        656    396      145
   u_bank_port2           3.31     3.31        656    396      145
   u_axil                 2.16     2.16        478    478      130
   u_report_queue         1.41     1.41        301    301      235
   u_chirp_gen            1.09     1.09        194     96       90
   spares                 0.32     0.32          0      0        0
   u_core_reset           0.20     0.20         39     39        0
   u_bank0 to u_bank3     0.56     0.00          0      0        0

   registers 7760; quiet (load rate under 1.0%) 5890, of which 3971 synthesized with a load enable

The logic of synthesis is flat, so the units' other logic is counted together with the repair buffers. The flip-flops draw about 5.1 uW each whatever their rate, nearly all of it the internal power of the clock pin, and the 1,092 leaf buffers of the tree (sg13g2_buf_4) about 11 mW. ``enabled`` counts the quiet registers that synthesis mapped with a load enable. The other quiet ones load through logic on every cycle: the bank ports' in-flight table and sums, read captures at the SRAM pins, the AXI4-Lite slave's counters and capture registers, and pipeline flags.

The groups that draw most while quiet:

::

   group                                     bits enable  max_pct       uW
   lanes[2].u_lane.result_out                  64     64    0.204    355.8
   lanes[1].u_lane.result_out                  64     64    0.275    339.0
   u_ingress.upd_data                          64     64    0.269    336.4
   u_bank_port2.bank_din                       64     64    0.044    334.1
   u_bank_port3.stage_data[2]                  64      0    0.035    332.8
   u_bank_port2.dispatch_data                  64     64    0.045    331.5
   u_axil.mem_din                              64      0    0.001    331.0
   u_ingress.fifo_word[0] (16 words)           41     41    0.018    222.6
   u_ingress.pend_data[0] (8 cells)            32     32    0.026    165.2
   u_axil.wait_count (6 counters)              32      0    0.000    164.8

The whole table of 596 groups is written to ``build/checks/power/groups.txt``.

Plan and review
---------------

The plan gates every group of eight or more register bits that shares one load condition and loads in fewer than 5% of the cycles, with the gate as the registers' only load enable (specification, section Power). It was reviewed from the requirements and the plan alone (design review, R27 to R34). The review found no fault of high severity. It corrected the power sum to about 42.3 mW, at the target with no margin, took the detector's divider back off its gate, and asked for the equivalence at every register, the enable timing at the gates and the clock slew behind the smallest gates to be shown by runs, which follow.

RTL
---

The RTL has 120 register gates besides ``u_core_gate`` and the divider's gate, all instances of ``prach_clock_gate`` with ``scan_en`` as the test enable: 27 in the ingress unit (16 of them on ing_clk), 8 in the bank ports, 10 in the report queue, 39 in the sequencer, 9 in the AXI4-Lite slave (2 on axil_clk), 6 in the lanes, 4 in the chirp generator and 17 in the detector. They clock 3,922 register bits. Arrays that were written by index (the FIFO words, pending halves, queue and token entries, occasion numbers, zone settings, noise sums, detection FIFO and report slots) are written element by element in generate loops, and every register keeps its name. Registers that loaded a sum on every cycle (the AXI4-Lite event counters, the report queue's level and unread counts, the chirp generator's main root) load it only in the cycles in which it can change, with the same next value.

``make gate-equiv`` proves the RTL equal to release 1.2's at every register and output port, with scan_en and test_mode at 0 and each gate taken as its registers' load enable (registers paired by name; tools/README.rst gives the checker's settings):

::

   golden: release 1.2, 7763 registers and clock gates
   new release: 7883 registers and clock gates, 120 gates taken as load enables
   register bits: 7761 golden, 7761 new, 7761 of the same name on both sides
   registers proved: 7762 (kit clock gates of both releases among them), unproved: 1 of the golden,
       which the checker leaves unpaired because nothing reads them
   GATE EQUIV PASS in 6.0 s

The bit left unpaired is ``u_detector.zone_start[8]``, which nothing reads in either release. The check fails on a copy of the RTL whose first OR-enable lacks its last term (``make checks-bad``).

Layout attempts
---------------

Every attempt ran the main flow from synthesis to the GDS on 7 or 8 threads, in about three minutes, and was judged by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 16 40 38

   * - Attempt
     - RTL and flow
     - What changed
     - Result
   * - 1
     - gated RTL in which four units still kept each load condition inside the registers, release 1.2's flow
     - first layout of the gated design, to see the tree builder through the gates and the power early
     - routed with no violation, flow setup +0.937 ns after routing; sign-off power 38.76 mW and IR pass (``--only power,ir``)
   * - 2
     - final RTL, new flow (spares at placement, gates at their registers, clock fanout check, kit via resistance in the post-route stage)
     - the flow of release 2.0
     - sign-off: frozen failed, 144 pins moved and 27 changed order, because the floorplan placed the pins by edge constraints and the new netlist pulled them elsewhere
   * - 3
     - pins from release 1.2's table (``flow/pins.txt``)
     - every signal pin at release 1.2's place
     - sign-off: 29 checks passed, rtl and record failed; 39.32 mW, setup +0.866 ns, hold +0.124 ns. The RTL check's reader took the arrays written element by element on different gated clocks as memories with one write port per clock, which it cannot map
   * - 4
     - arrays read through whole copies; chains start on a register of clk
     - the RTL check's fault of attempt 3; the hand-off view check then found a hold arc from scan_in[0] to ing_clk in the views, because the stitch had put an ingress FIFO register at the head of chain 0
     - sign-off passes (the release run below); the sequencer's one-bit queue and token flags became packed vectors first, since the RTL check did not follow those one-bit unpacked arrays once their elements were written on their own gated clocks

The power goal was met at the first attempt and held at every later one, so no attempt was spent on power alone.

Power after
-----------

The sign-off run of the final layout (below) gives, with ``make power-report`` on its files:

::

   # power by kind, mW (typical corner, the run's workload); total 39.31
   registers         23.05
   clock tree         9.52
   clock gates        0.23
   other logic        5.94
   SRAMs              0.57

=====================  ===============  ===============
Unit                   Release 1.2, mW  Release 2.0, mW
=====================  ===============  ===============
Clock tree             15.82            9.52
Lanes                  8.32             7.05
Ingress unit           7.53             0.70
Top logic and repair   6.08             5.94
Detector               3.89             1.24
Sequencer              3.45             1.16
Bank ports (four)      13.47            10.67
AXI4-Lite slave        2.16             0.81
Report queue           1.41             0.28
Chirp generator        1.09             0.84
Other                  1.17             1.10
Total                  64.38            39.31
=====================  ===============  ===============

The registers fell from 41.9 to 23.0 mW and the clock tree from 15.8 to 9.5 mW, while the gates draw 0.23 mW. The ingress unit, whose registers nearly all hold, fell by 91%. What remains is the lanes' datapath, which loads in a quarter of the cycles while the core runs, the bank ports' in-flight table and sums, which load every cycle (design review, R29), and the tree above the gates. The workload's energy fell from 227,107 nJ to 138,661 nJ over the same 3.53 ms. ``clock_power_mw`` is 9.75 mW and ``sequential_power_mw`` 23.05 mW (sign-off's own split, which counts the gates with the tree).

Clock tree
----------

The clock report of the post-route stage (``build/prach/clock_eco.txt``, flow extraction) gives the gated and the free leaves apart:

::

   clock  scene      leaves  registers  min (ns)  mean (ns)  max (ns)  skew (ns)
   clk    func_slow  free         2616     1.613      1.723     1.776      0.163
   clk    func_slow  gated        4380     1.660      1.732     1.838      0.179
   clk    func_fast  free         2616     0.732      0.766     0.792      0.060
   clk    func_fast  gated        4380     0.744      0.773     0.805      0.061
   ing_clk func_slow free           69     0.881      0.901     0.910      0.029
   ing_clk func_slow gated         656     0.902      0.931     0.956      0.055

   clock     scene      gates  registers per gate (max)  gate loads (max)  worst slew (ns)
   clk       func_slow    103                      1194                 2            0.166
   ing_clk   func_slow     16                        41                 1            0.143
   axil_clk  func_slow      2                        47                 1            0.138

The layout picture of release 2.0 (doc/layout.png as committed with this record, from the release run's GDS) marks the 122 clock gates in yellow. The gated leaves arrive 9 ps later than the free ones on average at the slow corner and 7 ps at the fast corner, well inside the tree's own skew. Every gate drives one or two buffers of its own subtree, and the tree stage's check found no clock net above the fanout limit of 8. The 1,194 registers of one gate are those of u_core_gate that have no gate of their own. Sign-off gave a port skew of 0.099 ns (clk, slow corner, against 0.072 ns at release 1.2), a clock slew of 61 ps at the typical corner, and a mean clock arrival of 1.874 ns on clk at the slow corner.

Worst paths
-----------

Sign-off's worst setup slack is +0.889 ns in func at the slow corner, above the +0.42 ns that release 2.0 must keep, and its worst hold slack +0.123 ns (func, fast corner). The enable paths into the gates, from the endpoint report of the post-route stage (kit via resistance, corner scaling):

::

   scene      check kind       slack  depth   data    skew  startpoint -> endpoint
   func_slow  setup reg-gate   1.523     37  5.819  -0.687  u_detector/peak_power[0]$_DFF_P_/Q -> u_detector/fifo_entries[2].u_gate/u_gate/GATE
   func_slow  setup reg-gate   4.665      4  2.302  -0.594  u_ingress/write_count[1]$_DFFE_PN0P_/Q -> u_ingress/words[0].u_gate/u_gate/GATE
   func_slow  setup reg-gate  12.649      6  2.712  -0.634  u_axil/bus_state[2]$_DFFE_PN0P_/Q -> u_axil/u_request_gate/u_gate/GATE
   func_fast  hold  reg-gate   0.276      0  0.165  -0.074  u_detector/square_valid$_DFF_PN0_/Q -> u_detector/u_power_gate/u_gate/GATE

A gate's clock arrives about 0.6 to 0.7 ns before its registers' (skew column), as the review expected (R27). The worst enable, the detection FIFO's push through the 32-bit peak compare, still has 1.5 ns.

Sign-off
--------

The release run is ``make release`` from a clean clone of commit 7bb935d with an empty build folder, on 9 threads. In 30 minutes it built the layout, release 1.2's power grid DEF from that release's commit, the sky130 reference and every hand-off view, read each view back, and ran the whole sign-off with ``--release``, which ended in ``SIGNOFF PASS prach: 31 passed; not applicable: rebuilt, levels, faults``, with lock, goals (power 39.31 mW against 42.0 mW), frozen (pins, pin order and outline against release 1.2) and record passing. Every own check passed on the same build: the floorplan and scan checks, the same 12 report words from both RTLs and both netlists, no kit cell outside the wrappers (122 clock gates in each netlist), no unknown control output, eight chains of 970 registers shifted with every gate open, the update written in cycle 6, the forwarding loop at +3.23 ns, the saturation case on the RTL and the routed netlist, the spare cells (881 in 83 clusters, farthest cell 138.0 um), the gate equivalence with release 1.2 and the control unit testbench. CI (``env HOME= ./.ci/run`` on a clean clone of the same commit) passed its six steps in 12 minutes.

::

   setup_slack_func_slow_1p08V_125C_ns   0.889     hold_slack_func_fast_1p32V_m40C_ns   0.123
   setup_slack_shift_slow_1p08V_125C_ns  4.223     hold_slack_shift_fast_1p32V_m40C_ns  0.132
   power_mw 39.31   clock_power_mw 9.75   sequential_power_mw 23.05   workload_energy_nj 138,661
   port_skew_ns 0.099   clock_slew_ps 61   ir_drop 0.19% (2.34 mV, VSS)   drc 0   lvs clean
   synth_cells 29,683   logic_cells 28,601   cell_area_um2 799,309   wire 2.20 m
   lines 99.92%   branches 99.50%   mutants 30 of 30, control 20 of 20

The figures equal those of the working build's sign-off before the last RTL commit, which changed only how the sequencer's one-bit flags are declared.

Figures that moved by more than 2% against release 1.2 (r10):

=========================  ===========  ===========  ==========================================================
Figure                     Release 1.2  Release 2.0  Why
=========================  ===========  ===========  ==========================================================
power_mw                   64.38        39.31        the register gates (this record)
clock_power_mw             15.85        9.75         the tree below a closed gate stops, and the gates replace
                                                     3,922 sinks above them
sequential_power_mw        41.88        23.05        the gated registers' clock pins
workload_energy_nj         227,107      138,661      the same workload at the lower power
synth_cells                36,663       29,683       a gate replaces the load enable multiplexers of its registers
cell_area_um2              846,240      799,309      the same, less the repair that release 1.1's ECO had added
wire_length_um             2.51 m       2.20 m       fewer cells, and a new placement
excepted_endpoints         356          220          the nine exceptions are unchanged; the new netlist has 136
                                                     fewer endpoints behind them, which were not listed one by one
setup_slack_ns             +0.848       +0.889       a new placement; the worst path is still in the lanes
hold_slack_ns              +0.111       +0.123       the post-route stage now extracts as sign-off does, and on
                                                     release 1.0's layout that change alone repaired the input
                                                     path that set release 1.2's worst hold
port_skew_ns               0.098        0.099        within 2%
ir_drop_pct                0.17         0.19         less current, but a new placement puts more of it between
                                                     two feed points on VSS
clock_slew_ps              71           61           a spare flip-flop on a long leaf set release 1.2's figure
=========================  ===========  ===========  ==========================================================

What was skipped, and what would come next
------------------------------------------

* The bank ports' in-flight table and sums (about 3.3 mW) stay on their clock, because they load every cycle without a condition. Gating them on the valid that enters each stage would leave the outputs unchanged but change the registers' content against release 1.2, which the equivalence at every register forbids. A release that may change register content could take them.
* The lanes' datapath (about 7 mW) loads in a quarter of the cycles while the core runs, so a gate there saves little.
* The starting utilization is 50.4%, below the 52% that sized the outline at the RTL freeze, because the footprint is held and the netlist is smaller.
* The sign-off testbench is held, so the mutant that one draw left as a survivor (the configuration memory's read enable stuck at 1) has its better test in the control unit testbench only.
* Release 1.2 stays buildable from its commit: ``make release`` from a clean clone of 0238d00 with an empty build folder, on 9 threads, ended in ``SIGNOFF PASS prach: 31 passed`` under the release bars with today's lock, and its own checks passed, in 30 minutes. Releases 1.0 and 1.1 were not rebuilt from their commits; their sign-off now fails the lock check, because their testbench differs from the locked one.
* ``make checks-bad`` was run on the working build in two parts, because the power report's bad inputs need a finished sign-off run; every bad input failed with its message.
* The clock tree builder's leaf size still varies between runs for small input changes, which moves the tree's power by a few tenths of a milliwatt.
