Release 1.6
===========

Release 1.6 is a new closure of release 1.5's routed database. The RTL,
synthesis, placement, clock tree, routing and ECO stage are those of release
1.5, and so are the crossing mends, the ``CONFIGURATION`` register (interface
revision 1.2) and the fill on every layer that the macro owns. Only the
closure stage changed, in two steps that it takes before its repair.

Misses of release 1.5
---------------------

Run F14 met setup, hold, recovery and removal in both modes at every corner,
and missed two items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - sign-off port skew of ``clk``, ``func``, slow
     - 0.50151 ns against 0.5 ns
     - ``u_window_1.read_word[49]``, the first register of scan chain 13
   * - hand-off check, output hold of ``fe_*``
     - -0.110 ns slow, -0.131 ns fast
     - ``fe_estimate[2]``, against the latest register of the ``clk`` tree

Cause of the port skew miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers on port paths include the first and last register of every
scan chain. Chain 13 starts on a capture register of window 1's SRAM, and
that branch lies behind two delay buffers that the tree builder put ahead of
the SRAM's clock gate (``delaybuf_17_clk`` and ``delaybuf_18_clk``, 0.18 and
0.20 ns at the slow corner). The register was 2.698 ns against a mean
register arrival of 2.196 ns.

Cause of the output hold miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing views carry the earliest and latest register of each clock tree,
not the mean, so the hand-off check takes the chip's capture register of an
output to be clocked as late as the latest register of the macro. In
release 1.5 that is a register of window 3's memory branch
(``u_window_3.memory_address[1]``), 2.871 ns at the slow corner in the view,
1.20 ns after the earliest register, where the spread of release 1.4 was
0.70 ns. The earliest outputs leave their registers through one
``sg13g2_buf_4`` each (0.11 ns at the fast corner), and so came out before
that register's hold time.

Fixes
-----

Both fixes are steps of the closure stage (``flow/closure.tcl``), which
reads the constraints on the extraction, as the sign-off does:

- For every register at either end of a scan chain more than 0.45 ns after
  the mean register arrival of ``clk`` (both taken with the sign-off's own
  SDC procedures), the nearest delay buffer on its clock path becomes an
  ``sg13g2_buf_16``. The swap is made inside the incremental global route.
  Run F15 had taken the buffer out instead, which stopped remove_buffers with
  GRT-0703 inside the incremental route and left 7 shorts on the merged net
  when done before it.
- Each ``fe_*`` output whose earliest arrival at either corner is within
  the hold uncertainty and 0.1 ns of the latest ``clk`` register gets a delay
  cell in place of its output buffer: ``sg13g2_dlygate4sd1_1``, then ``sd2``,
  then ``sd3``, until it clears. The stage stops with an error when the
  longest is not enough. The outputs that need one had over 1 ns of setup
  slack at the slow corner, and the worst output setup path
  (``fe_estimate[44]``) needs none.

Trial on run F14's ECO database
-------------------------------

