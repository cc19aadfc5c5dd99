Kelantan-PRACH interface
========================

The block has three interfaces: the ingress stream on ing_clk, the report stream on clk, and AXI4-Lite on the divided clock that the block forwards at axil_clk_out. All resets are active low and asynchronous. The function behind the ports is given in the Kelantan-PRACH specification.

Ports
-----

=====================  ===  =====  ==============  ===================================================
Port                   Dir  Width  Clock           Function
=====================  ===  =====  ==============  ===================================================
clk                    in   1                      core clock, 120 MHz or 140 MHz (speed grade)
rst_n                  in   1                      core reset
ing_clk                in   1                      ingress clock, 122.88 MHz
ing_rst_n              in   1                      ingress reset
s_axis_ing_tdata       in   32     ing_clk         {Q, I}, 16 bits each
s_axis_ing_tuser       in   8      ing_clk         {repetition, antenna, cell}
s_axis_ing_tlast       in   1      ing_clk         last beat of a cell's occasion
s_axis_ing_tvalid      in   1      ing_clk
s_axis_ing_tready      out  1      ing_clk
m_axis_rep_tdata       out  32     clk             report word
m_axis_rep_tlast       out  1      clk             second word of a summary
m_axis_rep_tvalid      out  1      clk
m_axis_rep_tready      in   1      clk
axil_clk_out           out  1                      AXI4-Lite clock, clk divided by 2 (60 or 70 MHz)
s_axil_aresetn         in   1                      AXI4-Lite reset
s_axil_aw*             in   12     axil_clk_out    write address (awaddr, awvalid; awready out)
s_axil_w*              in   32+4   axil_clk_out    write data and byte strobes (wready out)
s_axil_b*              out  2      axil_clk_out    write response (bresp, bvalid; bready in)
s_axil_ar*             in   12     axil_clk_out    read address (araddr, arvalid; arready out)
s_axil_r*              out  32+2   axil_clk_out    read data and response (rready in)
test_mode              in   1                      scan test mode, 0 in operation
scan_en                in   1      clk             scan shift enable, 0 in operation
scan_in                in   8      clk             scan chain inputs
scan_out               out  8      clk             scan chain outputs
=====================  ===  =====  ==============  ===================================================

The AXI4-Lite signals are sampled and driven on the rising edge of axil_clk_out as seen at the pin. Only 32-bit aligned accesses are decoded (address bits 1:0 are ignored).

Ingress stream
--------------

The beat format and the pairing rules are given in the specification, section Ingress. ``s_axis_ing_tready`` is high while the 16-entry ingress FIFO has room and neither the ingress nor the core side is in reset. Room is counted through the ingress side's synchronized copy of the read pointer, so tready can fall before the FIFO is full. A beat is taken in each ing_clk cycle in which tvalid and tready are both high.

Report stream
-------------

Reports leave in the order in which they were written, two words each. ``m_axis_rep_tvalid`` falls as rst_n falls, without waiting for a clk edge, and stays low until the core reset has been released. The words still waiting are dropped by the core reset, a summary of which one word has been sent included, so a receiver reset by the same rst_n takes only whole reports after it. A word is sent in each clk cycle in which tvalid and tready are both high. The report queue holds 256 words. When it fills, the detector waits, and no report is lost.

AXI4-Lite
---------

The slave takes one transaction at a time. A write needs both its address and its data, which may come in either order or together. awready and wready rise together for one cycle once both are valid, and bvalid follows. A read raises arready for one cycle and rvalid follows. A new transaction is accepted only after the response of the previous one has been taken.

Responses are OKAY (00) for a decoded access and SLVERR (10) otherwise. bresp and rresp keep the last response while bvalid and rvalid are low, and read OKAY after an AXI4-Lite reset until the next response. A read with SLVERR returns zero. A write with SLVERR changes nothing. When a read and a write are offered in the same cycle, the write is taken first. A write is offered once both its address and its data are valid. bvalid and rvalid stay high until their handshake, whatever reset of the core or the ingress comes meanwhile.

Register map
~~~~~~~~~~~~

