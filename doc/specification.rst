Kelantan-PRACH specification
============================

Kelantan-PRACH detects short-format PRACH preambles for eight cells, four sectors of two carriers, with two receive antennas per cell. For every occasion of a cell it adds up the repeated symbols, correlates the sum against up to four Zadoff-Chu roots at each of the 139 cyclic delays, and reports the peak of every cyclic-shift zone that stands above the noise floor. Reports leave on a 32-bit AXI4-Stream. Configuration, counters and a diagnostic view of the report queue are reached over AXI4-Lite.

The block is implemented on IHP SG13G2 as one flat hard block with seven SRAM macros, in two speed grades of one layout, 120 MHz and 140 MHz. The same RTL is synthesized on sky130 at 85 MHz as the reference. Everything that names a kit cell or macro sits in the wrapper modules of rtl/ihp/ and rtl/sky130/. Ports, registers and the reset behaviour at the ports are given in the Kelantan-PRACH interface description. This document gives the function, bit-exact, and the implementation plan.

Constants
---------

==================  =====  ====================================================
Name                Value  Meaning
==================  =====  ====================================================
N                   139    Zadoff-Chu length, samples per symbol, cyclic delays
NUM_CELLS           8      cells (four sectors of two carriers)
NUM_ROOTS           4      largest number of roots per cell
NUM_LANES           3      correlator lanes (parameter of prach_top, 3 or 4)
NUM_PASSES          47     ceil(N / NUM_LANES) passes per job (35 with four lanes)
PASS_CYCLES         278    core cycles per pass (N words, one every two cycles)
JOB_CYCLES          13066  NUM_PASSES x PASS_CYCLES (9730 with four lanes)
MAX_REPETITIONS     12     repetitions 0 to 11 are accepted
==================  =====  ====================================================

Data flow
---------

Ingress beats are written into an asynchronous FIFO in the ingress clock domain and read in the core clock domain. At the FIFO output the ingress unit gives each beat its sample index and pairs the two antennas of a sample. The update scheduler sends each pair to the bank port of its accumulator bank, which adds it into the bank word by a read-modify-write. At the end of an occasion the sequencer queues one job per configured root. A job loads the cell's context from the configuration memory, and the correlator lanes read the cell's accumulator words while the chirp generator rebuilds the root sequence. The detector turns the lane results into a power profile, estimates the noise floor, searches the zones and writes detection and summary reports into the report queue, from which the report stream is sent.

Ingress
-------

Beat format
~~~~~~~~~~~

Each beat carries one complex sample of one antenna of one cell.

==========================  ======================================================
Field                       Bits
==========================  ======================================================
I                           ``tdata[15:0]``, two's complement
Q                           ``tdata[31:16]``, two's complement
cell                        ``tuser[2:0]``
antenna                     ``tuser[3]``
repetition                  ``tuser[7:4]``
end of occasion             ``tlast``
==========================  ======================================================

The front end sends 12-bit samples sign-extended to 16 bits. The block takes all 16 bits as they are, and sums wrap modulo 2\ :sup:`16`. With 12-bit samples and at most 12 repetitions no sum can wrap (12 x 2048 = 24,576).

Carriers are interleaved sample by sample. Antenna 1 of a sample follows antenna 0 of the same cell before any other beat of that cell, while beats of other cells may come between them. ``tlast`` is set on the last beat of a cell's occasion, which is antenna 1 of the last sample of the last repetition.

Sample index
~~~~~~~~~~~~

The sample index is not sent. The ingress unit keeps one counter per cell and antenna, from 0 to 138. A counter is cleared when a beat of that cell arrives with a repetition different from the cell's previous beat, and after the cell's ``tlast`` beat. A repetition may end early (a truncated symbol): the next repetition then restarts at index 0 and updates the same words within a few cycles.

Pairing
~~~~~~~

Each cell has one pending antenna-0 half. An antenna-0 beat is stored there. An antenna-1 beat whose cell has a pending half with the same sample index and repetition forms a pair with it, and the pair goes to the update scheduler. The following beats are dropped, counted in ``DROP_COUNT`` and make the occasion invalid:

* an antenna-0 beat that finds a pending half already stored (the older half is dropped, the new one is stored),
* an antenna-1 beat without a matching pending half,
* a beat with a repetition of 12 or more,
* a beat whose sample index would reach 139.

Beats dropped for a repetition of 12 or more, or for a sample index of 139, leave the counters and the cell's last repetition as they were, except that a ``tlast`` beat clears the counters. Every other beat of an open cell advances its antenna's counter, dropped or not. A beat that arrives while its cell is queued or running (an overrun) advances nothing, except that an overrun ``tlast`` beat clears the counters as every ``tlast`` beat does. Every occasion therefore starts at index 0, also after a truncated or dropped one. The counters start at zero after a core reset. One lost beat therefore shifts that antenna's count, and the rest of the repetition is dropped as unpaired, about two beats per sample in ``DROP_COUNT``, until the repetition changes or ``tlast`` arrives. Beats flushed by a reset are not counted.

Occasion state
~~~~~~~~~~~~~~

Each cell is in one of three states.

========  ====================================================================
State     Meaning
========  ====================================================================
open      beats are accepted into the accumulator (the state after reset)
queued    the occasion has ended, its jobs wait in the job queue
running   one of its jobs is being correlated
========  ====================================================================

Each cell has an occasion-valid flag, which is set at reset and after each occasion end. It is cleared by any dropped beat of the cell, by a beat that arrives while the cell is queued or running (an overrun, counted in ``OVERRUN_COUNT`` and dropped), and by an ingress reset while the cell has accepted beats since its last ``tlast``. At the ``tlast`` beat the occasion ends. It is valid when the flag is set, a pending half is not left over, and a repetition-0 pair with sample index 138 has been accepted since the previous occasion end. Because the sample index is counted without gaps, the last condition means that every repetition-0 word was written.

A ``tlast`` beat dropped by the pairing rules or as an overrun still ends the occasion, as invalid, and sets the flag again for the next one. An occasion that arrives while the cell's previous occasion is still queued or running therefore gives one invalid summary, after that occasion's summaries, and the occasion after it is judged on its own. A pending half left over at ``tlast`` is discarded and not counted. A valid occasion queues one job entry and puts the cell into the queued state. The ingress unit locks the cell itself from its ``tlast`` until the sequencer's lock has taken over two cycles later, so no beat slips in between. An invalid occasion queues an entry marked invalid, which gives exactly one summary report marked invalid, and the cell stays open. Either way the cell's occasion number (8 bits, cleared by a core reset) is stored with the entry and then incremented. When the job queue is full the occasion is lost, counted in ``LOST_COUNT``, and its occasion number is still used up, and the cell stays open. A cell returns to open when the last pass of its last job has read the bank.

Accumulation
------------

Banks and words
~~~~~~~~~~~~~~~

Four 512x64 banks hold the accumulators. Cell c lives in bank c mod 4, in half c / 4, so the two carriers of a sector lie in two banks. The word of sample index n is half x 256 + n. Words 139 to 255 of each half are never used.

==========  ===========================
Bits        Content
==========  ===========================
15:0        antenna 0, I
31:16       antenna 0, Q
47:32       antenna 1, I
63:48       antenna 1, Q
==========  ===========================

A repetition-0 pair writes its four samples into the word. A pair of a later repetition adds its four samples to the four fields of the word, each modulo 2\ :sup:`16`.

Update pipeline
~~~~~~~~~~~~~~~

Cycles are counted from the cycle in which the beat that completes a pair leaves the FIFO.

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
0      FIFO output, sample index and pairing lookup
1      pairing register (cell, repetition, sample index, four samples)
2      dispatch register at the bank port, hazard compare against the in-flight table
3      read address at the bank
4      read word registered at the bank pins
5      sum register
6      write at the bank
=====  ==========================================================================

Without contention an update is written in cycle 6, within the seven cycles that the requirements allow. A repetition-0 update uses no read, and its operand is zero. It takes only its write slot, at the same distance from its dispatch as a read-modify-write, so writes stay in order.

Port slots
~~~~~~~~~~

Each bank has one single-port macro, so each cycle carries one read or one write. A read-modify-write takes the port twice, for the read in cycle r and for the write three cycles later. An update leaves the dispatch register in the first cycle r in which both its read slot and its write slot are free. A slot is taken by a write already issued or by a correlator read. A write therefore always wins over a read in the same cycle, and the read waits.

While the correlator reads a bank it owns the even cycles of that bank's port (a free-running cycle parity, cleared by the core reset). Updates to the other cell of that bank then read on odd cycles and write four cycles later, on an odd cycle again, so the write comes in cycle 7, or in cycle 8 after a one-cycle wait for an odd read slot. A bank enters this shared mode at least four cycles before the correlator's first read of it, so that every write issued under the ordinary spacing is done before the correlator starts. The sequencer raises shared mode when it commits a job, at least 16 cycles before the job's first read, also when the job follows one on another bank without a gap, and holds it until the cycle after the job's last read. In shared mode a bank sustains one update every four cycles for one cell. Outside shared mode it sustains two read-modify-writes every five cycles for one cell. A cell at 30 kHz subcarrier spacing needs one every 29 cycles.

Forwarding
~~~~~~~~~~

An update reads the bank in cycle r. If an earlier update to the same word writes after cycle r, the word that was read is stale, and the update takes the sum of the latest such update instead. That sum is always in the sum register or the in-flight table by the later update's own sum cycle, because reads are issued in order and at least one cycle apart. An update is therefore never held for a sum that does not exist yet. It is held in the dispatch register only while its port slots are taken, for at most three cycles, or five in shared mode.

The in-flight table keeps each sum for three cycles after it is formed. The 9-bit address compare is made at dispatch against the updates issued one, two and three cycles earlier, and its result travels with the update as a registered one-hot select. The one-cycle forwarding loop is therefore the sum register, the operand select and the four 16-bit adds, back to the sum register, and it must close in one 8.333 ns cycle. A read issued three cycles earlier can still be in flight only when it was issued in shared mode, just before the correlator released the bank. For the same reason an ordinary update waits one cycle after shared mode ends if the previous read was issued in shared mode, because both would otherwise write in one cycle. The bank port samples shared mode when an update leaves the dispatch register, and ordinary writes issued before shared mode began are done by the third cycle after it, one cycle inside the four-cycle lead.

