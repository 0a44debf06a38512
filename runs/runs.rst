=============
Table of runs
=============

One row per run that decided something. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps uncertainty, ideal
clocks before the tree; hold, overflow and DRC need the clock tree and
routing, which no run has reached yet. Cells and area are standard cells
without fill or taps, SRAMs aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - synthesis 1, NUM_SOURCES 9
     - trn_channel
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,182
     - 36,938
     - synth_num_sources.rst
   * - synthesis 2, NUM_SOURCES 3
     - trn_channel
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,860
     - 26,801
     - synth_num_sources.rst
   * - synthesis 1
     - trn_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,120
     - 17,506
     - synth_num_sources.rst
   * - placement, NUM_SOURCES 9
     - trn_channel
     - detailed placement
     - 0 (met)
     - 0
     - not run
     - not run
     - not run
     - n/a
     - 36,938 at synthesis
     - placement.rst
   * - placement, NUM_SOURCES 3
     - trn_channel
     - detailed placement
     - +205 (worst slack)
     - 0
     - not run
     - not run
     - not run
     - 10,874 with SRAMs, 51%
     - 26,801 at synthesis
     - placement.rst
   * - first top placement
     - trn_top
     - detailed placement
     - -1,370
     - -777,307
     - not run
     - not run
     - not run
     - n/a
     - 17,506 at synthesis
     - placement.rst
   * - placement with the crossing and test_mode fixes
     - trn_top
     - detailed placement
     - +18.8 (worst slack)
     - 0
     - -9 ps at an SRAM pin, ideal clocks
     - not run
     - not run
     - 94,837 with SRAMs and partitions, 48%
     - 17,506 at synthesis
     - placement.rst
