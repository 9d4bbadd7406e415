Release 1.5
===========

Release 1.5 is a new layout of release 1.4's RTL, which is unchanged. It
carries what release 1.4 carries: the two crossing mends at the end of an
``ahb_hresetn``, the ``CONFIGURATION`` register (interface revision 1.2) and
fill on every layer that the macro owns. Only the placement and the ECO stage
of the flow changed.

Misses of release 1.4
---------------------

Run F12 missed three timing checks of the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, ``func``, slow
     - -0.010 ns
     - ``u_window_2.removed[1]`` to ``u_window_2.sums[23]``
   * - removal, ``shift``, slow, typical, fast
     - -0.229, -0.154, -0.120 ns
     - ``ahb_hresetn`` to ``u_reset_fabric_compute.stage1`` and ``stage2``
       (RESET_B)
   * - hold, ``shift``, slow, typical, fast
     - -0.078, -0.070, -0.071 ns
     - ``ahb_hresetn`` to ``u_register_block.u_result_sender.u_fabric_sync.stage1``
       (D)

Cause of the setup miss
~~~~~~~~~~~~~~~~~~~~~~~

The running sums of a window feed the adder of its update and also the
estimator bus, 96 bits wide, which leaves the SRAM rows through the passage
between the upper SRAMs. In F12's placement all 96 sum registers of windows 2
and 3, whose SRAMs form the lower row, sat north of the upper row (y 317 to
461 um), while the registers that feed the adder (``removed``,
``write_data``) sat in the channel between the rows. Of the combinational
cells in the fan-in of each window's sums, 416 of 546 (window 2) and 395 of
565 (window 3) were placed north of the upper row, so single-drive cells
drove nets over the SRAM row and through the passage.

Cause of the shift misses
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage's second round searched for slow drivers in the session that
had read ``sdc/shift.sdc`` for the shift-mode hold repair. The shift input
delays on ``rst_n`` and ``ahb_hresetn`` outlast any later ``read_sdc``, so the
search found reset paths and put two ``sg13g2_buf_8`` on the ``ahb_hresetn``
fan-out, which brought the reset earlier to the ``clk``-domain synchronizer
and to the result sender's fabric synchronizer in scan shift.

Fixes
-----

Placement (``flow/place.tcl``) holds the 192 sum registers of windows 2 and 3
in the pocket between the lower SRAMs, under the passage, while the global
placer runs, and releases them for legalization. Each window takes five
registers a row on two thirds of the sites, with the fields in the order 0,
3, 1 and 2 from the top, so that the adder's input and output fields lie
nearest the channel. The soft blockage over the pocket still keeps other
logic out, so the adders stay in the channel above, and the estimator bus
goes straight up the passage.

The ECO stage now runs in three parts. The first round (``flow/eco.tcl``)
keeps its repairs and its shift-mode hold repair, routes and extracts its
edits, and ends. The second round (``flow/eco_round2.tcl``) runs in a fresh
session on that database and extraction with ``sdc/func.sdc`` alone, for its
upsizing and its slow-driver search. After each round ``flow/eco_check.tcl``
times both modes at both corners, one corner and mode to a session, as the
sign-off does. On run F12's ECO database it reports the shift misses
(hold -0.242 ns slow and -0.112 ns fast at
``u_reset_fabric_compute.stage1`` RESET_B, removal included), so it is seen
to fail on a bad input.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Database
     - Result
   * - ECO stage in three parts, placement as in F12
     - F12's routed database, ECO and finish stages only
     - shift mode met (worst hold +0.023 ns fast, +0.123 ns slow); setup
       -0.011 ns at ``u_window_2.sums[23]``, so the setup miss lies in the
       placement
   * - sum registers held in the channel, eight rows nearest the upper row
     - placement only
     - -8.60 ns at the place stage's global-route judgement (tns -81.35 ns),
       at ``u_window_2.memory_address[4]``: the channel was full, and the
       placer spread the windows' address logic over the upper row, where its
       nets run through the passage (0.35 to 0.54 pF). Not carried on.
   * - sum registers held in the pocket
     - run F13, every stage
     - see below