The Murphi model of this pipeline (make model) checks that every update is applied exactly once and in order, that no read and write meet in one cycle, and that the pipeline never deadlocks. Its findings are listed under Verification.

Jobs
----

Job queue
~~~~~~~~~

The job queue has 16 entries, each with a cell, its occasion number and an invalid flag. The sequencer takes the oldest entry. An entry leaves the queue when the sequencer takes it, so 16 more entries can wait behind a running one. An invalid entry asks the detector for one invalid summary and runs no correlation. A valid entry runs one job for each root slot from 0 to the cell's root count minus one, in order. The cell goes to the running state when its first job starts and back to open when its last job's last pass has read the bank.

Start of a job
~~~~~~~~~~~~~~

A job starts when all of these hold. ``WAIT_COUNT`` counts the cycles in which a job has its context and no update in flight and the correlator could take it, but the detector or the report queue holds it back:

* no update of the job's cell is in flight in its bank port,
* the cell's configuration word has been read (a context load),
* the detector has finished the search of the job before last, because that job's half of the profile buffer is about to be written again,
* the report queue has room for the largest report of one job (140 words).

The room check keeps the correlator from waiting on the report stream in normal operation. It does not count the reports of the job before, whose search may still be to come, so under back-pressure the queue can fill all the same. The detector then waits at its next write until a word has left, and no report is lost or overwritten.

The configuration word of a cell is read once for each of its jobs. A job that follows another is committed, and its word read, during the last pass of the job before it, up to about 280 cycles ahead of its first bank read, so that the two run without a gap. From idle the first read comes 16 to 20 cycles after the commit. Each job's own word decides whether it is the entry's last (its root slot at or above the root count). The summary of a job follows its last bank read after 206 cycles with three lanes (214 with four). The sequencer has priority over AXI4-Lite at the configuration memory. The lanes, the chirp generator and the detector are clock-gated by a busy flag, which is set while the job queue holds an entry, valid or invalid, or a job, search or summary is in progress, and is cleared once the summary of the last queued entry is written. An invalid occasion on an idle block therefore starts the detector's clock for its own summary.

Context
~~~~~~~

==========  ============  =====================================================
Bits        Name          Meaning
==========  ============  =====================================================
7:0         root0         Zadoff-Chu root u of root slot 0
15:8        root1         root of slot 1
23:16       root2         root of slot 2
31:24       root3         root of slot 3
39:32       ncs           cyclic-shift zone size
47:40       threshold     detection factor, in sixteenths of the noise floor
49:48       root_count    number of roots minus one
63:50       reserved      stored and read back, not used
==========  ============  =====================================================

Word c of the configuration memory (c = 0 to 7) is the context of cell c. Words 8 to 63 are stored and read back and have no other use. The zone size S is ncs when 2 <= ncs <= 139, and 139 otherwise. There are Z = floor(139 / S) zones. A root value of 0 or above 138 is used as it is, modulo 139 where the recursion below takes it.

Chirp generation
----------------

The root sequence is x_u(m) = exp(-j pi u m (m + 1) / 139) for m = 0 to 138. Its phase index is p(m) = (u m (m + 1) / 2) mod 139, and x_u(m) = C(m) - j S(m) with C = cos(2 pi p / 139) and S = sin(2 pi p / 139), both taken from a table. The phase index is rebuilt by the recursion

* p(0) = 0, q(0) = u mod 139,
* p(m + 1) = (p(m) + q(m)) mod 139, q(m + 1) = (q(m) + u) mod 139,

with two additions modulo 139. The table holds a quarter wave of a cosine on a grid of 556 points, T(k) = floor(2047 cos(pi k / 278) + 0.5) for k = 0 to 139, so T(0) = 2047 and T(139) = 0. With a = 4 p(m), the quadrant is a div 139 and the offset o is a mod 139:

========  ==============  ==============
Quadrant  C               S
========  ==============  ==============
0         T(o)            T(139 - o)
1         -T(139 - o)     T(o)
2         -T(o)           -T(139 - o)
3         T(139 - o)      -T(o)
========  ==============  ==============

C and S are 12-bit two's complement values. The table is generated by model/cos_table.py into rtl/prach_cos_rom.sv.

Correlation
-----------

For one job, with y_a(n) the accumulator word of antenna a at sample index n (16-bit I and Q), the lanes compute for every delay d from 0 to 138

* t_I(a, n, d) = (y_aI(n) C(m) - y_aQ(n) S(m)) >>> 11
* t_Q(a, n, d) = (y_aI(n) S(m) + y_aQ(n) C(m)) >>> 11
* A_I(a, d) = sum over n of t_I(a, n, d), A_Q(a, d) likewise

with m = (n + d) mod 139 and >>> an arithmetic shift (rounding towards minus infinity) of the exact 29-bit sum of products. That is y multiplied by the complex conjugate of x_u(n + d). Each term lies within 17 bits and each accumulator within 24 bits, so neither can overflow.

A pass gives NUM_LANES consecutive delays, d = NUM_LANES x pass + lane. The correlator reads words 0 to 138 of the cell's half of its bank, one every second cycle on the even port slots, and broadcasts each word to the lanes. A lane multiplies antenna 0 in one cycle and antenna 1 in the next with one complex multiplier. The chirp samples are shifted through the lanes, so that lane l sees x_u(n + d) for its own d. Each lane hands its four sums to a result register at the end of a pass while its accumulators restart, and the chirp line has a shadow that is filled during a pass and loaded in parallel at the next, so passes and jobs follow without a gap, also at a change of cell. Lanes whose delay is 139 or more in the last pass give no result. A job therefore takes JOB_CYCLES = 13,066 cycles of bank reads with three lanes, and eight cells with four roots take 418,112 cycles, 70% of the 600,000 core cycles in 5 ms.

Detection
---------

Power profile
~~~~~~~~~~~~~

For each delay the detector computes

* B = A >>> 8 for each of the four sums (16-bit results),
* P(d) = B_I(0, d)\ :sup:`2` + B_Q(0, d)\ :sup:`2` + B_I(1, d)\ :sup:`2` + B_Q(1, d)\ :sup:`2`,

an unsigned value below 2\ :sup:`31`, and writes it into the profile buffer at word h x 256 + d, where h is the job's number modulo 2. One half is written by a job while the other is searched.

Noise floor and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

The noise floor is F = floor((sum of P(d) over the 139 delays) / 139), a 31-bit value. The detection threshold is D = (F x threshold) >> 4, exact, with threshold the 8-bit field of the context.

Zone search
~~~~~~~~~~~

Zone v, for v = 0 to Z - 1, holds the delays d(v, t) = (v S - t) mod 139 for t = 0 to S - 1, where t is the timing advance in samples. A preamble of root u and cyclic shift v S that arrives t samples late peaks at d(v, t). For each zone the search finds the largest P over t = 0 to S - 1, and the first t that reaches it. When that largest P is above D (strictly greater), a detection report is written with preamble index r Z + v, r being the root slot. Delays outside every zone count in the noise floor only.

After the search a summary report ends the job. The search and the summary of a job are done before the first result of the next job is written, so the summary follows the job's last pass after a fixed number of cycles and the profile buffer never sees a search read and a result write in one cycle. Only report back-pressure (a full report queue) can stall the search, and then a result write wins over the search read.

Reports
-------

Every report is two 32-bit words. A job gives its detection reports in zone order, then one summary with ``tlast`` on its second word.

Detection report:

==========  ==========  =================================================
Word, bits  Field       Meaning
==========  ==========  =================================================
0, 31:30    type        01
0, 29:27    cell
0, 26:25    root slot   r
0, 24:16    preamble    r Z + v
0, 15:8     advance     timing advance t, in samples
0, 7:0      zone        v
1, 31       zero
1, 30:0     power       P at the peak
==========  ==========  =================================================

Summary report:

==========  ==========  =================================================
Word, bits  Field       Meaning
==========  ==========  =================================================
0, 31:30    type        10
0, 29:27    cell
0, 26:25    root slot   r (0 for an invalid occasion)
0, 24       invalid     1 for an invalid occasion
0, 23:16    detections  number of detection reports of the job
0, 15:8     occasion    the cell's occasion number
0, 7:0      zones       Z (0 for an invalid occasion)
1, 31       zero
1, 30:0     noise       F (0 for an invalid occasion)
==========  ==========  =================================================

The report queue holds 256 words. Its largest report for one job is 69 detections and a summary, 140 words.

Control registers
-----------------

The register map and the access rules are given in the Kelantan-PRACH interface description, section Register map. Three of its rules follow from this document's function and are stated here too.

The six event counters count the events named beside them in this document: ``OVERRUN_COUNT`` (section Occasion state), ``DROP_COUNT`` (section Pairing), ``INVALID_COUNT`` and ``JOB_COUNT`` (section Reports, one count for each invalid summary and for each summary written), ``WAIT_COUNT`` (section Start of a job) and ``LOST_COUNT`` (section Occasion state). Each counter is 32 bits wide and counts at most one event a core cycle. It saturates: an event while the counter holds 0xFFFF_FFFF leaves it at 0xFFFF_FFFF, so that a read never returns less than an earlier read since the last core reset. Only the core reset clears a counter. At one event a cycle a counter reaches the top after 2\ :sup:`32` cycles, 35.8 s at 120 MHz.

STATUS bit 1 (``SATURATED``) reads 1 while any of the six counters holds 0xFFFF_FFFF, and 0 otherwise. A counter at the top no longer follows its events, and software must know that before it takes a difference of two reads. The bit tells a stopped counter from a live one in one read, where the six counters would otherwise each have to be read. Because a counter only stops at the top and only the core reset clears it, the bit stays 1 from the first counter that reaches the top until the next core reset. It is the OR of the six counters' all-ones conditions, with no register of its own, so a read takes it from the same cycle as the counters.

The ID register holds 0x505241, the version in bits 7:4 and NUM_LANES in bits 3:0. With NUM_LANES = 3 the releases read:

=======  =======  ===========  ==========================================
Release  Version  ID           Change
=======  =======  ===========  ==========================================
1.0      1        0x5052_4113  first release, counters wrap to 0
1.1      2        0x5052_4123  counters saturate at 0xFFFF_FFFF
1.2      3        0x5052_4133  STATUS bit 1, ``SATURATED``
=======  =======  ===========  ==========================================

Clocks and resets
-----------------

