r15: release 4.2, the core reset after a short rst_n pulse
==========================================================

Release 4.2 mends the ingress port's reopening after an rst_n pulse shorter than a clk cycle and lays out both footprints again from the main flow. The ports, the register map, the ID, the pins, the outlines, the grid, the feed points, the limits and the power goals are release 4.1's. This record gives the fault and the change, the testbench case, both layouts, the sign-off of all four configurations against release 4.1's figures, and the gate-level simulation with delays.

Fault and change
----------------

The caught reset request of prach_core_reset falls with rst_n without a clock edge and clears the ingress side's core-up flag in prach_ingress. After a pulse with no rising clk edge inside it, the request is released at the second clk edge, but core_open, which passes two more synchronizer stages, falls only at the third, and core_start keeps reading 1 until the core reset clears it 34 or 35 cycles after the fall. The flag therefore loaded ``core_start[2] && core_open`` = 1 at the third edge and fell again at the fourth. Through its synchronizer s_axis_ing_tready rose for one ing_clk cycle about five ing_clk edges after the fall, and the beat taken in that cycle was flushed by the core reset, so its occasion was lost. The report stream's open flag already waited for a reset-done term that only the core reset sets, and the AXI4-Lite port closes from core_open alone, so neither was affected.

The core-up flag now also waits for ``core_reset_seen``, which the caught request clears and which is set once core_start reads 0 after it, that is once the core reset has come. After power-up and after a pulse longer than the close line the term is set long before core_start rises again, so the port opens at the times of the interface description's step table, as before. The change adds one register with an asynchronous clear and two gates. It is design review R90.

Testbench
---------

The control unit testbench checks the ingress port from the third ing_clk edge after rst_n falls until the core reset is released, where it checked from the tenth. A new case, test_short_core_pulses, sends 384 rst_n pulses of 0.1, 0.5, 1.5, 3.0, 4.5 and 6.0 ns, each at 64 phases against clk with no rising clk edge inside the pulse, and counts their phase against ing_clk in 16 bins. The first beat of a one-repetition occasion of cell 6 waits at the port from the third ing_clk edge after each fall, and the occasion's 139 updates must come out whole after the core reset.

==========================  ============================  ============================
make control-unit           Release 4.1's prach_ingress   Release 4.2's prach_ingress
==========================  ============================  ============================
Pulses that reopen tready   383 of 384                    0 of 384
Errors                      1,158                         0
Pulses in each phase bin    12 to 44                      8 to 44
==========================  ============================  ============================

The one pulse of release 4.1's RTL that passed is the first, 0.1 ns wide and 0.02 ns after a clk edge. ``make control-unit-bad`` now also runs the testbench on a copy of prach_ingress whose flag is loaded without the new term, and it fails with the same 1,158 errors.

Synthesis
---------

Synthesis at 7.143 ns gives 30,080 cells in sign-off's count (release 4.1: 30,007), with 7,780 registers (7,779) and 29,378 logic cells (29,259). By ``make size`` on both releases' RTL, prach_ingress grows by 19 cells and one register, and units whose RTL did not change move as well, the bank ports by 39 cells and the sequencer by -14, because synthesis maps the flat netlist as a whole. The sky130 reference gives 23,902 cells and 291,936 um2 of cells, with +1.375 ns on clk at 85 MHz and +1.467 ns on ing_clk (release 4.1: 23,944 cells, 291,805 um2, +1.453 ns and +1.591 ns).

Layouts
-------

Both footprints were laid out from the new netlist by the main flow and scripts of release 4.1, unchanged, on 7 threads each side by side, in two minutes or less each. The strip therefore no longer keeps release 3.0's layout. The flow's timing at 7.143 ns at each stage, func at the slow corner:

====================================  ======================  ======================
Stage                                 Strip                   Compact
====================================  ======================  ======================
Placement, worst path                 -0.445 ns               -0.172 ns
Global route                          +0.343 ns, 0 overflow   +0.233 ns, 0 overflow
Post-route, router's estimate         +0.338 ns               +0.362 ns
Post-route ECO, setup / hold          +0.251 / +0.128 ns      +0.220 / +0.128 ns
Cells added by the ECO's hold repair  801                     1,252
Clock mean insertion, clk             1.60 ns                 1.92 ns
Clock skew, clk registers             0.209 ns                0.168 ns
====================================  ======================  ======================

The strip's placement starts 0.445 ns short on the sequencer's in-flight check (u_seq/entry_cell into token_count), the path that the compact footprint's region holds. The tree stage's repair closes it, and after routing the lanes' products are worst. In release 3.0 the strip's mean insertion delay was 2.01 to 2.05 ns, and in release 4.1 the compact footprint's 1.61 ns. The tree builder gave a shallower tree on the strip and a deeper one on the compact footprint for the new placements, and the four banks run 0.78 to 0.86 ns (strip) and 0.79 to 0.87 ns (compact) ahead of their capture registers.

