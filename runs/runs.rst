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
     - 
     - 
     - 1,620,208
