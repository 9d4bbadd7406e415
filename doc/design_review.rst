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
       carries D_b times the conjugate of D_0, whose phase is free of the
       frame. Products use unrotated samples.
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
       0.426 ns (runs/final_loops.rpt, run F5).
   * - S1
     - BPSK with the reference at a carrier phase of 90 degrees: the sign of I
       of the sum carries no data, so the data-aided averages fall to about
       zero, and estimate 1 could read 0 instead of 0x8000 for an inverted
       antenna.
     - serious
     - Decisions are quadrant-valued in both modes, so the product with the
       conjugate of D_0 removes the frame at every carrier phase.
     - Bench case ``bpsk_ref90`` in the run ``test=phase``: antenna 1 reads
       0x8000 within the tolerance. Passes.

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
     - Hold at every corner in both modes: met in run F5, worst hold
       +0.024 ns.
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
