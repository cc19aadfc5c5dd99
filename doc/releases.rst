Kelantan-PRACH releases and footprints
======================================

Kelantan-PRACH is one flat hard block on IHP SG13G2 with seven SRAM macros, built in two footprints, the strip and a compact outline. Each footprint is laid out once and signed off in two speed grades, 120 MHz and 140 MHz, and main builds and signs off both footprints from the same sources. Synthesis gives 30,080 cells at NUM_LANES = 3, near the requirements' estimate of about 30,000. Every release is one commit of this repository, from which ``make release`` rebuilds the block and signs it off.

Release 4.3 signs off on both footprints at both grades. Its release run is ``make release`` from a clean clone of commit e5fcbf5 with an empty build folder on 8 threads, which took 60 minutes beside other runs and ended in ``SIGNOFF PASS`` with 31 checks for each of the four configurations under the release bars, every own check passing on both layouts, and nothing pending (run r16). Release 4.2's, from commit ca58bb2, took 34 minutes (run r15). Release 4.1's release run, ``make release`` from a clean clone of commit b83a4a1 with an empty build folder on 8 threads, took 78 minutes and ended in ``SIGNOFF PASS`` with 31 checks for each configuration under the release bars (run r14). Release 4.0's, from commit f0296f7, took 81 minutes (run r13), and release 3.0's, from commit c5cc42f, 57 minutes (run r12).

The specification's limits stand in one file for each footprint and grade. The power goals of 42.0 mW (120 MHz) and 47.0 mW (140 MHz) stand in the project's own configurations.

=========  ====================================  ========================================
Grade      Strip                                 Compact footprint
=========  ====================================  ========================================
120 MHz    ``signoff/prach.limits.toml``         ``signoff/prach_compact.limits.toml``
140 MHz    ``signoff/prach_140.limits.toml``     ``signoff/prach_compact_140.limits.toml``
=========  ====================================  ========================================

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 8 9 6 11 66

   * - Release
     - Commit
     - Run
     - Date
     - Content
   * - 1.0
     - 0fded33
     - r08
     - 2026-12-20
     - The first hand-off. Its release run built commit 58ce83d, and 0fded33 adds only the README's release section and the run record.
   * - 1.1
     - df25eea
     - r09
     - 2026-12-20
     - Saturating event counters and ID version 2, by a functional ECO on release 1.0's routed layout, with 872 spare cells. The commit after it adds only the README's release sections, the run record and its row in the table of runs.
   * - 1.2
     - 0238d00
     - r10
     - 2026-12-20
     - STATUS bit SATURATED and ID version 3, by a metal-only ECO from 17 spare cells on release 1.1's routed layout. The two commits after it change only documents.
   * - 2.0
     - 7bb935d
     - r11
     - 2026-12-20
     - Release 1.2's function with 120 register clock gates, on a new layout of the same footprint, drawing 39.3 mW against 64.4 mW.
   * - 3.0
     - c5cc42f
     - r12
     - 2026-12-21
     - Release 2.0's function in two speed grades of one new layout on the same footprint, 120 MHz and 140 MHz, with the macros clocked ahead of their registers and three units retimed. The commits after it change only documents and the environment of the hand-off checks when they run on their own.
   * - 4.0
     - f0296f7
     - r13
     - 2026-12-21
     - Release 3.0's design on a second, compact footprint of 2,889.60 by 899.64 um (20% less area), signed off at 120 MHz and 140 MHz beside the strip, whose layout stays release 3.0's byte for byte. The commit after it and those that record it change only documents.
   * - 4.1
     - b83a4a1
     - r14
     - 2026-12-21
     - A new layout of the compact footprint, with its south pins on Metal2 and Metal4 in turn at the strip's pitch on each layer and its sequencer's job side placed in a region, a gate-level simulation with delays, and the ingress discard measured at both grades. The strip's layout stays release 3.0's. The commits after it change only documents.
   * - 4.2
     - ca58bb2
     - r15
     - 2026-12-22
     - The ingress port kept closed after an rst_n pulse shorter than a clk cycle until the core is out of reset, on new layouts of both footprints with release 4.1's pins, outlines and grids. The commits after it change only documents.
   * - 4.3
     - e5fcbf5
     - r16
     - 2026-12-22
     - The fall of m_axis_rep_tvalid after rst_n bounded in the constraints and met by a reset-path ECO on release 4.2's layouts of both footprints, 2.7 ns (strip) and 3.2 ns (compact) at the slow corner against release 4.2's 5.8 and 7.0 ns. The RTL is release 4.2's. The commits after it change only documents.

