Kelantan-PRACH design review
============================

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below has the failing case, its severity, the change made to the plan, and the test or run that covers it. Bench runs are the ``+test=`` runs of tb/prach_tb.sv. The Kelantan-PRACH specification already carries every change.

A second review of the plan after the RTL freeze gave R11 to R16. Each case was run on the design as it stood. R11 to R14 were already handled by the design and only gained a directed test. R15 and R16 failed and changed the RTL, and the specification and the reference model follow them.

The two-step core reset that came from R15 changed the reset scheme after the RTL freeze, so it had a review of its own, R17 to R21, worked cycle by cycle through the specification, the interface description and the RTL. Each case got a directed bench case or a four-state check, run first on the design as it stood. R17, R18 and R19 failed there and changed the RTL. R20 and R21 were faults of the text, which now follows the RTL, and their checks passed on the design as it stood.

The power grid and the floorplan then changed after the RTL freeze (run r06): the Metal5 straps over the band were removed, the TopMetal1 straps were sized from the block's current, and the configuration memory moved to the east end of the north row. That change was reviewed on its own, R22 to R26, by recomputing its budgets from the specification, the scripts and the routed layout. None of its cases breaks a limit of the block, and each was settled in the documents or by a check.

The power plan of release 2.0 (specification, section Power) changes the clock architecture after the RTL freeze, so it was reviewed on its own from the requirements and the plan alone, R27 to R34. The review worked through each domain's reset alone in mid-traffic and the first access after it, registers behind a closed gate that must clear, scan shift and capture, the gates on the divided AXI4-Lite clock, the forwarding loop and the in-flight table, enable arrival against the tree at the slow corner, hold between gated and free leaves at the fast corner and the fanout limit. Twenty-three of its cases did not fail. None of its findings is of high severity.

The 140 MHz grade of release 3.0 (specification, section Speed grade) changes the clock tree and the pipeline, so its plan was reviewed from the requirements and the plan alone, R35 to R57, before the RTL and the flow changed. The review worked through the forwarding loop in one 7.143 ns cycle with the earlier macro clock, an update to a word in flight, each domain's reset alone in mid-traffic, scan shift, hold into and out of each macro, the AXI4-Lite port at 70 MHz, the ingress crossing with the faster core clock, the root and occasion figures, the tap search and the power at both grades. Seven of its cases did not fail. R35, the forwarding loop without a margin target, was of high severity, and the routed layout keeps +1.91 ns on the loop at 140 MHz.

The compact outline of release 4.0 (specification, section Compact outline) puts release 3.0's netlist on a die 709 um shorter, so its plan was reviewed from the requirements and that section alone, R58 to R70, before the flow changed. The review worked through the area and pin counts against the outline, the routing demand in the band, the worst read path of each grade with the macros' new places and clock advance, hold into and out of each macro, IR drop and current density at the 140 MHz workload, and the clock tree across the new rows. Two of its cases did not fail. R58, the departure from the strip's 4:1 outline and 52% utilization, was of high severity, and it stands as the chip's choice of a second outline, signed off under its own limits beside the strip.

The respin of the compact outline in release 4.1 (specification, section Compact outline) moves the south pins onto Metal2 and Metal4 in turn and places the sequencer in a region, so its plan was reviewed from the requirements and that section alone, R71 to R88, after the first layout trials and before the release layout. The review worked through the pin counts against the edge, the pin layers against the straps and the macros' blockages, and the sequencer's paths through the region. R71 and R72, the region's effect on the in-flight check and on the sequencer's bank-side paths, were of high severity, and they changed the region to hold the gates of the sequencer's job side with its registers and to leave its bank side beside the bank ports. R81 repeats R58. R89 came from the gate-level simulation with delays of the same release, and changed the constraints and the layout of release 4.3. R90 came from a sweep of rst_n pulses shorter than a clk cycle on release 4.1's RTL, and changed the RTL of release 4.2.