Sign-off
--------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on the working build ran both layouts' views, the four configurations two at a time on 7 threads each, and every own check on both layouts, in 29 minutes:

::

   SIGNOFF PASS prach: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS prach_140: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS prach_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS prach_compact_140: 30 passed; not applicable: rebuilt, levels, faults, record

   config             setup func  hold func  setup shift  power_mw  clock  sequential  port skew  clock slew  IR drop
   prach              +1.484      +0.127     +4.343       39.32     9.72   22.84       0.110 ns   62 ps       0.17% (2.00 mV)
   prach_140          +0.330      +0.127     +4.343       45.72     11.29  26.57       0.110 ns   62 ps       0.19% (2.33 mV)
   prach_compact      +1.463      +0.128     +4.752       39.47     9.77   22.80       0.084 ns   62 ps       0.15% (1.85 mV)
   prach_compact_140  +0.309      +0.128     +4.752       45.90     11.35  26.52       0.084 ns   62 ps       0.18% (2.15 mV)

The worst setup path at 140 MHz is a lane's product on the strip (lanes[2] digit_one_c into product_c, +0.330 ns) and bank port 3's forwarding select into bank_din on the compact footprint (+0.309 ns). Coverage is 99.92% of lines (1,323 of 1,324, the new lines among them) and 99.53% of branches, and the mutants were caught 30 of 30 (control 20 of 20) in all four.

Figures of each footprint that differ by more than 2% from the release before (release 3.0's strip, release 4.1's compact footprint), with a slack's bound at 2% of the period:

=========================  ===================  ===================  ====================================================
Figure                     Strip, 3.0 to 4.2    Compact, 4.1 to 4.2  Why
=========================  ===================  ===================  ====================================================
setup_slack_ns, 140 MHz    +0.278, +0.330       +0.526, +0.309       a new placement and tree on each footprint; on the
                                                                     compact one bank port 3's forwarding select, which
                                                                     was release 4.0's worst path, comes first again
setup_slack_ns, shift      +4.671, +4.343       +5.051, +4.752       the rst_n pin's path through the reset's buffer
                                                                     tree, which each placement builds anew
clock_latency_ns           2.15, 1.72           1.73, 2.02           a new tree on each placement (section Layouts)
clock_skew_ns              0.227, 0.186         0.190, 0.150         the same
port_skew_ns               0.144, 0.110         0.108, 0.084         the same, read in shift mode, where every register
                                                                     counts as a port register
clock_slew_ps              52, 62               63, 62               the same; within the 150 ps limit
ir_drop_pct, 120 MHz       0.19, 0.17           0.19, 0.15           the same grid and feed points, with the current
                                                                     spread differently by the new placement
excepted_endpoints         188, 168             160, 200             the nine exceptions are unchanged; the endpoints
                                                                     behind them follow each layout's repair
=========================  ===================  ===================  ====================================================

Power fell by 1.4% on the strip and by 0.7% on the compact footprint at both grades, cell area moved by -1.0% and +0.5%, wire by -0.7% each, and hold, setup at 120 MHz, the workload energy and the bench figures moved by less than 2% or not at all.

The own checks passed on both layouts: floorplan (utilization at first placement 50.6% on the strip and 63.0% on the compact footprint), scan chains of 972 and 973 registers, 7,780 in all, port reports and names, update latency (cycle 6), forwarding loop (worst +1.669 ns on the strip and +1.845 ns on the compact footprint at 7.143 ns, and +2.823 ns and +2.999 ns at 8.333 ns from ``make forward-loop CLK_PERIOD_NS=8.333``), the saturation case, spare cells (908 in 85 clusters on the strip, the farthest standard cell 134.4 um from one, and 738 in 69 clusters on the compact footprint, 141.7 um), IR share (0.167% and 0.154%), current density, unknown outputs, gate equivalence of release 2.0, the control unit testbench, the 140 MHz design description, the retimed units and the ingress discard (4 to 6 and 5 to 7 clk edges, unchanged). The hand-off views of both grades on both footprints were written and read back, with the largest difference against the block's own timing 6.5 ps on the strip and 10.8 ps on the compact footprint.