The stage with a 0.03 ns margin ran on copies of F14's stages up to the ECO
stage. It swapped ``delaybuf_18_clk`` and gave 17 outputs a delay cell, with
0 routing violations, and every mode at both corners stayed positive (setup
+0.078 ns slow, hold +0.013 ns in shift at the fast corner). Measured in a
session of its own with the sign-off's SDC procedures,
``u_window_1.read_word[49]`` went from 0.5015 to 0.3854 ns after the mean.
The outputs were measured against the latest register with a scratch
OpenSTA session per corner on the routed result, which reads the extraction
before ``sdc/func.sdc`` and takes the latest late arrival over every ``clk``
register (3.019 ns slow and 1.229 ns fast, 0.15 and 0.04 ns later than the
views' ``max_clock_tree_path``, so it is the stricter of the two):

.. list-table::
   :header-rows: 1

   * - Output, fast corner
     - F14
     - Trial, 0.03 ns margin
     - F16, 0.1 ns margin
   * - ``fe_estimate[2]``
     - -0.135 ns (``buf_4``)
     - +0.111 ns (``dlygate4sd3_1``)
     - +0.088 ns
   * - ``fe_estimate[39]``
     - -0.080 ns (``buf_4``)
     - -0.049 ns (``dlygate4sd2_1``)
     - +0.127 ns

``fe_estimate[39]`` had cleared 0.03 ns in the closure session, but the nets
rerouted after the swap came out shorter than the extraction that the
session reads, and the register's output edge got faster. The margin is
therefore 0.1 ns.

Run F16
-------

Run F16 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F16`` on commit
19e366d in a clean checkout. Its build folder held copies of run F14's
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
   eco: round 3, 34 new or resized cells
   eco: round 3, 0 routing violations, 0 antenna violations
   check: mendoza_ace func fast hold +0.030 ns at u_segment_timer.baseline[1].data[1]$_DFF_PN0_/D
   check: mendoza_ace func slow setup +0.077 ns at u_window_3.sums[23]$_DFF_PN0_/D
   check: mendoza_ace shift fast hold +0.012 ns at u_register_block.u_settings_receiver.settings_register[18]$_DFF_PN0_/RESET_B

The sign-off passed every check but the mutant draw and the TopMetal2
density, which are pending, and the clock check, which failed only because
its pending row had nothing left to cover:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 360 s
   FAIL  clocks       16 of 17 items passed, 526 s
           fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row mendoza_ace:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row
   SIGNOFF FAIL mendoza_ace (not signed off): 26 passed; failed: clocks; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record

The port skew of ``clk`` was 0.44364 ns at the slow corner, now at
``u_window_3.write_data[63]`` (2.639 ns against a mean of 2.195 ns), with 0
of 176 port registers over. The hand-off check passed all 58 checks, its
self-test failed on exactly its nine spoils, and every other own script
passed. The two met rows were then removed from ``signoff/pending``
(commit d8a8018).

Run F17
-------

Run F17 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F17`` on commit
d8a8018 in a clean checkout, over copies of all of F16's stages. The flow's
inputs are those of F16, so make rebuilt only the hand-off, whose key holds
the commit, and ran the sign-off and the own scripts again on the same
filled database. runs/f17_signoff.txt and runs/f17_own_scripts.txt hold the
lines.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 609 s
   PASS  clocks       16 of 16 items passed, 793 s
   OPEN  drc          3 of 4 items passed, 3563 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace [open: ...]
   OPEN  mutants      1 of 2 items passed, 3901 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside) [open: ...]
   SIGNOFF OPEN mendoza_ace (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record

Every item that failed is on the pending list, so the verdict is OPEN. Every
figure of the sign-off but the RTL simulation's run time equals F16's, and
every own script passed again: the hand-off check (58 of 58) and its
self-test, the four-state simulation, the floorplan and scan check, the
strict antenna check and its self-test, the fill comparison and its
self-test, the fill bound, the scan shift through all 16 chains, the cell
count and the loop report.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F14 (release 1.5)
     - F17 (release 1.6)
   * - setup, slow, ``func``
     - +0.078 ns
     - +0.077 ns
   * - hold, worst of both modes (fast)
     - +0.024 ns
     - +0.023 ns
   * - port skew of ``clk``, slow
     - 0.50151 ns
     - 0.44364 ns
   * - hand-off output hold of ``fe_*``, slow and fast
     - -0.110, -0.131 ns
     - +0.416, +0.091 ns
   * - hand-off input hold of ``fe_*``, fast
     - not printed (the check failed first)
     - +0.010 ns at ``fe_sample_valid``
   * - fill bound, setup and hold with grounded fill
     - +0.041, +0.005 ns
     - +0.041, +0.005 ns
   * - standard cells placed
     - 61,051
     - 61,056
   * - cell area
     - 916,337 um2
     - 916,417 um2

Fill and parasitics
-------------------

The ``tool:`` row on the fill was tried again. ``signoff run`` with
``--only parasitics`` on F16's unfilled finished database gave parasitics
equal line for line, date apart, to those of the sign-off of the filled one,
at the slow, typical and fast corners. The row stands, and the bound with
grounded fill stands in for it.

Not done or not checked
-----------------------

- The mutant draw stays at 25 of 30. A run of ``--only
  lock,design,bench,mutants`` with ``patience = 16`` in place of 4 drew the
  same survivors, whose equivalence proofs keep the tool's limit of 20 s of
  CPU time. The change was not kept.
- The release verdict (``--release``) was not run, since the mutant draw and
  the TopMetal2 density stay open.
- The hand-off input hold of ``fe_sample_valid`` at the fast corner has
  +0.010 ns, the least margin of any hand-off figure. It was not worked on.
- ``flow/eco_check.tcl`` still reads the constraints before the extraction,
  as noted for release 1.5.
- The latest register of the ``clk`` tree (window 3's memory branch) was not
  moved earlier. A shorter tree spread would give the outputs their hold
  margin without delay cells.
