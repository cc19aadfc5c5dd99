Kelantan-PRACH port record
==========================

Kelantan-PRACH has one RTL tree for both kits. Every kit cell and macro is instantiated by hand in a wrapper module, and each kit has its own set of wrappers in ``rtl/ihp/`` (IHP SG13G2) and ``rtl/sky130/`` (the sky130 reference). The two sets have the same module names and ports, so the common RTL and every instance name above the wrappers are the same in both kits. This record maps each memory macro and each clock and synchronizer cell of the IHP set to the sky130 set and gives the differences between them.

Cells and macros
----------------

Each logical memory is one IHP macro. On sky130 a 64-bit word takes two 32-bit macros side by side, ``u_sram_lo`` for bits 31 to 0 and ``u_sram_hi`` for bits 63 to 32, which share the address and the controls.

.. list-table::
   :header-rows: 1
   :widths: 18 16 24 18 24

   * - Wrapper
     - IHP instance
     - IHP cell or macro
     - sky130 instance
     - sky130 cell or macro
   * - ``prach_sram_512x64``
     - ``u_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_sram_lo``, ``u_sram_hi``
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``prach_sram_512x32``
     - ``u_sram``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``prach_sram_64x64``
     - ``u_sram``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - ``u_sram_lo``, ``u_sram_hi``
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``prach_sram_2p_256x32``
     - ``u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``prach_clock_div``
     - ``u_gate``
     - ``sg13g2_slgcp_1``
     - ``u_gate``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``prach_clock_div``
     - ``u_buf``
     - ``sg13g2_buf_4``
     - ``u_buf``
     - ``sky130_fd_sc_hd__clkbuf_4``
   * - ``prach_clock_gate``
     - ``u_gate``
     - ``sg13g2_slgcp_1``
     - ``u_gate``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``prach_clock_mux``
     - ``u_mux``
     - ``sg13g2_mux2_2``
     - ``u_mux``
     - ``sky130_fd_sc_hd__mux2_2``
   * - ``prach_reset_sync``
     - ``u_stage1``, ``u_stage2``
     - ``sg13g2_dfrbpq_1``
     - ``u_stage1``, ``u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
   * - ``prach_reset_sync``
     - ``u_bypass``
     - ``sg13g2_mux2_2``
     - ``u_bypass``
     - ``sky130_fd_sc_hd__mux2_2``
   * - ``prach_sync``
     - ``bits[i].u_stage1``, ``bits[i].u_stage2``
     - ``sg13g2_dfrbpq_1``
     - ``bits[i].u_stage1``, ``bits[i].u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``

The wrappers are used at these instances of the design:

===========================  ========================================================================  =========
Wrapper                      Instances                                                                 Count
===========================  ========================================================================  =========
``prach_sram_512x64``        ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``                        4
``prach_sram_512x32``        ``u_profile``                                                             1
``prach_sram_64x64``         ``u_config``                                                              1
``prach_sram_2p_256x32``     ``u_report``                                                              1
``prach_clock_div``          ``u_clock_div``                                                           1
``prach_clock_gate``         ``u_core_gate``                                                           1
``prach_clock_mux``          ``u_ing_clock_mux``                                                       1
``prach_reset_sync``         ``u_core_reset_sync``, ``u_ing_reset_sync``, ``u_axil_reset_sync``,       4
                             ``u_divider_reset_sync``
``prach_sync``               ``u_ingress/u_read_pointer_sync`` (5 bits),                               5
                             ``u_ingress/u_write_pointer_sync`` (5 bits), ``u_ingress/u_hold_sync``,
                             ``u_ingress/u_core_up_sync``, ``u_axil/u_server_up_sync``
===========================  ========================================================================  =========

The IHP block therefore holds 7 macros and the sky130 reference 12. The synchronizers hold 26 flip-flops and the reset synchronizers 8 more, in both kits.

Read word
---------

Every wrapper gives the read word one cycle after the address and holds it until the next read. The IHP macros do so themselves, and the IHP wrappers connect ``A_DOUT`` (``B_DOUT`` on the two-port macro) straight to the wrapper output. The sky130 macros drive their read word only until the next rising edge, so each sky130 memory wrapper keeps it. A register ``read_done`` marks the cycle after a read, in which the output is the macro's own word, and ``held_dout`` takes that word at the end of the cycle and drives the output afterwards. A sky130 memory wrapper therefore has 33 registers (32-bit word) or 65 registers (64-bit word) that its IHP counterpart lacks, and a path from the macro output through the select to the wrapper output.

