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

The design holds 21 wrapper instances. The paths are hierarchical instance names from ``prach_top``.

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

The sky130 macros register their inputs at the rising edge, then read and write at the falling edge. The typical Liberty view times ``dout0`` and ``dout1`` from the falling edge of the clock (0.34 to 0.53 ns), and the macros' simulation model makes the word unknown 1 ns after the next rising edge, whether or not that cycle reads. Each sky130 memory wrapper therefore keeps the word itself. A register ``read_done`` is set in the cycle after a read, and the wrapper output is then the macro's word. ``held_dout`` takes that word at the end of the cycle and drives the output from then on. The path to the consumer's capture register therefore starts at the falling edge and has half a cycle, through one select (see Reference area and timing). These registers add 65 flip-flops to each 64-bit wrapper and 33 to each 32-bit wrapper, 391 in the design, which is the difference between the register counts of the two synthesized netlists (7,760 on IHP, 8,151 on sky130).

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
     - ``GATE`` = ``busy`` and ``SCE`` = ``scan_en`` in ``u_core_gate``, ``GATE`` = toggle register and ``SCE`` = ``test_mode`` in ``u_clock_div``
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

The divider's buffer is a plain buffer on IHP and a clock buffer on sky130. It stays a cell of its own in both kits because ``axil_clk`` is defined on ``u_clock_div/u_buf/X`` in the functional and the reference constraints. In scan shift ``test_mode`` opens the divider gate, switches the ingress domain to ``clk`` and makes each reset port act directly through its bypass mux, so every chain runs on ``clk``. ``scan_en`` opens the core clock gate during shift. The reference constraints hold ``test_mode`` and ``scan_en`` at 0.

The netlists do not always keep the wrapper's cell. The port-name check of run r10 found these changes, each under the wrapper's own instance name:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Netlist
     - Changes to the wrappers' cells
   * - IHP synthesis
     - none
   * - IHP routed netlist of release 1.2 (after the metal-only ECO)
     - all 38 ``sg13g2_dfrbpq_1`` are scan registers (37 ``sg13g2_sdfrbpq_1``, 1 ``sg13g2_sdfrbpq_2``), swapped after the floorplan. 4 of the 6 ``sg13g2_mux2_2`` are ``sg13g2_mux2_1`` (the reset bypass of ``u_core_reset/u_core_reset_sync``, for example).
   * - sky130 reference synthesis
     - 4 ``sky130_fd_sc_hd__dfrtp_1`` sized up to ``sky130_fd_sc_hd__dfrtp_2`` (``u_ingress/u_read_pointer_sync/bits[0].u_stage2``, for example). Release 1.1's reference had none, and release 1.0's had 3.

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

The reference is the common RTL with the sky130 wrappers, synthesized at 85 MHz on ``clk``, 122.88 MHz on ``ing_clk`` and 42.5 MHz on ``axil_clk`` and timed by static timing after the buffering of wide nets, with ideal clocks and no wires (``make ref``, written to ``build/sky130/ref_timing.txt``). The figures below are from the build of run r10, on the RTL of release 1.2. Release 1.1's reference (run r09) had 24,809 cells, 324,070 um2 of cells and +1.546 ns on ``clk`` and +1.066 ns on ``ing_clk``, and release 1.0's (run r08) 24,616 cells, 321,176 um2 of cells, +1.520 ns and +1.269 ns. The changes of the AXI4-Lite slave moved the other paths through synthesis alone. Every figure is an estimate, because the SRAMs have typical views only and the netlist has no wires.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - sky130 reference (estimate)
     - IHP, for comparison
   * - Standard cells
     - 24,833
     - 36,663 (synthesis)
   * - Registers
     - 8,151
     - 7,760 (synthesis)
   * - Cell area
     - 323,475 um2
     - 846,240 um2 (routed, sign-off's cell area without fill, run r10)
   * - Macros
     - 12
     - 7
   * - Macro area
     - 3,132,984 um2
     - 826,885 um2
   * - Setup slack, ``clk``
     - +1.715 ns at 85 MHz
     - +0.848 ns at 120 MHz (sign-off, run r10)
   * - Setup slack, ``ing_clk``
     - +1.222 ns
     -
   * - Setup slack, ``axil_clk``
     - +9.576 ns
     -
   * - Setup slack, ``axil_clk_out``
     - +13.598 ns
     -

The reference's macro area is nine 512-word macros at 284,538 um2 and three 256-word macros at 190,713 um2. The IHP figure is the sum of the seven macros' outlines in their LEF views. The reference's cell count includes the buffers added to wide nets before timing (24,641 cells from synthesis). Its worst path on ``clk`` runs from the sequencer's job-start register into the chirp generator's increment, and on ``ing_clk`` from the read-pointer synchronizer to ``s_axis_ing_tready`` under its output budget, not through the memories. In release 1.0's reference the worst ``clk`` path ran from ``m_axis_rep_tready`` into the report queue, and a query of the paths through the macros' read outputs, under the same constraints, gave +4.45 ns on the banks and the profile buffer and +4.50 ns on the configuration memory and the queue, for the half cycle from the falling edge. That query was not repeated on release 1.1 or 1.2, and the worst paths of release 1.2's reference were not traced.

Port checks
-----------

Both port checks are make targets of the project checks (``make port-check``, which runs ``port-reports`` and ``port-names``). ``make signoff`` runs them after the sign-off command, with the other project checks, and they do not run in continuous integration. The bad input that each must reject is given in Project checks.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Check
     - What it runs
     - Last result (run r10)
   * - Port reports
     - The testbench's port run (``+test=port``, cells 0 and 1 with one root each) in the simulator, in four states with the kits' cell and macro models and without delays, on the RTL with the IHP wrappers, the RTL with the sky130 wrappers, the IHP netlist of synthesis and the sky130 reference netlist. The sky130 runs clock the core at 85 MHz. Every run must pass and print the same report words in the same order.
     - PASS, the 4 runs give the same 12 words
   * - Port names
     - No kit cell or macro name appears in ``rtl/*.sv``. In the IHP and sky130 netlists of synthesis and the routed IHP netlist, each cell that a wrapper instantiates stands under its wrapper instance with the wrapper's cell, resized or swapped for its scan twin at most, and no macro or integrated clock gate stands anywhere else.
     - PASS, 21 wrapper instances, 54 hand-placed cells on IHP and 59 on sky130, 2 clock gates in each netlist

What the checks leave out
-------------------------

The report comparison uses the synthesized IHP netlist. The routed netlist is held only to the name check here, and to the RTL by the equivalence checks. The port workload's cells 0 and 1 use banks 0 and 1, so banks 2 and 3 are compared only through the wrapper module that they share with them. The simulations have no cell delays, and the sky130 macro model's fixed delays are the only timing that they see. The IHP write-through mode is not used, and a mutant that forces it on the configuration memory's read enable survived in run r07 because the written word reaches no port. In run r09 the sign-off's mutant analysis set that mutant aside by its own rule and drew another. The sky130 reference is neither placed nor routed, and its hold, slew and capacitance are not checked.