The repository carries no tags. A checkout of f0296f7 passes the lock check (run r14), so ``make release`` there rebuilds release 4.0 from that commit's own files, which was last done for release 4.0 itself (run r13). ``git checkout 7bb935d`` and ``make release`` rebuild release 2.0 from that commit's own files, and a checkout of 0238d00, 0fded33 or df25eea rebuilds release 1.2, 1.0 or 1.1 in the same way. The lock now also holds the 140 MHz grade's limits and the compact footprint's, which no commit before release 4.0 has, so the sign-off of every earlier release, release 3.0 included, now fails the lock check. ``signoff lock`` in a checkout of c5cc42f reports the two compact files missing (``LOCK FAIL``), and in checkouts of 7bb935d and 0238d00 the 140 MHz file as well.

Main builds release 4.3's layouts of both footprints, which are release 4.2's, rebuilt by the same stages to DEFs equal to release 4.2's, with the reset-path ECO on top. Release 3.0's strip was last built for release 4.1, whose release run gave its final DEF byte for byte (run r14). The layouts, views and own checks of releases 2.0 and 1.2 were not rebuilt for release 3.0 or later. Release 1.2's were last rebuilt for release 2.0 (run r11). Main still takes three things from earlier commits:

* release 1.2's power grid DEF, built from 0238d00 itself (``make footprint``, ``flow/release.mk``), because sign-off holds release 3.0's pins, pin order and outline to it,
* release 1.2's whole chain, built from that commit by ``make metal-check-bad`` to test the metal scripts,
* release 2.0's RTL, taken from 7bb935d by ``make gate-equiv`` and ``make retime-units``.

Footprints
----------

.. figure:: layout.png
   :alt: Layout of release 4.3, the strip

   Release 4.3 on the strip, with the 122 clock gates in yellow and the macros' clock buffers in cyan

.. figure:: layout_compact.png
   :alt: Layout of release 4.3, the compact footprint

   Release 4.3 on the compact footprint, with its 123 clock gates in yellow and the macros' clock and tap buffers in cyan

The north row holds banks 0 and 1 from the west and the configuration memory at the east end. The south row holds banks 2 and 3, the profile buffer and the report queue. Every macro's pins face the central band of logic. The first picture shows release 4.3 on the strip (3,598.56 by 899.64 um) and the second on the compact footprint (2,889.60 by 899.64 um), each drawn 1,600 pixels wide from its layout's GDS (``make layout-picture``, ``make compact-layout-picture``). Clock gates are marked yellow, each at the centre of the registers that it clocks, and the buffers that clock the macros ahead of their registers are marked cyan. The README shows both pictures at one scale in doc/layout_small.png, which ``make readme-picture`` generates from these two files alone.

.. list-table::
   :header-rows: 1

   * - Footprint
     - Die
     - Sign-off configurations
     - Hand-off views
   * - Strip
     - 3,598.56 by 899.64 um, 4:1
     - ``signoff/prach.toml``, ``signoff/prach_140.toml``
     - ``build/handoff/120/``, ``build/handoff/140/``
   * - Compact
     - 2,889.60 by 899.64 um
     - ``signoff/prach_compact.toml``, ``signoff/prach_compact_140.toml``
     - ``build/handoff/compact/120/``, ``build/handoff/compact/140/``