Current density stands at 0.380 of the limit on the strip (VDD Metal1, a register's 0.26 um rail pin) and 0.486 on the compact footprint (VSS Metal1, the 0.26 um rail pin of a nor3 cell), against 0.365 and 0.309 before, because the worst point is one cell's pin and moves with the placement. Read per square micron of cut area, the rail via stacks stand at 0.99 of their limit on the strip and 1.21 on the compact footprint. They are held per cut, as before.

``make checks-bad`` passed as a whole on this build in 6 minutes. Each of its 43 bad inputs was rejected with its message, and the control unit testbench's new bad copy was run at once with ``make control-unit-bad`` after it was added.

Extra DRC rules
---------------

The kit's extra rules were run on the working build's GDS of both footprints through the sign-off command, with ``[decks] extra_rules = true`` in copies of the 140 MHz configurations outside the repository (``signoff run ... --only drc``, 7 threads each, side by side). Both passed all 862 rules with no marker, in 33 minutes (strip) and 27 minutes (compact). The release run's layouts are the same files (section Release run).

Gate-level simulation with delays
---------------------------------

``make gate-sim THREADS=7`` ran the new routed netlists with their SDF delays, in 6 minutes:

=========  ======  ===========  ==================  =============================================
Footprint  Corner  Case         Violations as a     Result
                                reset falls
=========  ======  ===========  ==================  =============================================
strip      slow    port         83                  pass, the 12 report words equal the RTL's
strip      slow    core_reset   83                  fail, one report word taken after rst_n fell
strip      slow    ing_reset    83                  pass
strip      slow    axil_reset   83                  pass
strip      fast    all four     0                   pass
compact    slow    port         16                  pass, the 12 report words equal the RTL's
compact    slow    core_reset   16                  fail, one report word taken after rst_n fell
compact    slow    ing_reset    16                  pass
compact    slow    axil_reset   16                  pass
compact    fast    core_reset   0                   fail, one report word taken after rst_n fell
compact    fast    other three  0                   pass
=========  ======  ===========  ==================  =============================================

Release 4.1's runs had the same failure at the slow corner on both footprints and passed at the fast corner. The path is R89's, from rst_n through the request synchronizer's reset and bypass to the report stream's valid. In the flow's timing with its own extraction and the reset arcs enabled (``report_checks -unconstrained -from rst_n -to m_axis_rep_tvalid`` on each post-route database, in a session of its own for this record), it takes 5.77 ns on the strip and 6.96 ns on the compact footprint at the slow corner, against 5.97 and 5.37 ns in release 4.1, and 2.29 and 2.74 ns at the fast corner. On the compact footprint the request net crosses the die through a chain of 29 slew-repair buffers from the core reset unit to the report queue. The interface description gives the new figures.

Release run
-----------

The release run is ``make release`` from a clean clone of commit ca58bb2 with an empty build folder, on 8 threads. In 34 minutes (02:46 to 03:20) it built both layouts, release 1.2's power grid DEF from its commit, the sky130 reference and the hand-off views of both grades on both footprints, read each view back, ran the four configurations two at a time under the release bars, and then every own check on the strip's layout and the layout checks on the compact one:

::

   SIGNOFF PASS prach: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_140: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_compact_140: 31 passed; not applicable: rebuilt, levels, faults

   build/prach/eco.def       SHA-1 e51b144e3dc241366f9d7bf9194c0eb7c1b17176
   build/prach/final.def     SHA-1 d8da3ec3bfa99b0424490c35ce248aa8265ed32a
   build/compact/eco.def     SHA-1 66fb616ee10b8cd6d9f157e752962e99f31e3e1c
   build/compact/final.def   SHA-1 5404c059cc32e162183637e9d9404915d403ec0d

Lock, goals, frozen and record passed in all four, and nothing was pending. Each DEF equals the working build's that the ``--record`` runs, the gate-level simulation and the extra DRC rules read, so the record check found each configuration's figures equal to ``runs/signoff.csv``. The own checks gave the figures of section Sign-off again, among them current density 0.380 and 0.486 of the limit and the control unit testbench with its 384 short pulses. After the release run, ``make checks-bad`` was run as a whole on its build and passed in 6 minutes: each of its 44 bad inputs, the control unit testbench's copy of the ingress unit among them, was rejected with its message. CI (``env HOME= ./.ci/run``) passed 6 of 6 on a clean clone of the same commit in 9 minutes.

What was skipped, and what would come next
------------------------------------------

* The fall of m_axis_rep_tvalid after rst_n is still bounded by no constraint, and on the compact footprint it now takes up to 6.96 ns. The gate-level core reset case fails at the slow corner on both footprints and at the fast corner on the compact one, where the fall takes 2.74 ns against the strip's 2.29 ns (design review, R89). The bench's phase of rst_n against the block's clk edge was not measured in these runs. Next would be a maximum delay on the request net in the constraints, so that the repair buffers it as one net, or a registered close of the stream.
* The new layouts were not compared with an ECO on release 4.1's databases. The strip's layout, unchanged since release 3.0, is replaced.
* The gate-level simulation runs without sign-off's derates and outside CI, and the discard of the ingress FIFO was not measured in it.
* Carried over: the compact outline departs from the requirements' 4:1 outline and 52% utilization (design review, R58, R81); the region of the compact sequencer is a chosen box; the chip's router was not tried on the south pins; the macros' cycle time is not in their views; the chip's TopMetal2 feed points are assumed; the SPEF views scale one extraction per corner; the Liberty clock-to-output arcs carry no derate; the spare flip-flops are not in a scan chain.
