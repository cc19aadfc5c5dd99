Kelantan-PRACH port record
==========================

Kelantan-PRACH has one RTL tree for both kits. Every kit cell and macro is instantiated by hand in a wrapper module, and each kit has its own set of wrappers in ``rtl/ihp/`` (IHP SG13G2, the implementation) and ``rtl/sky130/`` (the sky130 reference). The two sets have the same module names, parameters and ports, and the common RTL in ``rtl/*.sv`` names no kit cell. The instance names above the wrappers are therefore the same in both kits, and so are the instance names of the kit cells inside them, except where sky130 needs two macros for one IHP macro.

Cells and macros
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - Wrapper
     - Instances in the wrapper
     - IHP SG13G2
     - sky130
   * - ``prach_sram_512x64``
     - IHP ``u_sram``, sky130 ``u_sram_lo`` and ``u_sram_hi``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``prach_sram_512x32``
     - ``u_sram``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``prach_sram_64x64``
     - IHP ``u_sram``, sky130 ``u_sram_lo`` and ``u_sram_hi``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``prach_sram_2p_256x32``
     - ``u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``prach_clock_gate``
     - ``u_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``prach_clock_div``
     - ``u_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``prach_clock_div``
     - ``u_buf``
     - ``sg13g2_buf_4``
     - ``sky130_fd_sc_hd__clkbuf_4``
   * - ``prach_clock_mux``
     - ``u_mux``
     - ``sg13g2_mux2_2``
     - ``sky130_fd_sc_hd__mux2_2``
   * - ``prach_sync``
     - ``bits[i].u_stage1``, ``bits[i].u_stage2`` for each bit
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__dfrtp_1``
   * - ``prach_reset_sync``
     - ``u_stage1``, ``u_stage2``
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__dfrtp_1``
   * - ``prach_reset_sync``
     - ``u_bypass``
     - ``sg13g2_mux2_2``
     - ``sky130_fd_sc_hd__mux2_2``

On sky130 a 64-bit word is held in two 32-bit macros side by side, ``u_sram_lo`` for bits 31 to 0 and ``u_sram_hi`` for bits 63 to 32, which share the address and the controls. The divider's toggle register is inferred by synthesis in both kits and is not a kit cell of the wrapper.

Wrapper instances
-----------------

The design holds 141 wrapper instances. The paths are hierarchical instance names from ``prach_top``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 20 8

   * - Wrapper
     - Instances
     - Clock
     - Count
   * - ``prach_sram_512x64``
     - ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``
     - ``clk``
     - 4
   * - ``prach_sram_512x32``
     - ``u_profile``
     - ``clk`` through ``u_core_gate``
     - 1
   * - ``prach_sram_64x64``
     - ``u_config``
     - ``clk``
     - 1
   * - ``prach_sram_2p_256x32``
     - ``u_report``
     - ``clk`` on both ports
     - 1
   * - ``prach_clock_gate``
     - ``u_core_gate`` (lanes, chirp generator, detector and profile buffer)
     - ``clk``
     - 1
   * - ``prach_clock_gate``
     - the register gates of the units, listed in Clock gates
     - as listed
     - 120
   * - ``prach_clock_div``
     - ``u_clock_div``
     - ``clk``
     - 1
   * - ``prach_clock_mux``
     - ``u_ing_clock_mux``
     - ``ing_clk`` or ``clk``
     - 1
   * - ``prach_reset_sync``
     - ``u_divider_reset_sync``, ``u_core_reset/u_request_sync``, ``u_core_reset/u_core_reset_sync`` (``clk``), ``u_ing_reset_sync`` (ingress clock after the mux), ``u_axil_reset_sync`` (``axil_clk``)
     - as listed
     - 5
   * - ``prach_sync``
     - ``u_ingress/u_read_pointer_sync`` (5 bits, ingress clock), ``u_ingress/u_core_up_sync`` (ingress clock, no reset), ``u_ingress/u_write_pointer_sync`` (5 bits, ``clk``), ``u_ingress/u_hold_sync`` (``clk``), ``u_core_reset/u_request_level_sync`` (``clk``, no reset), ``u_axil/u_server_up_sync`` (``axil_clk``)
     - as listed
     - 6

The IHP block therefore holds 7 macros and the sky130 reference 12. The synchronizers hold 14 bits in 28 flip-flops and the reset synchronizers 10 flip-flops and 5 bypass muxes, in both kits. A synchronizer without a reset has its ``rst_n`` tied high in the common RTL.

Clock gates
-----------

Release 3.0 holds the 122 integrated clock gates of release 2.0, with the same instance names in both kits. Each instance of ``prach_clock_gate`` holds one kit cell ``u_gate``, and the divider holds one more, so the path of a gate cell is the wrapper instance's path followed by ``/u_gate``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 22 8

   * - Wrapper
     - Cell instance
     - IHP SG13G2
     - sky130
     - Count
   * - ``prach_clock_gate``
     - ``u_gate`` in each instance below
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - 121
   * - ``prach_clock_div``
     - ``u_clock_div/u_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - 1

The gates by unit are listed below. A name with an index stands for every value of the index in the range given, and names after the first of a row are in the same unit instance. The clock is the one at the gate's ``clk_in``.

.. list-table::
   :header-rows: 1
   :widths: 18 56 16 10

   * - Unit
     - Wrapper instances
     - Clock
     - Count
   * - Top level
     - ``u_core_gate``
     - ``clk``
     - 1
   * - Clock divider
     - ``u_clock_div`` (the divider's own gate, not a ``prach_clock_gate``)
     - ``clk``
     - 1
   * - Ingress unit
     - ``u_ingress/words[i].u_gate`` (i = 0 to 15)
     - ingress clock after ``u_ing_clock_mux``
     - 16
   * - Ingress unit
     - ``u_ingress/u_beat_gate``, ``u_update_gate``, ``u_cell_state_gate``, ``pending[c].u_gate`` (c = 0 to 7)
     - ``clk``
     - 11
   * - Bank ports
     - ``u_bank_port<b>/u_dispatch_gate``, ``u_bank_port<b>/u_bank_din_gate`` (b = 0 to 3)
     - ``clk``
     - 8
   * - Sequencer
     - ``u_seq/queue_entries[i].u_gate`` (i = 0 to 15), ``occasion_numbers[i].u_gate`` (i = 0 to 7), ``token_entries[i].u_gate`` (i = 0 to 7), ``zones[h].u_gate`` (h = 0, 1), ``u_entry_gate``, ``u_staged_gate``, ``u_commit_gate``, ``u_pass_gate``, ``u_cell_locked_gate``
     - ``clk``
     - 39
   * - Report queue
     - ``u_report_queue/u_write_gate``, ``u_rep_level_gate``, ``u_unread_gate``, ``u_read_pointer_gate``, ``u_mem_b_addr_gate``, ``u_qrd_data_gate``, ``slots[i].u_gate`` (i = 0 to 3)
     - ``clk``
     - 10
   * - AXI4-Lite slave
     - ``u_axil/u_request_gate``, ``u_read_answer_gate``
     - ``axil_clk``
     - 2
   * - AXI4-Lite slave
     - ``u_axil/u_response_gate``, ``u_overrun_count_gate``, ``u_drop_count_gate``, ``u_invalid_count_gate``, ``u_wait_count_gate``, ``u_job_count_gate``, ``u_lost_count_gate``
     - ``clk``
     - 7
   * - Correlator lanes
     - ``lanes[l].u_lane/u_shadow_out_gate``, ``lanes[l].u_lane/u_result_out_gate`` (l = 0 to 2)
     - ``clk_gated``
     - 6
   * - Chirp generator
     - ``u_chirp_gen/u_main_root_gate``, ``u_mark_gate``, ``u_next_gate``, ``u_next_sample_gate``
     - ``clk_gated``
     - 4
   * - Detector
     - ``u_detector/u_write_delay_gate``, ``u_result_gate``, ``u_power_gate``, ``noise_halves[h].u_gate`` (h = 0, 1), ``u_profile_gate``, ``u_preamble_base_gate``, ``u_zone_gate``, ``u_capture_zone_gate``, ``u_peak_gate``, ``u_peak_zone_gate``, ``fifo_entries[i].u_gate`` (i = 0 to 3), ``u_detections_gate``, ``u_report_gate``
     - ``clk_gated``
     - 17

``clk_gated`` is the output of ``u_core_gate``. The 120 register gates are those of the Kelantan-PRACH specification, section Power, where their registers and enables are given.

Memories
--------

Both kits present the same wrapper ports, mapped to the macro pins as below. On IHP the enables are active high and the write mask has one bit per data bit. On sky130 the selects are active low and the write mask has one bit per byte.

.. list-table:: Single-port wrappers (``prach_sram_512x64``, ``prach_sram_512x32``, ``prach_sram_64x64``)
   :header-rows: 1
   :widths: 16 40 44

   * - Wrapper port
     - IHP pin
     - sky130 pin, on each macro
   * - ``clk``
     - ``A_CLK``
     - ``clk0``
   * - ``ce``
     - ``A_MEN``
     - ``csb0`` = not ``ce``
   * - ``we``
     - ``A_WEN`` = ``ce`` and ``we``, ``A_REN`` = ``ce`` and not ``we``
     - ``web0`` = not ``we``
   * - ``addr``
     - ``A_ADDR``
     - ``addr0`` (64x64: ``addr0[7:6]`` zero)
   * - ``din``
     - ``A_DIN``
     - ``din0``, bits 31 to 0 on ``u_sram_lo`` and 63 to 32 on ``u_sram_hi``
   * - ``byte_mask`` (64x64 only)
     - ``A_BM``, each mask bit repeated over its eight data bits
     - ``wmask0``, ``byte_mask[3:0]`` on ``u_sram_lo`` and ``byte_mask[7:4]`` on ``u_sram_hi``
   * - ``dout``
     - ``A_DOUT``
     - ``dout0`` through the held-word register (see Read word)

.. list-table:: Two-port wrapper (``prach_sram_2p_256x32``)
   :header-rows: 1
   :widths: 16 40 44

   * - Wrapper port
     - IHP pin
     - sky130 pin
   * - ``clk``
     - ``A_CLK`` and ``B_CLK``
     - ``clk0`` and ``clk1``
   * - ``a_we``
     - ``A_MEN`` and ``A_WEN``
     - ``csb0`` = not ``a_we``
   * - ``a_addr``, ``a_din``
     - ``A_ADDR``, ``A_DIN``
     - ``addr0``, ``din0``
   * - ``b_re``
     - ``B_MEN`` and ``B_REN``
     - ``csb1`` = not ``b_re``
   * - ``b_addr``
     - ``B_ADDR``
     - ``addr1``
   * - ``b_dout``
     - ``B_DOUT``
     - ``dout1`` through the held-word register

Pins that a wrapper does not use are tied as below (wrappers named without their ``prach_sram_`` prefix). ``A_DLY`` and ``B_DLY`` are tied high because the IHP macros' datasheet recommends it. With ``A_BIST_EN`` and ``B_BIST_EN`` low the macros' BIST multiplexers select the functional pins.

.. list-table::
   :header-rows: 1
   :widths: 10 46 22 22

   * - Kit
     - Pins
     - Value
     - Wrappers
   * - IHP
     - ``A_DLY``, and ``B_DLY`` on the two-port macro
     - high
     - all memory wrappers
   * - IHP
     - ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``, and the ``B_BIST_`` pins on the two-port macro
     - low or zero
     - all memory wrappers
   * - IHP
     - ``A_BM``
     - all ones
     - 512x64, 512x32, 2p_256x32
   * - IHP
     - ``A_REN`` (port A only writes)
     - low
     - 2p_256x32
   * - IHP
     - ``A_DOUT``
     - open
     - 2p_256x32
   * - IHP
     - ``B_WEN`` (port B only reads)
     - low
     - 2p_256x32
   * - IHP
     - ``B_DIN``, ``B_BM``
     - zero
     - 2p_256x32
   * - sky130
     - ``clk1``, ``csb1``, ``addr1`` (read port unused)
     - low, high, zero
     - 512x64, 512x32, 64x64
   * - sky130
     - ``dout1``
     - open
     - 512x64, 512x32, 64x64
   * - sky130
     - ``wmask0``
     - all ones
     - 512x64, 512x32, 2p_256x32
   * - sky130
     - ``addr0[7:6]`` (words 64 to 255 unused)
     - zero
     - 64x64
   * - sky130
     - ``web0`` (port 0 only writes)
     - low
     - 2p_256x32
   * - sky130
     - ``dout0``
     - open
     - 2p_256x32

Read word
~~~~~~~~~

Every wrapper gives the read word in the cycle after the rising edge that takes the address, and holds it at its output until the next read. A write does not change the output. The common RTL registers each read word as it leaves the wrapper, with no logic in between, and relies on nothing more than this contract.

The IHP macros meet this contract themselves. They take address and controls at the rising edge and update ``A_DOUT`` (``B_DOUT``) from an output register after the clock-to-output delay, which the slow Liberty tables give as 6.3 to 6.7 ns for the 512-word macros and 5.0 to 5.6 ns for the others. ``A_REN`` is low in a write cycle, so the macros' write-through mode (read and write enabled together, which returns the written word) is never used and the output holds across writes.

The sky130 macros register their inputs at the rising edge, then read and write at the falling edge. The typical Liberty view times ``dout0`` and ``dout1`` from the falling edge of the clock (0.34 to 0.53 ns), and the macros' simulation model makes the word unknown 1 ns after the next rising edge, whether or not that cycle reads. Each sky130 memory wrapper therefore keeps the word itself. A register ``read_done`` is set in the cycle after a read, and the wrapper output is then the macro's word. ``held_dout`` takes that word at the end of the cycle and drives the output from then on. The path to the consumer's capture register therefore starts at the falling edge and has half a cycle, through one select (see Reference area and timing). These registers add 65 flip-flops to each 64-bit wrapper and 33 to each 32-bit wrapper, 391 in the design, which is the difference between the register counts of the two synthesized netlists (7,779 on IHP, 8,170 on sky130, at release 3.0).

Ports and widths
~~~~~~~~~~~~~~~~

Every sky130 macro has one read-write port and one read port (1RW+1R), while the IHP macros used here are single-port, apart from the two-port macro of the report queue. No IHP macro has the sky130 ports, so the wrappers map the logical memories as follows:

* A logical 512x64 bank is one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` on IHP and two ``sky130_sram_2kbyte_1rw1r_32x512_8`` on sky130. The profile buffer is one 512x32 macro in both kits.
* In the single-port wrappers the sky130 read-write port does all the work and the read port is idle, with its clock tied low.
* The 64x64 configuration memory takes the first 64 words of two 256-word sky130 macros.
* The report queue is the IHP two-port macro, written on port A and read on port B. On sky130 it is a 1RW+1R macro written on port 0, whose write enable is tied active, and read on port 1. Both ports are clocked by ``clk`` in both kits.

A read of the word written in the same cycle gives undefined data in both two-port wrappers, because the IHP macro has no conflict handling and the sky130 macro reads and writes at the same falling edge. The report queue never presents that case. The stream reads only words written in earlier cycles, and a diagnostic read over AXI4-Lite of the word being written waits one cycle.

Clock and synchronizer cells
----------------------------

The clock and synchronizer cells have the same pin names in both kits, so the two sets of wrappers differ only in the cell names.

.. list-table::
   :header-rows: 1
   :widths: 22 18 26 34

   * - Cell
     - Pins
     - Function in both kits
     - Connection
   * - Clock gate (``sg13g2_slgcp_1``, ``sky130_fd_sc_hd__sdlclkp_1``)
     - ``CLK``, ``GATE``, ``SCE``, ``GCLK``
     - latch-based, positive edge, test enable ORed with ``GATE`` ahead of the latch
     - ``GATE`` = the load condition of the registers behind the gate (``busy`` in ``u_core_gate``) and ``SCE`` = ``scan_en`` in every ``prach_clock_gate``, ``GATE`` = toggle register and ``SCE`` = ``test_mode`` in ``u_clock_div``
   * - Divider buffer (``sg13g2_buf_4``, ``sky130_fd_sc_hd__clkbuf_4``)
     - ``A``, ``X``
     - buffer
     - gate output to ``axil_clk``
   * - Clock mux (``sg13g2_mux2_2``, ``sky130_fd_sc_hd__mux2_2``)
     - ``A0``, ``A1``, ``S``, ``X``
     - 2-to-1 multiplexer
     - ``A0`` = ``ing_clk``, ``A1`` = ``clk``, ``S`` = ``test_mode``
   * - Synchronizer stage (``sg13g2_dfrbpq_1``, ``sky130_fd_sc_hd__dfrtp_1``)
     - ``CLK``, ``RESET_B``, ``D``, ``Q``
     - rising-edge flip-flop with asynchronous clear
     - two per bit in ``prach_sync``, two per ``prach_reset_sync`` with ``D`` of the first stage tied high
   * - Reset bypass (``sg13g2_mux2_2``, ``sky130_fd_sc_hd__mux2_2``)
     - ``A0``, ``A1``, ``S``, ``X``
     - 2-to-1 multiplexer
     - ``A0`` = second stage, ``A1`` = the reset input, ``S`` = ``test_mode``

The divider's buffer is a plain buffer on IHP and a clock buffer on sky130. It stays a cell of its own in both kits because ``axil_clk`` is defined on ``u_clock_div/u_buf/X`` in the functional and the reference constraints. In scan shift ``test_mode`` opens the divider gate, switches the ingress domain to ``clk`` and makes each reset port act directly through its bypass mux, so every chain runs on ``clk``. ``scan_en`` opens ``u_core_gate`` and the 120 register gates during shift, and in capture every gate follows its enable. The reference constraints hold ``test_mode`` and ``scan_en`` at 0.

The netlists do not always keep the wrapper's cell. The port-name check of run r12 found these changes, each under the wrapper's own instance name:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Netlist
     - Changes to the wrappers' cells
   * - IHP synthesis
     - none
   * - IHP routed netlist of release 3.0
     - 38 sg13g2_dfrbpq_1 of the synchronizers swapped for a scan twin, 37 of them sg13g2_sdfrbpq_1 (such as u_axil/u_server_up_sync/bits[0].u_stage1) and one sg13g2_sdfrbpq_2 (u_ingress/u_core_up_sync/bits[0].u_stage2), and 4 sg13g2_mux2_2 resized to sg13g2_mux2_1 (such as u_axil_reset_sync/u_bypass)
   * - sky130 reference synthesis
     - 1 sky130_fd_sc_hd__dfrtp_1 resized to sky130_fd_sc_hd__dfrtp_2 (u_ingress/u_read_pointer_sync/bits[2].u_stage2)

In release 2.0's routed netlist (run r11) all 38 ``sg13g2_dfrbpq_1`` of the synchronizers became ``sg13g2_sdfrbpq_1`` and its sky130 reference had 3 ``sky130_fd_sc_hd__dfrtp_1`` sized up. In release 1.2's routed netlist (run r10) all 38 ``sg13g2_dfrbpq_1`` were scan registers and 4 of the 6 ``sg13g2_mux2_2`` were ``sg13g2_mux2_1``, and its sky130 reference had 4 ``sky130_fd_sc_hd__dfrtp_1`` sized up to ``sky130_fd_sc_hd__dfrtp_2``.

The synchronizer stages are in the scan chains on IHP. The sky130 reference has no scan insertion.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Kit
     - Liberty views of the SRAMs
     - Other views
   * - IHP SG13G2
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -55 C)
     - LEF, GDS, CDL, behavioural Verilog, datasheet
   * - sky130
     - typical only (``TT_1p8V_25C``)
     - LEF, GDS, Magic, SPICE, behavioural Verilog

The IHP macros' fast views are characterized at -55 C, while the standard cells' fast corner is at -40 C. The layout and the sign-off pair them as they are. The sky130 reference times its macros at typical against the slow standard cells (``ss_100C_1v60``) and doubles the derate on the macros to 10% early and late, so its figures through the memories are estimates. The sky130 Liberty also sets a 0.04 ns transition limit on the address and mask pins, which the reference does not check.

Reference area and timing
-------------------------

The reference is the common RTL with the sky130 wrappers, synthesized at 85 MHz on ``clk``, 122.88 MHz on ``ing_clk`` and 42.5 MHz on ``axil_clk`` and timed by static timing after the buffering of wide nets, with ideal clocks and no wires (``make ref``, written to ``build/sky130/ref_timing.txt``). The figures below are from run r15, on the RTL of release 4.2, whose 122 clock gates are sky130_fd_sc_hd__sdlclkp_1 cells of the sky130 wrapper. Release 3.0's reference (run r12) had 23,944 cells, 291,805 um2 of cells and +1.453 ns on ``clk`` and +1.591 ns on ``ing_clk``. Release 2.0's reference (run r11) had 24,018 cells, 290,210 um2 of cells and +1.420 ns on ``clk`` and +1.567 ns on ``ing_clk``. Release 1.2's reference (run r10) had 24,833 cells, 323,475 um2 of cells and +1.715 ns on ``clk`` and +1.222 ns on ``ing_clk``, release 1.1's (run r09) 24,809 cells, 324,070 um2, +1.546 ns and +1.066 ns, and release 1.0's (run r08) 24,616 cells, 321,176 um2, +1.520 ns and +1.269 ns. The gates replace the load enable multiplexers of the registers behind them, which accounts for the smaller area of release 2.0. Every figure is an estimate, because the SRAMs have typical views only and the netlist has no wires.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - sky130 reference (estimate)
     - IHP, for comparison
   * - Standard cells
     - 23,902
     - 30,080 (synthesis)
   * - Registers
     - 8,171
     - 7,780 (synthesis)
   * - Cell area
     - 291,936 um2
     - 799,613 um2 on the strip and 802,253 um2 on the compact footprint (routed, sign-off's cell area without fill, run r16)
   * - Macros
     - 12
     - 7
   * - Macro area
     - 3,132,984 um2
     - 826,885 um2
   * - Setup slack, ``clk``
     - +1.375 ns at 85 MHz
     - strip +0.330 ns at 140 MHz and +1.484 ns at 120 MHz, compact footprint +0.312 ns and +1.466 ns on the core clock's paths (sign-off, run r16)
   * - Setup slack, ``ing_clk``
     - +1.467 ns
     -
   * - Setup slack, ``axil_clk``
     - +9.539 ns
     -
   * - Setup slack, ``axil_clk_out``
     - +13.598 ns
     -

The reference's macro area is nine 512-word macros at 284,538 um2 and three 256-word macros at 190,713 um2. The IHP figure is the sum of the seven macros' outlines in their LEF views. The reference's cell count includes the buffers added to wide nets before timing (23,794 cells from synthesis). In release 1.2's reference the worst path on ``clk`` ran from the sequencer's job-start register into the chirp generator's increment, and on ``ing_clk`` from the read-pointer synchronizer to ``s_axis_ing_tready`` under its output budget, not through the memories. In release 1.0's reference the worst ``clk`` path ran from ``m_axis_rep_tready`` into the report queue, and a query of the paths through the macros' read outputs, under the same constraints, gave +4.45 ns on the banks and the profile buffer and +4.50 ns on the configuration memory and the queue, for the half cycle from the falling edge. That query was not repeated on later releases, and the worst paths of release 2.0's reference were not traced.

Compact footprint
-----------------

Release 4.0 lays out the same synthesized IHP netlist on the compact footprint, so its wrapper instances, hand-placed cells, macros and clock gates are those above, and the sky130 reference is the same. The layout adds one kit cell outside the wrappers: ``u_profile_clock_gate``, an ``sg13g2_slgcp_1`` that clocks the profile buffer's macro in place of ``u_core_gate/u_gate`` (Kelantan-PRACH specification, section Compact outline). Its GATE and SCE pins take the same nets as ``u_core_gate/u_gate``, through buffers at most, so it passes and stops the same clock edges. The routed compact netlist holds 123 clock gate cells. The name check accepts a clock gate outside the wrappers only as such a copy, named ``<unit>_clock_gate``, whose inputs other than the clock come from the nets of a wrapper's gate of the same cell, and it fails on the copy when its enable is taken from another net (``make port-names-copy-bad``). In the routed compact netlist, as in the strip's, all 38 ``sg13g2_dfrbpq_1`` of the synchronizers are ``sg13g2_sdfrbpq_1`` and 4 of the 6 ``sg13g2_mux2_2`` are ``sg13g2_mux2_1`` (run r13).

Port checks
-----------

Both port checks are make targets of the project checks (``make port-check``, which runs ``port-reports`` and ``port-names``). ``make signoff`` runs them after the sign-off command, with the other project checks, and they do not run in continuous integration. The bad input that each must reject is given in Project checks.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Check
     - What it runs
     - Last result (runs r12 and r13)
   * - Port reports
     - The testbench's port run (``+test=port``, cells 0 and 1 with one root each) in the simulator, in four states with the kits' cell and macro models and without delays, on the RTL with the IHP wrappers, the RTL with the sky130 wrappers, the IHP netlist of synthesis and the sky130 reference netlist. The sky130 runs clock the core at 85 MHz. Every run must pass and print the same report words in the same order.
     - PASS, the 4 runs give the same 12 words
   * - Port names
     - No kit cell or macro name appears in ``rtl/*.sv``. In the IHP and sky130 netlists of synthesis and the routed IHP netlist, each cell that a wrapper instantiates stands under its wrapper instance with the wrapper's cell, resized or swapped for its scan twin at most, and no macro or integrated clock gate stands anywhere else.
     - PASS, 141 wrapper instances, 174 hand-placed cells on IHP and 179 on sky130, 122 clock gates in the IHP synthesis, 122 in the routed IHP netlist and 122 in the sky130 reference. On the compact footprint (run r13) the routed netlist holds 123, one of them the copy u_profile_clock_gate

The name check fails on a hand-placed cell that is missing from a netlist and on a clock gate outside the wrappers that is not a copy of a wrapper's gate (section Compact footprint). A netlist that passes therefore holds the 122 clock gates of Clock gates, among 174 hand-placed cells on IHP and 179 on sky130, and at most such copies besides.

What the checks leave out
-------------------------

The report comparison uses the synthesized IHP netlist. The routed netlist is held only to the name check here, and to the RTL by the equivalence checks. The port workload's cells 0 and 1 use banks 0 and 1, so banks 2 and 3 are compared only through the wrapper module that they share with them. The simulations have no cell delays, and the sky130 macro model's fixed delays are the only timing that they see. The IHP write-through mode is not used, and a mutant that forces it on the configuration memory's read enable survived in run r07 because the written word reaches no port. In run r09 the sign-off's mutant analysis set that mutant aside by its own rule and drew another. The sky130 reference is neither placed nor routed, and its hold, slew and capacitance are not checked.