===============  ===============  ====  ===================================================================
Address          Name             Type  Content
===============  ===============  ====  ===================================================================
0x000            ID               RO    bits 31:8 0x505241, bits 7:4 version (3), bits 3:0 NUM_LANES
0x004            STATUS           RO    bit 0 busy, bit 1 SATURATED, bits 12:8 job queue entries, bits 24:16 report queue words, other bits 0
0x008            OVERRUN_COUNT    RO    beats dropped because their cell was queued or running, whatever their repetition or index, counted here only
0x00C            DROP_COUNT       RO    beats dropped by the pairing rules, a repetition of 12 or more, or a sample index of 139
0x010            INVALID_COUNT    RO    invalid summaries written
0x014            WAIT_COUNT       RO    cycles in which a ready job waited for the detector or for report queue room
0x018            JOB_COUNT        RO    summaries written, valid and invalid
0x01C            LOST_COUNT       RO    occasions lost to a full job queue
0x400 to 0x5FC   CONFIG           RW    configuration memory, word (address - 0x400) / 8, bits 31:0 at address bit 2 = 0 and bits 63:32 at 1
0x800 to 0xBFC   QUEUE            RO    report queue memory, word (address - 0x800) / 4
===============  ===============  ====  ===================================================================

With NUM_LANES = 3 the ID register reads 0x5052_4133. The six counters, OVERRUN_COUNT to LOST_COUNT, are 32 bits wide and stop at 0xFFFF_FFFF: an event that comes while a counter holds 0xFFFF_FFFF leaves it there, so a read after a long interval never returns less than an earlier read. They are cleared by the core reset only. SATURATED reads 1 while any of the six counters holds 0xFFFF_FFFF and 0 otherwise. It therefore stays 1 from the first counter that reaches the top until the next core reset. Release 1.1 read 0x5052_4123 and had no SATURATED bit (bit 1 read 0). Release 1.0 had version 1, and its counters wrapped from 0xFFFF_FFFF to 0. A write to an RO address or outside the map returns SLVERR.

CONFIG writes honour ``s_axil_wstrb``: only the bytes whose strobe is set are written. The configuration memory is not cleared by any reset. Its layout is given in the specification, section Context.

QUEUE reads return the stored word at a queue address without removing it, for diagnosis. The k-th report word written since the last core reset (counting from 0) is stored at queue address k mod 256. The queue memory is not cleared by any reset, so after a core reset a QUEUE read returns the word stored before it until that address is written again. Which words are still waiting follows from the stream's read pointer, which is not visible.

Requests that meet
------------------

==============================================  ===================================================================
Requests                                        Outcome
==============================================  ===================================================================
context load and AXI4-Lite access to CONFIG     The context load takes the port first and the AXI4-Lite access waits. A job uses the word as it was when its context load read it, which is during the last pass of the job before it, or at its start when the correlator was idle. A write whose response was given before the cell's ``tlast`` beat entered the block is used by every job of that occasion. A write given during an occasion's jobs takes effect from the first job whose context load follows it. A write whose address handshake comes before a job's context load and whose response comes after it may or may not be used by that job.
stream read and AXI4-Lite read of QUEUE         The stream takes the read port first, and the AXI4-Lite read waits for a free cycle. Between the fall of rst_n and the core reset the AXI4-Lite read goes first. A read that meets a write on the same address waits one cycle and returns the new word. The stream never loses or repeats a word because of it. A QUEUE read returns the word that its address holds in a cycle between its address handshake and its response.
update and correlator read on one bank          The correlator owns the even cycles of the bank, and updates read and write on odd cycles. Updates to that bank that come at least four cycles apart are written in cycle 7 or 8. Closer updates wait for free slots, and none is lost.
two updates to one word in flight               The later update takes the earlier one's sum (forwarding). The word ends as the sum of every update in arrival order.
AXI4-Lite reset and a transaction in service    The core side finishes the transaction it is serving and gives no response (a CONFIG write is done, read data are dropped). The slave takes no new transaction until that service has ended, so a transaction taken after the reset is served in full and answered.
write and read on one bank port in one cycle    The write wins. The read waits for the next cycle in which its read and write slots are both free, at most three cycles, or five while the correlator shares the bank.
beat for a cell that is queued or running       The beat is dropped and counted in OVERRUN_COUNT. A ``tlast`` beat among them still ends its occasion, which gives one invalid summary after the summaries of the cell's earlier occasion. An occasion cut by the overrun ends invalid at its ``tlast``.
STATUS read as a counter reaches the top        A register read takes its word from the state before the first rising edge of axil_clk_out that follows its address handshake (the edge at which arvalid and arready are both high). An event that takes a counter from 0xFFFF_FFFE to 0xFFFF_FFFF at that edge is not in the word, so STATUS returns SATURATED 0, as the counter itself would return 0xFFFF_FFFE. An event one clk cycle earlier, halfway between the two edges, is in the word. The next read returns SATURATED 1.
==============================================  ===================================================================