The place stage's global-route judgement, F12 against F13:

.. list-table::
   :header-rows: 1

   * - Figure
     - F12
     - F13
   * - worst setup, global route
     - -1.47 ns at ``u_window_2.sums[23]``
     - -0.54 ns at ``u_data_aided.baseline[3].u_average_antenna_imag.state[22]``
   * - total negative slack, global route
     - -17.52 ns
     - -15.62 ns
   * - nets through the passage
     - 192
     - 277
   * - fan-in cells of the sums in the channel or pocket, windows 2 and 3
     - 129 of 546, 169 of 565
     - 444 of 465, 445 of 463
   * - overflow
     - 0
     - 0

Run F13
-------

Run F13 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F13`` on commit
fcc58cd in a clean checkout. Its build folder held copies of the synthesis,
floorplan and placement stages built from the same content in the working
checkout, which make took under their content keys. Every later stage ran in
the run.

The stages' own lines:

.. code-block:: text

   global route: slow setup wns -0.610 ns tns -24.13 ns, hold wns -0.135 ns tns -0.30 ns
   global route repaired: slow setup wns -0.136 ns tns -0.43 ns, hold wns 0.000 ns tns 0.00 ns
   route: 0 routing violations, 0 antenna violations
   route: slow setup wns -1.388 ns tns -10.33 ns, hold wns -0.045 ns tns -0.05 ns
   eco: 14 slow drivers on setup paths buffered
   eco: round 1, 145 new or resized cells
   eco: round 2, 2 of 3 drivers over their limits upsized
   eco: round 2, not mended: u_window_3.u_memory.u_macro/A_DIN[15]
   eco: round 2, 0 slow drivers on setup paths buffered
   finish: slow setup wns 0.000 ns tns 0.00 ns, hold wns 0.000 ns tns 0.00 ns

On the extraction of the routed database the worst paths ran from the
compute domain's copy of the window length
(``u_register_block.u_settings_receiver.settings_register``, under the north
edge) to the read address of windows 0 and 2, through three single-drive
cells with 0.26 to 0.31 pF each. The first round buffered 14 such drivers and
left -0.491 ns on the same paths, where a ``buf_1`` that repair_design had
put in drove 0.30 pF with a 1.91 ns edge. The second round upsized it as a
driver over its slew limit, and the path then met.

Timing after each round, from ``flow/eco_check.tcl`` (hold includes removal):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Round 1, setup and hold
     - Round 2, setup and hold
   * - ``func`` slow
     - -0.491 ns, +0.129 ns
     - +0.084 ns at ``u_window_3.sums[23]``, +0.127 ns
   * - ``func`` fast
     - +1.496 ns, +0.025 ns
     - +1.496 ns, +0.024 ns
   * - ``shift`` slow
     - +5.471 ns, +0.129 ns
     - +5.471 ns, +0.127 ns
   * - ``shift`` fast
     - +6.584 ns, +0.014 ns
     - +6.584 ns, +0.015 ns

The sign-off of F13 met setup, hold, recovery and removal in both modes at
every corner, so the three slack rows of release 1.4 matched nothing, and it
failed two items that the flow had not seen:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 519 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_window_3.u_memory.u_macro/A_DIN[15] 0.9994 ns (at most 0.5952)
   FAIL  slack        41 of 45 items passed, 539 s
           fail output_setup/func/slow_1p08V_125C: -0.021557 ns (at least 0), u_estimator.fe_estimate[9]$_DFF_PN0_/Q to fe_estimate[9]; 1 of 115 endpoints miss, by 0.02156 ns in all

Its verdict was ``SIGNOFF FAIL mendoza_ace (not signed off): 25 passed;
failed: slack, electrical; open: mutants, drc``, with LVS, routing, IR drop,
power, gate-level simulation, equivalence and the bench passed, and only the
pending TopMetal2 density open in DRC. The sign-off's parasitics of this
filled database (526,930 metal fill shapes) equal those of its unfilled
finished database line for line, date apart, at the slow corner, in a
``--only parasitics`` run of the same command on the unfilled one, so the
``tool:`` row on the fill stands.

