Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
same two documents. Each row gives the failing case that was shown, its
severity, the fix that the specification now carries, and the test or run that
covers it, with its result. Bench results are from the run of
``signoff --only lock,design,bench`` on the commit that added this table's
results.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - R1
     - Data-aided averages against decisions whose frame follows the
       uncontrolled reference phase. BPSK with every antenna at 180 degrees
       gave 0x0000 for a true 0x8000, and QPSK at 90 degrees gave 0 for
       0x4000.
     - serious
     - The reference has its own data-aided average, and the window word
       carries the antenna's average times the conjugate of the reference's,
       whose phase is free of the frame. Products use unrotated samples.
       Since S2, each baseline has its own decision and its own pair of
       averages.
     - Bench cases ``bpsk_180``, ``qpsk_90`` and ``bpsk_ref40`` in the run
       ``test=phase``: bit-exact, and within 0x200 of the true phase once the
       window is full. Passes.
   * - R2
     - With x << 14 and truncation, k = 14 read a mean of 0.5 input steps as 0.
     - serious
     - F is the largest shift that fits the 24-bit state (15 and 14). The
       remaining dead band of 2^(k-F) steps is stated for every k in the
       specification (Averages).
     - Bench case ``k14_small``, bit-exact against the model, in the run
       ``test=range``. Passes.
   * - R3
     - A QPSK sample of (-128, -128) against its decision (-1, -1) gives +256,
       which wraps in 9 bits.
     - serious
     - Data-aided products are 10 bits wide with F = 14.
     - Bench case ``fullscale`` in the run ``test=range``, with 508 products
       of +256 and 282 of -256. Passes.
   * - R4
     - With a reset synchronizer on the fabric reset, a write in the first two
       cycles after release completed OKAY and was lost.
     - serious
     - ``ahb_hresetn`` resets the register block directly, and its release is
       timed as recovery and removal in the bus budget.
     - Run ``test=resets``: accesses in the first and second ``hclk`` cycle
       after the reset ends, read back. Passes. Recovery and removal in
       sign-off timing, see runs/.
   * - R5
     - A reset of one domain alone flipped a two-phase toggle, loaded defaults
       into a running compute domain, sent a false all-zero set, or deadlocked
       the compute domain's request.
     - serious
     - Four-phase handshakes. Sender state and held buses are cleared only
       while both domains are in reset. The compute domain asks for settings
       with its own request. The register block holds its results receiver
       while the compute domain is in reset.
     - Run ``test=resets``: each reset alone in mid-traffic at many phases,
       after odd and even commit counts, and a fabric reset during a commit.
       Passes. A compute reset in the cycle right after a set drops that set
       before its transfer starts, as the interface description states.
   * - R6
     - With every unit advancing only on a valid sample, a 300-cycle gap after
       a segment end held its last products, and the estimate left about 380
       cycles late.
     - serious
     - Only the delay lines, the average states and the segment count wait for
       a valid sample. Every other register carries a valid bit and runs every
       cycle.
     - Run ``test=gaps``: a 300-cycle gap right after a segment end and 50%
       random valid. The latency is asserted against 2^k in every run. Passes;
       the worst latency in the workload is 92 of 128 cycles.
   * - R7
     - A commit during the segment-end sequence left the window claiming a slot
       it never wrote, and a mode change during the CORDIC gave an estimate off
       by 18 degrees.
     - serious
     - A commit is applied only while the sequence and the estimator are idle,
       and restarts the whole pipeline. The estimate in force returns to zero.
     - Run ``test=commits``: 44 streams with a commit completing 0 to 131
       cycles after a segment end, and commits in mid-traffic. Passes.
   * - R8
     - Reading a set as three words mixed two sets about 4% of the time at
       k = 7.
     - serious
     - Reading ``SEQUENCE`` copies the whole set into a read shadow.
     - Run ``test=ahb``: 25 shadow reads, 23 of them overlapped by a new set.
       Passes.
   * - R9
     - At 15% less cell area, 3:2 at 54% gives a core too narrow for two SRAMs
       side by side and a passage.
     - serious
     - The core is at least 1,629 um wide. Below the matching cell area the
       core keeps the smallest 3:2 outline that holds the rows, and
       utilization is listed as a miss.
     - The floorplan check in CI. The cell area at LAGS = 1 (about 657,000
       um2) is above the floor, and the core is 1,838 um wide.
   * - R10
     - About 650 signals had to cross about 277 usable tracks between the SRAM
       rows.
     - serious
     - Both rows face north, only the lower row's windows sit in the channel,
       the snapshot moves 16 bits per cycle, the sums leave on a shared bus,
       and the readout is computed beside the averages.
     - The crossing count from the placed netlist: 165 to 182 nets across a
       passage of about 270 um in the placement runs (runs/placement.rst),
       142 in runs F2 to F5 (runs/second_pass.rst), with no global-route
       overflow.
   * - R11
     - The planned loop was 6.7 ns derated with an ideal prefix adder and
       8.8 ns with the default adder map, against 6.93 ns.
     - serious
     - The loop is rebuilt as one carry-save row and a hand-built prefix
       adder, with saturation beside it, and the equality is proved.
     - ``make prove`` for every k and both widths passes. After routing and
       extraction every loop meets setup at the slow corner, the worst by
       0.401 ns (runs/final_loops.rpt, run F6).
   * - S1
     - BPSK with the reference at a carrier phase of 90 degrees: the sign of I
       of the sum carries no data, so the data-aided averages fall to about
       zero, and estimate 1 could read 0 instead of 0x8000 for an inverted
       antenna.
     - serious
     - Decisions are quadrant-valued in both modes, so the product with the
       conjugate of the reference's average removes the frame at every
       carrier phase.
     - Bench case ``bpsk_ref90`` in the run ``test=phase``: antenna 1 reads
       0x8000 within the tolerance. Passes.
   * - S2
     - Low-SNR branch choice. Decisions on the full sum correlate with each
       antenna's own noise. After a commit with antenna 1 truly inverted,
       cov(x_1, S) = -3P + N and cov(x_0, S) = 3P + N, so below about -5 dB
       per antenna both data-aided averages are positive, the branch choice
       takes 0 for 0x8000, and the wrong state is stable. On the previous
       model, BPSK and QPSK at -10 dB per antenna (amplitude 18, noise 40,
       0.22 to 0.26% of input components clipped) gave data-aided phases up
       to 177 degrees off and the wrong branch in 9 of 9 runs.
     - serious
     - Each baseline decides on the sum of the other three rotated antennas,
       and both of its antennas are averaged against that decision, which
       gives eight complex data-aided averages in place of five
       (specification, Data-aided check). RTL change after freeze, commit
       05176f8.
     - ``make low-snr`` (tests/check_low_snr.py): BPSK half turn, QPSK half
       and quarter turn, three seeds each. Passes, with data-aided phases 0.1
       to 5.2 degrees off, and fails 9 of 9 on the previous model. Bench run
       ``test=low_snr`` streams ``low_snr_bpsk`` and ``low_snr_qpsk``
       bit-exact against the model. Passes. The prompt phase itself does not
       settle at -10 dB (see note 1 below).
   * - S3
     - A reset that falls in the cycle before a sender loads its held bus
       could leave a torn or illegal set in force.
     - serious
     - None needed. Each sender confirms a load one cycle later and drops it
       if the other domain's reset arrived meanwhile (specification, Register
       block).
     - Bench run ``test=reset_edges``: ``ahb_hresetn`` swept over 30 offsets
       across a commit from k = 7 to k = 8, and ``rst_n`` over 19 offsets
       across the result load edge. Every set in force is whole and
       bit-exact, and each drop falls where the specification places it.
       Passes on RTL and on the synthesized and final netlists (run F6).
   * - S4
     - At LAGS of 2 to 4 the early and late lags and their data-aided partners
       must advance only on valid samples, which LAGS = 1 cannot show.
     - moderate
     - The rule is stated (specification, Correlator). The model indexes
       accepted samples only.
     - ``make lags-check`` (tests/lags_check.sh): the RTL at LAGS = 3 against
       vectors made for it, runs ``test=gaps`` and ``test=phase``. Passes, and
       fails on a copy whose lag lines advance every cycle. Not built at
       LAGS = 1 otherwise.
   * - S5
     - After a reset of one domain alone, the compute domain must still
       receive the last commit, and after both resets or power-on the
       defaults.
     - serious
     - None needed. Each sender is cleared only when both resets are asserted
       together.
     - Bench run ``test=resets``: window1 after power-on and after both
       resets, short_b after ``ahb_hresetn`` and then ``rst_n``, all
       bit-exact. Passes.
   * - S6
     - The sender resets were ``ahb_hresetn | rst_hclk_n`` and
       ``rst_clk_n | hresetn_clk_n``. One reset rising as the other falls can
       give a runt on the clear pins of a held bus and clear part of it.
     - serious
     - Each sender's clear comes from two registers that sample both resets
       on its own clock, so the bus is cleared as a whole or not at all. The
       reset sequence that the chip must keep is in the integration notes.
       RTL change after freeze, commit 05176f8.
     - Bench run ``test=reset_edges``: at 16 offsets each way around one reset
       rising as the other falls, the compute domain receives either the
       whole commit or the whole defaults, and result sets arrive whole.
       Passes. A zero-delay simulation cannot produce the runt itself, so the
       fix rests on the structure.
   * - S7
     - Both resets asserted together, ``ahb_hresetn`` released on edge E0 and
       ``rst_n`` later, ``CONTROL`` written with its address phase on E1 and
       ``COMMIT`` on E2. Both writes completed OKAY and ``UNCOMMITTED``
       cleared, but the settings sender was still in reset when the commit
       reached it, and its synchronized copy of ``ahb_hresetn`` read 0 until
       E4. The commit was dropped, and the compute domain kept the defaults.
     - serious
     - The first stage of the settings sender is reset with the register
       block and its copy of the commit has no reset, so the commit is taken
       while the rest of the sender is still in reset. The synchronized copy
       of ``ahb_hresetn`` has no reset and reads 1 two edges after the
       release (specification, Domain crossings).
     - Bench run ``test=release_edges``: a commit on E2 after power-on, one
       on E1 of the reset values, one on E3 as a control, and ``DELAY`` and
       ``COMMIT`` on E1 and E2 after both resets in mid-traffic, each with
       ``COMMIT_PENDING`` read until the settings are taken and the settings
       in force probed. Fails on the previous RTL (the three early commits
       dropped) and passes.
   * - S8
     - ``ahb_hresetn`` alone fell while a result set was in flight. After the
       release the receiver took that set about five ``hclk`` cycles later,
       and the handshake stayed busy until about eight cycles after the
       release. The next set, ready seven cycles after the release, found the
       sender busy and was not sent.
     - serious
     - The result sender copies each set into a register of its own, whatever
       the state of the handshake, and the set waits there until the held bus
       is free (specification, Domain crossings). Only a set that is ready
       while the sender still sees the register block in reset is lost.
     - Bench run ``test=release_edges``: the next set ready 5.5, 6, 7.05,
       7.5, 8, 9 and 12 ``hclk`` cycles after the release must reach
       ``SEQUENCE`` before the set after it, with its shadow words bit-exact.
       Fails on the previous RTL from 5.5 to 7.5 cycles and passes at every
       offset.