Release 4.3, the fall of tvalid after rst_n
-------------------------------------------

Release 4.3 bounds the fall of m_axis_rep_tvalid after rst_n, which runs from the rst_n pin on the west edge through the request synchronizer's clear and the report queue's stream_open register to the report pins at the east end, through gates alone (interface description, section Resets). No constraint bounded it before, so each layout left it as placement and slew repair made it: release 4.2's compact layout took 6.96 ns at the slow corner, against release 4.1's 5.37 ns, through a chain of 29 slew-repair buffers, and the gate-level core reset case failed there at the fast corner too (design review, R89). The constraints now bound the path's three legs between its two clear arcs, 4.8 ns in all (``constraints/prach_reset_path.sdc``). A reset-path ECO on release 4.2's routed databases takes out the slew-repair chains of the rst_n and request trees, buffers them again for time with every other net held, and routes the changed nets (specification, section Reset-path ECO). It adds 21 cells, removes 28, resizes 4 and moves 1 on the strip, and adds 18, removes 32 and resizes 4 on the compact footprint, all on the path; every other cell keeps its master and place (run r16).

In the flow's timing with its own extraction and the clear arcs followed, the fall takes 2.695 ns on the strip and 3.128 ns on the compact footprint at the slow corner, against 5.766 and 6.956 ns, and 1.158 and 1.325 ns at the fast corner, against 2.286 and 2.736 ns. The interface description gives 2.7 ns and 3.2 ns, and ``make reset-path``, one of the own checks, holds each layout to its figure; on release 4.2's databases it fails. In the gate-level simulation the core reset case passes at the fast corner on both footprints and still fails at the slow corner on both, where the bench samples the stream 2.57 ns after the fall. The RTL, the netlist, the pins, outlines, grids and feed points are release 4.2's, and the four configurations sign off with the core clock's setup, hold, power and IR drop of release 4.2 (section Results in detail).

Release 4.2, the core reset after a short rst_n pulse
-----------------------------------------------------

Release 4.2 keeps the ingress port closed after an rst_n pulse shorter than a clk cycle from the third ing_clk edge after the fall until the core is out of reset, as the interface description's step table states. Release 4.1 reopened s_axis_ing_tready for one ing_clk cycle about five ing_clk edges after such a pulse, because the ingress side's core-up flag was loaded again from core_start and core_open before either had fallen, and the beat taken in that cycle was lost with its occasion (design review, R90; run r15). The flag now waits until the core reset has cleared core_start after the request. The control unit testbench sends 384 such pulses over the phases of both clocks with a beat waiting at the port (``make control-unit``), and it fails on release 4.1's ingress unit (``make control-unit-bad``).

Both footprints are new layouts of the new netlist from the unchanged scripts, with release 4.1's pins, outlines, grids and feed points. The strip therefore no longer keeps release 3.0's layout. The four configurations sign off with +1.484 ns and 39.32 mW (strip, 120 MHz), +0.330 ns and 45.72 mW (strip, 140 MHz), +1.463 ns and 39.47 mW (compact, 120 MHz) and +0.309 ns and 45.90 mW (compact, 140 MHz), against release 4.1's +1.432, 39.89, +0.278, 46.39, +1.508, 39.76, +0.526 and 46.24. In the gate-level simulation the fall of m_axis_rep_tvalid after rst_n takes up to 7.0 ns on the new compact layout, against 5.4 ns before, and its core reset case now fails at the fast corner there too (design review, R89).

Release 4.1, the compact footprint's pins and placement
-------------------------------------------------------