On the IHP single-port macros ``A_MEN`` is ``ce``, ``A_WEN`` is ``ce`` and ``we``, and ``A_REN`` is ``ce`` and not ``we``. On sky130 port 0 takes the active-low ``csb0`` (not ``ce``) and ``web0`` (not ``we``). In both two-port wrappers a read of the word written in the same cycle gives undefined data.

Views
-----

The IHP macros have slow, typical and fast Liberty views. Their fast views are characterized at -55 C, while the standard cells' fast corner is at -40 C. The sky130 macros have a typical view only (``TT_1p8V_25C``), so the reference synthesis times them at typical against slow standard cells, and its figures through the memories are estimates.

Unused ports and ties
---------------------

Pins that a wrapper does not use are tied as below, where the wrappers are named without their ``prach_sram_`` prefix. ``A_DLY`` and ``B_DLY`` are tied high because the IHP macros' datasheet asks for it.

======  ==========================================================  ===============================================  ====================================
Kit     Pins                                                        Value                                            Wrappers
======  ==========================================================  ===============================================  ====================================
IHP     ``A_DLY``, ``B_DLY`` (two-port)                             high                                             all memory wrappers
IHP     ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``,              low or zero                                      all memory wrappers
        ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
        ``A_BIST_DIN``, ``A_BIST_BM``, ``B_BIST_`` pins (two-port)
IHP     ``A_BM``                                                    all ones                                         512x64, 512x32, 2p_256x32
IHP     ``A_BM``                                                    each ``byte_mask`` bit over its eight bits       64x64
IHP     ``A_REN`` (port A only writes)                              low                                              2p_256x32
IHP     ``A_DOUT``                                                  open                                             2p_256x32
IHP     ``B_WEN`` (port B only reads)                               low                                              2p_256x32
IHP     ``B_DIN``, ``B_BM``                                         zero                                             2p_256x32
sky130  ``clk1``, ``csb1``, ``addr1`` (read port unused)            low, high, zero                                  512x64, 512x32, 64x64
sky130  ``dout1``                                                   open                                             512x64, 512x32, 64x64
sky130  ``wmask0``                                                  all ones                                         512x64, 512x32, 2p_256x32
sky130  ``wmask0``                                                  ``byte_mask[3:0]`` on ``u_sram_lo``,             64x64
                                                                    ``byte_mask[7:4]`` on ``u_sram_hi``
sky130  ``addr0[7:6]`` (words 64 to 255 unused)                     zero                                             64x64
sky130  ``web0`` (port 0 only writes)                               low                                              2p_256x32
sky130  ``dout0``                                                   open                                             2p_256x32
======  ==========================================================  ===============================================  ====================================

The two-port memory writes through port A (IHP) or port 0 (sky130) and reads through port B or port 1. Both ports are clocked by ``clk`` in both kits.

Clock and synchronizer cells
----------------------------

The clock and synchronizer cells have the same pin names in both kits (``CLK``, ``GATE``, ``SCE`` and ``GCLK`` on the clock gates, ``A0``, ``A1``, ``S`` and ``X`` on the muxes, ``CLK``, ``RESET_B``, ``D`` and ``Q`` on the flip-flops), so the two sets differ only in the cell names. The divider's buffer is a plain buffer on IHP and a clock buffer on sky130. It stays a cell of its own in both kits because ``axil_clk`` is defined on its output pin. The divider's toggle register is inferred by synthesis in both kits and is not a kit cell of the wrapper.

The netlists do not always keep the wrapper's cell. In the IHP layout every ``sg13g2_dfrbpq_1`` is swapped for its scan twin ``sg13g2_sdfrbpq_1`` after the floorplan, synchronizer stages included. Timing repair in either kit can also change the drive strength of a wrapper cell under the same instance name (``sg13g2_mux2_1`` in place of ``sg13g2_mux2_2`` at a reset bypass, for example). The port-name check in Project checks allows these two changes and no other.
