Closure pass (T1, T2, F6)
=========================

The closure pass took two RTL changes after freeze, each for a failing review
case, through the whole flow with the outline frozen, and mended what the
sign-off and the project's own scripts found on the way. T1 was ``make
signoff`` on commit 05176f8 over F5's build folder, so every stage from
synthesis on ran again. T2 ran the ECO and finish stages again on T1's routed
database with the fixes of 6d9e0a3 and fb5356b. F6 was ``make signoff
SIGNOFF_FLAGS="-j 8 --record" RUN=F6`` in a clean checkout of fb5356b with
an empty build folder. Every figure below names the run that made it.

Changes since F5
----------------

- RTL (review case S2): each baseline decides on the sum of the other three
  rotated antennas and averages both of its antennas against that decision,
  so there are eight complex data-aided averages in place of five. Before the
  change, ``make low-snr`` failed 9 of 9 runs on the model (data-aided phases
  up to 177 degrees off); after it, all 9 pass with data-aided phases within
  5.2 degrees.
- RTL (review case S6): each sender's clear comes from two registers that
  sample both resets on the sender's clock (``reset_combiner``), in place of
  an OR of two asynchronous resets.
- Bench: runs ``reset_edges`` and ``low_snr``, the estimate latency checked to
  the cycle, short ``rst_n`` pulses, and the first accepted sample after a
  reset.

Synthesis gave 51,038 logic cells against 46,519 in F5 (T1), and placement
842,072 um2 of cells against 780,442, which is 54.5% of the frozen core
against 51.7%.

T1
--

T1 met setup (+0.083 ns) and passed DRC and LVS, but ended ``SIGNOFF FAIL``:

::

   FAIL  slack   fail hold/shift/slow_1p08V_125C: -0.18839 ns (at least 0), rst_n to u_register_block.u_result_reset.stage1$_DFF_P_/D; 1 of 11993 endpoints miss
   FAIL  gatesim fail final/test=reset_edges: fails from seed1, seed2, seed3, ones: %Error: .../verilated_timing.cpp:76: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?
   FAIL  record  fail cell_area_um2: 8.9867e+05, recorded as 8.3707e+05 ...
   OPEN  mutants fail all: 80 % (at least 85), 24 of 30 caught

and the strict antenna check failed with 18 markers on two nets:

::

   FAIL antenna_strict: 18 markers in 49 rules

Diagnosis and fixes:

- Hold in shift. In scan mode the reset synchronizers pass ``rst_n``
  straight through, so the port reached the functional input of the new
  combiner's first stage. Shift holds ``scan_en`` high and that input is never
  captured, and the scan shift simulation holds both resets released, so
  ``sdc/shift.sdc`` takes the hold check off the two D pins, with that reason
  (6d9e0a3). The ECO stage is now keyed on ``sdc/shift.sdc``, which it reads.
- Gate-level ``reset_edges``. The sign-off built the bench while the bench
  was being edited, and the build held a sweep whose largest offset placed a
  fork's delay 9.2 ns in the past. The bench now fails a run that places a
  sweep edge in the past instead of stalling the simulator (a521792).
- Antennas. KLayout's deck measured the two partial nets at cumulative
  ratios of 200.2 and 200.9 against a limit of 200, where ``check_antennas``
  measured 189 and 198: the deck also counts the metal inside the cells and
  the SRAM. One was ``A_DIN[4]`` of window 1, whose diode ``repair_design``
  had left on the driver's side of a new buffer, and the other a scan data
  input at the end of a long Metal4 run. The ECO now gives a diode to every
  gate whose partial net has no diffusion and comes within 10% of the limit,
  from ``check_antennas -verbose`` on the routed database, and to every SRAM
  input left without one (fb5356b). In T2 that added 17 diodes (9 gates, 8
  SRAM inputs), and the strict check passed with 0 markers.
- Record. The figures moved with the RTL change, so F6 ran with
  ``--record``.
- Mutants. The bench now catches the compute reset bypass, but the change
  brought in a new survivor of the same kind (``data_aided`` first_valid
  without reset). The six survivors are listed in ``signoff/pending``.

T2 sign-off timing (``--only slack,exceptions,sdc,electrical,clocks``) passed
every item: setup +0.086 ns, hold +0.032 ns, with 15 exceptions.

F6
--