Release 4.1 is release 4.0 on a new layout of the same compact outline (specification, section Compact outline; run r14). The south edge's 143 pins keep their places and release 3.0's order and take Metal2 and Metal4 in turn, so that each layer has a pin on every second track, the strip's 0.96 um, and the chip's router finds a free track beside each pin. The document Compact footprint pins lists every pin's layer and place. Global placement puts the sequencer's job side and the gates that only it reads in a region under the configuration memory, and takes the region away again before the tree is built. The sequencer's check of the cells in flight, which ran over 3.1 mm of wire and started 0.96 ns short at placement, is now 714 um long with +1.64 ns, and the placement's worst path is a bank read word at -0.17 ns, as in the strip. After the tree is built each synchronizer's two stages hang on one leaf. The tie cell that release 4.0 moved after routing stays in place, because sign-off's extraction now reads every net whole.

Both compact configurations sign off with +1.508 ns and 39.76 mW at 120 MHz and +0.526 ns and 46.24 mW at 140 MHz, hold +0.132 ns, against release 4.0's +1.458 ns, 39.44 mW, +0.508 ns and 45.86 mW. The release also adds a gate-level simulation of each routed netlist with its delays (``make gate-sim``, outside CI), whose core reset case fails at the slow corner on both footprints (design review, R89), and the discard of the ingress FIFO after rst_n measured at both grades (``make discard-check``).

Release 4.0, the compact footprint
----------------------------------

Release 4.0 is release 3.0 in a second outline, for a chip that places the block along a shorter edge of its front end. It has the same RTL, synthesized netlist, function, ports, register map, clock gates, scan chains and speed grades, on a die of 2,889.60 by 899.64 um against the strip's 3,598.56 by 899.64 um, which is 20% less area (specification, section Compact outline; run r13). The strip stays a product.

The compact footprint keeps the strip's macro rows, their order and orientation. Bank 0, bank 1 and the ingress pins keep their places, and the configuration memory moves with the east end. The south row sets the length, so it keeps only a 20 um west end and 20 um channels. The south edge's 143 pins stand on the Metal2 tracks east of the report memory, in release 3.0's order, clear of the TopMetal1 straps above those rows. The west pins keep their places, since the height is the same. The grid keeps the strip's straps and pitch, centred on the core, and the chip's TopMetal2 straps at the strip's pitch cross it at 58 points on VDD and 47 on VSS (``signoff/power_sources_compact.toml``).

Each macro is clocked through a tap buffer at a tree net and a buffer in front of its clock pin, and the profile buffer through a copy of the core clock gate. Every 512-word macro therefore runs 0.7 to 0.85 ns ahead of the registers that capture its read word. The compact settings are in ``flow/footprint_compact.tcl``, and the flow runs on this footprint through ``make compact-<target>``. Sign-off holds the compact layout's port list and each edge's pin order to the strip's final DEF of the same build, under ``[frozen]``.

Release 3.0 and the speed grades
--------------------------------

Release 3.0 keeps release 2.0's function, ports, register map, pins, outline, power straps, feed points and clock gates. It is one new layout from the main flow, closed at 140 MHz and signed off at 120 MHz and at 140 MHz (specification, section Speed grade; run r12).

=========  ==========  ===============  =============  ==========================  ======================
Grade      clk         AXI4-Lite clock  Ingress clock  Sign-off configuration      Hand-off views
=========  ==========  ===============  =============  ==========================  ======================
120 MHz    8.333 ns    60 MHz           122.88 MHz     ``signoff/prach.toml``      ``build/handoff/120/``
140 MHz    7.143 ns    70 MHz           122.88 MHz     ``signoff/prach_140.toml``  ``build/handoff/140/``
=========  ==========  ===============  =============  ==========================  ======================

The constraints take the core clock's period as their only input (``CLK_PERIOD_NS``). The uncertainty, the divided clock, the scan port budgets and the crossing bounds follow from it. Release 2.0's layout at 7.143 ns missed setup by 0.343 ns at 324 endpoints, for three causes: the bank and profile buffer read words (access time), the lanes' products and sums and the detector's power (logic depth), and the report stream's tready (a port path). Release 3.0 answers the first by clocking the banks and the profile buffer 0.6 ns or more ahead of the registers that capture their read words, with each tap found by timing in the tree stage. It answers the others by retiming the lanes, the detector and the report queue without a cycle of latency. Each retimed unit runs beside release 2.0's in a testbench that compares every output in every cycle (``make retime-units``). The plan was reviewed first (design review, R35 to R57).