Resets
------

Each reset can be asserted alone at any time. What it clears and what the other domains see:

============================  ====================================================================================================
Reset asserted alone          Effect
============================  ====================================================================================================
rst_n (core)                  First closes the ports, then clears the bank ports, the sequencer, the job queue, the detector, the report queue pointers, the counters and every cell's occasion state. The ingress FIFO and the pending halves are flushed, and tready stays low until the core is out of reset. The report stream's tvalid falls with rst_n and stays low until the core is out of reset, and the reports waiting in the queue are dropped. axil_clk keeps running. The AXI4-Lite slave takes no transaction from the closing of the ports until the core is out of reset, and answers one that it had already taken as usual. An occasion interrupted by the reset ends invalid at its ``tlast``, by the repetition-0 rule, unless its first beat is taken after the core is out of reset. The configuration memory keeps its contents.
ing_rst_n (ingress)           Clears the ingress FIFO on both sides and the pending halves, and tready stays low. Every cell whose beats the core had taken from the FIFO since its last ``tlast`` is marked invalid, and its next ``tlast`` gives one invalid summary. Beats flushed from the FIFO unread do not count. The sample index counters restart. Correlation, reports and AXI4-Lite go on.
s_axil_aresetn (AXI4-Lite)    Clears the AXI4-Lite slave. A transaction in progress is abandoned: a CONFIG write that the core had already started completes, and one that it had not is not done. No response is given for it. If the core side was serving it, the slave takes no new transaction until that service has ended, which for a QUEUE read lasts while the stream, with tready high, reads the words waiting in the queue. axil_clk keeps running. The core logic and both streams go on.
rst_n and s_axil_aresetn      As each alone. The divider stops, with axil_clk_out low, while both are asserted, and axil_clk_out rises again on the fourth clk edge after either is released.
============================  ====================================================================================================

``s_axis_ing_tready`` falls at once on an ingress reset, and the AXI4-Lite readies at once on an AXI4-Lite reset. After the release each port opens on an edge of its own clock, counted from the release of the reset port. A release close to an edge can add one edge.