==================  ===================  ===========  ===============================
Clock               Source               Period       Relation
==================  ===================  ===========  ===============================
clk                 port clk             8.333 ns     core
ing_clk             port ing_clk         8.138 ns     asynchronous to clk
axil_clk            divider of clk       16.667 ns    synchronous to clk
axil_clk_out        port axil_clk_out    16.667 ns    forwarded axil_clk
==================  ===================  ===========  ===============================

The divider is a toggle register and a clock gate in prach_clock_div, followed by a buffer on which axil_clk is defined. It is reset only while both rst_n and s_axil_aresetn are asserted, so a core reset alone leaves axil_clk running. Paths between clk and axil_clk are ordinary synchronous paths of one core period. The AXI4-Lite slave registers its requests in axil_clk, and the core side serves them. An AXI4-Lite reset abandons the request in service. The core side finishes it and then passes through its down state, and the bus side takes no new request before that, so that a new request cannot overwrite the request registers and take the answer of the old one. The ingress FIFO is the only crossing between ing_clk and clk: Gray-coded pointers through two-stage synchronizers, and data words that are read only after their pointer has been synchronized.

Each domain has its own reset, asserted asynchronously and released through prach_reset_sync on its own clock. The core reset is applied in two steps by prach_core_reset, so that no port takes a transfer into logic in reset. rst_n is caught on its falling edge, whatever its length, and first closes the ports. The report stream closes at once, because its receiver is reset by the same port: tvalid falls with the caught request, without a clock edge, and the words waiting in the queue are dropped by the core reset. The ingress unit drops tready through its synchronizer, and the AXI4-Lite slave stops taking transactions. The core runs on meanwhile, so a transaction already taken is answered with its normal response. The ingress link drops as soon as the ingress side has seen the core close, which clears the FIFO 4 to 6 core cycles after rst_n falls at 120 MHz and 5 to 7 at 140 MHz, so beats still in the FIFO are discarded unread and are not counted. The core reset itself follows 34 or 35 core cycles after rst_n falls, and is released 38 or 39 core cycles after rst_n rises, the spread being the synchronizers' resolution. The report stream opens again only after the core reset, so that after a pulse of any length the receiver sees no word from before it and every report whole. The ingress side's core-up flag and the stream's open flag are cleared by the caught request itself, so tvalid is low while rst_n is asserted, even before clk runs, and tready from the third ing_clk edge after rst_n falls, so tready can still be high while ing_clk is stopped. Neither flag is set again before the core reset has come, so a pulse shorter than a clk cycle reopens neither port early. The delay line has no reset, so at power-up rst_n must be held low for at least 40 core cycles while clk runs. Where one domain's reset clears state that another domain reads, the reader sees that reset through its own synchronizer and ignores the state while it is set. Registers that carry request data across domains have no reset, so an asynchronous assertion cannot tear an address or data word that the other side is sampling. The FIFO and the pending antenna halves are cleared when either the ingress or the core side is reset, because the pointers are only consistent together. Every port holds its ready or valid signal low while the logic behind it, in any domain, is in reset. In test_mode the synchronizers of the resets are bypassed and the reset ports act directly, and test_mode switches the ingress domain to clk through prach_clock_mux and opens the divider's gate, so every register runs on clk.

Memories
--------

========================  =========  ===============================  =================================
Instance                  Logical    IHP macro                        sky130 macros
========================  =========  ===============================  =================================
u_bank0 to u_bank3        512x64     RM_IHPSG13_1P_512x64_c2_bm_bist  2 x sky130_sram_2kbyte_1rw1r_32x512_8
u_profile                 512x32     RM_IHPSG13_1P_512x32_c2_bm_bist  sky130_sram_2kbyte_1rw1r_32x512_8
u_config                  64x64      RM_IHPSG13_1P_64x64_c2_bm_bist   2 x sky130_sram_1kbyte_1rw1r_32x256_8
u_report                  256x32 2P  RM_IHPSG13_2P_256x32_c2_bm_bist  sky130_sram_1kbyte_1rw1r_32x256_8
========================  =========  ===============================  =================================

Every wrapper gives read data one cycle after the address, held until the next read. All memories run on clk. Every read word is registered at the macro pins with no logic in between, because the IHP read access at the slow corner is 6.4 ns for the 512-word macros and 5.3 ns for the others.

Verification
------------

The Murphi model of one bank port (model/update_pipeline.m, make model) follows the pipeline of section Accumulation cycle by cycle: the dispatch register, the port slots with the cycle parity and the switch into and out of shared mode, the read-capture and sum registers, the in-flight table with forwarding, the hold and repetition-0 updates. Two words of the updated cell collide, and one word belongs to the cell under correlation. Sums count updates modulo 4 and carry the address they were read from. It checks that every write carries the right sum, that each word ends as the sum of its updates in order, that the port carries one operation per cycle and no update on a correlator cycle, that the hold stays within five cycles and that the pipeline drains. With the rules of this document it explores 742,468 states without an error in about 140 s. Each rule was also weakened once, and every weakened rule gave a counterexample, which became a directed case of the update path's unit testbench: forwarding turned off or taking the oldest sum, no write-slot check, a repetition-0 write that ignores the parity, a shared-mode lead of two cycles and a hold limit of four cycles. A lead of three cycles still passes, so the four-cycle lead has one cycle of margin. The model leaves out the scheduler, the other banks, cell_in_flight, the occasion end and the full 16-bit data, and its update stream may offer an item every cycle, more often than pairing can.

The reference model (model/prach_model.sv) implements this document. The top-level testbench compares every report against it. The figures that the requirements bind are printed by the sustained workload run as ``FIGURE root_cycles``, the largest interval between consecutive summaries of jobs that belong to one occasion of all cells (at most 13,066), and ``FIGURE occasion_cycles``, from the first ingress beat to the last summary (at most 600,000).

RTL freeze
----------

The RTL is frozen at commit 2ea4115. The outline that 52% utilization gives at that netlist is the die of 3,598.56 um by 899.64 um (3,237,409 um2) given below. From then on an RTL change needs a reason from a report, a review finding or a failing test. Two changes followed, both from review findings (Kelantan-PRACH design review, R15 and R16): the two-step core reset of prach_core_reset, and an overrun ``tlast`` that ends its occasion. They add 38 registers and leave the outline as it is. The review of the two-step core reset (Kelantan-PRACH design review, R17 to R21) then closed the report stream at rst_n, made the AXI4-Lite server wait out a request abandoned by an AXI4-Lite reset, and cleared the ingress unit's core-up flag without a clock, with two more registers. Release 1.1 makes the event counters saturate and raises the ID's version to 2 (section Control registers), and reaches the layout by a functional ECO on release 1.0's layout (section Functional ECO). Release 1.2 adds the ``SATURATED`` bit to STATUS and raises the ID's version to 3 (section Control registers).

Size
----

The requirements estimate about 30,000 standard cells, and the specification's limit allows 60,000. At NUM_LANES = 3, the smallest lane count that the requirements accept, the flat synthesis of the design as built has 36,485 standard cells, of them 7,760 registers and 1,790 buffers and ties, with 645,458 um2 of cell area. That is the planned size. The design is neither padded nor cut to reach the estimate. The table gives each unit's share from ``make size``, a synthesis that optimizes across the units' borders and then keeps each unit's cells apart, which adds 204 buffers at the borders. The figures are those of release 1.0. Release 1.1's synthesis has 36,627 standard cells and the same 7,760 registers, the 142 more cells being the saturation logic of the six counters, and its layout takes the change by the ECO of section Functional ECO (run r09).

=======================================  =========  =======  =========  ================
Unit                                     Instances  Cells    Registers  Cell area (um2)
=======================================  =========  =======  =========  ================
Correlator lanes (prach_corr_lane)       3          11,263   1,146      152,335
Bank ports (prach_bank_port)             4          6,513    2,624      166,229
Ingress unit (prach_ingress)             1          6,201    1,435      111,291
Detector (prach_detector)                1          4,881    858        78,674
Sequencer (prach_seq)                    1          2,862    678        52,681
AXI4-Lite slave (prach_axil)             1          1,613    478        34,267
Chirp generator (prach_chirp_gen)        1          1,507    194        21,206
Report queue (prach_report_queue)        1          969      301        20,678
Top level and update scheduler           1          596      0          5,396
SRAM wrappers (seven)                    7          212      0          1,563
Clocks and resets                        7          72       46         2,620
Total                                                36,689   7,760      646,938
=======================================  =========  =======  =========  ================

The plan's estimate counted about 5,600 registers and 24,000 other cells. The design has 2,160 more registers, mostly where the plan gave no figure: the four bank ports hold 656 each in their dispatch, read-capture and sum registers and the in-flight table, and the ingress unit holds a 16-entry FIFO of 41-bit words, one pending antenna-0 half of 45 bits for each cell and a sample counter for each cell and antenna. The other cells grow with them, because every such table is read through a wide multiplexer (6,741 two-by-two AND-OR-invert gates, sg13g2_a22oi_1, in the flat netlist). Synthesis also keeps every register that the RTL writes and merges none, so that the equivalence and RTL checks can pair them.

Floorplan
---------

The block is a strip with a 4:1 outline. The front end lies beyond its north edge, the uplink processor beyond its south edge, and the clocks enter at the west end, so data flow from west to east.

======================  =======================================================================
Item                    Value
======================  =======================================================================
Die                     3,598.56 um by 899.64 um
Core                    3,578.40 um by 876.96 um (232 rows of 7,455 sites), 3,138,114 um2
Utilization             52% at first placement, with every register counted as its scan twin
Macros                  826,900 um2, seven SRAMs
Routing                 Metal1 to TopMetal1, TopMetal2 left to the chip
======================  =======================================================================

The core size follows from the first synthesis: 647,200 um2 of standard cells, 112,400 um2 more once every register is a scan register, about 34,600 um2 for repair, port buffers and ties, and the macros, which come to 1,621,100 um2 and fill the core at 52%. The plan's estimate of 3,340 by 835 um assumed 5,600 registers, and the synthesized design has 7,718.