With the planned advance the 512-word macros' read paths would allow about 6.9 ns (145 MHz). The worst path of release 3.0 at 140 MHz is bank 3's read word, at +0.278 ns at sign-off, whose tap gave 0.64 ns of advance, the least of the banks. In the flow's own timing the lanes' products come first (+0.21 ns), so the two lie close. The macros' Liberty views give their access time (6.8 ns at the slow corner with the derate) but no cycle time beyond 0.4 ns clock pulses, and at 140 MHz each read word is already captured after the macro's next clock edge. The block therefore rests on the access time alone and is not offered above 140 MHz.

Release 2.0
-----------

Release 2.0 keeps release 1.2's function, ports, pins, outline, power straps and feed points, and takes back power by gating the clocks of registers that hold most of the time (specification, section Power; run r11). Release 1.2 drew 64.4 mW on the sign-off workload at the typical corner, and 5,890 of its 7,760 registers take a new value in fewer than 1% of the cycles. Release 2.0 has 120 register clock gates besides the core gate and the divider's gate. Each is the only load enable of the 8 to 192 register bits behind it, 3,922 bits in all. Every gate's test enable is scan_en, so all gates are open in scan shift. The plan had a design review of its own (design review, R27 to R34), and ``make gate-equiv`` proves the RTL equal to release 1.2's at every register and output port with each gate taken as its registers' load enable.

The layout is new, from the main flow. It keeps the same die and the macros where they stood, takes every signal pin from a table of release 1.2's pins (``flow/pins.txt``), and has the spare cells of release 1.1's rules placed by the flow. Each gate stands at the centre of its registers with a subtree of its own. Sign-off holds the pins, their order and the outline to release 1.2's power grid DEF, built from its commit, under ``[frozen]``.

RTL freeze
----------

The RTL is frozen at commit 2ea4115, with the die of 3,598.56 by 899.64 um (3,237,409 um2) that 52% utilization gives at that netlist. From then on an RTL change needs a reason from a report, a review row or a failing test. The changes up to release 1.0 came from rows R15 to R19 of the design review and from the RTL check's reading of unpacked one-bit arrays. Release 1.1's change of the register map came as a specification change and reached the layout by the functional ECO, and release 1.2's by the metal-only ECO. Release 2.0's gating comes from the power analysis of release 1.2 (run r11) and was reviewed (R27 to R34). Release 3.0's retiming comes from release 2.0's layout timed at 7.143 ns (run r12) and was reviewed (R35 to R57). The outline stays.

Results in detail
-----------------

