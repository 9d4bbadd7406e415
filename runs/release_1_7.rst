Release 1.7
===========

Release 1.7 is a new closure of release 1.5's routed database, as release
1.6 was. The RTL, synthesis, placement, clock tree, routing and ECO stage are
those of release 1.5. Only the closure stage changed, in one step that it
takes before its repair.

Margin of release 1.6
---------------------

Run F17 met every timing item of the sign-off and passed the hand-off check,
whose smallest margin was the input hold of ``fe_sample_valid`` at the fast
corner:

.. code-block:: text

   PASS port hold fe_* fast: worst input hold slack +0.010 ns at fe_sample_valid, worst output hold slack +0.091 ns at fe_estimate[2] (mendoza_ace_fast_1p32V_m40C_early.lib, minimum delay 0.0 to 0.0 ns on clk, hold uncertainty 0.05 ns, insertion 0.697 to 1.189 ns, 20 fF)

The timing views carry the earliest and latest register of each clock tree,
not the mean register arrival from which the sign-off counts the link
budgets, so the hand-off check takes the chip's launching register of an
input to be clocked as early as the earliest register of the macro (0.697 ns
at the fast corner). ``fe_sample_valid`` reaches
``u_sample_capture.sample_valid`` through its input buffer (``sg13g2_buf_4``,
0.069 ns at the fast corner) and an ``sg13g2_and3_2`` (0.106 ns), and that
register is clocked about 0.05 ns after the earliest one (run F16's hand-off
check paths). Every ``fe_sample``
bit goes to its register through the input buffer alone and cleared the
earliest register by 0.158 ns or more.

Fix
---

The closure stage (``flow/closure.tcl``) now measures, for every ``fe_*``
input, its hold slack as the sign-off's constraints give it with the launch
moved from the input delay's reference to the earliest ``clk`` register, at
both corners. Where that margin is under 0.1 ns, the one buffer that the
input drives becomes ``sg13g2_dlygate4sd1_1``, then ``sd2``, then ``sd3``,
until it clears. The stage stops with an error when the longest is not
enough, and when the input's setup slack falls under 0.5 ns at either
corner. The same procedure now lengthens the earliest outputs' buffers, and
the latest and earliest register come from one procedure. On copies of run
F16's stages, the output step gave the same delay cells with the old and the
new code (21 outputs when run alone on the ECO database), and the input step
made the buffer of ``fe_sample_valid`` a ``dlygate4sd1_1``, measured at
+0.132 ns fast and +0.482 ns slow.

Run F18
-------

Run F18 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F18`` on commit
cca56b9 in a clean checkout. Its build folder held copies of run F16's
stages from synthesis to the ECO stage, whose content keys are unchanged,
and make built the closure stage and everything after it. The closure
stage's own lines:

.. code-block:: text

   closure start: slow setup wns -0.022 ns tns -0.02 ns, hold wns 0.000 ns tns 0.00 ns
   closure: 1 delay cells on output setup paths swapped for buffers
   closure: 5 drivers of slow SRAM inputs upsized
   closure: u_window_1.read_word\[49\]$_DFF_PN0_ 0.496 ns after the mean, delaybuf_18_clk becomes sg13g2_buf_16
   closure: 1 clock delay buffers ahead of late chain ends swapped for buffers
   closure: latest clk register 3.019 ns slow, 1.229 ns fast, 22 output drivers made delay cells
   closure: fe_sample_valid is now sg13g2_dlygate4sd1_1, hold +0.482 ns slow and +0.132 ns fast against the earliest register
   closure: earliest clk register 1.810 ns slow, 0.733 ns fast, 1 input buffers made delay cells
   eco: round 3, 35 new or resized cells
   eco: round 3, 0 routing violations, 0 antenna violations
   check: mendoza_ace func fast hold +0.030 ns at u_segment_timer.baseline[1].data[1]$_DFF_PN0_/D
   check: mendoza_ace func slow setup +0.077 ns at u_window_3.sums[23]$_DFF_PN0_/D
   check: mendoza_ace shift fast hold +0.012 ns at u_register_block.u_settings_receiver.settings_register[18]$_DFF_PN0_/RESET_B