==============  ==================================================================================================
Reset released  First transfer
==============  ==================================================================================================
ing_rst_n       tready rises after the second ing_clk edge, when the synchronizer releases, and a beat waiting at the port is taken on the third edge
s_axil_aresetn  the readies rise after the fifth axil_clk_out edge (two for the synchronizer, two for the core side's up flag through its own synchronizer, one for the registered ready), and a transaction waiting at the port is taken on the sixth edge, later if the core side is still serving an abandoned transaction
rst_n           through the two-step release below; after a pulse of any length the AXI4-Lite readies rise again after the 23rd axil_clk_out edge counted from the rise of rst_n (the core release and the core side's up flag take the first 20, the up flag's synchronizer two and the registered ready one), and a transaction still waiting at the port once the ports have closed is taken on the 24th edge (``make axil-open``)
==============  ==================================================================================================

A core reset is applied in two steps, so that no port takes a transfer while logic behind it is in reset. Cycles are counted in clk from the edge after rst_n falls.

==================================  ==================================================================================
Step                                Timing
==================================  ==================================================================================
ports close                         ``m_axis_rep_tvalid`` falls with rst_n without a clock edge (table below), ``s_axis_ing_tready`` is low from 3 ing_clk cycles after rst_n falls, and no AXI4-Lite ready rises from 7 axil_clk cycles after it
core runs on                        a transaction already taken is answered with its normal response, and the beats left in the ingress FIFO are discarded unread 4 to 6 clk cycles after rst_n falls at 120 MHz and 5 to 7 at 140 MHz (table below)
core reset                          34 or 35 clk cycles after rst_n falls, however short the pulse
core released                       38 or 39 clk cycles after rst_n rises, so even the shortest pulse holds the core in reset for four cycles
ports open                          through the start-up handshake of each port, within 16 clk cycles after the core is released
==================================  ==================================================================================

The fall of ``m_axis_rep_tvalid`` runs from the rst_n pin on the west edge to the report pins at the east end without a register, so it takes time that the RTL does not show. The constraints bound its three legs, from rst_n to the request synchronizer, from the synchronizer to the report queue's stream_open register and from that register to the pin, by maximum delays of 4.8 ns in all on either footprint, and the layout meets them. In the routed blocks the fall comes at most this long after rst_n falls, at the slow corner in the flow's timing with its own extraction (run r16):

=========  =========================
Footprint  rst_n fall to tvalid low
=========  =========================
Strip      2.7 ns
Compact    3.2 ns
=========  =========================

At the fast corner it takes at most 1.2 ns on the strip and 1.4 ns on the compact footprint. A receiver that is not reset by rst_n itself must take no word at a clk edge within that time after rst_n falls. The gate-level simulation with delays takes one word after the fall in the bench's core reset case, with tready high, at the slow corner on both footprints, where the bench samples the stream 2.57 ns after rst_n falls.

The beats in the ingress FIFO are discarded at the clk edge at which its read side leaves the run state (``link_state`` in prach_ingress). No beat leaves the FIFO after the edge before it, and the read pointer is cleared at the edge after it. The ingress side has cleared its write pointer before, at the third ing_clk edge after rst_n falls. The edge depends on the phase of rst_n against both clocks, because the path passes the core-up flag's synchronizer on ing_clk and the hold flag's synchronizer on clk. The figures below come from a sweep of the fall of rst_n over 32 phases of clk by 32 phases of ing_clk at each grade, with the FIFO full, on the RTL without delays (``make discard-check``, run r14).

=======  ===================  =====================================  ========================
Grade    Discard, clk edge    Phases at each edge                    Time after rst_n falls
=======  ===================  =====================================  ========================
120 MHz  4 to 6               1 at edge 4, 570 at 5, 453 at 6        33.2 to 49.1 ns
140 MHz  5 to 7               234 at edge 5, 711 at 6, 79 at 7       30.9 to 45.7 ns
=======  ===================  =====================================  ========================

At 120 MHz the two periods differ by only 0.195 ns, so the ends of the range rest on small phase differences. Edge 4 needs the clk edge before the fall and the ing_clk edge after it to lie less than 0.39 ns apart. Edge 7 does not occur in the RTL, but it is missed by only 0.585 ns plus the time from the last ing_clk edge to the fall and from the fall to the next clk edge. The delays on the path and in the two clock trees were not simulated and can be of that order, so at 120 MHz a block in silicon can also discard at edge 7. At 140 MHz the nearest such margin is about 2 ns, which such delays do not reach.

The core reset needs clk running. At power-up rst_n must be held low for at least 40 clk cycles with clk running, because the delay that applies the core reset is a register line without a reset. Later pulses need no minimum width: a pulse shorter than a clk cycle closes the ports and resets the core. ``m_axis_rep_tvalid`` is low while rst_n is asserted, even before clk runs, and ``s_axis_ing_tready`` from the third ing_clk edge after rst_n falls, so tready can still be high while ing_clk is stopped. The AXI4-Lite readies and valids are low while s_axil_aresetn is asserted. Beats that the ingress side took before its tready fell are discarded unread and not counted, as with an ingress reset.

The report level in STATUS counts words until they leave on the stream, including up to four in the output buffer, and is at most 256.
