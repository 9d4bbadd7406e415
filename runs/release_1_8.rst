Release 1.8
===========

Release 1.8 is a new closure of release 1.5's routed database, as releases
1.6 and 1.7 were. The RTL, synthesis, placement, clock tree, routing and ECO
stage are those of release 1.5. Only the closure stage changed: its input
delay-cell step, which release 1.7 applied to the ``fe_*`` inputs, now also
covers the ``ahb_*`` inputs.

Margin of release 1.7
---------------------

In run F18 the smallest hand-off margin was the input hold of the ``ahb_*``
group at the fast corner:

.. code-block:: text

   PASS port hold ahb_* fast: worst input hold slack +0.044 ns at ahb_hwdata[1], worst output hold slack +0.193 ns at ahb_hresp (mendoza_ace_fast_1p32V_m40C_early.lib, minimum delay 0.0 to 0.0 ns on hclk, hold uncertainty 0.05 ns, insertion 0.368 to 0.482 ns, 20 fF, 23 unread inputs without arcs)

Measured in a scratch session on F18's closure database as the closure
stage measures it (hold slack with the launch at the earliest ``hclk``
register, 0.391 ns at the fast corner), 20 ``ahb_haddr`` and ``ahb_hwdata``
bits cleared that register by 0.044 to 0.1 ns at the fast corner. Their
setup slack is over 6 ns, since the bus budget leaves 10.4 ns of the 20 ns
``hclk`` period to the macro.

Fix
---

The closure stage's input step (``flow/closure.tcl``) runs once per clock:
``fe_sample`` and ``fe_sample_valid`` against the earliest ``clk`` register
and every ``ahb_*`` input against the earliest ``hclk`` register. An input
that no register reads has no path and is passed over. An input is measured
first, and only one that needs a delay cell must drive exactly one input
buffer, which becomes ``sg13g2_dlygate4sd1_1``, then ``sd2``, then ``sd3``
until the input clears the earliest register by 0.1 ns beyond the hold
uncertainty at both corners. The stage stops when the longest is not enough
or the setup slack falls under 0.5 ns. A trial of the step on F18's ECO
database gave the same cells as run F19 below.

Run F19
-------

Run F19 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F19`` on commit
5c17e48 in a clean checkout. Its build folder held copies of run F18's
stages from synthesis to the ECO stage, whose content keys are unchanged,
and make built the closure stage and everything after it. The closure
stage's own lines, the 21 lines that name each new delay cell left out:

.. code-block:: text

   closure start: slow setup wns -0.022 ns tns -0.02 ns, hold wns 0.000 ns tns 0.00 ns
   closure: 1 delay cells on output setup paths swapped for buffers
   closure: 5 drivers of slow SRAM inputs upsized
   closure: u_window_1.read_word\[49\]$_DFF_PN0_ 0.496 ns after the mean, delaybuf_18_clk becomes sg13g2_buf_16
   closure: 1 clock delay buffers ahead of late chain ends swapped for buffers
   closure: latest clk register 3.019 ns slow, 1.229 ns fast, 22 output drivers made delay cells
   closure: earliest clk register 1.810 ns slow, 0.733 ns fast, 1 input buffers made delay cells
   closure: earliest hclk register 0.945 ns slow, 0.390 ns fast, 20 input buffers made delay cells
   eco: round 3, 55 new or resized cells
   eco: round 3, 0 routing violations, 0 antenna violations
   check: mendoza_ace func fast hold +0.030 ns at u_segment_timer.baseline[1].data[1]$_DFF_PN0_/D
   check: mendoza_ace func slow setup +0.077 ns at u_window_3.sums[23]$_DFF_PN0_/D
   check: mendoza_ace shift fast hold +0.012 ns at u_register_block.u_settings_receiver.settings_register[18]$_DFF_PN0_/RESET_B

Three address bits (``ahb_haddr[7]`` to ``[9]``) took ``sg13g2_dlygate4sd2_1``
and 17 write data bits ``sg13g2_dlygate4sd1_1``; ``fe_sample_valid`` took
``sg13g2_dlygate4sd1_1`` as in release 1.7.

