Kelantan-PRACH design review
============================

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below has the failing case, its severity, the change made to the plan, and the test or run that covers it. Bench runs are the ``+test=`` runs of tb/prach_tb.sv. The Kelantan-PRACH specification already carries every change.

A second review of the plan after the RTL freeze gave R11 to R16. Each case was run on the design as it stood. R11 to R14 were already handled by the design and only gained a directed test. R15 and R16 failed and changed the RTL, and the specification and the reference model follow them.

The two-step core reset that came from R15 changed the reset scheme after the RTL freeze, so it had a review of its own, R17 to R21, worked cycle by cycle through the specification, the interface description and the RTL. Each case got a directed bench case or a four-state check, run first on the design as it stood. R17, R18 and R19 failed there and changed the RTL. R20 and R21 were faults of the text, which now follows the RTL, and their checks passed on the design as it stood.

The power grid and the floorplan then changed after the RTL freeze (run r06): the Metal5 straps over the band were removed, the TopMetal1 straps were sized from the block's current, and the configuration memory moved to the east end of the north row. That change was reviewed on its own, R22 to R26, by recomputing its budgets from the specification, the scripts and the routed layout. None of its cases breaks a limit of the block, and each was settled in the documents or by a check.

The power plan of release 2.0 (specification, section Power) changes the clock architecture after the RTL freeze, so it was reviewed on its own from the requirements and the plan alone, R27 to R34. The review worked through each domain's reset alone in mid-traffic and the first access after it, registers behind a closed gate that must clear, scan shift and capture, the gates on the divided AXI4-Lite clock, the forwarding loop and the in-flight table, enable arrival against the tree at the slow corner, hold between gated and free leaves at the fast corner and the fanout limit. Twenty-three of its cases did not fail. None of its findings is of high severity.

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
     - Bench runs axil_reset, core_reset and ing_reset, each with a read-back of every configuration word. Crossing check in sign-off.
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
     - Bench run core_reset (port closing times, 44 core resets against AXI4-Lite transactions of every kind at offsets of -2 to 8 cycles, a short pulse).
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
