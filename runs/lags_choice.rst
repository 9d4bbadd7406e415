Choice of LAGS
==============

LAGS is set to the value whose cell count comes nearest the specification's
32,000 cells. The first synthesis of the full RTL (ORFS, ``ABC_AREA = 1``,
buffers from ABC removed) gave the counts below, on the RTL of the commit that
set LAGS, with ``make synth LAGS=N``.

.. list-table::
   :header-rows: 1

   * - LAGS
     - logic cells
     - cell area (um2)
     - flip-flops
   * - 1
     - 46,150
     - 650,582
     - 5,530
   * - 2
     - 54,033
     - 762,830
     - 6,411
   * - 3
     - 61,113
     - not recorded
     - about 6,400

Each lag costs about 7,500 cells, against the plan's 4,400, and the rest of
the design alone is already above 32,000. LAGS = 1 is therefore the nearest
value, at 44% above the specification's figure. The specification's cell count
is an estimate, and no function was cut or padded to approach it. With one lag
there is no delay readout, as the specification allows, and the profile holds
the prompt lag alone. The counts for LAGS = 3 come from the ORFS synthesis
report before the flow removed ABC's buffers (61,113 logic cells and 58,868
buffers).

The largest units against the plan, from a yosys mapping of each unit on the
slow library at LAGS = 3:

.. list-table::
   :header-rows: 1

   * - Unit
     - cells
     - plan
   * - average, 9 and 10-bit inputs
     - 406 and 442 each
     - 375 each
   * - modulation_removal
     - 2,047 each
     - 1,750 each
   * - correlator without its averages
     - 2,054 each
     - 1,050 each
   * - phase_rotator
     - 1,251 each
     - 500 each
   * - segment_timer
     - 3,107
     - 2,000
   * - window
     - 918 each
     - 600 each