The slew miss is a ``buf_2`` that placement's repair left north of the upper
row, driving ``A_DIN[15]`` of window 3 through the passage. The second
round's upsizing lists a violating pin on a macro as not mended, since it
upsizes the cell that owns the pin.

The output miss comes from the order in which the flow reads its files.
``at_mean_arrival`` fixes the port delays from the registers' mean clock
arrival when the SDC is read, and every post-route stage, ``eco_check.tcl``
and the fill bound read the SDC before the extraction. On the F13 ECO
database one session at the slow corner gives:

.. list-table::
   :header-rows: 1

   * - Order
     - Required time at ``fe_estimate[9]``
     - Slack
   * - SDC, then SPEF
     - 5.10 ns
     - +0.48 ns
   * - SPEF, then SDC (as the sign-off)
     - 4.60 ns
     - -0.02 ns
   * - SDC, SPEF, SDC again
     - 4.60 ns
     - -0.02 ns

With the 0.5 ns later reference the hold repair had put a 1.3 ns
``sg13g2_dlygate4sd3_1`` on that output, which the sign-off's reference
turned into the setup miss.

Closure stage
-------------

A new stage (``flow/closure.tcl``) runs after the ECO stage on its database
and extraction. It reads ``sdc/func.sdc`` again on the extraction, swaps each
delay cell on an output path under 0.02 ns for a ``buf_2``, gives the driver
of every SRAM input whose slow-corner edge is over 0.5 ns the strongest drive
of its kind, repairs setup and then hold as the ECO stage's first round does,
and routes and extracts the edits. ``flow/mode_check.tcl`` then times both
modes at both corners with the extraction read first. The finish stage reads
its database, and the fill bound (``scripts/fill_timing.tcl``) now also reads
the extraction before the constraints. ``flow/eco_check.tcl`` keeps the old
order, so its figures for port paths count from the other reference.

Run F14
-------

Run F14 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F14`` on commit
d1c0b98 in a clean checkout. Its build folder held copies of run F13's
stages from synthesis to the ECO stage, whose content keys are unchanged,
and make built the closure stage and everything after it. The first attempt
at commit 66f344e stopped in the fill stage's first bound, where the fill
bound, now reading the extraction first, met an output port on a critical
path and ``get_nets`` failed on the port's pin (STA-2204). The bound skips
port pins since commit d1c0b98, whose net is also that of the cell pin beside
them, and the run was started again over the stages it had built.

The closure stage's own lines:

.. code-block:: text

   closure start: slow setup wns -0.022 ns tns -0.02 ns, hold wns 0.000 ns tns 0.00 ns
   closure: 1 delay cells on output setup paths swapped for buffers
   closure: 5 drivers of slow SRAM inputs upsized
   eco: round 3, 11 new or resized cells
   eco: round 3, 0 routing violations, 0 antenna violations
   check: mendoza_ace func fast setup +1.498 ns at fe_estimate[44]
   check: mendoza_ace func fast hold +0.030 ns at u_segment_timer.baseline[1].data[1]$_DFF_PN0_/D
   check: mendoza_ace func slow setup +0.078 ns at u_window_3.sums[23]$_DFF_PN0_/D
   check: mendoza_ace func slow hold +0.130 ns at u_correlator_3.lag[0].u_average_real.state[22]$_DFF_PN0_/SCD
   check: mendoza_ace shift fast setup +6.584 ns at u_register_block.u_settings_receiver.settings_register[9]$_DFF_PN0_/D
   check: mendoza_ace shift fast hold +0.013 ns at u_register_block.u_settings_receiver.settings_register[18]$_DFF_PN0_/RESET_B
   check: mendoza_ace shift slow setup +5.471 ns at u_register_block.u_settings_receiver.settings_register[9]$_DFF_PN0_/D
   check: mendoza_ace shift slow hold +0.130 ns at u_correlator_3.lag[0].u_average_real.state[22]$_DFF_PN0_/SCD

