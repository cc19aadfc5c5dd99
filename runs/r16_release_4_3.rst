r16: release 4.3, the fall of tvalid after rst_n
================================================

Release 4.3 bounds the fall of m_axis_rep_tvalid after rst_n in the constraints and meets the bound by an ECO on release 4.2's routed databases of both footprints. The RTL, the netlist, the ports, the register map, the pins, the outlines, the grids, the feed points, the limits and the power goals are release 4.2's. This record gives the fault, the constraints, the trials that led to the ECO, the ECO on each footprint, the new own check, the sign-off of all four configurations against release 4.2's figures, and the gate-level simulation with delays.

Fault
-----

m_axis_rep_tvalid falls with rst_n without a clock edge: rst_n clears the request synchronizer's second stage (u_core_reset/u_request_sync/u_stage2), whose output, through the scan bypass multiplexer, clears the report queue's stream_open register, whose output ends the valid at the pin (interface description, section Resets). The rst_n pin stands on the west edge and the report pins at the east end, so the path crosses the die. No constraint bounded it, and the timer does not follow clear arcs, so each layout left it as placement and the slew repair made it. In the flow's timing with its own extraction and the clear arcs followed (``set sta_preset_clear_arcs_enabled 1``, ``report_checks -unconstrained -from rst_n -to m_axis_rep_tvalid``), release 4.2 took 5.766 ns on the strip and 6.956 ns on the compact footprint at the slow corner, against release 4.1's 5.97 and 5.37 ns, and 2.286 and 2.736 ns at the fast corner. On the compact footprint the synchronizer stood by the rst_n pin and the request crossed the die through 29 slew-repair buffers (sg13g2_buf_2, about 0.14 ns each); on the strip the synchronizer stood by the report queue and rst_n crossed the die through 22. The gate-level core reset case failed at the fast corner on the compact footprint as well as at the slow corner on both (design review, R89).

Constraints
-----------