Bank 0 and bank 1 stand in a row from the west along the north edge in R0, with the configuration memory at the east end of that edge, and bank 2, bank 3, the profile buffer and the report queue stand in a row from the west along the south edge mirrored (MX), so every macro's pins face the central band where the bank ports, lanes, chirp generator and detector are placed. Placement follows the wires. The bank ports stand along their banks' pin edges, and the ingress unit stands between the bank ports that it feeds, 1.0 to 1.65 mm from the west edge, so its input wires from the west part of the north edge take up to 1.5 ns of buffering and keep more than 1.9 ns of slack against the 3.7 ns budget (run r07). The lanes, the chirp generator and the detector stand east of bank 1, the sequencer beside the configuration memory, and the report queue and the AXI4-Lite slave at the east end beside their pins. Halos are 20 um on the pin edge and 10 um elsewhere, and the channels between neighbouring macros carry soft blockages. Read words, the chirp broadcast and the lane results cross the band on Metal5 and TopMetal1.

The configuration memory is written over AXI4-Lite and read by the sequencer once per job, so it stands beside the AXI4-Lite slave. The rows east of bank 1 are then left to the lanes and the chirp generator, which the read words and the chirp feed every cycle. Global placement fills the rows to a density of 60% where the wires pull the logic, and at 52% utilization about a fifth of the row area stays free. That free area lies at the east end, in the last 300 um of the band and beneath the east half of the configuration memory, between the detector and the report and AXI4-Lite pins, and it can take ECO cells for those paths. Spreading the macros or the logic along the strip did not pay, as the arrangements below show. Each was taken to global route from the netlist of commit 8d11be7 with the power grid given below (run r06). None ended with overflow. Overflow is that of the first routing pass, and slack is the worst setup slack of func at the slow corner after repair at global route.

==================================================  =========  =============  ===========  ==============================  =========
Arrangement                                         Wire (mm)  Overflow       Fullest      Usage, Metal2 to TopMetal1 (%)  Slack (ns)
==================================================  =========  =============  ===========  ==============================  =========
Macros from the west, configuration after bank 1    3.342      620 tracks     81%          25.8, 23.1, 15.2, 14.1, 1.1     +0.864
As above, 400 um channel after bank 0 and bank 2    3.378      897 tracks     75%          26.7, 23.0, 15.1, 14.8, 0.8     +0.930
As above, logic spread at a density of 50%          3.615      1,319 tracks   97%          28.9, 25.6, 15.9, 15.7, 1.0     +0.675
Configuration memory at the east end (as built)     3.282      500 tracks     86%          26.3, 22.6, 15.0, 13.3, 0.7     +0.926
==================================================  =========  =============  ===========  ==============================  =========

The lanes did not move into the 400 um channel, because they stay beside the chirp generator and the detector, and the bank ports alone spread into it. With the configuration memory at the east end the lanes took the rows east of bank 1, and the routed wire fell from 2.444 m to 2.389 m. Fullest is the most crowded routing area, against what detailed routing can fill. The worst path of every arrangement lies inside a lane's multiplier or a bank port's sum, not on a long wire, so the slack follows how closely placement packs that logic.

Spare cells
~~~~~~~~~~~

Spare cells are placed so that a later fix of a few gates can be made in metal only. Release 1.1 added them to release 1.0's layout by its ECO. From release 2.0 on, the main flow places them right after global placement, with release 1.1's mix, names, ties and reach (``flow/place.tcl``). They stand in clusters of 10 gates and tie cells, most of which also hold a flip-flop. One cluster stands beside the pin edge of each macro, 12 um into the band. The others stand on a hexagonal grid of 242 um pitch over the standard cells, at the grid points that lie clear of the macros' 10 um halos and have at least 20 cells within 140 um. A cluster is then added at the farthest standard cell until every cell lies within 140 um of a cluster's nominal place. The ports and the channels between macros count as cells here, because the scan input buffers and the repair buffers of long nets are added there after the spares. Detailed placement then legalizes the clusters with the other cells. Release 2.0 has 881 spare cells in 83 clusters, 51 of them flip-flops (run r11), against 872 cells in 81 clusters with 62 flip-flops in release 1.1. The project's spare check measures every standard cell of the routed layout against the centre of the nearest cluster and holds it to 150 um.

=====================  ================  ======  ==========================================================
Kind                   Cell              Count   Use
=====================  ================  ======  ==========================================================
nand2                  sg13g2_nand2_1    2       any small function, with the inverters
nor2                   sg13g2_nor2_1     1
inv                    sg13g2_inv_1      2       inversion, delay
aoi21                  sg13g2_a21oi_1    1       a gated select or enable in one cell
mux2                   sg13g2_mux2_1     1       a new select of a register's data or of a read word
buf                    sg13g2_buf_2      1       a repeater for a rerouted long net
tielo, tiehi           sg13g2_tielo/hi   1, 1    constants, which also tie the cluster's own inputs
flop                   sg13g2_sdfrbpq_1  0 or 1  a new state bit
=====================  ================  ======  ==========================================================

The mix follows what the logic of this design is made of: counters, flags and read multiplexers of two-input gates, and-or-invert gates and multiplexers. Every cell is named ``spare_<cluster>_<kind>_<index>`` (for example ``spare_07_mux2_0``), and scripts find the spares by the pattern ``spare_*``. Every gate input is tied low by the cluster's tie-low cell, and the gates and ties are marked dont_touch, so that no later repair removes or resizes them. The flip-flop's data, scan input and scan enable are tied low and its reset input high. Its clock pin is joined to the net of the clk port before the clock tree is built, so the tree builder clocks it from a leaf of the ungated tree of clk like any other register, and a fix that uses it leaves the tree alone. The flip-flop is not marked dont_touch, because the tree builder cannot connect a dont_touch register. A cluster gets no flip-flop where no register on that net lies within 150 um of it, and the tree stage removes a spare flip-flop whose leaf driver stands more than 150 um away, because a longer clock wire would slow the leaf's own registers and the flip-flop would be clocked late. The spare flip-flops are not in a scan chain, since a flip-flop with its data tied low observes nothing. A fix that puts one to use joins it to a chain in the same metal change, or lists it as unscanned. Release 1.2 used 17 of release 1.1's spare gates and no flip-flop (section Metal-only ECO). Every spare cell of release 2.0 is free.

Power grid
~~~~~~~~~~

The cells take their supply from Metal1 rails, 0.44 um wide, along the rows. Pairs of TopMetal1 straps run from north to south over the whole core, each VSS strap three tracks east of its VDD strap, and a via stack joins every rail to each strap of its net that it crosses. The straps are the block's supply pins, and the chip feeds them where its TopMetal2 straps cross them. Over each SRAM a grid of Metal5 straps, 2 um wide every 15 um, crosses the supply pins (VDD!, VDDARRAY! and VSS!, upright on Metal4) and joins the TopMetal1 straps above. The grid generator adds a pair wherever the rows in a channel between macros cross no pair.

The band has no Metal5 straps. Metal5 runs parallel to the rails and can join them only by lying on one, where it would add nothing to that rail's own stacks. Straps there joined only to TopMetal1 would carry no cell current, and two straps of 2 um every 52.92 um, as the previous grid had, take about a tenth of the band's Metal5 tracks from the read words, the chirp broadcast and the lane results.

The requirements allow a static drop of 3% per rail, shared between the levels. The block takes 1% (12 mV of 1.2 V) from the chip's TopMetal1 feed points to any cell, and the chip's grid and package keep 2%. Sign-off measured 63.1 mW at the typical corner on the sustained workload (run r05), or 52.6 mA at 1.2 V. The grid is sized for twice that, 105 mA. Note that sign-off's power multiplies the probabilities of an SRAM's enables as if they were independent, which leaves out about 0.9 mW of read power for each bank, so the true current is nearer 56 mA and the grid's margin is 1.87 rather than 2. The fast corner's 1.32 V raises the current by 10%, and the rest covers ingress at full rate on top of correlation and uneven activity. Taken over the 830,600 um2 of standard cells as if every row were full, that is 0.127 uA per um2, or 0.96 uA per um of a VDD rail, which feeds two rows. The worst drop at a pair pitch P then has three parts:

=====================  =========================================================  ==================
Part                   Worst case at P = 255.36 um                                Drop at 105 mA
=====================  =========================================================  ==================
Metal1 rail            0.31 ohm per um, 137 um beyond the last pair (east end)    2.8 mV
Via stack              9 ohm (ten cuts of each of Via1 to Via4, four of TopVia1)  2.2 mV (0.25 mA)
TopMetal1 strap        5.3 mohm per um, 139 um beyond the last feed point          1.6 mV
Total                                                                             6.7 mV (0.56%)
=====================  =========================================================  ==================

The drop grows as 3.7e-8 P\ :sup:`2` + 1.5e-5 P volts (P in um) and reaches the block's 12 mV at P = 400 um. A pair must also cross every SRAM so that its Metal5 straps reach TopMetal1, and the profile buffer, the narrowest at 416.6 um, holds P below 405 um. The pitch is 255.36 um (112 tracks), which puts 14 pairs across the core. Snapped to the tracks, the first pair stands 121.5 um in from the west end of the core and the last VDD strap 137.2 um from the east end, which the table takes as the worst case, at about half the block's share. The same model gives 1.2 mV at the typical current for the previous grid (2.2 um straps every 75.6 um per net), where sign-off measured 1.14 mV (run r05).

The straps must leave at least 70% of the Metal5 and TopMetal1 tracks of the band free for signals. A TopMetal1 strap centred on a track blocks that track and its two neighbours at any width up to 4.2 um, because a wire on the next track but one still keeps the spacing of 1.64 um. The straps are therefore 4.0 um wide, which nearly halves the resistance of a 2.2 um strap at no cost in tracks and leaves 0.1 um for the snap to the track. A pair blocks six of its 112 tracks, so 95% of the TopMetal1 tracks stay free, and in the band Metal5 holds only the landing pads of the stacks under the pairs. At global route, Metal5 has 11% and TopMetal1 16% more capacity than with the previous grid (run r06).

Sign-off feeds the grid where the chip's TopMetal2 straps are taken to cross the pairs, one strap per net every 200 um from east to west (VDD at y = 50 um and VSS at y = 150 um, each plus multiples of 200 um), which gives 74 points on VDD and 60 on VSS. On the routed layout of run r06 it measured 1.88 mV on VDD and 2.13 mV (0.18%) on VSS at 63.8 mW, midway between two pairs, against 1.14 mV with the previous grid (run r05), and 1.99 mV (0.17%) on VSS at 64.0 mW on the closed layout of run r07. The kit's DRC deck and the router's checker found nothing on the new grid.

