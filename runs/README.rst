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
   * - P6
     - 4e1a46c with the lower windows' sums preset in the channel, not landed
     - placement, trial global route
     - +0.11 placed, -2.12 routed
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - second_pass.rst
   * - F2
     - 4e1a46c
     - GDS and sign-off
     - +0.080
     - 0.00
     - +0.027
     - 0
     - 0 markers
     - 835,636
     - second_pass.rst
   * - F2e
     - 2248b13, ECO again on F2's routed database
     - GDS and sign-off
     - +0.080
     - 0.00
     - +0.027
     - 0
     - 0 router violations, sign-off DRC report lost
     - 836,320
     - second_pass.rst
   * - F3
     - a2ba281, make signoff from an empty build folder
     - GDS and sign-off
     - +0.080
     - 0.00
     - +0.027
     - 0
     - 0 markers
     - 836,320
     - second_pass.rst
   * - F4
     - 2d0957f's clock tree fix on F3's placed database, own build folder
     - GDS and sign-off
     - +0.121
     - 0.00
     - +0.024
     - 0
     - 0 markers
     - 837,070
     - second_pass.rst
   * - F5
     - 2d0957f, make signoff from an empty build folder
     - GDS and sign-off
     - +0.121
     - 0.00
     - +0.024
     - 0
     - 0 markers
     - 837,070
     - second_pass.rst
   * - T1
     - 05176f8, make signoff over F5's build folder
     - GDS and sign-off
     - +0.083
     - 0.00
     - -0.188 (shift)
     - 0
     - 0 markers
     - 898,669
     - closure_pass.rst
   * - T2
     - fb5356b's ECO on T1's routed database
     - GDS and timing sign-off
     - +0.086
     - 0.00
     - +0.032
     - 0
     - not run (strict antenna 0 markers)
     - 898,761
     - closure_pass.rst
   * - F6
     - fb5356b, make signoff from an empty build folder in a clean checkout
     - GDS, sign-off and release verdict
     - +0.086
     - 0.00
     - +0.032
     - 0
     - 0 markers
     - 898,761
     - closure_pass.rst
   * - F7
     - ba00e73, make signoff from an empty build folder in a clean checkout
     - GDS, sign-off, hand-off and release verdict
     - +0.086
     - 0.00
     - +0.032
     - 0
     - 0 markers
     - 898,761
     - release_1_1.rst
   * - E1
     - d816f4d, ECO 1 (first version) on the release database rebuilt that day
     - ECO 1 GDS and its sign-off
     - +0.087
     - 0.00
     - +0.032
     - 0
     - 0 markers
     - 898,964
     - eco1.rst
   * - F8
     - 9d8a0c9, make signoff in a clean checkout, release stages as built from empty that day
     - GDS, ECO 1, both sign-offs and both hand-offs
     - +0.086 (ECO 1 +0.087)
     - 0.00
     - +0.032 (ECO 1 +0.032)
     - 0
     - 0 markers (both)
     - 898,761 (ECO 1 898,979)
     - eco1.rst
   * - F9
     - 0f1778c, make signoff from an empty build folder in a clean checkout, then the sign-offs again in that folder
     - GDS, ECO 1, both sign-offs, both release verdicts and both hand-offs
     - +0.086 (ECO 1 +0.087)
     - 0.00
     - +0.032 (ECO 1 +0.032)
     - 0
     - 0 markers (both)
     - 898,761 (ECO 1 898,979)
     - eco1.rst
   * - F10
     - afed9d4, make signoff in the session's checkout, stages up to the fill built from empty that day
     - fill, both sign-offs, both release verdicts, hand-off of 1.3
     - +0.086 (filled +0.087; +0.056 with the fill grounded)
     - 0.00
     - +0.032 (filled +0.032; +0.027 with the fill grounded)
     - 0
     - 0 markers; filled: TopMetal2 density only
     - 898,761 (filled 898,979)
     - fill.rst
   * - F11
     - 0fd549d, make signoff from an empty build folder in a clean checkout
     - GDS, ECO 1, fill, both sign-offs, both release verdicts and both hand-offs
     - +0.086 (filled +0.087; +0.056 with the fill grounded)
     - 0.00
     - +0.032 (filled +0.032; +0.027 with the fill grounded)
     - 0
     - 0 markers; filled: TopMetal2 density only
     - 898,761 (filled 898,979)
     - fill.rst
   * - F12
     - e65cc74, make signoff over the stages of an empty-folder build of the same content, in a clean checkout
     - GDS, fill, sign-off, release verdict and hand-off of release 1.4
     - -0.010 (-0.059 with the fill grounded)
     - -0.01
     - +0.030 functional; shift removal -0.229, shift hold -0.078
     - 0
     - TopMetal2 density only
     - 913,815
     - release_1_4.rst
   * - F12E
     - fcc58cd, ECO and finish stages on F12's routed database
     - finished database
     - -0.011
     - -0.01
     - +0.023 (shift, fast)
     - 0
     - 0 router violations
     - 913,745
     - release_1_5.rst
   * - P8
     - fcc58cd with the sums held in the channel, not landed
     - placement, global route
     - +0.02 placed, -8.60 routed
     - 0.00, -81.35
     - -0.59
     - 0
     - not run
     - not recorded
     - release_1_5.rst
   * - F13
     - fcc58cd, make signoff over copied synthesis to placement stages, in a clean checkout
     - GDS, fill and sign-off
     - -0.022 (output fe_estimate[9]), +0.084 inside
     - -0.02
     - +0.024 functional, +0.015 shift
     - 0
     - TopMetal2 density only
     - 916,074
     - release_1_5.rst
   * - F14
     - d1c0b98, make signoff over F13's stages up to the ECO stage, in a clean checkout
     - GDS, closure stage, fill, sign-off and hand-off of release 1.5
     - +0.078
     - 0.00
     - +0.024 (shift, fast); clk port skew 0.5015 against 0.5
     - 0
     - TopMetal2 density only
     - 916,337
     - release_1_5.rst
   * - F15
     - 51a08d8, make signoff over F14's stages up to the ECO stage, stopped
     - closure stage (7 routing violations)
     - not reached
     - not reached
     - not reached
     - 0
     - 7 shorts on the merged clock net
     - not recorded
     - release_1_5.rst
   * - T16
     - 19e366d with a 0.03 ns output margin, closure stage on F14's ECO database, not landed
     - closure stage
     - +0.078
     - 0.00
     - +0.013 (shift, fast)
     - 0
     - 0 router violations
     - not recorded
     - release_1_6.rst
   * - F16
     - 19e366d, make signoff over F14's stages up to the ECO stage, in a clean checkout
     - GDS, closure stage, fill, sign-off and hand-off of release 1.6
     - +0.077
     - 0.00
     - +0.023 (shift, fast); clk port skew 0.444
     - 0
     - TopMetal2 density only
     - 916,417
     - release_1_6.rst
   * - F17
     - d8a8018, make signoff over all of F16's stages, in a clean checkout
     - sign-off and hand-off of release 1.6 again, on F16's database
     - +0.077
     - 0.00
     - +0.023 (shift, fast)
     - 0
     - TopMetal2 density only
     - 916,417
     - release_1_6.rst
   * - F18
     - cca56b9, make signoff over F16's stages up to the ECO stage, in a clean checkout
     - GDS, closure stage with the input delay cell, fill, sign-off and hand-off of release 1.7
     - +0.077
     - 0.00
     - +0.023 (shift, fast); hand-off input hold of fe_sample_valid +0.128 (fast)
     - 0
     - TopMetal2 density only
     - 916,417
     - release_1_7.rst
   * - F19
     - 5c17e48, make signoff over F18's stages up to the ECO stage, in a clean checkout
     - GDS, closure stage with the ahb_* input delay cells, fill, sign-off and hand-off of release 1.8
     - +0.077
     - 0.00
     - +0.023 (shift, fast); hand-off input hold of ahb_* +0.126 (fast)
     - 0
     - TopMetal2 density only
     - 916,417
     - release_1_8.rst

From F1 on, the slack is from sign-off on extracted parasitics with
propagated clocks, and the hold figure is the worst of every mode and corner.
Cell counts per LAGS value are in lags_choice.rst.

signoff.csv holds the main figures that ``signoff run
signoff/mendoza_ace.toml --record`` wrote, renewed on run F6, written again
by runs F7 to F11 with the rows of ECO 1 and the filled database, and by run
F12 for the filled database of release 1.4, by run F14 for that of
release 1.5, by run F17 for that of release 1.6, by run F18 for that of
release 1.7 and by run F19 for that of release 1.8. final_loops.rpt (``make loop-report``, scripts/loop_report.tcl,
here on the filled database), final_clocks.rpt (``make clock-report``),
pin_order.txt (scripts/pin_order.tcl) and floorplan.png (``make
floorplan-picture``) are generated from run F19's databases by the scripts
named, and equal F16's. layout.png and layout_corner.png (``make
layout-picture``) are drawn from F19's filled GDS:
the whole block's metal, and the north-east corner with its Activ, GatPoly
and Metal1 fill.