The sign-off of F14, in the order of the tool's lines for what did not pass
(runs/f14_signoff.txt has all of them):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        42 of 42 items passed, 355 s
   FAIL  clocks       15 of 16 items passed, 594 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.50151 ns (at most 0.5), u_window_1.read_word[49]$_DFF_PN0_/CLK at 2.698, mean 2.196; 1 of 176 port registers over
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  drc          3 of 4 items passed, 3822 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace
   SIGNOFF FAIL mendoza_ace (not signed off): 26 passed; failed: clocks; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record

Setup, hold, recovery and removal met in both modes at the slow, typical
and fast corners, and every slew, capacitance and fanout limit was met. The
clock check failed by 1.5 ps. The registers on port paths include the first
and last register of each scan chain, and chain 13 starts on
``u_window_1.read_word[49]``, a capture register of window 1's SRAM, whose
branch lies behind two delay buffers that the tree builder put ahead of the
SRAM's clock gate (``delaybuf_17_clk`` and ``delaybuf_18_clk``, 0.18 and
0.20 ns at the slow corner). In F13 the same register was 0.496 ns after the
mean, under the limit.

The hand-off check failed on the output hold of ``fe_*`` (-0.110 ns at the
slow corner and -0.131 ns at the fast one, at ``fe_estimate[2]``), which
it counts against the latest register of the whole ``clk`` tree in the view
(2.871 ns at the slow corner, window 3's registers in the channel). In F12
that delay was 2.451 ns and the check passed.

The fill bound with every fill shape tied to ground met both modes at both
corners (worst setup +0.041 ns at ``u_window_3.sums[23]``, worst hold
+0.005 ns in shift at the fast corner), against +0.078 ns and +0.013 ns on
the extraction without fill. The kit's density deck gave Activ 36.06%,
GatPoly 22.88%, Metal1 39.35%, Metal2 35.33%, Metal3 38.06%, Metal4 44.91%,
Metal5 47.96% and TopMetal1 31.03%.

Run F15
-------

Run F15 started ``make signoff`` at commit 51a08d8 over F14's stages up to
the ECO stage, with the closure stage also taking out, for each register at
either end of a scan chain more than 0.45 ns after the mean register arrival
of ``clk``, the tree's delay buffer on its clock path nearest to it. The
search, which reads the arrivals through the sign-off's own SDC procedures,
found only ``u_window_1.read_word[49]`` (0.496 ns on the ECO database,
0.502 ns on F14's closure database) and took out ``delaybuf_18_clk``. Inside
the incremental global route, remove_buffers stopped on GRT-0703. Before it,
the merged net got no global route, and the detailed router left 7 shorts
between ``delaynet_17_clk`` and the Metal5 straps over window 1's SRAM:

.. code-block:: text

   closure: u_window_1.read_word\[49\]$_DFF_PN0_ 0.496 ns after the mean, delaybuf_18_clk taken out
   eco: round 3, 7 routing violations, 0 antenna violations
   Error: closure.tcl, 150 eco: 7 routing violations and 0 antenna violations remain

The change was taken back, so the committed flow is that of F14, and the
port skew miss stands in ``signoff/pending``.

Not done or not checked
-----------------------

- The release verdict (``--release``) was not run. It allows no open item,
  and the mutant draw and the TopMetal2 density stay open.
- The output hold of the hand-off check is not mended. It needs a shorter
  clock path to the lower windows' registers, or a review of how the check
  counts the view's clock tree delay, and neither was tried.
- ``flow/eco_check.tcl`` still reads the constraints before the extraction,
  so the ECO stage's figures for port paths count from a reference up to
  0.5 ns off. The closure stage's ``flow/mode_check.tcl`` reads them in the
  sign-off's order. The flow stages before the closure stage read them in
  the old order too, which leaves their port-path repairs on that reference.
- The fill bound's first round found 25 paths under 0.1 ns at the slow
  corner in F14, where the bound of F13, on the old reference, found 23.