The earliest register here (0.733 ns fast) is taken over every ``clk``
register with the sign-off's own SDC procedures on the closure session's
extraction, and lies 0.036 ns after the views' ``min_clock_tree_path``
(0.697 ns), so the hand-off check counts a little less margin than the
stage.

The sign-off gave the verdict of F17, with the same open items, both
pending. runs/f18_signoff.txt and runs/f18_own_scripts.txt hold the lines.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 314 s
   PASS  clocks       16 of 16 items passed, 497 s
   OPEN  drc          3 of 4 items passed, 3798 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace [open: ...]
   OPEN  mutants      1 of 2 items passed, 3804 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside) [open: ...]
   SIGNOFF OPEN mendoza_ace (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record

Every check's text in the sign-off's report equals F17's, build paths apart,
but for these: the setup slack at the slow corner is 0.077366 ns against
0.077363 ns, on the same path, and two port skew figures differ in the fifth
digit. In the control draw the set-aside
analysis did not finish for mutant 103 (``u_estimator.finished`` without
reset), which survived, where F17 had set it aside and drawn mutant 113;
control logic passed at 18 of 20 in both. The hand-off check passed all 58
checks and its self-test failed on exactly its nine spoils. Every other own
script passed: the four-state simulation, the floorplan and scan check, the
strict antenna check and its self-test, the fill comparison and its
self-test, the fill bound, the scan shift through all 16 chains, the cell
count and the loop report.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F17 (release 1.6)
     - F18 (release 1.7)
   * - setup, slow, ``func``
     - +0.077 ns
     - +0.077 ns
   * - hold, worst of both modes (fast)
     - +0.023 ns
     - +0.023 ns
   * - port skew of ``clk``, slow
     - 0.44364 ns
     - 0.44364 ns
   * - hand-off input hold of ``fe_*``, slow
     - +0.109 ns at ``fe_sample_valid``
     - +0.425 ns at ``fe_sample[72]``
   * - hand-off input hold of ``fe_*``, fast
     - +0.010 ns at ``fe_sample_valid``
     - +0.128 ns at ``fe_sample_valid``
   * - hand-off input setup of ``fe_*``, slow
     - +0.661 ns at ``fe_sample[34]``
     - +0.661 ns at ``fe_sample[34]``
   * - hand-off output hold of ``fe_*``, slow and fast
     - +0.416, +0.091 ns
     - +0.416, +0.091 ns
   * - fill bound, setup and hold with grounded fill
     - +0.041, +0.005 ns
     - +0.041, +0.005 ns
   * - metal fill shapes
     - 527,005
     - 526,650
   * - standard cells placed
     - 61,056
     - 61,056
   * - cell area
     - 916,417 um2
     - 916,417 um2

The smallest hand-off margin is now the input hold of ``ahb_hwdata[1]`` at
the fast corner, +0.044 ns, which this release did not change.

Tried and not kept
------------------

- A bench run of ``rst_n`` pulses in ``scan_mode``, each shorter than half a
  ``clk`` period with no ``clk`` edge inside, passed on the RTL and failed in
  the sign-off's gate-level simulation on both netlists of release 1.6
  (``signoff run ... --only design,bench,coverage,gatesim`` with that bench):
  the compute domain stayed in reset for as long as ``scan_mode`` was 1. In
  the Verilator model that the sign-off builds from the netlist, the term
  ``rst_n`` AND ``scan_mode`` of the compute reset's bypass is assigned only
  in the model's start-up code, so it stays 0. Built into the sign-off's
  mutated RTL from run F17, the run caught none of the five survivors of the
  full draw. It was not added.

Not done or not checked
-----------------------

- The mutant draw stays at 25 of 30.
- The release verdict (``--release``) was not run, since the mutant draw and
  the TopMetal2 density stay open.
- ``flow/eco_check.tcl`` still reads the constraints before the extraction,
  as noted for release 1.5. Changing it would key the ECO stage anew.
- The latest register of the ``clk`` tree (window 3's memory branch) was not
  moved earlier.
- Raising ``scan_mode`` with a reset input high can pulse the internal
  resets (integration notes, Test). This follows from the netlist's
  structure and was not simulated with delays.