The README gives the targets against the results of each configuration's sign-off run. The table below gives the figures behind them and the source of each figure that does not come from the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Item
     - Strip, 120 MHz
     - Strip, 140 MHz
     - Compact, 120 MHz
     - Compact, 140 MHz
   * - Hold
     - +0.127 ns (func, fast corner), +0.132 ns in shift
     - the same layout
     - +0.128 ns (func, fast corner), +0.136 ns in shift
     - the same layout
   * - Power by kind
     - clock 9.72 mW, registers 22.84 mW
     - clock 11.29 mW, registers 26.57 mW
     - clock 9.77 mW, registers 22.80 mW
     - clock 11.35 mW, registers 26.52 mW
   * - Port budgets
     - sdc and clocks checks pass, port skew 0.110 ns in shift mode and at most 0.082 ns in functional mode
     - the same
     - sdc and clocks checks pass, port skew 0.084 ns in shift mode and at most 0.052 ns in functional mode
     - the same
   * - Outline and pins
     - pins, their order and the outline equal to release 1.2's (frozen check)
     - the same layout
     - 2,599,600 um2, port list and each edge's pin order equal to the strip's (frozen check)
     - the same layout
   * - Utilization
     - first placement measured by ``flow/check_floorplan.tcl``, 51.8% after routing
     - the same layout
     - 64.7% after routing
     - the same layout
   * - Layers
     - routing check
     - the same
     - routing check
     - the same
   * - Static IR drop
     - fed at the crossings of TopMetal2 straps taken every 200 um per net, worst on VSS
     - the same straps
     - fed at the crossings of the same TopMetal2 straps
     - the same straps
   * - Current density
     -
     - VDD Metal1 (``make current-density``), vias held per cut
     -
     - VSS Metal1, vias held per cut
   * - Update latency
     - ``make target-check``
     - the same RTL
     - the same RTL
     - the same RTL
   * - Forwarding loop
     - on the loop's endpoints, ``make forward-loop CLK_PERIOD_NS=8.333`` (run r16)
     - the same check at 7.143 ns (``make target-check``)
     - ``make compact-forward-loop CLK_PERIOD_NS=8.333`` (run r16)
     - ``make compact-target-check``
   * - One root on both antennas
     - bench workload run
     - the same
     - the same
     - the same
   * - Size
     - 7,780 registers and 122 clock gates after synthesis, 29,378 logic cells (sign-off's count), NUM_LANES = 3
     - the same netlist
     - the same netlist, and a copy of the core clock gate that the layout adds for the profile buffer
     - the same
   * - Port: reports
     - the same 12 report words from both RTLs and both netlists (``make port-check``)
     - the same netlists
     - the routed netlist passes the name check with u_profile_clock_gate as a copy of u_core_gate/u_gate
     - the same
   * - Port: kit cells
     - passes on the RTL and on both netlists, with 122 clock gates in each netlist
     - the same netlists
     - the same netlists
     - the same
   * - DRC, LVS
     - main rules
     - the same GDS; the kit's extra rules gave 0 markers on release 4.3's GDS (run r16)
     - main rules
     - the same GDS; the kit's extra rules gave 0 markers on release 4.3's GDS (run r16)
   * - Bench
     - 12 runs pass, 99.92% of lines and 99.53% of branches, 30 of 30 mutants caught (control 20 of 20), the same in all four
     - 12 runs pass at 7.143 ns
     - the same bench and figures
     - the same
   * - Function of release 2.0, equal at every port, cycle for cycle
     - ``make retime-units`` passes on the three retimed units, and ``make gate-equiv`` proves release 2.0's RTL against release 1.2's
     - the same RTL
     - the same RTL
     - the same RTL
   * - Spare cells, release 1.1's rules, within about 150 um of every cell
     - 908 cells in 85 clusters, farthest standard cell 134.4 um from a cluster (``make spare-check``)
     - the same layout
     - 738 cells in 69 clusters, farthest standard cell 141.7 um from a cluster (``make compact-spare-check``)
     - the same layout

Open items
----------

* The starting utilization is 50.6%, below the requirements' 52%, because the outline sized for 52% at the RTL freeze is now the chip's footprint. The floorplan check therefore holds only its upper bound.
* The retimed paths keep 0.2 to 0.35 ns after routing at 140 MHz, short of the 0.5 ns at placement that the plan asked, because synthesis spends the freed time as area. The first layout without the retiming also closed 140 MHz (run r12).
* The macros' cycle time is not in their views, so the 140 MHz grade rests on their access time alone.
* The current density check reads the technology LEF's via limits per cut, as the kit's process specification gives them (section Maximum Current Densities, in mA per via). It also reports the reading per square micron of cut area, at which the rail via stacks stand at 0.99 of their limit on the strip and 1.21 times it on the compact footprint (run r16).
* The compact footprint departs from the requirements' 4:1 outline and 52% utilization, which stay the strip's (design review, R58).
* The discard of the ingress FIFO after rst_n falls was measured on the RTL alone, 4 to 6 clk edges at 120 MHz and 5 to 7 at 140 MHz. At 120 MHz the delays of a routed block can bring it one edge later (design review, R37; run r14).
* The bank ports' in-flight table and sums (about 3.3 mW at 120 MHz) stay on their clock. They load every cycle, and a load condition would change their content against release 1.2 (design review, R29).
* The sign-off testbench is held as at release 1.2. One draw of mutants during release 2.0's work left a survivor, the configuration memory's read enable stuck at 1, which no port of the block can show, and the control unit testbench now catches it (``make control-unit-bad``).
* The saturation and the SATURATED bit are tested only by the project's saturation case, which deposits counter values from the testbench, and by the control unit testbench.
* The enables of three report queue gates take a term that falls without a clock edge when a core reset request closes the stream (design review, R31).
* In the gate-level simulation with delays the bench's core reset case fails at the slow corner on both footprints. m_axis_rep_tvalid falls up to 2.7 ns (strip) and 3.2 ns (compact) after rst_n, through gates alone, and the bench, which samples the stream 2.57 ns after the fall with tready high, takes one more word. The constraints bound the path to 4.8 ns, and the interface description gives the delay (design review, R89; run r16).
* The gate-level simulation runs on the nominal delays of each corner, without sign-off's derates, and outside CI (runs r14 to r16).
* The chip's TopMetal2 feed points are assumed.
* The kit's extra DRC rules run only outside the release bars. They gave no marker on release 4.3's GDS of either footprint (run r16).
* The SPEF views scale one extraction per corner, and the Liberty clock-to-output arcs carry no derate.
* The spare flip-flops are not in a scan chain, and some clusters have none (specification, section Spare cells).

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make synth``, ``make place``
     - Synthesis and the IHP flow through placement (``build/prach/``), at the core clock period ``CLK_PERIOD_NS`` (7.143 ns unless given).
   * - ``make route``, ``make eco``, ``make reset-eco``, ``make gds``
     - Scan stitching, clock tree, routing, the post-route timing ECO (hold repair on extracted wires), the reset-path ECO (the bounds on the fall of m_axis_rep_tvalid after rst_n) and the GDS.
   * - ``make compact-<target>``
     - Any flow target on the compact footprint (``build/compact/``), from the strip's synthesized netlist: ``compact-place``, ``compact-reset-eco``, ``compact-gds``, ``compact-check-floorplan``, ``compact-layout-checks`` and so on.
   * - ``make route-grades``
     - Setup at both grades' periods on the global routes, the worst endpoints grouped by cause, to judge a layout before detailed routing.
   * - ``make footprint``
     - Release 1.2's power grid DEF, built from its own commit in ``build/release_1_2/``, which sign-off holds the pins and outline to.
   * - ``make ref``
     - The sky130 reference synthesis at 85 MHz.
   * - ``make model``
     - The Murphi model of the update pipeline (needs the Debian package rumur).
   * - ``make own-checks``, ``make compact-layout-checks``
     - The project's own checks: floorplan, scan, port, unknown outputs, scan shift, latency and loop, saturation, spare cells, gate equivalence of release 2.0 with release 1.2, the power report, the control unit testbench, the 140 MHz design description, current density in the power grid, the retimed units beside release 2.0's, the ingress discard at both grades, the opening of the AXI4-Lite slave after rst_n at both grades and the fall of m_axis_rep_tvalid after rst_n against the interface description's figure. ``make layout-checks`` is the part that reads a layout and its sign-off runs, which ``compact-layout-checks`` runs on the compact footprint. ``make checks-bad`` shows each of them failing on its bad input.
   * - ``make gate-equiv``
     - Release 2.0's RTL, from its commit, against release 1.2's at every register and output port, each clock gate taken as its registers' load enable.
   * - ``make retime-units``
     - The lane, the detector and the report queue beside release 2.0's, every output compared in every cycle.
   * - ``make current-density``
     - Every supply segment's and via's current of the 140 MHz sign-off run against the technology LEF's limit, vias held per cut and also read per square micron of cut area.
   * - ``make power-report``
     - Power by unit and by kind, and the load rate of every register group, from the sign-off run.
   * - ``make ci``
     - The test command, what CI runs through ``.ci/run``.
   * - ``make size``, ``make report-layout``, ``make report-grade``
     - Cells, registers and area by unit. The worst endpoints and layer usage of a routed database. Setup at any period (``CLK_PERIOD_NS``) with the failing endpoints grouped by cause.
   * - ``make handoff``
     - The hand-off views of each grade on each footprint, each read back and checked: GDS, LEF abstract, netlist, SDC per mode, SPEF and Liberty per corner (``build/handoff/120/``, ``build/handoff/140/``, ``build/handoff/compact/120/``, ``build/handoff/compact/140/``).
   * - ``make signoff``
     - Both footprints' layouts to the GDS at 7.143 ns, release 1.2's footprint, the reference, the views, the whole sign-off of both grades on both footprints, two configurations at a time (``signoff/prach.toml``, ``prach_140.toml``, ``prach_compact.toml``, ``prach_compact_140.toml``), and the project's own checks on each layout.
   * - ``make release``
     - ``make signoff`` under the release bars, with nothing pending.
   * - ``make readme-picture``
     - The README's picture (doc/layout_small.png), both footprints at one scale and 800 pixels wide, generated from doc/layout.png and doc/layout_compact.png by ``flow/readme_picture.py``.
   * - ``make gate-sim``
     - The routed netlist of each footprint with the timer's SDF delays at the slow and the fast corner, on the bench's two-cell workload and reset cases, with the models' timing checks on (tests/README.rst, section Gate-level simulation). It runs outside CI. ``make gate-sim-bad`` and ``make gate-sim-probe-bad`` show it failing.
   * - ``make discard-check``
     - The discard of the ingress FIFO after rst_n falls, swept over the phases of both clocks at 120 and 140 MHz on the RTL, against the interface description's bounds. It is one of the own checks.
   * - ``make axil-open``
     - The edge on which the AXI4-Lite slave takes a transaction waiting from the rise of rst_n, with the rise on either phase of ``axil_clk_out``, at 120 and 140 MHz on the RTL, and at 120 MHz from four random power-up states, against the interface description's table of first transfers. It is one of the own checks and a CI step, and sign-off runs its bench as an extra bench.
   * - ``make compact-pin-list``
     - doc/compact_pins.rst, each pin's layer and place on the compact footprint, written from its final DEF.

Repository
----------

========================  ==========================================================================================
Folder                    Contents
========================  ==========================================================================================
``rtl/``                  the RTL, one module per file, with the kit wrappers in ``rtl/ihp/`` and ``rtl/sky130/``,
                          the only files that name kit cells or macros
``tb/``, ``model/``       the top-level testbench, the bit-exact reference model, the Murphi model of the update
                          pipeline
``tests/``                the project's own checks (port checks, unknown outputs, scan shift, latency and loop
                          targets) and unit testbenches
``constraints/``          the SDC by mode (``func``, ``shift``), whose only input is the core clock period, and the
                          sky130 reference constraints
``flow/``                 one Tcl script per layout stage, with the settings by stage
``signoff/``              the sign-off configurations of both speed grades on both footprints and what they share,
                          the specification's limits of each, and the IR feed points of each footprint with their
                          generator
``doc/``                  specification, interface, integration notes, design review, port record, releases and
                          footprints
``runs/``                 the table of runs and a record of each run that decided something
``tools/``                the tool include, the synthesis script and the notes on each tool and its version
========================  ==========================================================================================