Notes
-----

1. At -10 dB per antenna the prompt phase does not settle at any k or W. The
   squared samples leave the 4-bit modulation removal with a mean of about
   0.06 input steps per product, and the dead band of the 24-bit state
   (2^(k-15) steps) biases both components downward, more so at large k. In
   the runs of ``make low-snr`` the prompt phase is up to 56 degrees off in
   BPSK and 45 degrees in QPSK, so the estimate carries that error although
   the branch is right. The margin of 45 degrees that the estimator section
   gives for the branch choice does not hold there, and at 45 degrees the
   two nearest branches are equally far from the truth (two baselines in
   the QPSK runs lie at such a boundary). The specification sets no phase
   accuracy, and this is listed as a limit of the specified signal path,
   not fixed.
2. The cases close as follows. S2: fixed. S3: already handled. S4: not
   built at LAGS = 1, rule stated and checked at LAGS = 3. S5: already
   handled. S6, S7 and S8: fixed.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case
     - Fix
     - Covered by
   * - The SRAM read leaves about 1.07 ns, not 1.3 ns, at a real clock slew
       and load.
     - The read data goes straight into capture flip-flops on the SRAM's clock
       branch.
     - Slow-corner setup on the SRAM read paths.
   * - SRAM input hold is about 1.0 ns at the slow corner and 0.4 ns at the
       fast one.
     - About 560 delay cells are budgeted at the SRAM inputs.
     - Hold at every corner in both modes: met in run F6, worst hold
       +0.032 ns.
   * - The k select was at risk of being treated as static.
     - It is timed as any other path, with no exception.
     - The SDC holds no exception on it.
   * - The first cell estimate was low.
     - LAGS is set after the first synthesis.
     - Cell counts per LAGS in runs/.
   * - Modulation removal needs at least three stages.
     - Three stages, with a delay-matched BPSK bypass.
     - Bit-exact bench runs in both modes.
   * - W written as a count could be out of range.
     - W is written as W - 1 in 8 bits.
     - Cases ``window1`` and ``window256``.
   * - Another slave's wait states could repeat a write.
     - An address phase is taken only with ``ahb_hsel``, ``ahb_hready`` and
       ``ahb_htrans[1]``.
     - Run ``test=ahb``.
   * - A held commit could take later values.
     - It carries the values of its own write.
     - Run ``test=commits``.
   * - Leaving ``scan_mode`` can pulse the reset.
     - A reset must follow test, as the specification states.
     - Not tested: it is an operating rule.
   * - The sign of the estimate was not stated at the port.
     - arg(a_b times the conjugate of a_0), applied as exp(-j 2 pi e / 65536).
     - The phase cases of ``test=phase``.
   * - At LAGS = 2 the readout crosses zero at half a sample.
     - Stated in the specification.
     - Not tested at the chosen LAGS.
   * - At LAGS = 4 one lag had no reader.
     - Every lag is readable as a delay profile.
     - Run ``test=results`` reads every profile word.
   * - The prompt field's bit selection was open.
     - sat16(s >>> 7), fixed in the model.
     - Every bit-exact run.