The kit's current limits (11 years at 105 C) are the technology LEF's DCCURRENTDENSITY values. The LEF syntax reads a cut layer's value per um2, but the kit's process specification (section Maximum Current Densities) gives the same figures per via, and they are read so here. The table gives the model at 105 mA and twice the largest current that sign-off found in each element (run r06).

===========================  ====================  =========  ==============  =====
Element                      Limit                 Model      Sign-off x 2    Use
===========================  ====================  =========  ==============  =====
TopMetal1 strap, 4.0 um      15 mA per um, 60 mA   4.5 mA     2.5 mA          8%
Via1 to Via4, ten per stack  0.4 mA a via, 4 mA    0.25 mA    0.24 mA         6%
TopVia1, four per stack      1.4 mA a via, 5.6 mA  0.25 mA    0.24 mA         4%
Metal1 rail, 0.44 um         1 mA per um, 0.44 mA  0.13 mA    0.22 mA         50%
===========================  ====================  =========  ==============  =====

The rail comes nearest its limit where cells draw more than the average that the model spreads evenly, and it would be the first element to bound a wider pitch. A feed point takes up to 7.7 mA, within one TopVia2 (10 mA), and a 4.0 um strap holds two cuts of TopVia2 across its width.

Clocking
--------

clk enters at the west edge and drives one tree within the fanout limit of 8. The divider stands near the root, and axil_clk drives the AXI4-Lite slave and, through a buffer, the axil_clk_out pin. The lanes, the chirp generator, the detector and the profile buffer hang behind the clock gate u_core_gate (clk_gated). ing_clk drives the ingress side of the FIFO only.

Below these clocks stand the 120 register gates of section Power: 16 on the ingress clock, 75 on clk, 2 on axil_clk and 27 on clk_gated. After global placement each gate is moved to the centre of the registers that it clocks, and legalization follows. The tree builder gives every gate a subtree of its own and balances the gated leaves against the free ones within a skew bound of 0.15 ns. While the tree is built every net may drive at most seven loads, so that one load is left for an SRAM clock pin. Once the tree is built, the stage follows every clock net from the clock sources through buffers, inverters, multiplexers and gates, and stops the flow if one drives more than eight loads.

The SRAM clock pins are taken off their nets while the tree is built. Each macro is then clocked through a buffer of its own at a target arrival ahead of the registers that capture its read word (section Speed grade). That buffer's net must lie on the buffer tree of the macro's own clock, which is clk for the banks, the configuration memory and the report queue, and clk_gated for the profile buffer. A macro is never clocked from below a register gate, because the gate would stop its clock in cycles in which it is read or written. Where the capture leaf is behind a register gate, the search therefore passes up through that gate into the macro's own tree. The net must also have the leaf's polarity, since the tree can hold inverter pairs, and a free load. The clock report after the tree (``flow/clock_report.tcl``) gives the insertion delay and skew of the free and the gated leaves of each clock apart, the registers and loads of the widest gate, the worst slew in the tree, each SRAM clock pin's arrival and slew beside its capture and launch registers, and the spread of the registers at each interface.

In shift mode test_mode selects clk for the ingress domain and opens the divider's gate, and scan_en opens u_core_gate and every register gate, so eight scan chains run on clk from scan_in to scan_out along the core from west to east.

Timing closure
--------------

Timing repair keeps 0.1 ns of hold slack in hand at every stage, because the SRAM data inputs lost up to 0.18 ns of hold between the placement estimate and the routed wires, while the specification's hold uncertainty is 0.05 ns. The routing stage cannot see its own wires, so a post-route ECO stage reads the routed database, extracts it and repairs hold to the same 0.1 ns in every mode at both corners, and setup where a scene has less than 0 ns. It locks the cells that it leaves alone, so that only new and resized cells move, and reroutes only the nets whose pins changed. The reset-path ECO (section Reset-path ECO) follows it, and the hand-off views and sign-off read that stage's result. On the closed layout it added 382 buffers and resized 119 cells, and raised the worst hold slack from +0.072 ns to +0.112 ns at sign-off, with setup unchanged at +0.848 ns (run r07).

Reset-path ECO
--------------

The fall of ``m_axis_rep_tvalid`` after rst_n runs through two clear arcs, which the timer does not follow: rst_n clears the request synchronizer's second stage, whose output clears the report queue's stream_open register, whose output ends the valid at the pin (interface description, section Resets). The crossing from the rst_n pin on the west edge to the report pins at the east end lies in the first leg on the strip and in the second on the compact footprint, by where placement puts the synchronizer. ``constraints/prach_reset_path.sdc`` bounds each leg by a maximum delay on both edges: rst_n to the synchronizer's clear 1.6 ns, the request to stream_open's clear 2.0 ns, and stream_open to the pin 1.2 ns, 4.8 ns in all. The functional mode reads the file after its own constraints in this stage, in the hand-off views and in sign-off. Synthesis and the stages up to the timing ECO read the functional constraints alone, so that the layout of release 4.2 stays as it was and only the reset path changes.

The stage (``flow/reset_eco.tcl``) reads the timing ECO's database. The repairs of placement had buffered the long wire of rst_n and of the request for slew alone, in chains of up to 29 small buffers of about 0.14 ns each, which sizing cannot make fast enough. The stage takes those buffers out below rst_n's port buffer and below the request's bypass multiplexer, holds every other net untouched, runs setup repair twice, the second from the wires of the first, and then the repair of slew and load, and repairs hold where a scene falls below the 0.1 ns margin. It locks the cells that it leaves alone and reroutes only the nets whose pins changed, with the steps of the timing ECO (``flow/eco_steps.tcl``). The GDS, the hand-off views, the gate-level simulation, the own checks and sign-off read its result. ``make reset-path`` times the whole path with the clear arcs followed, in the flow's timing with its own extraction, against the interface description's figure for the footprint.

Functional ECO
--------------

Release 1.1 changes the function of release 1.0 (section Control registers) as an ECO on release 1.0's routed database, not by a new layout. The base is rebuilt from the committed files by the main flow with its stages and settings of release 1.0. Synthesis gives the same netlist from release 1.0's RTL, byte for byte, as at release 1.0, and the flow the same layout (run r09).

Releases 1.0 to 1.2 are now built from release 1.2's own commit, which make extracts into ``build/release_1_2`` (``flow/release.mk``). That commit holds the earlier releases' copies of the AXI4-Lite slave in its ``base/`` folder, the change stage and ``flow/eco_registers.txt``. The current tree has none of them, and its main flow builds release 2.0.

Release 1.1's RTL is synthesized with the same script. The registers whose next state changes are named in ``flow/eco_registers.txt``: the 192 bits of the six event counters and the 32 bits of the read data register that carries the ID. A script reads both syntheses, copies the fan-in cones of those registers from the new one, back to registers, macro outputs and ports, and joins their inputs to the same drivers in the base, which it finds by register name. It also compares both syntheses over 512 random patterns at every register, macro input and output port, and stops if a register outside the list changes, although so few patterns cannot show the saturation, which needs a counter at 0xFFFF_FFFF. The layout stage then cuts the data inputs of the changed registers from their old cones, removes every gate that no longer drives anything, back to the registers, macros and ports, adds the copied cells, places them in free sites with every base cell locked, and gives a buffer to each base driver that the new loads would take over the fanout limit of 8. The spare cells go in with them. Only the nets whose pins changed are rerouted, antennas are repaired on them, and fill goes in again. The post-route timing stage of the main flow then runs on the result and repairs setup or hold only where a scene misses its margin. Sign-off compares the final netlist with the new synthesis (equiv), and holds the pins, their order, the outline, the placement of every base cell and the clock tree to the base, with the removed cells and the spare flip-flops as the listed exceptions (frozen).

Metal-only ECO
--------------

Release 1.2 adds the ``SATURATED`` bit to STATUS and raises the ID's version to 3 (section Control registers). It is made on release 1.1's routed database in metal only, from the spare cells that release 1.1 placed, so that the base layers of release 1.1 stay as they are and only the masks of the lower routing layers are made again. This is possible because the change needs no new state: the bit is the OR of six conditions that the saturation logic of release 1.1 already computes, and it enters the read data register through the read multiplexer, as the ID's new version bit does. Release 1.1's layout is rebuilt first, by the flow of section Functional ECO.

Release 1.2 is built from its own commit in ``build/release_1_2`` (``flow/release.mk``), as in section Functional ECO. The metal scripts named below stay in the current tree, and make runs them on the databases of that build with release 1.2's constraints (``flow/metal.mk``).

A script reads release 1.1's routed netlist and the synthesis of the current RTL (``flow/metal_patch.py``). It finds every net by its function over simulated patterns, never by its name. Each counter's all-ones condition is taken from a net of the saturation logic, or from the two inputs of the gate whose AND it is. A net that has wire on Metal5 or above is taken back to its driver's inputs, because a new branch of it could reach a held layer. Each source is checked alone over the 8,192 values of its counter nearest the top, every value with one or two bits clear, and random values, and must equal the condition at every one. The script then compares both netlists at every register, macro input and output port, finds the two bits of the read data register that differ (bit 1, the new STATUS bit, and bit 4, the ID's version), and mends each by a spare multiplexer on one input pin of its cone, selected by the decode of the word address that the cone already has. The patched netlist must equal the new synthesis at all 25,239 endpoints over 16,384 fresh patterns. Each gate is given the free spare of its kind nearest to its nets, within 200 um. A NOR gate can also be an AND-OR-invert gate with one AND input tied high.

The layout stage (``flow/metal_change.tcl``) disconnects each used spare from its cluster's tie net, joins its inputs to the patch's nets and its output to a new net, and moves the mended pins to the multiplexers' outputs. A net that lost a pin is routed anew, and a net that only gained pins keeps its wire while the router adds the new branches. The new and reopened nets are held to Metal2 to Metal4, every other net is marked dont_touch, and antennas are mended by the router's layer changes only, since a diode would be a new cell. The stage stops if any cell, fill and ties included, was added, removed, resized or moved. A script compares the routed DEF of both releases net by net and layer by layer, and fails if a wire, via or patch on Metal5, TopMetal1, TopMetal2, Via4, TopVia1 or TopVia2 changed or if the supply nets changed (``flow/metal_masks.py``). The post-route timing stage only reports, and stops the flow if a scene misses its target, since a repair in this release must be made with spare cells in the patch. Sign-off compares the final netlist with the new synthesis (equiv) and holds the pins, their order, the outline, the placement, the base layers and the clock tree, and the wires of Metal5, TopMetal1, Via4 and TopVia1, to release 1.1 (frozen), with no exception.

