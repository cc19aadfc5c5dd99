Runs
====

Each row is one run of the flow on the full design (eight cells, NUM_LANES = 3, seven SRAMs) at the IHP slow corner with 5% derates and the specification's uncertainties. Slack is in ns on clk. A dash means the stage was not reached. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01_first_placement.rst
     - 4522622
     - detailed placement (ideal clocks)
     - +0.82
     - 0.00
     - not timed
     - not routed
     - not routed
     - 1,620,208
   * - r02_first_signoff.rst
     - 24b463c
     - GDS, sign-off (five checks failed)
     - +0.882
     - 0.00
     - +0.074
     - 0
     - 2 (router)
     - 1,655,856
   * - r03_sync_pairs_and_grid.rst
     - b71806c
     - GDS
     - +0.924
     - 0.00
     - +0.053
     - 0
     - 0 (router)
     - not recorded
   * - r04_signoff.rst
     - 2ea4115
     - GDS, sign-off (all checks pass)
     - +0.937
     - 0.00
     - +0.024
     - 0
     - 0
     - 1,658,855
   * - r05_core_reset_and_overrun.rst
     - c2501da
     - GDS, sign-off (all checks pass)
     - +1.017
     - 0.00
     - +0.052
     - 0
     - 0
     - 1,657,443
   * - r06_grid_and_floorplan.rst
     - 8d11be7 (netlist), grid and floorplan of bf51e0f
     - GDS, grid, power, IR, routing and DRC checks
     - +0.929 (flow)
     - 0.00
     - +0.086 (flow)
     - 0
     - 0
     - 1,658,076
   * - r07_closure.rst
     - e96f574
     - GDS after the ECO stage, sign-off (all checks pass)
     - +0.848
     - 0.00
     - +0.112
     - 0
     - 0
     - 1,661,194
   * - r08_release_1_0.rst
     - 58ce83d
     - release: clean clone to GDS and views, sign-off with the release bars (all checks pass)
     - +0.848
     - 0.00
     - +0.112
     - 0
     - 0
     - 1,661,194
   * - r09_release_1_1.rst
     - df25eea
     - release 1.1: release 1.0's layout with the functional ECO and spare cells, sign-off with the release bars (all checks pass)
     - +0.848
     - 0.00
     - +0.111
     - 0 (the base's)
     - 0
     - 1,673,125
   * - r10_release_1_2.rst
     - 0238d00
     - release 1.2: release 1.1's layout with the metal-only ECO from 17 spare cells, sign-off with the release bars (all checks pass)
     - +0.848
     - 0.00
     - +0.111
     - 0 (the base's)
     - 0
     - 1,673,125
   * - r11_release_2_0.rst
     - 7bb935d
     - release 2.0: 120 register clock gates on a new layout of release 1.2's footprint, sign-off with the release bars (all checks pass, 39.3 mW)
     - +0.889
     - 0.00
     - +0.123
     - 1 (global route)
     - 0
     - 1,626,194
   * - r12_release_3_0.rst
     - c5cc42f
     - release 3.0: the 140 MHz grade of release 2.0 on the same footprint, one layout signed off at 140 MHz and at 120 MHz (all checks pass at both, 46.4 and 39.9 mW)
     - +0.278 (140 MHz), +1.432 (120 MHz)
     - 0.00
     - +0.131
     - 2 (global route)
     - 0
     - 1,634,607
   * - r13_release_4_0.rst
     - f0296f7
     - release 4.0: release 3.0's netlist on the compact footprint (2,889.60 by 899.64 um), signed off at 140 MHz and 120 MHz beside the strip (all checks pass at both, 45.9 and 39.4 mW)
     - +0.508 (140 MHz), +1.458 (120 MHz)
     - 0.00
     - +0.125
     - 0 (global route)
     - 0
     - 1,618,103
   * - r14_release_4_1.rst
     - b83a4a1
     - release 4.1: a new compact layout, south pins on Metal2 and Metal4 in turn and the sequencer's job side placed in a region, signed off at 140 MHz and 120 MHz (all checks pass at both, 46.2 and 39.8 mW)
     - +0.526 (140 MHz), +1.508 (120 MHz)
     - 0.00
     - +0.132
     - 0 (global route)
     - 0
     - 1,624,762
   * - r15_release_4_2.rst
     - ca58bb2
     - release 4.2: the core-up mend after short rst_n pulses, new layouts of both footprints, all four configurations signed off (all checks pass, strip 45.7 and 39.3 mW, compact 45.9 and 39.5 mW)
     - strip +0.330 (140 MHz), +1.484 (120 MHz); compact +0.309, +1.463
     - 0.00
     - strip +0.127, compact +0.128
     - 0 (global route)
     - 0
     - 1,626,311 (strip), 1,629,040 (compact)
   * - r16_release_4_3.rst
     - e5fcbf5
     - release 4.3: the reset-path ECO on release 4.2's layouts, the fall of tvalid after rst_n 2.695 ns (strip) and 3.128 ns (compact), all four configurations signed off (all checks pass, strip 45.7 and 39.3 mW, compact 45.9 and 39.5 mW)
     - core clock: strip +0.330 (140 MHz), +1.484 (120 MHz); compact +0.312, +1.466; reset path legs +0.227 and +0.177
     - 0.00
     - strip +0.127, compact +0.128
     - 0 (global route)
     - 0
     - 1,626,498 (strip), 1,629,138 (compact)
