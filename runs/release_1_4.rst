Release 1.4
===========

Release 1.4 is a new layout of the RTL with two crossing faults mended. It
carries what release 1.3 delivered: the ``CONFIGURATION`` register
(interface revision 1.2), which is now part of the RTL, and fill on every
layer that the macro owns. It was built by ``make signoff`` from synthesis to
the filled hand-off, so no ECO is applied. ECO 1's scripts, patches and
configuration stay in eco/ and run at commit e90ae44.

Faults
------

Both faults lay at the end of an ``ahb_hresetn``, in release 1.3's RTL.

A ``COMMIT`` right after both resets completed OKAY and was lost. With both
resets asserted together, ``ahb_hresetn`` released on edge E0 and ``rst_n``
later, a write to ``CONTROL`` on E1 and a ``COMMIT`` on E2 completed OKAY,
``UNCOMMITTED`` cleared and ``COMMIT_PENDING`` read 0, and the compute domain
started with the defaults and kept them. The settings sender is cleared by
its reset combiner, whose output rises two ``hclk`` edges after either reset
is released, and its synchronized copy of ``ahb_hresetn`` was reset by the
same signal and read 0 until E4. A commit whose data phase ended on E2 met the
first stage in reset, and one that ended on E3 was dropped at the second
stage, which still saw the copy at 0. The register block had been out of
reset since E0.

A result set ready after the register block's reset had ended was dropped.
With a set in flight when ``ahb_hresetn`` alone fell, the results receiver
took that set four edges after the release, and the four-phase handshake kept
the result sender busy until about eight ``hclk`` cycles after the release.
The sender loaded a set only while the handshake was idle, so a set ready in
that time was not sent. The specification allows a loss only while the
sender can still see the register block in reset, which is up to five
``hclk`` cycles after the release.

Fix
---

The settings sender's first stage is reset with the register block, and its
copy of the commit (``staged``) has no reset, since it is read only after a
commit. The synchronized copy of ``ahb_hresetn`` has no reset and reads 1
two edges after the release. A commit on E1 or E2 therefore reaches the rest
of the sender after it has left reset. The drop window at an ``ahb_hresetn``
fall is unchanged, because the copy still lags the port by two edges.

The result sender copies each set into a register of its own (``captured``),
whatever the state of the handshake, confirms the copy over the next three
``clk`` edges as before, and loads the held bus from it once the handshake is
idle. The request follows one ``clk`` cycle after the load. The drop window
at an ``rst_n`` fall is unchanged. The register costs 213 flip-flops and one
clock gate at LAGS = 1.

Tests
-----

The bench run ``test=release_edges`` is new. Its first part writes a commit
on E2 after power-on, one of the reset values on E1, one on E3 as a control,
and ``DELAY`` and ``COMMIT`` on E1 and E2 after both resets in mid-traffic,
reads ``COMMIT_PENDING`` until the compute domain holds its settings, and
probes the mode, k and fine delay in force. Its second part releases an
``ahb_hresetn`` that fell with a set in flight so that the next set is ready
5.5 to 12 ``hclk`` cycles later, and requires that set in ``SEQUENCE`` before
the one after it, with its shadow words bit-exact. On release 1.3's RTL it
printed seven errors, among them:

.. code-block:: text

   ERROR ... power-on, CONTROL 00000711 on E1, COMMIT on E2, rst_n 100 ns after E0: COMMIT_PENDING 0 in 2 of 3 STATUS reads before the settings were taken (first STATUS 00000001), BPSK k = 7 in force, expected QPSK k = 8
   ERROR ... ahb_hresetn released 7.05 hclk cycles before fe_estimate_valid of set 11: the set was lost, SEQUENCE read 10 until set 12 came

On this RTL it passes:

.. code-block:: text

   ahb_hresetn released 5.5 to 12 hclk cycles before a set of short_a: 7 of 7 sets arrived
   run release_edges: 6277 clk cycles, 29 estimate sets, 13 commits
   BENCH PASS

Every other bench run passed on both RTL versions. The run checks the
release only at ``hclk`` = 20 ns.