.. list-table::
   :header-rows: 1
   :widths: 4 7 35 30 24

   * - ID
     - Severity
     - Failing case
     - Change
     - Test or run
   * - R1
     - high
     - Cell 0 is correlated in bank 0 while cell 4, in the same bank, receives repetitions 1 to 11. A read-modify-write that reads on a free odd cycle and writes three cycles later writes on a correlator cycle, for every cycle of cell 0's four jobs. Two updates dispatched three cycles apart collide the same way without the correlator.
     - Port slots. In shared mode updates read and write on odd cycles, four cycles apart (write in cycle 7 or 8). An update is issued only when its read and write slots are both free, so a write always wins over a read.
     - Murphi model of the update pipeline (make model). Bench run bank_share.
   * - R2
     - high
     - rst_n alone in mid-traffic freezes the divider. With its gate closed axil_clk_out stops and the AXI4-Lite slave cannot hold its readies low. With it open the bus runs at 120 MHz, where the 8.3 ns budgets cannot fit. Two generated clocks on the gate output also stop clock tree synthesis.
     - The divider is reset only while both rst_n and s_axil_aresetn are asserted. One generated clock per pin, axil_clk on a buffer after the gate.
     - Bench run core_reset. The clock tree is built with the divider in place (runs r02 to r04), and sign-off's clocks check passes.
   * - R3
     - high
     - ing_rst_n pulses during repetition 0 of cell 3. The flushed samples never get their repetition-0 write, repetitions 1 to 11 add onto the previous occasion's sums, and the reports are wrong with nothing flagged. A stale antenna-0 half survives the flush and pairs with the wrong beat.
     - Per-cell occasion-valid flag, cleared by a missing repetition-0 word at tlast, a dropped beat or an unpaired antenna. An invalid occasion queues no job and gives one summary marked invalid. The pending halves are cleared with the FIFO.
     - Bench runs ing_reset and errors.
   * - R4
     - medium
     - s_axil_aresetn asserts a nanosecond before a core edge while a configuration write is served, and the macro sees a mix of old and cleared address bits. ing_rst_n clearing the FIFO read side and rst_n clearing response registers tear data in the same way.
     - A reset that clears state read by another domain reaches the reader through the reader's own synchronizer. Request address and data registers have no reset.
     - Bench runs axil_reset, core_reset and ing_reset, each with a read-back of every configuration word.
   * - R5
     - medium
     - m_axis_rep_tready is held low. The queue fills, the search of job k blocks, and job k+2's results arrive for the profile half still being searched, so reports are lost with no count.
     - A job starts only when the search of the job before last is done and the queue has room for one job's largest report. Waits are counted.
     - Bench run backpressure.
   * - R6
     - medium
     - Clock gating on "no job runs" stops the lanes and the detector after the last pass of the last job, before its last results, search and summary.
     - The gate follows a busy flag that stays set until the summary of the last queued entry is written.
     - Bench runs port (ends with both summaries) and workload (ends with the summary of cell 7, root 3).
   * - R7
     - medium
     - The sample index was taken from tdata bits that the front end does not send, so every sample of a repetition lands on one word.
     - The ingress unit counts the sample index per cell and antenna and restarts it when the repetition changes. A truncated repetition is legal.
     - Bench runs truncated and workload.
   * - R8
     - medium
     - With three lanes a root takes exactly 13,066 cycles, and a first pass that must fill the chirp line at a change of cell takes 13,070.
     - Shadow chirp line, filled during a job's last pass and loaded in parallel at the change.
     - Bench run workload, FIGURE root_cycles at most 13,066 across changes of cell.
   * - R9
     - medium
     - An outline of 3,200 by 800 um leaves 6.1 um2 per non-register cell, and one sized before the scan swap places at about 55%.
     - The outline is sized from the synthesized area with every register counted as its scan register, and recomputed at the first synthesis.
     - Floorplan check in CI (utilization at first placement after the scan swap, 52% within one point; 51.6% by the check and 51.9% by the placer in run r04).
   * - R10
     - low
     - The read margin after the 6.4 ns access is 0.5 to 0.9 ns once the capture register's setup and clock variation are counted.
     - Capture registers stand along each macro's pin edge, and the macro's clock pin must not arrive later than theirs.
     - Placed timing report of the bank read paths (run r01), and the clock report of the routed layout, in which every SRAM is clocked 0.04 to 0.17 ns ahead of its earliest capture register (run r04).
   * - R11
     - high
     - Cell 0 uses one repetition. An occasion is cut after 100 samples and ends with tlast. If the sample count only restarted on a change of repetition, the next occasion would start at index 100, wrap at 139 and still look complete, and every later occasion would be rotated.
     - None needed. The counters of a cell are cleared at its tlast beat, so every occasion starts at index 0.
     - Bench run truncated (a cut occasion of one repetition, then two full ones with preambles).
   * - R12
     - medium
     - m_axis_rep_tready is held low. Job 2 starts while job 1, not yet searched, has written nothing, so the room check passes twice for one free block of 140 words.
     - None needed. The room check only keeps the correlator from waiting in normal operation. The queue refuses a write when full, the detector waits, and no report is lost. The specification now says so under Start of a job.
     - Bench run backpressure (five jobs of 140 words each, 700 words against a queue of 256, with tready low).
   * - R13
     - high
     - An update to cell 4 reads bank 0 three cycles before the correlator's first read of cell 0 in that bank, which follows a job on bank 1 without a gap, and its write meets the correlator read.
     - None needed. Shared mode is raised when the job is committed, at least 16 cycles before its first read, and an ordinary update after shared mode waits for a shared-mode write in flight.
     - Bench run bank_share (dense updates to cell 4 across the start and the end of cell 0's jobs). Update path unit testbench (mode_switch, trace_shared_lead) and the Murphi model.
   * - R14
     - medium
     - On an idle block the detector's clock is stopped. An invalid occasion queues no job, so nothing would start the clock for its summary.
     - None needed. An invalid occasion queues an entry marked invalid, and the busy flag counts every queue entry.
     - Bench run errors (an invalid occasion alone on an idle block, its summary within 2,000 cycles, and invalid occasions just after the last summary of a valid job).
   * - R15
     - high
     - rst_n alone in mid-traffic. The core went into reset at once while the ingress and AXI4-Lite sides saw it only through their synchronizers, so tready and the AXI4-Lite readies stayed open for two or three cycles into logic in reset, and a transaction taken then was answered with SLVERR.
     - Two-step core reset (prach_core_reset). rst_n first closes the ports, the core goes on to serve what it has taken, and the core reset follows 34 or 35 cycles later. bvalid and rvalid stay high until their handshake.
     - Bench run core_reset (port closing times, 44 core resets against AXI4-Lite transactions of every kind at offsets of -2 to 8 cycles, a short pulse). tests/prach_axil_open_tb.sv (``make axil-open``, and an extra bench of sign-off): the edge on which the AXI4-Lite slave opens after rst_n rises, with the rise on either phase of axil_clk_out, after pulses of 44 cycles and of 1.1 ns.
   * - R16
     - medium
     - Cell 0's jobs stay queued while its next occasion arrives and is dropped as an overrun, tlast included. With the rule that such a tlast does not end the occasion, the flag stayed clear and the following good occasion was discarded.
     - A tlast beat dropped as an overrun ends its occasion as invalid and sets the flag again, so the occasion gives one invalid summary and the next one is judged on its own.
     - Bench run overrun (a whole occasion dropped as overrun, then a valid one, and an occasion dropped in part).
   * - R17
     - high
     - rst_n is low for 10 cycles while one word of a summary has been sent and m_axis_rep_tready is low. The receiver, reset by the same pulse, leaves its reset about 24 cycles before the core reset. Until then the queue went on offering words from before the reset, and the core reset then dropped tvalid without a handshake while rst_n was high, between the two words of a summary, so the receiver stayed one word out of step.
     - The report stream closes at rst_n like the other ports, rather than asking for a minimum pulse width. tvalid falls with the caught reset request, without a clock edge, and the stream opens again only after the core reset has emptied its buffer.
     - Bench run core_reset: a half-sent summary with tready low across pulses of less than a cycle, 10 cycles and 60 cycles, and no word sent between the fall of rst_n and the core reset while the receiver is ready. Every run checks that tvalid stays low from the fall of rst_n to the core release and that each word lands at its place in a report counted from the receiver's reset. Failed on the design as it stood.
   * - R18
     - medium
     - s_axil_aresetn pulses while the core side serves a QUEUE read that waits behind the stream. The server kept its up flag, because its serving states ignored the bus side's down flag, so the bus side reopened about seven cycles after the release and took a CONFIG write. The write overwrote the request registers and was answered OKAY with the acknowledge of the old read, and was never written. The fault predates the two-step reset.
     - While the bus side's down flag is seen outside the down and wait-up states, the server drops its up flag. It finishes the abandoned request, then passes through the down and wait-up states, and only then does the bus side take a new request.
     - Bench run axil_reset: the reset during a QUEUE read held back by 140 words on the stream, a CONFIG write presented as the reset ends and read back. Failed on the design as it stood (the read-back returned the old word).
   * - R19
     - medium
     - Power-up with clk stopped, ing_clk running, rst_n low and ing_rst_n released. The ingress side's copy of the core-up flag came from a register reset only by the delayed core reset, which needs clk, so tready was unknown and could be 1. m_axis_rep_tvalid and m_axis_rep_tlast were unknown in the same state.
     - The core-up flag and the report stream's open flag (R17) are cleared by the caught reset request, which falls with rst_n without a clock.
     - Four-state check of make x-check (tests/prach_x_tb.sv): every control output must be 0 in 24 ing_clk cycles with clk stopped, rst_n and s_axil_aresetn low and the ingress side out of reset. Failed on the RTL as it stood (s_axis_ing_tready, m_axis_rep_tvalid and m_axis_rep_tlast unknown). Passes on the RTL and on the netlist of synthesis (run r07).
   * - R20
     - low
     - The interface description said that axil_clk_out stays low until both rst_n and s_axil_aresetn are released, and that a port accepts again from the first cycle after its reset synchronizer releases. The divider restarts when either reset is released, and the AXI4-Lite readies first rise after the third axil_clk_out edge that follows the synchronizer's release.
     - The text now gives the RTL's cycles: axil_clk_out rises on the fourth clk edge after either reset is released, a waiting beat is taken on the third ing_clk edge after ing_rst_n rises, and a waiting transaction on the sixth axil_clk_out edge after s_axil_aresetn rises.
     - Every bench run checks the restart of axil_clk_out at power-up. Bench runs ing_reset and axil_reset check the edge of the first transfer exactly. Passed on the design as it stood.
   * - R21
     - low
     - The specification and the interface description said that ingress beats already taken are read before the core reset. The ingress link drops to its wait state when the core-up flag falls, which clears the FIFO's read side long before the core reset, so those beats are discarded unread.
     - The claim is withdrawn. Beats left in the FIFO when the ports close are discarded without a count, as at an ingress reset. Reading them would leave nothing that the core reset does not clear.
     - Bench run core_reset: rst_n falls while the ingress FIFO is full behind updates that share a bank with the correlator, and the occasions and counters after the reset match the model without those beats. Passed on the design as it stood, and fails on a copy whose FIFO keeps its write pointer across the close.
   * - R22
     - high
     - The integration notes still gave the grid of r05 (2.2 um straps 75.6 um apart, a drop of 0.10% and about 2.9% left to the chip). A chip grid built to 2.9% on top of the measured 2.13 mV of r06 reaches 3.08%, over the 3% limit, and a chip that plans a crossing every 75.6 um counts about three times the feed points that the block has.
     - The integration notes give the pairs' width, pitch and positions, the 1% and 2% shares, the measured drop, the feed rows and cuts that the chip must provide and the largest current of one feed point.
     - Integration notes, section Power, against flow/settings.tcl and the sign-off's IR report of run r07.
   * - R23
     - medium
     - The block's 1% share was only written down. A block drop of 2.5% after an ECO would still pass the specification's limit of 3%, and with the chip's 2% the total would be 4.5%.
     - The project's own check holds the sign-off's measured drop to 1% (``make target-check``, ``ir-share``). The locked limit stays at 3%.
     - ir-share passes at 0.17% (run r07) and rejects a report of 1.2%.
   * - R24
     - low
     - The snapped pairs do not sit half a pitch in from both ends. The VDD rails run 137.2 um past the last pair at the east end, against the 127.7 um of the model, which gives 2.8 mV in the rail instead of 2.5 mV, and the power grid script claimed that both nets end at the same distance.
     - The specification's model takes the east end as the worst case (6.7 mV at twice the current, within the 12 mV share), and the claim is removed from the script.
     - Recomputed from the TopMetal1 positions of the routed layout. The sign-off's IR map of run r07 has its worst point midway between two pairs, at 1.99 mV.
   * - R25
     - low
     - The measured power under-counts the SRAM reads. The sign-off multiplies the probabilities of A_MEN, A_REN and not A_WEN as if they were independent, which gives 0.14 mW for a bank that reads in 12% of cycles at 68.9 pJ, against 1.03 mW. Four banks add about 3.5 mW, so the grid's current basis is 1.87 times the current rather than twice.
     - The specification states the under-count and the margin of 1.87. No budget changes, because at twice the corrected current, 112 mA, the model gives about 7.2 mV, within the 12 mV share.
     - Hand calculation from the typical Liberty view of the 512x64 macro and the activity of the sustained workload.
   * - R26
     - low
     - The floorplan section placed the ingress unit at the west end. In the routed layout its FIFO and pairing registers stand 1.0 to 1.65 mm from the west edge, between the bank ports that they feed, and the input wires from the pins on the west part of the north edge take up to 1.5 ns of buffering.
     - The text now gives the placement that the wires choose. The ingress inputs keep more than 1.9 ns of slack against their 3.7 ns budget, so no placement region is added.
     - Unit positions from the routed DEF and the ing_clk input paths of run r07.
   * - R27
     - medium
     - A gate stands at its registers, so its clock pin sees the edge one or two buffer levels before them, about 0.7 to 1.1 ns early at the slow corner, while its enable is launched by registers at the leaves. An enable whose path had less than about 1.1 ns of slack in release 1.2 (the per-cell state of the ingress unit, the update and dispatch registers, the detector's result and report gates) could miss the +0.42 ns that release 2.0 must keep.
     - No change to the plan. The gates' enable checks are setup checks of the gate cells, which the flow repairs and sign-off times like other paths. The run record lists the worst enable paths.
     - Sign-off slack, func at the slow corner, at least +0.42 ns (run r11), with the gates' enable paths listed.
   * - R28
     - medium
     - Fourteen gates clock exactly eight registers. If a gate drove its eight clock pins itself, its small output would give a clock slew of about 0.3 ns, twice the limit of 150 ps.
     - Every gate drives its registers through a subtree of its own, which the tree builder adds, and the tree stage fails on any clock net with more than eight loads.
     - The tree stage's fanout check and sign-off's clocks and electrical checks (run r11).
   * - R29
     - medium
     - The power estimate counted the gates' own power twice and left out that the 27 gates behind u_core_gate save nothing in the cycles in which the core is idle, which u_core_gate already stopped. Recomputed, the total is about 42.1 to 42.3 mW against the 42.0 mW target, with no margin.
     - The specification gives the corrected sum. Gating the bank ports' in-flight data on its valid was proposed for margin and is not taken, because those registers would then differ from release 1.2's, which the equivalence at every register forbids. The layout is judged by its sign-off power.
     - Sign-off power at the typical corner on the sign-off workload (run r11).
   * - R30
     - low
     - The detector's divider was left on its clock in the specification and gated in the unit's table, by an enable that is high in 95% of the cycles.
     - The divider stays on its clock. Release 2.0 has 120 register gates besides u_core_gate and the divider's gate.
     - The count of prach_clock_gate instances in the synthesized netlist (run r11).
   * - R31
     - low
     - The enables of the report queue's level, unread and read pointer gates take ``word_sent``, which falls without a clock edge when the caught core reset request closes the stream. A fall at the gate latch's closing edge could pass a short pulse to those registers.
     - No change. The same term already reaches the ungated stream registers of release 1.2 in the same way, and the core reset clears all of them 34 or 35 cycles later, before any port takes a transfer.
     - Bench run core_reset, in which rst_n falls while reports wait on the stream and the stream is released with it.
   * - R32
     - medium
     - The runs listed with the plan compared the converted units with release 1.2 only in part. A register that lost a narrower condition than its gate's enable (such as the detector's word_invalid) would have passed every one of them.
     - The current RTL is proved equal to release 1.2's at every register and output port, with each gate taken as its registers' load enable (``make gate-equiv``).
     - make gate-equiv (run r11), and make checks-bad, which sees it fail on an enable one term short.
   * - R33
     - low
     - The saturation case deposits counter values into the routed netlist by a force on a net inside the IHP clock gate's cell model, which the sky130 cell does not have.
     - The saturation case runs on IHP netlists only, since the sky130 reference is synthesized for the port checks alone. The deposit script checks that every net that it forces exists.
     - make saturate-check on the routed netlist (run r11).
   * - R34
     - low
     - The plan said that test_mode does not act on the gates, while test_mode opens the divider's gate, and it kept an old statement that gated registers keep their own load condition.
     - The text names the register gates and states that each gate is its registers' only load enable.
     - The specification, section Power.
   * - R35
     - high
     - Forwarding loop in one 7.143 ns cycle. The address compare is made at dispatch and registered as a one-hot select, and r12 shows no failure there. The select and the four 16-bit adds (stage_source into bank_din) miss by 0.001 ns in r12, which means that the path with setup takes about 6.93 ns, and the plan only leaves it to synthesis at 7.143 ns with no margin target, while the retimed paths must keep 0.5 ns at placement. The plan puts both ends of the loop on free leaves, but bank_din is the write data at the macro pins, which section Clock gates places behind one of the bank ports' register gates. The tree balances gated and free leaves only within 0.15 ns, far more than the loop's slack. The table of registers left on their clock names stage3_sum as the register that closes the loop, so the documents disagree on it. The earlier macro clock costs the write-back (bank_din into the macro) 0.6 ns of about 4.7 ns and does not fail. The loop cannot take a stage without changing the forwarding distances that the pipeline model checks, so the grade depends on a path that has no margin.
     - The specification names the loop: stage3_sum closes it, on a free leaf, through the select of stage_source and the field adders (sum_next), and bank_din, the write data behind its register gate, takes the same sum_next. Synthesis at 7.143 ns gives the loop its worst estimated path, and on the routed layout the loop's own endpoints keep +1.91 ns at 140 MHz (+3.06 ns at 120 MHz) and the worst path into bank_din +0.42 ns. Were the loop to miss, it and not the macros would set the period.
     - make target-check, forward loop at 7.143 ns and 8.333 ns; the endpoint report's bank port group at both grades (run r12).
   * - R36
     - none
     - An update to a bank word that is still in flight, with the macros clocked 0.6 ns early. The macro samples address, data and write enable at its edge, which is now 0.6 ns ahead of the registers that launch them, so each access still lands in the cycle after its launch and the order of reads and writes at the port is that of release 2.0. A write in cycle r + 3 and a later read of the same word keep their order, the forwarding distances of one to three cycles (five in shared mode) are counted in cycles and do not change, and the update still reaches the bank in cycle 6, which is 43 ns at 140 MHz.
     - None.
     - The update path's unit testbench, and the locked bench at 140 MHz (run r12). No gate-level simulation with delays was run.
   * - R37
     - low
     - Core reset alone in mid-traffic. The sequence is counted in core cycles (core reset 34 or 35 cycles after rst_n falls, release 38 or 39 cycles after it rises), and the ingress and AXI4-Lite sides have closed long before the core reset at 140 MHz too. The stated FIFO clear of 5 or 6 core cycles after rst_n falls is a 120 MHz figure, because part of it runs on ing_clk, and one ing_clk cycle is 1.14 core cycles at 140 MHz against 0.98 at 120 MHz. The clear can then come one core cycle later than the specification says. The first access after the release is unchanged in cycles.
     - The interface description gives the discard for each grade, as measured: 4 to 6 core cycles after rst_n falls at 120 MHz and 5 to 7 at 140 MHz.
     - make discard-check, a sweep of 1,024 phases of rst_n against clk and ing_clk at each grade on the RTL (run r14). Open: the RTL has no delays, and at 120 MHz a discard 7 cycles after the fall is missed by 0.585 ns at the least, a margin that the delays on the path and in the clock trees can use up. The discard was not measured in the gate-level simulation with delays. The specification, section Resets, gives the same figures.
   * - R38
     - none
     - Ingress reset alone in mid-traffic, and a beat in the first ing_clk cycle after it ends. The ingress side is counted in ing_clk cycles, which do not change. The core side sees the reset through its synchronizer in 2 to 3 core cycles, which take 14.3 to 21.4 ns at 140 MHz against 16.7 to 25.0 ns at 120 MHz, and it clears its end of the FIFO sooner than before. tready stays low while either side is in reset.
     - None.
     - The locked bench at 140 MHz (run r12).
   * - R39
     - none
     - AXI4-Lite reset alone with a request in service, and a request in the first axil_clk cycle after it ends. axil_clk is clk divided by two at both grades. The core side's completion of the abandoned request and its down state take the same number of cycles as at 120 MHz, and the bus side takes no new request before they are done. Only the axil_clk cycle shrinks, from 16.667 ns to 14.286 ns.
     - None.
     - The locked bench at 140 MHz (run r12).
   * - R40
     - low
     - The first cycle after a reset ends, as seen by the timing. Each reset is released by prach_reset_sync and must reach the reset pins of its domain within one cycle. For the core reset that is 7.143 ns along the 3.6 mm strip instead of 8.333 ns, and the plan lowers the reset bounds from 8.138 ns to 7.143 ns. Run r12 counts setup endpoints only and gives no recovery or removal figures. A late release would leave part of the core in reset during the first access, and the plan does not show that it cannot happen.
     - No change. Sign-off times recovery and removal with setup and hold at each corner.
     - Sign-off's slack check, recovery and removal items, at both grades (run r12).
   * - R41
     - none
     - Scan shift at 25 MHz with the skewed macro clocks. Setup has 40 ns and the advance does not matter there. Hold does not depend on the period, so in shift the paths into and out of the macros have the hold slack of functional mode, and the plan's remark that the advance is of no account holds for setup only. Those figures stay positive (R42). The macros are not in the chains, and the chains' hold is unchanged apart from the load that each tap buffer adds to its tree net.
     - None.
     - Hold in shift mode at both corners (sign-off) and make scan-check (run r12).
   * - R42
     - low
     - Hold into and out of each macro at the fast corner. Into the macros, release 2.0's 0.13 to 0.22 ns grow by the advance. Out of the macros, about 2.1 ns fall by the advance, which is 0.6 ns at the slow corner and less at the fast corner, so at least 1.5 ns remain. The configuration and report memories move by 0.1 ns. None of these fails. The search has no upper bound, though. It keeps the lowest net of the right polarity that reaches 0.6 ns, and where the tree holds inverter pairs only every second net qualifies, so the advance can overshoot by two levels. The hold out of the macros limits that overshoot, and the plan does not state the limit.
     - The search keeps the first net from the capture leaf upwards that meets the target, so the advance overshoots by less than one tree level. The clock report gives each macro's advance at both corners.
     - The clock report after the post-route ECO, and hold into and out of the macros at the fast corner (sign-off, run r12).
   * - R43
     - low
     - The AXI4-Lite port at 70 MHz against its 8.3 ns budgets. 14.286 ns less 8.3 ns leaves 5.99 ns, as the plan says, but axil_clk carries twice the core clock's uncertainty (0.43 ns), so the port's paths have 5.56 ns against the forwarded clock, 2.31 ns less than the 7.87 ns at 60 MHz. Run r12 was timed with these constraints and lists no AXI4-Lite port path, so the port closes. The requirements give AXI4-Lite as 60 MHz, and at this grade axil_clk_out runs at 70 MHz.
     - The specification gives 5.56 ns inside the block, and the integration notes state that axil_clk_out runs at 70 MHz in the faster grade.
     - Sign-off's sdc and slack checks at 7.143 ns (run r12).
   * - R44
     - none
     - Ingress crossing with clk at 7.143 ns and ing_clk at 8.138 ns. The core side is now the faster one (at 120 MHz it was the slower), so it empties the 16-word FIFO faster than beats arrive. At one pair every 29 cycles at 120 MHz for each cell, eight cells use 54% of the ingress link and 47% of the core's cycles at 140 MHz, and the depth is ample. The crossing bound becomes the core period (7.143 ns) for the Gray pointers in both directions, which is within one period of either clock. The synchronizers on clk have 1.19 ns less resolution time a stage, and their structure does not change.
     - None.
     - Sign-off's crossings check, and the locked bench at 140 MHz (run r12).
   * - R45
     - low
     - Root and occasion figures. The plan adds no cycle at any unit's ports. Even one added cycle in the lanes or the detector would delay each summary alike, so the root figure stays at 13,066 cycles. The jobs take 418,112 cycles, 2.99 ms at 140 MHz against 3.48 ms at 120 MHz, and the ingress time is set by the front end, so the occasion figure stays below 700,000 cycles. What would change is the 206 cycles from the last bank read to the summary. The equivalence check proves the netlist equal to the new RTL and does not compare the new RTL with release 2.0's. The detector's split additions must also finish in the same cycle, or the noise floor and the summary move by a cycle.
     - Each retimed unit runs beside release 2.0's in a testbench that compares every output in every cycle. The detector's additions stay in their cycles.
     - make retime-units, and make retime-units-bad, which sees each comparison fail on a bad input (run r12).
   * - R46
     - medium
     - Lane retiming and the early operand. A new word reaches a lane every second cycle, and the lane multiplies antenna 0 in one cycle and antenna 1 in the next. One cycle before antenna 0's product, the lane's operand register still holds the previous word, so the partial products that start a cycle earlier need the new word from the broadcast itself. The plan names the early chirp value (the next value of chirp_out) but not the early operand. Taking it from the broadcast puts the partial products behind the read-word wire from bank 0 and bank 2 at the west end to the lanes east of bank 1, where the ingress wires of a similar length take up to 1.5 ns of buffering. Run r12 never timed that path, and its finding that no path misses by its wires does not cover it. Registering the broadcast instead adds a cycle at the lanes' input, which the plan excludes.
     - The early operand is not needed. The lane decodes the radix-4 digits of the chirp factor a cycle ahead, from the value that chirp_out loads, and keeps the operand registers, so the word broadcast is timed as before.
     - make retime-units (lane), and the endpoint report's lane groups at both grades (run r12).
   * - R47
     - low
     - Clock gate enables at 7.143 ns. The worst enable in r12 keeps 0.37 ns (the peak compare into a detection FIFO gate), less than the 0.5 ns that the plan asks of the retimed paths. The enables are timed to the gate's clock pin, which is ahead of its registers by the gate's subtree, and the synthesis at 7.143 ns, the new placement and the rebuilt tree change both the enable logic and the subtrees. No enable fails in r12, and the plan gives the enables no target.
     - No target was set. The endpoint report lists the worst enable paths.
     - The endpoint report's enable section (run r12).
   * - R48
     - medium
     - The profile buffer's tap leaving its own clock tree. The profile buffer and its capture register are on clk_gated, whose tree under u_core_gate clocks the lanes, the chirp generator and the detector (about 2,200 registers), about four nets deep at seven loads a net. The tap must sit on a net that arrives 0.6 ns plus the tap buffer's delay ahead of the capture leaf, which can lie above the top of that tree. The plan's search runs upwards from the capture leaf with no stop, so it can pass through u_core_gate onto clk. The profile buffer would then be clocked from outside its tree, against section Clocking, and would be clocked while the core is idle.
     - The search climbs only through the buffers and inverters of the macro's own tree, and stops at a clock gate, so the profile buffer stays on clk_gated. There it reaches 0.63 ns at the slow corner.
     - The clock report (advance of each macro clock pin) and the tree stage's log (run r12).
   * - R49
     - medium
     - The fanout limit of 8 with the new taps. The tree is built with at most seven loads a net, which leaves one load for one SRAM clock buffer. Section Clocking requires a free load at the tap net, and the plan's search keeps the lowest net that reaches the target without that condition. To gain 0.6 ns the taps move several levels up, where the bank ports of bank 0 and bank 2 (and of bank 1 and bank 3), which face each other across the band, can share a net. Two taps on one net give it nine loads, and the tree stage stops the flow. The tap buffer also stands beside the upper net's driver, which can be far from the macro. A long wire to the macro's clock pin raises its slew and with it the 6.80 ns access, and the search judges a tap by the clock arrival, not by the read path.
     - The search takes only a net with a free load, and a later macro sees the taps already made. The tree stage stops the flow on any clock net over eight loads. The clock report gives the slew at each macro clock pin.
     - The tree stage's fanout check, the clock report's slew column, and sign-off's clocks and electrical checks (run r12).
   * - R50
     - medium
     - Power at 140 MHz. 39.31 mW scaled by 140/120 gives 45.9 mW as the plan says, but the 1.1 mW for the retimed registers is not derived. At 140 MHz a register costs about 6.0 uW at its clock pin and 1.7 uW of leaf tree (from 5.1 uW and 11 mW for 7,760 registers at 120 MHz), and the lanes run in about 60% of the cycles (418,112 of 700,000), so 1.1 mW pays for about 240 lane registers. If each of the nine products of the three lanes is begun as two partial products of about 22 bits, the lanes add about 300 to 400 bits, which is 1.4 to 1.8 mW. Synthesis at 7.143 ns also upsizes the logic, and the goal of 47.0 mW leaves that out.
     - The goal stays at 47.0 mW and is judged by sign-off power.
     - Sign-off power at 140 MHz (run r12).
   * - R51
     - low
     - The 120 MHz grade on the same layout. Hold does not change, setup gains 1.19 ns on each path, the crossing bound returns to 8.138 ns, and the earlier macro clock only adds slack to the read words. Power is the figure that moves. The retimed registers and the upsized logic stay at 120 MHz, and a lane register draws about the same power at both grades because it is clocked in the same number of cycles in each 5 ms. The estimate of R50 adds 1.4 to 1.8 mW (0.94 mW with the plan's allowance). 39.31 mW becomes about 40.3 to 41.1 mW against the goal of 42.0 mW, which still holds, and the plan gives no estimate at this grade.
     - The run record gives the power of the new layout at both grades.
     - Sign-off power at 120 MHz (run r12).
   * - R52
     - medium
     - The claimed limit of the grade. With the macro clocked 0.6 ns early, the read word is captured 0.6 ns after the macro's next clock edge already at 7.143 ns, and that is covered by the hold out of the macro, not by the period. The plan's rule of access time plus setup (6.80 ns and 0.33 ns, 7.13 ns) leaves 0.013 ns at 7.143 ns, and with the 3% uncertainty that the other paths carry it needs 7.344 ns, so by its own rule the grade is past the limit. By the read paths the limit is about 6.8 to 6.9 ns. The plan does not have the macros' shortest cycle, which the Liberty views do not give, so no sign-off check shows that the macros cycle at 7.143 ns with a 6.80 ns access.
     - The specification now gives the limit by the read paths, with the macros' cycle time left open because the views do not give it.
     - Sign-off's slack and hold out of the macros at both corners (run r12).
   * - R53
     - medium
     - Scope of the layout. The plan keeps release 2.0's layout and states that the placement stays as it is, but the retimed RTL of the lanes (11,263 of 36,689 cells), the detector and the report queue, synthesized at 7.143 ns, is a new netlist that release 2.0's placement cannot hold. The change is too large for an ECO on release 2.0's database, so release 3.0 is a new run of the main flow on the same floorplan. The finding of r12 that no path misses by its wires was made on a placement that will not be used.
     - Release 3.0 is a new run of the main flow from the new RTL on release 2.0's floorplan, macros, pins and grid. Run r12 timed each layout attempt after routing.
     - The layout attempts of run r12.
   * - R54
     - low
     - Sign-off at two periods. The limits file holds the 120 MHz targets (core 120 MHz, AXI4-Lite 60 MHz, occasion 600,000 cycles). The plan signs the layout off at each grade's period but does not say how the 140 MHz period, the occasion goal of 700,000 cycles and the power goal of 47.0 mW reach sign-off without changing the 120 MHz targets, which may not be relaxed.
     - The 140 MHz grade has a second sign-off configuration on the same layout, with its own locked limits.
     - Both sign-off configurations (run r12).
   * - R55
     - low
     - Scan ports in functional mode. The plan keeps 40% of the period outside for them, which moves the chip's share from 3.33 ns to 2.86 ns, while it states that the port budgets do not move. The ports are static in functional mode, but the chip was given 3.33 ns.
     - The scan ports keep 40% of the period outside, as the limits' scan port entry asks, and the integration notes list the 2.86 ns at 140 MHz.
     - Sign-off's sdc check at both grades (run r12).
   * - R56
     - none
     - Static IR drop and current density at 140 MHz. The goal of 47.0 mW draws about 39 mA at 1.2 V, below the 52.6 mA of release 1.2 for which the grid was sized at 105 mA. The Metal1 rail, the element nearest its limit at 50%, was rated at twice the largest current that sign-off found at 63.8 mW.
     - None.
     - Sign-off's IR drop, and the project's current density check, on the 140 MHz run (run r12).
   * - R57
     - none
     - The report stream at 7.143 ns. tready has about 3.63 ns inside the block (7.143 ns less 3.3 ns and 0.21 ns of uncertainty). With the next room, level and unread counts formed from registers for both values of tready, tready drives only a select, where r12 missed by 0.115 ns through the adders. The gates of the level and unread counts and of the read side still take tready into their enables, and r12 keeps them above 0.37 ns.
     - None.
     - Sign-off's slack check at 7.143 ns, and make retime-units (report queue) (run r12).
   * - R58
     - high
     - The requirements give the block a 4:1 outline at 52% utilization at first placement. The compact die is 2,889.60 by 899.64 um (3.21:1), and the strip's netlist fills its core at 63.1% at first placement (65.0% at the strip's final cell area). The section says the outline is not sized for a utilization, which does not settle a stated target.
     - The strip keeps the 4:1 outline and its sign-off. The compact footprint is a second product for a chip that sets its length, with its own sign-off configurations and locked limits (die area at most 2,600,000 um2 at the strip's height), and the integration notes and the README give each footprint's outline. The floorplan check holds each footprint to its own plan.
     - make check-floorplan and make compact-check-floorplan in CI. Sign-off of prach_compact and prach_compact_140 (run r13).
   * - R59
     - low
     - Figures of the section. The die is 2,599,600 um2, not 2,599,620. 143 pins at 0.48 um span 142 pitches, 68.2 um, not 67.7 um. The north row does not need 516 um less than the south row; it has 516 um to spare.
     - The section is corrected.
     - The floorplan check reads the die, the rows and each edge's pins from the placed DEF (make compact-check-floorplan).
   * - R60
     - medium
     - South pins under the extra TopMetal1 pair. The rows east of the report memory get a pair of their own (VDD at x = 2,831.12 um), centred in the same 90.7 um as the pins. Its via stacks at every rail block the Metal2 tracks under the two straps, so about 18 pins could not run north on their own track, and every neighbouring track is another pin.
     - Once the grid is built, the south pins move in their order onto the free tracks east of the report memory that lie closest together, none within 2 um of a TopMetal1 strap that reaches the south rows. The floorplan check fails on a pin under such a strap.
     - make compact-check-floorplan (pins from 2,789.76 to 2,872.80 um, 0 under a strap); detailed routing with no violation (run r13).
   * - R61
     - medium
     - Routing east of bank 1. Bank 0 and bank 1 keep their places, so the whole cut falls east of bank 1, where the band shrinks from 1,729 to 1,020 um (0.59 times) and holds the lanes, the chirp generator, the detector, the sequencer, the report queue and the AXI4-Lite slave. Scaled, Metal2 and Metal3 would fill about 44% and 39% there. The section also gave 1,174 horizontal tracks where the band's 452.8 um holds 1,078, and counted no via stacks under the TopMetal1 straps.
     - The section gives the band's tracks and the stacks. Each layout attempt is judged at global route by overflow and usage by layer before detailed routing.
     - Global route of each attempt: no overflow, Metal2 32.8% and Metal3 27.1% (run r13).
   * - R62
     - none
     - Worst read path of each grade. Bank 3's read path in the strip leaves 0.161 ns of wire, which stays with the bank ports at the pin edge. At 140 MHz the slack becomes 0.278 + (A - 0.64) ns for an advance A: +0.238 ns at the least of 0.6 ns and +0.538 ns at the aim of 0.9 ns. At 120 MHz the grade adds 1.154 ns, against the required +0.42 ns. The configuration and report memories keep over 0.4 ns at no advance.
     - None.
     - Sign-off setup at both grades on the compact layout (run r13).
   * - R63
     - low
     - Hold into the macros at the fast corner. The SRAMs need 0.34 to 0.41 ns of hold on their inputs. The configuration and report memories, clocked only 0.1 to 0.2 ns ahead, are about 0.2 ns short before repair, so about 227 inputs need delay cells, which their 4 ns of setup pays for. The banks come out between -0.02 and +0.12 ns.
     - The section states that hold repair puts delay cells on those inputs.
     - Hold after the tree and after the routed repair, and sign-off hold at the fast corner (run r13).
   * - R64
     - low
     - IR drop. The section's own factors, (158 / 137)\ :sup:`2` for the overhang and 1.4 for the denser rows, give 0.41%, not 0.3%, and with the denser rows east of bank 1 about 0.5%. The largest feed current was scaled from a power of the wrong grade.
     - The section gives 0.4% to 0.5% and scales the feed current from the strip's 140 MHz run (2.2 mA to about 2.8 mA).
     - Sign-off's IR drop on the 140 MHz configuration (run r13).
   * - R65
     - medium
     - Current density of the rails and their via stacks. The Metal1 rail, at 0.365 of its limit in the strip, comes to about 0.59 with the overhang and the denser rows, and 0.71 east of bank 1. The section does not say how the cut layers' limits are read. Per square micron of cut area, as the LEF syntax defines them, the strip's rail stacks were at 1.2 times their limit, and the compact ones would be at about 1.9 to 2.4 times.
     - The kit's process specification (section Maximum Current Densities) gives the via limits in mA per via, and its layout rules allow one cut size on each via layer, so the limits are read per cut. The project's check reports both readings for every cut layer.
     - make current-density on the compact 140 MHz run, both readings (run r13).
   * - R66
     - medium
     - The macro clock buffer's wire. A buffer in front of the macro's pin moves the long wire to the tree side, where it adds 50 to 90 fF to an upper tree net and delays that net's other loads, whole subtrees, by 35 to 55 ps. Seven macros can add 0.05 to 0.1 ns of skew between subtrees, against +0.131 ns of hold, and the tree is not balanced again after the buffers go in.
     - A tap buffer at the tree net's driver takes the long wire, so the tree net sees one input, and the macro's buffer stays in front of its pin. The tap's strength is chosen with the buffer's.
     - Clock report after the tree and after routing: skew, insertion delay, each macro's advance and slew; sign-off hold (run r13).
   * - R67
     - low
     - The report memory has two clock pins, A_CLK and B_CLK, and the section plans one buffer for each macro.
     - Both ports are clocked by clk and read into the same capture registers, so both pins share one buffer. The section says so.
     - Clock report, both pins (run r13).
   * - R68
     - low
     - Spare cells. The section keeps release 1.1's rules and expects 70 clusters against the strip's 83, so the layout's cell count differs from the strip's, which the same netlist does not explain.
     - The spare cells are placed by the flow on each footprint and are not part of the synthesized netlist. The section says so.
     - make compact-spare-check (every cell within 150 um of a cluster); scan chains traced on each layout (make scan-check) (run r13).
   * - R69
     - medium
     - The integrator is told too little. The compact abstract has its south pins on every Metal2 track, its report and AXI4-Lite ports about 700 um nearer the clock entry, 58 VDD and 47 VSS feed points in place of 74 and 60, and a 3.21:1 outline.
     - Each footprint gets its own hand-off views at each grade, and the integration notes a section on the compact footprint with its outline, pins by edge, keep-outs, feed points and the largest current of one.
     - make handoff, each view read back; sign-off of all four configurations (run r13).
   * - R70
     - none
     - The five scan inputs of the south-west corner run in the 10 um column west of bank 2, beside the corner's TopMetal1 pair, which leaves about six Metal2 and six Metal4 tracks for them. The ingress pins and bank 0 keep their places from the strip.
     - None.
     - Detailed routing with no violation (run r13).
   * - R71
     - high
     - The in-flight check and the region. The region held only the sequencer's registers, and its job and token registers stood inside it already when placed freely, so the check's round trip from the entry registers to the bank ports' flags and back stays 2.5 to 2.9 mm long, and nothing acts on the weak buffer at its head. The section's figures (a region nearer the bank ports at -0.91 ns, farther ones within 0.18 ns) contradict its distance argument.
     - The region also holds the gates whose outputs reach only the registers in it, so the check's gates stand beside the entry and token registers and only the flags' wires cross the band. The section gives the check's path before and after (3.1 mm and -0.96 ns, 714 um and +1.64 ns at placement) and the other forms of region that were judged.
     - The check's path report at placement, the grades on the global routes (make compact-route-grades) and sign-off at both grades (run r14).
   * - R72
     - high
     - The bank-side registers (correlation reads, lane words) move about 1 mm east of the bank ports, and the section gives no slack for their paths to the bank ports or into the banks, whose clock runs 0.6 to 0.9 ns early.
     - The bank-side registers are left out of the region and stay beside the bank ports. The section gives their paths at placement: into the bank ports' address registers +2.88 ns, from the lane words into the lanes +0.92 ns, and from the bank ports into the job side +1.07 ns. No path from a sequencer register ends at a macro input, because the bank ports' registers stand between.
     - Placement timing of those paths, and the worst paths of each group at both grades after routing (run r14).
   * - R73
     - medium
     - The region's size is argued from the band's average density, while east of bank 1 the band is denser, and the sequencer's area is not given. Over the band's whole height the region leaves about seven rows south of it for the detector and the report queue above the profile buffer and the report memory.
     - Global placement keeps every other cell out of a region, so the region is sized for its members, 37,200 um2 in 101,500 um2 of rows, in the band's north half, which leaves y = 223 to 400 um to the detector and the report queue. It is taken away after global placement, so that the tree's and the repairs' buffers may stand in it.
     - The region's fill at placement, the global route's congestion, and the detector's and report queue's worst paths after routing (run r14).
   * - R74
     - low
     - The region's first box (y = 250 to 690 um) reaches past the band's south edge and past the north halo line of the band's west part.
     - The region is now y = 400 to 690 um, under the configuration memory, whose halo starts at y = 800 um. The rows there run unbroken from x = 1,870 um to the core's east end.
     - Legal placement of every member (make compact-place, run r14).
   * - R75
     - medium
     - The check's slack is given at 7.143 ns, which is the 140 MHz grade's period, while the requirements name 120 MHz, and the section does not say at which grade its figures stand.
     - The section states that the layout is closed at 7.143 ns and signed off at both grades, and gives the check's slack at 8.333 ns as well.
     - Grades on the global routes at both periods, and sign-off of both configurations (run r14).
   * - R76
     - medium
     - The section says the block draws nothing on Metal4 east of the report memory, although the TopMetal1 pair's via stacks and the block's own wires to the pins are there. The floorplan check held only the spacing of pins on one layer, not that each pin stands on a track.
     - The section says what is drawn between the pins and the first row: the pins' own wires, the via stacks only from the rails up. The floorplan check also holds every pin on its layer's tracks. The strap clearance was already checked, and sign-off's DRC judges the shapes.
     - make compact-check-floorplan and make check-floorplan-bad (one pin moved 0.24 um towards its neighbour), and sign-off's DRC of the compact GDS (run r14).
   * - R77
     - medium
     - The chip must keep Metal2 and Metal4 free south of the pins, place the block on the 0.48 um grid, and see the Metal4 pins in the abstract, and the section does not say so.
     - The section and the integration notes say so, and the document Compact footprint pins gives every pin's layer and place. The LEF abstract of each grade carries the same shapes.
     - make handoff with each view read back (run r14). A trial route of the 143 nets at chip level was not run.
   * - R78
     - low
     - The pin shape of 0.20 by 0.72 um is at exactly the minimum area of 0.144 um2, and the Metal4 rules are given without a source.
     - The section takes the figures from the technology LEF. The strip's Metal2 pins have the same shape.
     - Sign-off's DRC of the compact GDS (run r14).
   * - R79
     - low
     - The span east of the report memory has three values (90.7 um in the text, 91.04 and 89.76 um from the section's own sums), and the rule that splits the pins around the TopMetal1 pair is not stated.
     - The section gives the layout's 90.1 um from the report memory's halo to the core's east end, the first pin 10.4 um east of the macro's outline, the rule (the free tracks that lie closest together, in the table's order) and the names of the two pins on either side of the pair.
     - make compact-check-floorplan, and the document Compact footprint pins written from the final DEF (run r14).
   * - R80
     - low
     - The table of pins by edge does not name ing_clk.
     - The west edge's row names clk and ing_clk.
     - The floorplan check's west pin items (make compact-check-floorplan, run r14).
   * - R81
     - high
     - The compact outline departs from the requirements' 4:1 outline at 52% utilization (3.21:1 at 63.1%).
     - None. R58 stands: the compact footprint is the chip's second outline, signed off under its own limits beside the strip.
     - Sign-off of both compact configurations under their own limits (run r14).
   * - R82
     - low
     - The section says the outline allows a die of 2,890.04 um, which is the area limit's length and more than the stated 2,890 um.
     - The text says that the area limit allows 2,890.04 um at this height and that a whole number of sites gives 2,889.60 um.
     - None needed.
   * - R83
     - low
     - The band's 740,000 um2 of cells at first placement does not match the 761,100 um2 of cells that the section's totals give.
     - None. The figure is release 4.0's reading of its first placement and was not counted again.
     - Not covered.
   * - R84
     - none
     - Rows east of the configuration memory would cross no TopMetal1 pair.
     - None. The configuration memory ends at x = 2,869.54 um, and its halo reaches the core's east end, so no rows stand there.
     - The power grid check at placement (make compact-place, run r14).
   * - R85
     - medium
     - Read per square micron of cut area, the rail via stacks would be 1.7 to 2.0 times their limit, and the section does not say which reading sign-off applies.
     - None beyond R65. The project's check holds the limits per cut, as the kit's process specification gives them, and reports both readings.
     - make compact-current-density on the 140 MHz run, both readings (run r14).
   * - R86
     - medium
     - The profile buffer's copy of u_core_gate contradicts the section's statement that the clock gates are release 3.0's, and its port record, equivalence and scan are not given.
     - None. The port record covers the copy since release 4.0, and sign-off's equivalence and RTL checks read the layout's netlist.
     - Sign-off's equiv and rtl checks, and make port-check on the compact layout (run r14).
   * - R87
     - low
     - The requirements name Metal5 and TopMetal1 for the long nets, and the section names Metal3 and Metal5.
     - None. TopMetal1 runs north to south and carries the straps, so the nets along the block run on Metal5 and Metal3, as in the strip.
     - Global route usage by layer (run r14).
   * - R88
     - low
     - The spare cells follow release 3.0's rules, but their count (70 clusters against 83) is not release 3.0's.
     - None. The section says that the flow places the spare cells on each footprint and that their number follows the outline.
     - make compact-spare-check (run r14).
   * - R89
     - medium
     - Core reset in mid-traffic on the routed netlist with delays. m_axis_rep_tvalid falls with rst_n through gates alone, from the west edge to the report pins at the east end (interface description, section Resets). The bench's receiver keeps tready high, samples the stream 2.57 ns after rst_n falls and takes one more word when the fall comes later. The RTL and the netlists without delays never do. With no constraint on the path, release 4.2's compact layout took 6.96 ns at the slow corner and 2.74 ns at the fast corner, against release 4.1's 5.37 ns, through a chain of 29 slew-repair buffers.
     - The constraints bound the path's three legs between its two clear arcs, 4.8 ns in all (section Timing closure of the specification), and a reset-path ECO on the routed database meets them. The interface description gives the delay for each footprint and says that a receiver not reset by rst_n must take no word within it. The RTL is unchanged.
     - make reset-path, in the own checks: the path at the slow corner against the interface description's figure, which fails on release 4.2's layouts (5.77 and 6.96 ns) and passes on release 4.3's (run r16). make gate-sim, core_reset case, which passes at the fast corner on both footprints from release 4.3 and fails at the slow corner on both, where the fall takes longer than the bench's 2.57 ns, and stays in as a listed miss (runs r14 to r16).
   * - R90
     - high
     - rst_n pulse shorter than a clk cycle, with no rising clk edge inside it, while a beat waits at the ingress port. The caught request clears the ingress side's core-up flag and is released at the second clk edge, but core_open falls only at the third and the core reset clears core_start some 34 cycles later, so the flag loads 1 again at the third edge. tready is high for one ing_clk cycle about five ing_clk edges after the fall, and the beat taken then is flushed by the core reset, so its occasion is lost.
     - The core-up flag is loaded again only once core_start has been seen cleared after the request, as the report stream's open flag already waited for the core reset. The report stream and the AXI4-Lite port were not affected.
     - Control unit testbench, test_short_core_pulses: 384 pulses of 0.1 to 6 ns at 64 phases against clk, spread over 16 phase bins against ing_clk, with the first beat of an occasion waiting from the third ing_clk edge; tready is checked low from that edge until the core is out of reset, and the occasion must come out whole. It failed on 383 of the 384 pulses of release 4.1's RTL and passes on release 4.2's (run r15).