F6 repeated T1's synthesis, placement, tree and routing to the last cell,
and T2's ECO and finish, since the thread counts are fixed. The flow from an
empty build folder to the views took about 55 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Fast hold WNS (ns)
     - Cells
     - Cell area (um2)
     - Run time
   * - clock tree and repair
     - 0.000 / 0.00
     - 0.000
     - 59,390
     - 891,219
     - 93 s
   * - global route, before and after repair
     - -1.990 / -40.94, then -0.042 / -0.04
     - 0.000
     - 60,162
     - 896,940
     - 357 s
   * - detailed route, extracted
     - -0.929 / -5.80
     - -0.020
     - 60,219
     - 897,250
     - 1,608 s
   * - ECO and finish, extracted
     - 0.000 / 0.00
     - 0.000
     - 60,332
     - 898,761
     - 537 s and 59 s

The worst routed path before the ECO ran from a settings register of the
compute domain (the window length) through an inv_1 with 0.33 pF and a
2.15 ns slew to a window's SRAM address register. The ECO's repair_design
mended 12 slew and 39 capacitance violations, and repair_timing took the
setup estimate to +0.091 ns. The ECO added 17 antenna diodes (9 gates near
the limit, 8 SRAM inputs), rerouted 560 nets and ended with no routing or
antenna violation.

The sign-off ended ``SIGNOFF OPEN`` with 28 checks passed and only the
mutant draw open (record not applicable, since the run wrote the record):

::

   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=67.086 period_ns=7.14 setup_slack_ns=0.086351 hold_slack_ns=0.031684 timed_endpoints=36359 exceptions=15
   SIGNOFF OPEN mendoza_ace (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is window 2's running-sum update (write_data[51] to
sums[22], +0.086 ns), the worst hold +0.032 ns at the fast corner, and the
worst removal in shift +0.037 ns. The per-loop report gives 24 loops (4 correlator and 8 data-aided complex loops), the worst at +0.401 ns in the data-aided reference average of baseline 3 (runs/final_loops.rpt), so the new loops meet setup but are not the worst path of the design.
The project's own scripts: all passed (runs/f6_own_scripts.txt). The scan shift simulation flushed
16 chains (364 or 365 flip-flops on clk, 424 on hclk), the four-state run saw
no unknown output, the floorplan check passed with 54.5% placed utilization
against the frozen outline, the clock trees hold 5,687 and 447 sinks (depth
15 and 9), the strict antenna check found 0 markers (and 14 on the layout
built to fail it), ``make cell-count`` gave 60,332 placed standard cells, and
the hand-off check passed its 19 checks and failed on exactly the three
faults of the spoiled copy.

Release verdict
---------------

``signoff run signoff/mendoza_ace.toml --release -j 8`` on the same database
and checkout (runs/f6_release.txt) ended ``SIGNOFF FAIL`` with 29 checks
passed and the mutant draw failed, since a release allows no open item. Its
DRC left out the extra rules, as a release of over 10,000 cells does, and
passed. The checkout held one change at both runs, runs/signoff.csv as
written by ``--record``, which the manifest of the hand-off records as a
modified tree.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F5
     - T1
     - F6
   * - verdict
     - OPEN (mutants)
     - FAIL (slack, gatesim, record)
     - OPEN (mutants)
   * - slow setup (ns)
     - +0.121
     - +0.083
     - +0.086
   * - worst hold (ns)
     - +0.024
     - -0.188 (shift)
     - +0.032
   * - logic cells, synthesized
     - 46,519
     - 51,038
     - 51,038
   * - cell area, routed (um2)
     - 837,070
     - 898,669
     - 898,761
   * - utilization, routed
     - 54.2%
     - 57.0%
     - 57.0%
   * - workload power (mW)
     - 62.56
     - 67.08
     - 67.09
   * - strict antenna markers
     - 0
     - 18
     - 0
   * - mutants caught
     - 24 of 30
     - 24 of 30
     - 24 of 30

Not checked or open
-------------------

- The mutant draw stays open at 24 of 30 (26 needed), see ``signoff/pending``.
- A zero-delay simulation cannot make the runt that case S6 is about, so
  that fix rests on the structure and the bench shows only that the outcomes
  are whole sets.
- The prompt phase at -10 dB per antenna does not settle (design review,
  note 1).