The change uses 17 spare cells in five clusters near the AXI4-Lite slave, and routes 48 nets, 17 of them new (run r10).

=========  ==============================================================================
Cluster    Spare cells used
=========  ==============================================================================
77         the not-all-ones terms of OVERRUN_COUNT with INVALID_COUNT, of DROP_COUNT and of WAIT_COUNT, and part of JOB_COUNT's
17         parts of JOB_COUNT's and LOST_COUNT's terms
18         parts of JOB_COUNT's and LOST_COUNT's terms, and the multiplexer of read data bit 4
31         the AND of the six terms (not saturated)
30         the multiplexer of read data bit 1
=========  ==============================================================================

Power
-----

Release 2.0 has release 1.2's function, ports, outline, pins and power grid, and a new layout in which the clocks of registers that hold most of the time are gated. Release 1.2 drew 64.4 mW on the sign-off workload at the typical corner (run r11). The registers took 41.9 mW of it and the clock tree 15.8 mW, and nearly all of the registers' share is the internal power of their clock pins, about 5.1 uW a flip-flop whether it changes or not. The other logic took 6.1 mW and the SRAMs 0.6 mW. On that workload 5,890 of the 7,760 registers take a new value in fewer than 1% of the cycles, 3,971 of them through a load enable. Release 2.0 must draw at most 42.0 mW on the same workload at the same corner, 35% less.

Clock gates
~~~~~~~~~~~

Every gate is an instance of the wrapper prach_clock_gate, a latch-based integrated clock gate (sg13g2_slgcp_1 on IHP, sky130_fd_sc_hd__sdlclkp_1 on sky130). Its enable is the load condition of the registers that it clocks, and the gate is their only load enable: the registers behind it have no condition of their own for it, so they load in exactly the cycles in which the gate passes an edge. Where an if/else-if chain chooses what a register loads, the chain stays, with its last arm as a plain else, and the gate's enable is the OR of the chain's conditions. Where several registers share one gate but not one condition (for example a request register that loads on writes only while its gate opens for reads too), the narrower condition stays in the register. Each enable is computed from registers and ports of the gate's own clock in the gate's own module. The latch is open while the clock is low and holds the enable while it is high, so an enable must settle before the rising edge at the gate's clock pin, which is earlier than the edge at its registers by the gate's own subtree.

