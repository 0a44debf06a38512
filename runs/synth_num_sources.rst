=============================================
Synthesis of trn_channel and NUM_SOURCES
=============================================

The first synthesis of the full partition ran at ``NUM_SOURCES = 9``, one
source per byte group, through the flow's own synthesis (``make
trn_channel-synth``: Yosys with slang, ``SYNTH_ARGS = -noabc``, empty adder
map, LVT/RVT/SLVT, SS corner). The top was synthesized the same way with the
four partitions as black boxes. A second synthesis of the partition ran with
``NUM_SOURCES = 3``, the smallest value allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - NUM_SOURCES
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2, SRAMs aside)
   * - trn_channel synthesis 1
     - 9
     - 36,938
     - 6,153
     - 129
     - 5,182
   * - trn_channel synthesis 2
     - 3
     - 26,801
     - 5,199
     - 111
     - 3,860
   * - trn_top synthesis 1 (own logic)
     - n/a
     - 17,506
     - 4,694
     - 48
     - 1,120 (with the two result SRAMs counted apart)

The figures are from ``synth_stat.txt`` of each run. Cell area is Yosys's
chip area less the SRAMs' Liberty area (9 x 687.8 um2 in the partition).

Diagnosis
=========

The plan's 22,000 cells a partition assumed about 0.25 um2 a cell. The cells
came out smaller (0.14 um2 on average at 9 sources), so the cell area fits
the planned outline while the count does not. The count is mostly fixed by
the 72 lanes and the 1,152 PHY port registers: every flop maps to DFFHQNx1,
which has only an inverted output, so about 2,500 inverters come with the
flops. Each source adds about 1,700 cells in the flow's mapping (its 64-bit
word, the PRBS step and its share of the 72 lane multiplexers, in both
sets).

Decision
========

``NUM_SOURCES`` is set to 3, the value within 3 to 18 that brings a channel
nearest 22,000 cells. The partition is still 4,800 cells (22%) above the
planned figure, so the planned size is corrected in the specification: about
27,000 cells a partition, 17,500 for the top's own logic, about 125,000 in
all. Nothing was padded or cut. Three sources also lower the select broadcast
from 1,152 to 384 nets across the partition width, well inside the routing
cap of about 12 sources.