The mutant draw over the new RTL first caught 24 of 30 over all modules. Its
survivor 10 (the result sender's request without reset) gave a set after
both resets with a transfer in flight, and control survivors 95 (a settings
start during a commit's confirmation) and 112 (an early estimate switch in
phase rotator 3) changed port values too. The runs ``resets``,
``release_edges`` and ``commits`` now check those cases, each seen to fail
on its mutant applied by hand, and the draw catches 25 of 30 over all
modules and 18 of 20 in control logic. The five survivors of the full draw
change no port in any cycle (``signoff/pending``).

Layout
------

The new RTL went through every stage from synthesis in an empty build
folder. Synthesis gave 51,309 logic cells (51,038 for release 1.3's RTL
with ECO 1 outside it), and scan stitching gave chains of 374 and 375
flip-flops on ``clk`` and 424 on ``hclk``. The stages' own lines:

.. code-block:: text

   global route: slow setup wns -0.846 ns tns -24.46 ns, hold wns -0.140 ns tns -0.81 ns
   global route repaired: slow setup wns -0.228 ns tns -0.56 ns, hold wns 0.000 ns tns 0.00 ns
   route: 0 routing violations, 0 antenna violations
   route: slow setup wns -0.551 ns tns -2.39 ns, hold wns 0.000 ns tns 0.00 ns

The ECO stage, which repairs the routed database on its extraction, left
-0.591 ns at the slow corner, where release 1.3 had closed at +0.086 ns. The
failing endpoints were the top bits of the running sums of windows 2 and 3,
the windows of the lower SRAM row. Part of their update logic is placed north
of the upper SRAM row while its registers sit in the channel between the
rows, so single-drive cells drive long nets over the row:

.. code-block:: text

   2    0.098    1.275    1.023    4.211 ^ _127985_/Y (sg13g2_xnor2_1)
   5    0.173    1.089    1.075    3.627 ^ u_window_2.write_data[48]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1)
   2    0.148    1.906    1.563    5.534 ^ _126755_/Y (sg13g2_a21oi_1)

repair_timing stopped on them with RSZ-0075 (makeBufferedNet failed). The
ECO stage now puts an ``sg13g2_buf_8`` beside each driver on a setup path
under 0.05 ns whose edge is slower than 0.4 ns, in both of its rounds. Four
runs of the stage on the same routed database, each followed by the finish
stage, whose extraction the sign-off repeats:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - ECO stage's closing setup
     - Finish stage, setup and total negative slack
   * - repair_timing only
     - -0.591 ns
     - -0.591 ns, -2.15 ns
   * - buffers in the first round
     - -0.271 ns
     - -0.271 ns, -0.60 ns
   * - buffers in both rounds, drivers found by name
     - -0.541 ns
     - -0.271 ns, -0.60 ns
   * - buffers in both rounds, drivers found through the timer
     - -0.379 ns
     - -0.010 ns, -0.01 ns

In the last two runs the ECO stage's closing figure and the finish stage's
differ, and why was not found. The sign-off of the fourth agrees with the
finish stage to the picosecond. The third run's second round missed every
driver whose name holds brackets, since odb's lookup by name does not find
them. The fourth is the release's database, and the sign-off finds one
endpoint under zero (-0.010 ns, ``u_window_2.removed[1]`` to
``u_window_2.sums[23]``).

The second round runs in the session that has read the shift constraints,
whose port delays on ``rst_n`` and ``ahb_hresetn`` no later ``read_sdc``
removes (the stage therefore reads its closing timing in a fresh session),
so its worst paths are those of the resets. It buffered six drivers of reset
and fan-out nets. Two of them lie on the ``ahb_hresetn`` fan-out and bring
that reset earlier to the ``clk`` domain in scan shift, which gives the
shift-mode removal and hold misses of the sign-off below. The search of the
second round belongs in a session with the functional constraints alone,
which was not done. The clock also reaches the sum registers of the failing
path about 0.4 to 0.5 ns earlier than the registers that start it. The cause
of the long nets lies in placement, and a placement that keeps each
lower-row window's update logic in the channel was not tried.

Fill
----

The fill stage ran on the finished database as on release 1.3's. The first
round's bound found 14 paths under 0.1 ns at the slow corner, whose 139 nets
keep 2 um from the second round's fill, and the second round put 537,719
metal fill shapes into the database. ``make fill-compare`` passed: the DEF
without its fill and both netlists equal the finished database's.

The kit's density deck, in the release verdict:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.3 (F11)
     - Release 1.4 (F12)
   * - Activ
     - 35.97%
     - 36.06%
   * - GatPoly
     - 23.02%
     - 22.90%
   * - Metal1
     - 39.18%
     - 39.26%
   * - Metal2
     - 35.25%
     - 35.48%
   * - Metal3
     - 37.61%
     - 37.98%
   * - Metal4
     - 44.97%
     - 45.35%
   * - Metal5
     - 46.72%
     - 47.08%
   * - TopMetal1
     - 30.20%
     - 30.93%
   * - TopMetal2
     - 0%
     - 0%

