Kelantan-PRACH design review
============================

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below has the failing case, its severity, the change made to the plan, and the test or run that covers it. Bench runs are the ``+test=`` runs of tb/prach_tb.sv. The Kelantan-PRACH specification already carries every change.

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