The sign-off gave the verdict of F18, with the same open items, both
pending. runs/f19_signoff.txt and runs/f19_own_scripts.txt hold the lines.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 331 s
   PASS  clocks       16 of 16 items passed, 537 s
   OPEN  drc          3 of 4 items passed, 3138 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace [open: ...]
   OPEN  mutants      1 of 2 items passed, 3460 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside) [open: ...]
   SIGNOFF OPEN mendoza_ace (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record

Against F18, the sign-off's report differs only on the register block's
side and in the fifth digit elsewhere: the worst removal in shift mode at the
fast corner is +0.023366 ns against +0.023404 ns on the same path, the port
skew of ``hclk`` is 0.11962 ns against 0.1197 ns at the slow corner, the
shift-mode output setup of ``ahb_hrdata[4]`` lost 0.014 ns of its 23 ns at
the slow corner, and the slow corner's wire capacitance rose from 426.3 to
426.4 pF. In the control draw the set-aside analysis finished for mutant
103 again, as in F17, and mutant 113 survived; control logic passed at 18
of 20. The hand-off check passed all 58 checks and its self-test failed on
exactly its nine spoils. Every other own script passed: the four-state
simulation, the floorplan and scan check, the strict antenna check and its
self-test, the fill comparison and its self-test, the fill bound, the scan
shift through all 16 chains, the cell count and the loop report.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F18 (release 1.7)
     - F19 (release 1.8)
   * - setup, slow, ``func``
     - +0.077 ns
     - +0.077 ns
   * - hold and removal, worst of both modes (fast)
     - +0.023404 ns
     - +0.023366 ns
   * - hand-off input hold of ``ahb_*``, slow
     - +0.170 ns at ``ahb_haddr[9]``
     - +0.366 ns at ``ahb_haddr[8]``
   * - hand-off input hold of ``ahb_*``, fast
     - +0.044 ns at ``ahb_hwdata[1]``
     - +0.126 ns at ``ahb_haddr[4]``
   * - hand-off output hold of ``ahb_*``, slow and fast
     - +0.644, +0.193 ns
     - +0.676, +0.205 ns
   * - hand-off output setup of ``ahb_*``, slow
     - +4.021 ns at ``ahb_hrdata[4]``
     - +4.007 ns at ``ahb_hrdata[4]``
   * - hand-off input hold of ``fe_*``, fast
     - +0.128 ns at ``fe_sample_valid``
     - +0.128 ns at ``fe_sample_valid``
   * - fill bound, setup and hold with grounded fill
     - +0.041, +0.005 ns
     - +0.041, +0.005 ns
   * - Metal2, Metal3 and Metal4 density
     - 35.33%, 37.98%, 44.91%
     - 35.32%, 37.97%, 44.92%
   * - standard cells placed; buffers, logic cells
     - 61,056; 5,453, 53,376
     - 61,056; 5,433, 53,396
   * - cell area (finish stage)
     - 916,417 um2
     - 916,417 um2

The 20 delay cells replace buffers one for one, so the placed count stays
and the cell count moves 20 cells from buffers to logic, where it counts
delay cells. The smallest hand-off margin is now the output hold of
``fe_estimate[2]`` at the fast corner, +0.091 ns, which the latest ``clk``
register sets.

Not done or not checked
-----------------------

- The mutant draw stays at 25 of 30.
- The release verdict (``--release``) was not run, since the mutant draw and
  the TopMetal2 density stay open.
- ``flow/eco_check.tcl`` still reads the constraints before the extraction,
  as noted for release 1.5.
- The latest register of the ``clk`` tree (window 3's memory branch) was not
  moved earlier.
- The closure stage measures the earliest ``hclk`` register at 0.390 ns at
  the fast corner, 0.022 ns later than the views' ``min_clock_tree_path``
  (0.368 ns), so the hand-off check counts up to 0.022 ns less margin than
  the stage. ``ahb_haddr[4]``, which the stage did not change, is the
  check's worst input at +0.126 ns.