Run F12
-------

Run F12 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F12`` on commit
e65cc74 in a clean checkout, with the release verdict
(``signoff run signoff/mendoza_ace.toml -j 4 --release``) in a run of its own
beside it. The checkout's build folder was a copy of the one in which the
same content had been built: synthesis to detailed routing from an empty
folder, and the ECO and finish stages four times as above, the last from
the committed ``flow/eco.tcl``. Make took every stage up to the finished
database under its content key and built the fill, views, hand-off and every
later step in the run.

Release verdict, in the order of the tool's lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  slack        35 of 42 items passed, 403 s
           fail setup/func/slow_1p08V_125C: -0.010055 ns (at least 0), u_window_2.removed[1]$_DFF_PN0_/Q to u_window_2.sums[23]$_DFF_PN0_/D; 1 of 12467 endpoints miss, by 0.01005 ns in all
           fail removal/shift/slow_1p08V_125C: -0.22885 ns (at least 0), ahb_hresetn to u_reset_fabric_compute.stage1$_DFF_PN0_/RESET_B; 2 of 6011 endpoints miss, by 0.4576 ns in all
           fail hold/shift/slow_1p08V_125C: -0.07779 ns (at least 0), ahb_hresetn to u_register_block.u_result_sender.u_fabric_sync.stage1$_DFF_PN0_/D; 1 of 12286 endpoints miss, by 0.07779 ns in all
   FAIL  drc          3 of 4 items passed, 1367 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace [open: ...]
   PASS  lvs          10 of 10 items passed, 1567 s
   FAIL  mutants      1 of 2 items passed, 1976 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  record       16 of 18 items passed, 0 s
           fail hold_slack_ns: -0.22885, recorded as 0.031684 (within 0.143)
           fail timed_endpoints: 37185, recorded as 36359 (within 727)
   SIGNOFF FAIL mendoza_ace (not signed off): 26 passed; failed: mutants, drc, slack, record; not applicable: frozen, rebuilt, levels, faults

The shift-mode misses also fail at the typical and fast corners (removal
-0.154 and -0.120 ns, hold -0.070 and -0.071 ns). The record check compares
with release 1.3's figures in runs/signoff.csv, which the ``--record`` run
then rewrote. The verdict ran the kit's main and density decks; the kit's
extra rules ran in the ``--record`` run.

Rows for the three timing misses were added to ``signoff/pending`` after the
run, so F12's own verdicts count them as failed.

The ``--record`` run, in the order of the tool's lines for what did not pass
(runs/f12_signoff.txt has all of them):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  slack        35 of 42 items passed
   OPEN  drc          3 of 4 items passed, 3080 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace [open: ...]
   OPEN  mutants      1 of 2 items passed, 3488 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mendoza_ace (not signed off): 26 passed; failed: slack; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record

With the kit's extra rules on, DRC gave no marker but the pending TopMetal2
density. Figures against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (F11)
     - Release 1.4 (F12)
   * - Setup, worst
     - +0.087 ns
     - -0.010 ns
   * - Hold and removal, worst of both modes
     - +0.032 ns
     - -0.229 ns (shift removal)
   * - Logic cells synthesized
     - 51,038
     - 51,297
   * - Placed cells, filler apart
     - 60,353
     - 60,844
   * - Cell area
     - 898,979 um2
     - 913,815 um2
   * - Power, workload
     - 67.09 mW
     - 67.30 mW
   * - IR drop, VDD
     - 0.077%
     - 0.084%
   * - Worst loop slack
     - +0.403 ns
     - +0.229 ns
   * - Mutants, all and control
     - 25 of 30, 16 of 20
     - 25 of 30, 18 of 20

The own scripts of ``make signoff`` are in runs/f12_own_scripts.txt. The
timing bound with grounded fill failed on the same paths as the sign-off
(setup -0.059 ns, shift hold -0.307 ns grounded), and so ``make signoff``
ended with an error. Every other own script passed, the hand-off check with
58 checks among them. Not run in F12: the project's own scan shift on the
unfilled netlist (the filled netlist equals it, and its run passed), and the
strict antenna check on the unfilled GDS.
