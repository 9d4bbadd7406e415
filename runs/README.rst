Runs
====

Each row is one run of the flow on the commit named. Slack is setup at the
slow corner with 5% derates and the specification's uncertainties, with ideal
clocks before the tree. Hold is the worst hold slack at the fast corner before
hold repair. Area is the standard-cell area without filler, and utilization
counts cells and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 842ebba
     - placement, global route
     - -0.49 placed, -1.16 routed
     - -9.79, -63.72
     - -0.59
     - 0
     - not run
     - 785,370
     - placement.rst
   * - P2
     - 842ebba with the k copy in each average
     - placement, global route
     - -0.03 placed, -1.03 routed
     - -0.03, -25.16
     - -0.60
     - 0
     - not run
     - not recorded
     - placement.rst
   * - P3
     - 3b7b77d
     - placement, global route
     - +0.08 placed, -0.61 routed
     - 0.00, -12.94
     - -0.63
     - 0
     - not run
     - 783,354
     - placement.rst

   * - F1
     - e690d57
     - GDS and sign-off
     - -0.957 routed
     - -6.62
     - +0.025 (shift removal -0.424)
     - 0
     - 0 router violations
     - 834,276
     - full_pass.rst

   * - P4
     - e690d57 with the window difference register, not landed
     - placement, global route
     - -0.11 placed, -2.05 routed
     - -0.11, -19.29
     - -0.67
     - 0
     - not run
     - not recorded
     - full_pass.rst
   * - P5
     - e690d57 RTL with the 5 um row halo at the SRAMs
     - placement, global route
     - +0.04 placed, -1.27 routed
     - 0.00, -18.21
     - -0.63
     - 0
     - not run
     - not recorded
     - full_pass.rst

From F1 on, the slack is from sign-off on extracted parasitics with
propagated clocks, and the hold figure is the worst of every mode and corner.
Cell counts per LAGS value are in lags_choice.rst.