A gate is given to a group of eight or more register bits that share a load condition and load in fewer than 5% of the cycles. The grain follows the load condition: one gate for each FIFO word, queue entry, pending antenna half and event counter (fine), and one gate for the state of a whole unit where one condition loads it all (coarse, such as the ingress unit's per-cell counters and flags while the link is down or a beat advances). u_core_gate, which stops the lanes, the chirp generator and the detector while the core is idle, stays, and their gates sit behind it.

=========================  =====  ======  ==========  ============================================================  ==========
Unit                       Gates  Bits    Clock       Gated groups                                                  Saving
=========================  =====  ======  ==========  ============================================================  ==========
Ingress                    27     1,323   ing_clk,    FIFO words (16 gates on ing_clk), beat and update registers,  6.4 mW
                                          clk         pending halves (8), per-cell state (1)
Bank ports (four)          8      552     clk         dispatch register, write data at the macro pins               2.7 mW
Report queue               10     246     clk         write port, level and unread counts, read pointer and         1.2 mW
                                                      address, window answer, stream slots (4)
Sequencer                  39     492     clk         job queue entries (16), occasion numbers (8), token entries   2.2 mW
                                                      (8), zone settings (2), entry, staged context, commit, pass,
                                                      lock flags
AXI4-Lite slave            9      305     axil_clk,   request and read answer (axil_clk), response, six event       1.2 mW
                                          clk         counters
Lanes (three)              6      303     clk_gated   shadow line and result chain of each lane                     1.5 mW
Chirp generator            4      89      clk_gated   root, pass mark, next root's recursion and sample             0.4 mW
Detector                   17     613     clk_gated   result and power, noise sums (2), profile port, zone          2.8 mW
                                                      search, peak, detection FIFO entries (4), reports
Total                      120    3,923                                                                             18.4 mW
=========================  =====  ======  ==========  ============================================================  ==========

The saving of a group is its bits times 5.0 uW times the share of cycles in which it holds, less 8 uW for the gate, from release 1.2's load rates. On axil_clk a flip-flop costs half as much, and those two gates are counted at half. The clock tree adds to it, because the tree below a closed gate stops too. Release 1.2's tree has 1,092 leaf buffers for 7,760 registers, about half of the registers move behind gates, and the leaf level's 11 mW should fall by about 5.6 mW. Part of the saving was already made by u_core_gate, which stops the lanes, the chirp generator and the detector whenever the core is idle, at least 30% of the cycles at the specified load, so their 27 gates add about 1.9 mW less than the table gives. The expected total is then about 64.4 - 18.4 - 5.6 + 1.9 = 42.3 mW, at the target with no margin, so the layout is judged by its sign-off power first. Sign-off measured 39.3 mW on the layout of run r11, 2.7 mW below the target: the registers drew 23.0 mW and the clock tree 9.5 mW, so the tree fell by 6.3 mW, more than the leaf level alone that the estimate counted.

Registers left on their clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ======================================================================
Registers                                          Reason
=================================================  ======================================================================
Synchronizers and reset synchronizers              They must sample every edge.
Core reset delay line                              It counts the core reset's assertion and release, and runs in reset.
Gray pointers and their counters                   They cross to the other clock, and are under 8 bits each.
Bank port in-flight table and sums                 They load every cycle without a condition, so a gate would change
(stage_data, stage_addr, stage3_sum to             their content against release 1.2, and stage3_sum closes the
stage5_sum)                                        forwarding loop, whose one-cycle budget carries no gated clock.
Read captures at the SRAM pins                     They load every cycle with no logic between macro and register.
(read_word, capture_word)
Ingress input register, AXI4-Lite capture and      They load every cycle without a condition.
memory data registers, pipeline flags
Lane datapaths, chirp table and phase registers    They load in 10% to 50% of the cycles while the core runs, where a
                                                   gate costs more than it saves.
Detector divider                                   Its only exact enable (engine waiting or dividing) is high in about
                                                   95% of the cycles.
Groups under 8 bits with a condition of their own  A gate costs as much as one or two flip-flops.
=================================================  ======================================================================

Test, reset and the first cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test enable of every gate is scan_en. In scan shift it opens every gate, so the eight chains shift through the gated registers as through the others. In capture scan_en is low and every gate follows its enable, so the enable logic is tested like other logic. test_mode does not act on the register gates. It switches the ingress clock to clk ahead of the ingress unit's gates, and opens the divider's gate ahead of the AXI4-Lite slave's, so in test every gate runs on clk.

A register with an asynchronous reset resets through its reset pin whatever its gate does, and so does every register that release 1.2 reset. A synchronous clear is part of the load condition and therefore of the enable, as in the ingress unit's per-cell state, whose gate is open while the link is down. During a domain's reset every enable is computed from registers that are in reset or from the other domains' flags that the reset has cleared. Most enables are then low, because valid flags and state machines reset to idle, and the rest are open where the reset state flushes. In the first cycle after a reset the enable is computed from the reset values, and the registers load exactly as in release 1.2. The gate's latch has no reset. It takes its enable in the first low phase of its clock, before the first rising edge, so a gate is correct from the first edge at power-up. A core reset alone leaves ing_clk and axil_clk running, and each of their gates follows its own domain's registers, which that reset does not change.

Clock tree
~~~~~~~~~~

Each gate is placed at the centre of the registers that it clocks, and a gate with more than eight loads drives them through a subtree of its own, since the kit's fanout limit of 8 holds on clock nets too. The tree builder balances the gated leaves against the free ones, and the run record gives the insertion delay and skew of both kinds, the port skew and the clock slew. Hold between a gated and a free leaf at the fast corner is repaired like any other hold path.

Speed grade
-----------

Release 3.0 adds a 140 MHz grade to the 120 MHz one. Both grades are one layout, with release 2.0's function, ports, register map, footprint and clock gates, and that layout is signed off at each grade's period.

=========  ===========  ===========  ==============  ===================  =====================
Grade      clk          axil_clk     ing_clk         Setup uncertainty    Occasion goal
=========  ===========  ===========  ==============  ===================  =====================
120 MHz    8.333 ns     16.667 ns    8.138 ns        3% of each period    600,000 cycles (5 ms)
140 MHz    7.143 ns     14.286 ns    8.138 ns        3% of each period    700,000 cycles (5 ms)
=========  ===========  ===========  ==============  ===================  =====================

The constraints take the core clock's period as their only input (CLK_PERIOD_NS). The setup uncertainty of clk is 3% of it, axil_clk and its forwarded copy run at half its rate with twice its uncertainty, the scan ports in functional mode keep 40% of the period outside, and the reset and crossing bounds take the shorter of the core and ingress periods. The port budgets are the interfaces' own figures and do not move: 3.7 ns on the ingress stream, 3.3 ns on the report stream and 8.3 ns on AXI4-Lite, against the forwarded clock. The layout is closed at 7.143 ns.

What sets the period
~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed layout, timed at 7.143 ns by the flow's own timing at the slow corner, misses setup at 324 endpoints (run r12). Grouped by cause:

=============================  ==========  ===========  ====================================================================
Group                          Endpoints   Worst (ns)   Paths
=============================  ==========  ===========  ====================================================================
Macro access                   274         -0.273       bank read words into the bank ports' read_word (256), profile buffer
                                                        into the detector's capture register (18)
Logic depth, lanes             40          -0.343       chirp_out and operands into the three products, products into sum_i
                                                        and sum_q
Logic depth, detector          7           -0.296       square_first into power, square_part into square, power into the
                                                        noise sums
Logic depth, bank ports        1           -0.001       stage_source into bank_din (the forwarding select)
Report stream port             2           -0.115       m_axis_rep_tready into rep_room and rep_level
Wires, clock gate enables      0                        worst enable +0.37 ns (peak compare into a detection FIFO gate)
Paths into macros              0           +4.67        address, data and write enable of every macro
=============================  ==========  ===========  ====================================================================

At release 2.0 the 512x64 banks are clocked 0.01 to 0.12 ns ahead of their earliest capture register (mean of early and late arrival), so the macro's clock-to-output of 6.80 ns at the slow corner, with the 5% derate, and the capture register's setup of 0.33 ns leave the read words short at 7.143 ns. The 512x32 profile buffer has the same access time.

Plan
~~~~

Release 3.0 is a new run of the main flow from the retimed RTL, on release 2.0's floorplan, macro places, pins and power grid, closed at 7.143 ns and signed off at both periods by two configurations of the sign-off command on the one layout (signoff/prach.toml and signoff/prach_140.toml).

Macro access is answered by the clock arrival at the macros. The tree stage clocks each of the four banks and the profile buffer 0.6 ns ahead of the mean arrival of its read-capture registers at the slow corner, and the configuration and report memories 0.1 ns ahead, since they read with over 0.4 ns to spare at 140 MHz. Each macro's clock buffer is timed beside the driver of every tree net above the leaf that clocks most of its capture registers, climbing only through the buffers and inverters of the macro's own tree. The search takes only nets of the leaf's polarity that have a free load, stops at a clock gate, so the profile buffer stays on clk_gated, and keeps the first net that meets the target. The read words should gain about 0.5 ns. The earlier edge takes the same amount from every path into the macro. The address, data and write enable paths have 4.7 to 5.4 ns at 140 MHz, and the forwarding loop's write-back (bank_din into the bank's data input) is one of them. Hold into the macros gains the advance (0.13 to 0.22 ns at the fast corner before it), and hold out of them loses it from about 2.1 ns. In scan shift the macros are not in the chains, and the advance costs nothing at 40 ns.

The forwarding loop closes on stage3_sum, which stands on a free leaf, through the select of stage_source and the field adders (sum_next). bank_din, the write data behind its register gate, takes the same sum_next. The loop does not see the macro's clock, and cannot take a stage, because the forwarding distances follow from its one cycle. It is left to synthesis at the grade's period and held to the same margin as the retimed paths. Were it to miss, the loop and not the macros would set the grade's period.

Logic depth is answered by retiming the RTL, without a cycle of latency at any unit's ports, so that every unit's outputs are the same cycle by cycle as release 2.0's and the bench's root figure of 13,066 cycles is unchanged:

* Lanes. Each product is summed from rows, one for each radix-4 digit of the chirp factor. The digits' magnitudes are registered a cycle ahead, from the value that chirp_out loads at the same edge, so the product stage starts from decoded digits and the operand registers stay as they were. The product stage also finds the carry and borrow out of the eleven low bits, which the sums drop, so the sum stage adds two 24-bit operands with the restart select.
* Detector. The comparison of each peak with the threshold is made as the peak is taken (peak_above, on the peak's gate), because the threshold holds still from the divide to the end of the search. The scaled floor's step selects between its shifted value and the shifted value plus the factor after the adder.
* Report queue. Every register behind the stream's tready loads one of two values prepared from registers, for a word held and for a word sent, and tready selects last.

Each retimed path should keep 0.5 ns at placement, with synthesis at 7.143 ns. No path misses by its wires, so the macros stay where they stand. On the AXI4-Lite port the 8.3 ns budgets leave 5.56 ns inside at 70 MHz, with the clock's uncertainty of 0.43 ns. The scan ports in functional mode keep 40% of the period outside, 2.86 ns at 140 MHz.

With the planned advance the 512-word macros' read paths allow a period of about 6.9 ns. A larger advance would move that limit until the paths into the macros (about 4 ns to spare) or the hold out of them (about 1.5 ns at the fast corner) bind. The Liberty views give no cycle time for the macros beyond 0.4 ns clock pulses, and with the advance each read word is already captured after the macro's next clock edge, so the block rests on the access time alone and is not offered above 140 MHz.

Release 2.0's 39.31 mW at 120 MHz scales to 45.9 mW at 140 MHz, and the retimed registers and the logic that synthesis sizes for the shorter period are allowed 1.1 mW more, a goal of 47.0 mW. At 120 MHz the goal of 42.0 mW stands.

Compact outline
---------------

Release 4.0 is release 3.0 in a second outline, for a chip that places the block along a shorter edge of the front end. The block keeps its place between the front end (north, ingress) and the uplink processor (south, reports and AXI4-Lite), with the clocks from the west, so the height stays 899.64 um and the strip may be at most 2,890 um long. The RTL, the synthesized netlist (synthesis at 7.143 ns), the function, ports, register map, clock gates, spare cells, scan chains and both speed grades are release 3.0's. The strip stays a product beside it, and both footprints are built from the same sources.

Die and core
~~~~~~~~~~~~

======================  =======================================================================
Item                    Value
======================  =======================================================================
Die                     2,889.60 um by 899.64 um, 2,599,600 um2 (the limit is 2,600,000 um2)
Core                    2,869.44 um by 876.96 um (232 rows of 5,978 sites), 2,516,384 um2
Margins                 release 3.0's: 10.08 um west and east, 11.34 um south and north
Utilization             63.1% at first placement, with every register counted as its scan twin
Macros                  826,900 um2, seven SRAMs, as in the strip
Routing                 Metal1 to TopMetal1, TopMetal2 left to the chip
======================  =======================================================================

The area limit allows a die of up to 2,890.04 um at this height, and the largest whole number of sites with the strip's margins gives 2,889.60 um. The strip's first placement has 1,588,000 um2 of cells and macros (50.6% of its core), and the same netlist fills the compact core at 63.1%. The outline is not sized for a utilization, since the chip sets its length and the cell area is release 3.0's.

Macro rows
~~~~~~~~~~

The rows keep the strip's order and orientation: bank 0, bank 1 and the configuration memory along the north edge in R0, and bank 2, bank 3, the profile buffer and the report memory along the south edge mirrored (MX), with every macro's pins facing the central band.

===========  ========================================================  ==========  ========  =============
Row          Macros from the west                                      Macros      West end  Channels
===========  ========================================================  ==========  ========  =============
North        bank 0, bank 1, configuration memory at the east end      2,353.4 um  240 um    40 um
South        bank 2, bank 3, profile buffer, report memory             2,688.4 um  20 um     20 um
===========  ========================================================  ==========  ========  =============

The south row sets the outline. Its four macros need 2,688.4 um of the core's 2,869.4 um, which leaves 181.0 um for the west end, three channels and the east end. Its channels carry no signal pins and no macro pins, because the macros' pins face the band and the south edge's pins stand east of the row, so each channel is just the two 10 um halos. Its west end carries only the five scan inputs of the south-west corner (scan_in[3] to scan_in[7], at y = 2.1 to 5.5 um), which run north beside bank 2 to the band. A west end of 20 um gives them 10 um outside the halo. The rest, 90.1 um between the report memory's halo and the east end of the core in the layout, takes the south edge's pins and the port buffers behind them.

The north row's macros take 2,353.4 um, which leaves that row 516 um, so it keeps the strip's places for bank 0 and bank 1, so the ingress pins stay where release 3.0 put them (x = 199.2 to 239.5 um), west of bank 0. The configuration memory moves with the east end of the core, 205 um east of bank 1's halo. Moving a macro between the rows does not pay. Only the profile buffer (416.6 um) would fit into the north row, which would then be 2,770 um long and leave no room for the ingress pins or the logic under bank 1's east end, and the profile buffer is read by the detector in the band's east half.

Central band
~~~~~~~~~~~~

The band runs between the rows' pin-edge halos, from y = 222.7 um to y = 675.5 um (452.8 um), over the whole core. With the corners beside and under the shorter macros (west of bank 0, between bank 1 and the configuration memory, under the configuration memory, above the report memory and east of it) it holds about 1,550,000 um2 of rows. About 740,000 um2 of cells are placed there at first placement, an average density of 48% against 34% in the strip, so the global placement density of 0.60 stands. Placement follows the wires as in the strip: the bank ports along their banks' pin edges, the lanes, the chirp generator and the detector east of bank 1, the sequencer under the configuration memory, and the report queue and the AXI4-Lite slave at the east end beside their pins.

The wire length does not shrink with the outline, because the logic keeps its order along the strip and packs closer. At first placement the half-perimeter wire length is 2.79 m (strip 2.74 m), and 959 nets span more than 500 um along the strip (strip 961). These are the read words, the chirp broadcast, the lane results and the bank ports' write data. They run east to west on Metal3 and Metal5, which have 1,078 tracks each across the band's 452.8 um at a pitch of 0.42 um. The band has no Metal5 straps, but where a wire crosses a TopMetal1 pair the via stacks at every rail take about 2 of every 9 horizontal tracks, so a long wire jogs there. TopMetal1 runs north to south and carries no long net. The whole cut of 709 um falls east of bank 1, because bank 0 and bank 1 keep their places, so the band there shrinks from 1,729 um to 1,020 um (0.59 times) while it holds the lanes, the chirp generator, the detector, the sequencer, the report queue and the AXI4-Lite slave. Averaged over the block, the routing layers should fill about 1.4 times as much as the strip's (Metal2 26% and Metal3 23% at release 3.0's global route), and east of bank 1 up to 1.7 times, which is still under the capacity that the routing adjustments leave. The global route of each attempt is judged by its overflow and its usage by layer, and the run record gives them.

Placement
~~~~~~~~~

Global placement puts the sequencer's job side, with the logic that only it reads, in a region of the band from x = 2,100 to 2,450 um and y = 400 to 690 um, under the configuration memory. The job side is every register named u_seq except the bank-side ones (cell locks and unlocks, correlation reads, the current pass's cell and word, the cycle parity, the event bank, fill and valid registers, the lane words, the next cell and the occasion numbers), 516 registers, and the region also takes the 570 gates whose outputs reach only those registers or such gates, because the flat netlist gives the gates no unit name. Together they have 37,200 um2 in 101,500 um2 of rows. Global placement keeps every other cell out of a region, so the region is taken away once global placement ends, and the tree stage's and the repairs' buffers, which join no region, may stand in it. The band's south half (y = 223 to 400 um) stays with the detector and the report queue above the profile buffer and the report memory.

Placed freely, release 4.0's sequencer parted at both ends of the lanes: its bank-side registers at x = 1,000 to 1,500 um and its job and token registers at x = 2,250 to 2,550 um, 717 registers over x = 1,252 to 2,536 um (10th to 90th percentile). A job is ready only when no bank port holds a write of its cell in flight, and the check reads the flags of all four bank ports in one cycle. The gates of that check followed the flags, so its path left the entry registers at x = 2,411 um, ran through gates at x = 810 to 1,900 um and came back to the token registers at x = 2,504 um, about 3.1 mm of wire. Its head was a sg13g2_buf_1 that placement had inserted, driving 0.23 pF at 1.17 ns of slew into a gate 1,100 um away, and the path started 0.96 ns short at 7.143 ns, the 140 MHz grade's period at which the layout is closed (about +0.19 ns at 8.333 ns). A placement that far off hides the floorplan's effect on the unit, since only the tree stage's repair closed it.

With the region the check's gates stand beside the entry and token registers, and each bank port's flag reaches them on one wire. The check's path is then 714 um long and keeps +1.64 ns at placement, and the sequencer's worst path +1.07 ns. The bank side stays beside the bank ports: its paths into the bank ports' address registers keep +2.88 ns and from the lane words into the lanes +0.92 ns. The worst path at placement is a bank read word (-0.17 ns), as in the strip. The half-perimeter wire length grows from 2.77 m to 2.88 m. Three other forms were judged. A region that held the registers alone left the check's gates near the bank ports, so the check stayed 3.2 mm long. A region that kept the whole sequencer with its gates through the tree stage, where the tree's buffers may not stand in it, raised the clock's insertion delay from 1.54 ns to 2.05 ns, with 0.40 ns of skew among the registers. The whole sequencer with its gates as a guide for global placement alone put the bank-side registers 1 mm from the bank ports, with 3.05 m of wire and 2.03 ns of insertion delay.

Pins
~~~~

Every pin keeps its edge and release 3.0's order along it. The west edge keeps its height and so every west pin keeps its place. The north edge keeps the ingress pins in place. The south edge's pins move with the east end of the core.

=====  =========================================  =====  ===========================  ====================================
Edge   Pins                                       Count  Place                        Pitch
=====  =========================================  =====  ===========================  ====================================
West   clk, ing_clk, resets, test_mode, scan_*    22     y = 2.1 to 897.5 um          unchanged, Metal3
North  s_axis_ing_*                               43     x = 199.2 to 239.5 um        0.96 um, Metal2
South  m_axis_rep_*, s_axil_*, axil_clk_out       143    east of the report memory    0.48 um, Metal2 and Metal4 in turn,
                                                                                      0.96 um on each layer
=====  =========================================  =====  ===========================  ====================================

At the strip's pitch of 0.96 um on one layer the south edge's pins would need 136 um, more than the 90.1 um between the report memory's halo and the east end of the core. They therefore stand one on each 0.48 um track, 142 pitches or 68.2 um if none is skipped, and take Metal2 and Metal4 in turn from the west. Each layer then has a pin on every second track, at the strip's 0.96 um, so the chip's router finds a free track of the same layer beside every pin. Metal2 and Metal4 both run north to south on the block's 0.48 um grid and have the same minimum width, spacing and area in the technology LEF (0.20 um, 0.21 um and 0.144 um2), so the strip's pin shape of 0.20 by 0.72 um, at exactly the minimum area, serves on both. Between the pins and the first row (y = 0 to 11.34 um) the block draws only the pins' own wires: the Metal5 straps and their Metal4 vias stand only over the SRAMs, the report memory's obstructions end at its outline, 10.4 um west of the first pin, and the via stacks of the TopMetal1 pair stand on the rails, from y = 11.34 um up. The chip must keep Metal2 and Metal4 south of the pins free for its own wires to them.

The rows east of the report memory get a TopMetal1 pair of their own (section Power grid below), at x = 2,829.12 to 2,839.96 um with both straps, whose via stacks at every rail block Metal2 to Metal5 beneath it, so no pin may stand within 2 um of those straps. Once the grid is built the south pins move, in their order, onto the free tracks east of the report memory that lie closest together: 78 from x = 2,789.76 to 2,826.72 um and 65 from x = 2,842.08 to 2,872.80 um, 72 on Metal2 and 71 on Metal4, in the table's order from the west (s_axil_rdata[4] and s_axil_rdata[3], the 78th and 79th, stand on either side of the pair). The order along the edge is release 3.0's, so axil_clk_out stays beside the AXI4-Lite pins. The floorplan check holds every pin on its layer's tracks and every edge's pins on one layer at least two tracks apart. Sign-off holds the port list and each edge's pin order of the compact layout against the strip's final DEF of the same build.

Power grid
~~~~~~~~~~

The grid is the strip's: Metal1 rails, TopMetal1 pairs of 4.0 um straps every 255.36 um with the VSS strap 6.84 um east of the VDD strap, and Metal5 straps over each SRAM. The pairs are centred on the core: the first VDD strap stands at x = 168.08 um and the last of the eleven regular pairs at x = 2,721.68 um, 158 um from each end of the core, against 121.5 um and 137.2 um in the strip. The grid generator adds a pair wherever rows cross none: in the south-west corner (x = 13.04 um), in the north channel between bank 0 and bank 1 (x = 1,052.72 um, as in the strip) and east of the report memory (x = 2,831.12 um). The chip's TopMetal2 straps cross them at the strip's pitch (one strap per net every 200 um, VDD at y = 50 um and VSS at y = 150 um plus multiples of 200 um), which gives 58 feed points on VDD and 47 on VSS (signoff/power_sources_compact.toml).

With the section Power grid's model, the longer overhang at the ends raises the worst rail drop by (158 / 137)\ :sup:`2` (1.33), and the denser rows raise the current along a rail by 1.4 times on average and up to 1.7 times east of bank 1. At the 140 MHz workload's power of 46.4 mW the strip's drop was 0.22% (run r12), so 0.4% to 0.5% is expected, within the block's 1% share. The largest current of one feed point in the strip's 140 MHz run was 2.2 mA, and with 58 VDD and 47 VSS points in place of 74 and 60 it should be about 2.8 mA, within one TopVia2 cut's 10 mA. The Metal1 rails come nearest their current limit, at up to 0.37 of it in the strip, and may reach 0.6 to 0.7 of it with the denser rows. The rail via stacks are held to the technology LEF's limits read per cut, as in the strip, because the kit's process specification gives the via limits in mA per via (section Maximum Current Densities) and its layout rules allow one cut size on each via layer. Read per square micron of cut area, as the LEF syntax would have it, they were at 1.2 times their limit in the strip and would be higher here, so the run record gives both readings.

Clock tree
~~~~~~~~~~

clk enters at the west edge (y = 428.0 um) as in the strip, and its farthest register now stands about 2,870 um east of the pin against 3,570 um, so the insertion delay should fall a little below release 3.0's 2.15 ns at sign-off. The tree is built as in the strip (section Clocking), with the macro clock pins taken off while it is built.

Each macro's clock buffer stands in front of its clock pin, just outside the pin-edge halo, so that its own wire to the macro is short. The advance needs a tap high in the tree, whose nets lie near the band's centre, so the wire from the tap to the macro is long wherever the buffer stands. A tap buffer (sg13g2_buf_8) at the tree net's driver takes that wire, and the tree net sees only its input, so its other loads keep the arrival that the tree builder balanced. The tree stage times the pair from every tree net of the capture leaf's polarity above that leaf, with the macro's buffer in three strengths (sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8), and keeps the net and strength whose advance on the mean arrival of the macro's read-capture registers comes closest to the aim without falling short of the least:

=================================  ===========  ============  ===========================================
Macros                             Least (ns)   Aim (ns)      Reason
=================================  ===========  ============  ===========================================
Banks 0 to 3, profile buffer       0.6          0.9           read words set the 140 MHz grade's period
Configuration and report memories  0.1          0.2           over 0.4 ns to spare at 140 MHz
=================================  ===========  ============  ===========================================

The profile buffer is clocked behind u_core_gate, whose subtree is too shallow on this footprint for 0.6 ns of advance once a tap buffer stands in the way. It gets a copy of that gate's cell (u_profile_clock_gate) with the same enable and test enable, in front of its clock pin, and the copy's clock input takes a tap above u_core_gate. The copy stops the profile buffer's clock exactly when u_core_gate stops the registers around it. The report memory's two clock pins (A_CLK and B_CLK) are both on clk with the same capture registers and share one buffer. Hold into the configuration and report memories, clocked only 0.1 to 0.2 ns ahead, falls short before repair at the fast corner, where their address and data inputs need up to 0.41 ns, and hold repair puts delay cells on those inputs, which have over 4 ns of setup to spare. In release 3.0 the search moved in whole tree levels, so bank 3 got 0.64 ns while the other banks got 0.85 to 0.86 ns, and bank 3's read word set the worst path at 140 MHz (+0.278 ns). The strength and the net together give finer steps, so every bank should come within about 0.05 ns of 0.9 ns. Bank 1's clock pin saw 0.293 ns of slew in release 3.0 from a buffer at its tree net's driver with a long wire to the macro, and a buffer in front of the pin should keep every macro's clock slew near that of a leaf (about 0.12 ns at the slow corner). The longer wire then lies between the tree net and the buffer's input, where it adds a little delay to that net's other loads.

Each synchronizer's two stages hang on one clock leaf. The net between them may not be buffered, so hold repair cannot mend skew between the stages, and the tree builder put some pairs on two leaves, where one first stage of the core reset saw 0.135 ns of skew and 0.067 ns of hold at the fast corner. After the tree is built, a stage on another leaf moves to its partner's leaf where that has a load free, or else trades leaves with the nearest register there, so no leaf passes the fanout limit. The strip keeps release 3.0's tree.

Spare cells
~~~~~~~~~~~

The spare cells follow release 1.1's rules unchanged (section Spare cells): one cluster beside the pin edge of each macro and the others on the hexagonal grid over the standard cells, added until every cell lies within 140 um of a cluster. The flow places them after global placement on each footprint, so they are not part of the synthesized netlist that both footprints share, and their number follows the outline. The shorter, denser band needs fewer clusters than the strip's 83, and the first placement has 70. The layout's cell count therefore differs from the strip's by the spare cells, the repair buffers and the clock tree.