``constraints/prach_reset_path.sdc`` bounds the path's three legs between its two clear arcs by maximum delays that hold both edges: rst_n to the synchronizer's clear 1.6 ns, the request (from the second stage's clock pin) to stream_open's clear 2.0 ns, and stream_open (from its clock pin) to the pin 1.2 ns, 4.8 ns in all. A leg counted from a clock pin takes the register's clock-to-output delay, 0.37 to 0.41 ns at the slow corner, where the path itself takes the clear-to-output delay, 0.20 to 0.25 ns, so the sum overstates the path. On the rising edge the two clear legs also keep the clears' recovery time, about 0.2 ns. The last bound adds back the port's output delay, which the timer subtracts from a maximum delay to a port. Each bound only tightens what the leg had before.

The legs were first given only on the falling edge (``-fall_to``); sign-off's exceptions check found that the two legs ending on clear pins matched no path in any mode, so the bounds now hold both edges. With the falling edge alone the bounds had been 1.4, 1.8 and 1.2 ns.

Trials
------

* New layouts with the bounds (then 2.9, 0.9 and 1.2 ns) read by every stage, and the request synchronizer placed beside stream_open after global placement, before the clock tree. Synthesis reads the constraints, and with the bounds it gave another netlist (30,104 cells against 30,087, every net renamed). The new layouts met the path (3.72 ns on the strip and 3.41 ns on the compact footprint), but sign-off at 140 MHz gave +0.152 ns (strip) and +0.157 ns (compact), against release 4.2's +0.330 and +0.309 ns. The trial was dropped for an ECO that keeps release 4.2's layouts, and with it the placement rule.
* ECO with timing repair alone on the routed database: repair only sized cells and left the compact footprint's request chain at 4.9 ns.
* ECO with the chains taken out and rebuilt by the slew repair first: the repair again built chains of small buffers about 120 um apart, and the compact footprint's second leg stayed at 2.75 to 3.32 ns.
* ECO with the chains taken out and rebuilt by setup repair: the strip's first leg came to 1.32 ns. On the compact footprint one setup repair call set the far end apart and buffered nothing; a second call, starting from the first one's wires, buffered it to 1.75 ns, but without the nets held it also inserted 194 buffers and resized 50 cells elsewhere. With every other net and cell held, the strip's rebuffering was refused; with only the nets held both footprints met their bounds, and the cells that setup repair sized or moved off the path (124 on the compact footprint, among them lane gates) are given their former size and place again. Hold repair with its default padding resized 27 delay cells, one on the ing_rst_n tree, which cost 0.113 ns of scan shift setup; it now pads only the ends below the layout's former worst hold slack.

Reset-path ECO
--------------

``make reset-eco`` (``flow/reset_eco.tcl``) reads the timing ECO's database, which the main flow rebuilds from the committed files equal to release 4.2's (eco.def SHA-1 e51b144 on the strip and 66fb616 on the compact footprint), and writes reset_eco.*, which the GDS, the hand-off views, the gate-level simulation, the own checks and sign-off read. The stage's timing of the legs, func at the slow corner, arrival and slack against the bounds:

============================  =================  =================  =================  =================
Leg                           Strip, before      Strip, after       Compact, before    Compact, after
============================  =================  =================  =================  =================
rst_n to the clear            3.377, -2.004      1.175, +0.224      0.956, +0.443      0.801, +0.573
request to stream_open        1.316, +0.477      0.812, +0.984      4.903, -3.104      1.633, +0.171
stream_open to the pin        1.785, -0.585      0.935, +0.265      1.649, -0.449      0.894, +0.306
============================  =================  =================  =================  =================

================================  ============================  ============================
Change                            Strip                         Compact
================================  ============================  ============================
Buffers taken out                 28 (rst_n tree)               32 (request tree, and rst_n's
                                                                delay cell)
Cells added                       21 (11 buffers of 8 and 16)   18 (8 buffers of 8 and 16,
                                                                one hold delay cell)
Cells resized                     4, on the path                4, on the path
Cells moved                       1, on the path                0
Nets routed again                 31                            28
Setup, hold of every other path   unchanged                     unchanged
================================  ============================  ============================

The strip's reset_eco.def has SHA-1 e811bb9 and the compact footprint's b84049a.

Own check
---------

``make reset-path`` (``tests/reset_path.tcl``, in target-check) times the whole path on the final database with the clear arcs followed, in the flow's timing with its own extraction, and holds it at the slow corner to the interface description's table for the footprint. It fails on a missing table, row or path.

=====================  ===================  =====================  ====================
Database               Slow corner          Fast corner            Result
=====================  ===================  =====================  ====================
strip, release 4.2     5.766 ns             2.286 ns               fail, over 2.7 ns
compact, release 4.2   6.956 ns             2.736 ns               fail, over 3.2 ns
strip, release 4.3     2.695 ns             1.158 ns               pass
compact, release 4.3   3.128 ns             1.325 ns               pass
=====================  ===================  =====================  ====================

target-check-bad runs it on a copy of the interface description with both figures lowered to 1.0 ns, which it rejects.

Sign-off
--------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on the working build rebuilt both layouts from the committed files (each eco.def equal to release 4.2's), ran the reset-path ECO, the views of both grades on both footprints, the four configurations two at a time on 7 threads each, and every own check on both layouts, in 52 minutes:

::

   SIGNOFF PASS prach: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS prach_140: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS prach_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS prach_compact_140: 30 passed; not applicable: rebuilt, levels, faults, record

   config             core setup  legs    hold func  setup shift  power_mw  clock  sequential  port skew  IR drop
   prach              +1.484      +0.227  +0.127     +4.343       39.32     9.72   22.84       0.110 ns   0.17% (2.00 mV)
   prach_140          +0.330      +0.227  +0.127     +4.343       45.72     11.29  26.57       0.110 ns   0.19% (2.33 mV)
   prach_compact      +1.466      +0.177  +0.128     +4.752       39.47     9.77   22.80       0.084 ns   0.15% (1.85 mV)
   prach_compact_140  +0.312      +0.177  +0.128     +4.752       45.90     11.35  26.52       0.084 ns   0.18% (2.15 mV)

Core setup is sign-off's setup item, the core clock's worst path between registers, func at the slow corner. Legs is the least slack of the reset path's three bounds: on the strip the first leg's rising edge against the synchronizer's recovery (+0.227 ns), on the compact footprint the second leg's (+0.177 ns); the third leg keeps +0.268 and +0.319 ns. Sign-off's figure setup_slack_ns, which runs/signoff.csv records, is the least of both, so it reads +0.227 and +0.177 ns in all four, where release 4.2's read the core clock's path. The core clock's worst path is the strip's lane product at both grades, as in release 4.2, and the compact footprint's bank port 3 forwarding select, 3 ps better than release 4.2's. Hold, shift setup, power, clock slew (62 ps), port skew and IR drop are release 4.2's to the digits given. Cell area grows by 187 um2 on the strip and by 98 um2 on the compact footprint. Coverage is 99.92% of lines and 99.53% of branches, and the mutants were caught 30 of 30 (control 20 of 20) in all four. The exceptions count 12, three more than release 4.2's nine.

The own checks passed on both layouts: floorplan, scan chains of 972 and 973 registers, port reports and names, update latency (cycle 6), forwarding loop (worst +1.669 ns on the strip and +1.845 ns on the compact footprint at 7.143 ns, and +2.823 ns and +2.999 ns at 8.333 ns from ``make forward-loop CLK_PERIOD_NS=8.333``), the reset path (2.695 and 3.128 ns against 2.7 and 3.2 ns), the saturation case, spare cells (908 in 85 clusters, farthest 134.4 um; 738 in 69, farthest 141.7 um), IR share (0.167% and 0.154%), current density (0.380 and 0.486 of the limit; per square micron of cut area 0.99 and 1.21, held per cut), unknown outputs, gate equivalence of release 2.0, the control unit testbench, the 140 MHz design description, the retimed units and the ingress discard. The hand-off views of both grades on both footprints were written and read back, with the largest difference against the block's own timing 6.5 ps on the strip and 10.7 ps on the compact footprint. The functional SDC of the views now holds the reset path's bounds. The timing views are written without them, since a view has no arc through a clear; with them the view check failed on the path of type path delay at m_axis_rep_tvalid and on an rst_n setup arc that the view lacked.

Gate-level simulation with delays
---------------------------------

``make gate-sim THREADS=14`` ran the routed netlists of release 4.3 with their SDF delays, in 13 minutes:

=========  ======  ===========  ==================  =============================================
Footprint  Corner  Case         Violations as a     Result
                                reset falls
=========  ======  ===========  ==================  =============================================
strip      slow    port         84                  pass, the 12 report words equal the RTL's
strip      slow    core_reset   84                  fail, one report word taken after rst_n fell
strip      slow    ing_reset    84                  pass
strip      slow    axil_reset   84                  pass
strip      fast    all four     0                   pass
compact    slow    port         17                  pass, the 12 report words equal the RTL's
compact    slow    core_reset   17                  fail, one report word taken after rst_n fell
compact    slow    ing_reset    17                  pass
compact    slow    axil_reset   17                  pass
compact    fast    all four     0                   pass
=========  ======  ===========  ==================  =============================================

The core reset case now passes at the fast corner on the compact footprint, where it failed on release 4.2's layout, and still fails at the slow corner on both. The bench lowers rst_n 1 ns after a clk edge with tready high and samples the stream at the next falling clk edge, 2.57 ns later at 140 MHz, and the fall of tvalid takes 2.695 ns (strip) and 3.128 ns (compact) at the slow corner and 1.158 and 1.325 ns at the fast corner. To pass there, the fall would have to be 0.13 ns (strip) and 0.56 ns (compact) shorter. One more timing check fires as a reset falls on each footprint than on release 4.2's layouts (84 and 17 against 83 and 16), which the simulation's check allows as before. Release 4.2's runs of the compact footprint gave the fast-corner failure that this release mends (run r15).

Release run
-----------

The release run is ``make release`` from a clean clone of commit e5fcbf5 with an empty build folder, on 8 threads beside the extra DRC runs below. In 60 minutes (06:51 to 07:51) it built both layouts, the reset-path ECO on each, release 1.2's power grid DEF from its commit, the sky130 reference and the hand-off views of both grades on both footprints, read each view back, ran the four configurations two at a time under the release bars, and then every own check on the strip's layout and the layout checks on the compact one:

::

   SIGNOFF PASS prach: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_140: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_compact_140: 31 passed; not applicable: rebuilt, levels, faults

   build/prach/eco.def             SHA-1 e51b144e3dc241366f9d7bf9194c0eb7c1b17176
   build/prach/reset_eco.def       SHA-1 e811bb99b201b5d126e776237d76f7219e37a42a
   build/compact/eco.def           SHA-1 66fb616ee10b8cd6d9f157e752962e99f31e3e1c
   build/compact/reset_eco.def     SHA-1 b84049a6ccf688d0c3be81a63583416528ed5e4c

Lock, goals, frozen and record passed in all four, and nothing was pending. The timing ECO's DEFs equal release 4.2's, and the reset-path ECO's DEFs equal the working build's that the ``--record`` runs and the gate-level simulation read, so the record check found each configuration's figures equal to ``runs/signoff.csv``. The own checks gave the figures of section Sign-off again, among them the reset path at 2.695 ns (strip) and 3.128 ns (compact).

Extra DRC rules
---------------

The kit's extra rules were run on the working build's GDS of both footprints through the sign-off command, with ``[decks] extra_rules = true`` in copies of the 140 MHz configurations outside the repository (``signoff run ... --only drc``, 3 threads each, beside the release run). Both passed all rules with no marker, in 57 minutes (strip) and 45 minutes (compact). The release run's layouts are the same files.

What was skipped, and what would come next
------------------------------------------

* The gate-level core reset case still fails at the slow corner on both footprints (design review, R89). The bounds hold the fall within 4.8 ns; the path takes 2.695 and 3.128 ns, against the bench's 2.57 ns. A receiver that is not reset by rst_n must take no word within the interface description's figure. A registered close of the stream or a synchronizer placed by the report pins would shorten it, and was not tried under this release, which changes no RTL and no placement rule.
* The bounds come from this ECO's results with some room, and the legs' split follows where placement put the synchronizer on each footprint (first leg on the strip, second on the compact footprint). A new layout that places it otherwise must meet the same three bounds, which may cost it the room of the other leg. The rising edges of the two clear legs carry the recovery time in their bound, so those legs are tighter than the fall alone needs.
* Sign-off's setup_slack_ns now takes the reset path's legs, which set it on all four configurations; the README gives the core clock's own worst path beside it.
* The router's repair reports, as at every stage of release 4.2, that coupling could flip a few nets ahead of set or reset pins (rst_n among them on the compact footprint); no limit or check here judges crosstalk.
* The gate-level simulation runs without sign-off's derates and outside CI, and the discard of the ingress FIFO was not measured in it.
* Carried over: the compact outline departs from the requirements' 4:1 outline and 52% utilization (design review, R58, R81); the region of the compact sequencer is a chosen box; the chip's router was not tried on the south pins; the macros' cycle time is not in their views; the chip's TopMetal2 feed points are assumed; the SPEF views scale one extraction per corner; the Liberty clock-to-output arcs carry no derate; the spare flip-flops are not in a scan chain.
