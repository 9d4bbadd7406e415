Mendoza-ACE specification
=========================

Mendoza-ACE estimates the carrier phase of four antennas against a reference
antenna on a suppressed-carrier BPSK or QPSK downlink, without a carrier loop.
It takes one complex sample per antenna per cycle at 140 MHz, removes the
modulation by squaring or by a fourth power, correlates every antenna with the
reference over a programmable segment, keeps the last 256 segments of each
baseline in its own SRAM, and turns windowed sums into four 16-bit phase
estimates with a CORDIC. A data-aided correlation against hard decisions on the
combined signal resolves the ambiguity that the squaring leaves. The combiner
in the channelizer applies each estimate.

The block is one flat hard macro in IHP SG13G2. The top module and the sign-off
level are both named ``mendoza_ace``. The ports and the register map are given
in the interface description (``doc/interface.rst``), and this document gives
the function, the timing and the physical plan.

The bit-exact reference model is ``model/mendoza_model.py``. Where this text and
the model differ, the model is wrong and is corrected.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LAGS``
     - 1 to 4, set by trial synthesis
     - correlation lags per baseline
   * - ``k``
     - 7 to 14, register field
     - segment length 2^k samples, average gain 2^-k
   * - ``W``
     - 1 to 256, register field
     - window length in segments
   * - mode
     - BPSK or QPSK, register field
     - modulation order M = 2 or 4

Lag j (0 to LAGS-1) lies at offset o_j = j - floor((LAGS-1)/2) samples, so
the prompt lag (offset 0) always exists. The largest offset is
o_max = LAGS - 1 - floor((LAGS-1)/2).

Function
--------

Samples and streams
~~~~~~~~~~~~~~~~~~~

Each accepted sample carries one complex 8-bit two's complement value for every
antenna. Antenna 0 is the reference, and baseline b (0 to 3) is antenna b+1
against antenna 0. Samples may arrive with gaps, and only accepted samples are
counted. The sample index n counts accepted samples from the last restart,
starting at 0.

A restart happens when the compute domain receives settings, which it does
once after its reset and once for every commit. A restart clears every sample
register, average state, the segment count, the window and the estimate in
force, and drops every sample that is inside the pipeline. History before
sample 0 reads as zero wherever a delay line or lag reaches back past it.
Samples that arrive while the compute domain is in reset, or while it waits for
settings, are dropped.

Fine delay
~~~~~~~~~~

Antenna a is delayed by d_a samples (0 to 7), so the delayed sample is
x_a[n] = s_a[n - d_a], where s_a is the input and negative indices give zero.

Modulation removal
~~~~~~~~~~~~~~~~~~

Each delayed sample is raised to the M-th power and reduced to 4-bit I/Q. The
square of z = I + jQ is (I^2 - Q^2) + j(2IQ), computed at full precision. Two
rounding steps are used, each rounding half up and then saturating:

- r8(v) = sat(floor((v + 64) / 128), -128, 127)
- r4(v) = sat(floor((v + 1024) / 2048), -8, 7)

BPSK gives y = r4(z^2), applied to each component. QPSK gives
u = r8(z^2), then y = r4(u^2). The 4-bit result y_a[n] has the phase M times
that of x_a[n]. The latency through this unit is the same in both modes.

The shifts keep a full-scale BPSK sample near the top of the 4-bit range. At an
input amplitude of 100, BPSK gives about 5 and QPSK about 3 at the output. The
4-bit output relies on the input noise to dither it. The stated accuracy
assumes at least about 3 LSB rms of noise per input component. Without noise
the estimates carry a fixed bias of up to about 600 counts of 2^-16 turn, and
BPSK below an amplitude of 32 or QPSK below 64 gives no output at all.

Correlator
~~~~~~~~~~

For baseline b and lag j, the product at index n is

  p_bj[n] = y_{b+1}[n - o_max + o_j] * conj(y_0[n - o_max])

with real part y_I r_I + y_Q r_Q and imaginary part y_Q r_I - y_I r_Q. The
real part lies in -112 to 128 and the imaginary part in -120 to 120, so both
are carried in 9 bits.

At LAGS = 1 there is no early or late lag, and neither the correlator nor the
data-aided path has a lag delay line. For LAGS of 2 to 4 the offsets count
accepted samples. The lag registers of the antenna and the reference, and the
registers that delay the data-aided path by o_max to match them, advance only
on an accepted sample and hold through a gap, so a gap never moves one lag
against another. The model indexes accepted samples only and so follows the
same rule. ``make lags-check`` runs the testbench's gap and phase runs on the
RTL at LAGS = 3, against vectors made for LAGS = 3.

Averages
~~~~~~~~

Every real component of every product feeds its own recursive average, updated
on every accepted product:

  s <- sat24(s + ((x * 2^F) - s) >>> k)

where ``>>>`` is an arithmetic shift right (floor division by 2^k) and sat24
saturates to -2^23 to 2^23 - 1. F is 15 for correlator products and 14 for
data-aided products, the largest shifts that keep every input inside the
24-bit state. The state is zero after a restart.

The loop is built as s + (x * 2^(F-k)) + ~(s >>> k) + (s mod 2^k == 0),
which equals the form above for every k up to F. The next state always lies
between s and x * 2^F, both inside 24 bits, so the saturation can never act and
is not built. The equality with the saturating form, and the claim that the
sum stays inside 24 bits, are proved formally for every k and both input
widths (``make prove``).

Truncation leaves a dead band. The state settles at or below the mean, in
steps of 2^(k-F) input steps, so a mean from 0 up to 2^(k-F) reads as zero and
one between -2^(k-F) and 0 reads as -2^(k-F). The table gives 2^(k-F) at each
k.

.. list-table::
   :header-rows: 1

   * - k
     - correlator dead band (input steps)
     - data-aided dead band (input steps)
   * - 7
     - 1/256
     - 1/128
   * - 8
     - 1/128
     - 1/64
   * - 9
     - 1/64
     - 1/32
   * - 10
     - 1/32
     - 1/16
   * - 11
     - 1/16
     - 1/8
   * - 12
     - 1/8
     - 1/4
   * - 13
     - 1/4
     - 1/2
   * - 14
     - 1/2
     - 1

Elsewhere the state settles within 2^(k-F) input steps below the mean, so at
k = 14 a correlator mean of 2.3 steps reads between 1.8 and 2.3.

Data-aided check
~~~~~~~~~~~~~~~~

The data-aided path uses the delayed 8-bit samples x_a[n - o_max], so that
each of its products refers to the same sample as the prompt lag. Each antenna
b+1 is rotated by its estimate in force e_b in steps of 22.5 degrees. The step
is t_b = floor((e_b + 2048) / 4096) mod 16, and the rotation by -t_b * 22.5
degrees is

  (I C_t + Q S_t) + j(Q C_t - I S_t)

with C_t and S_t from this table (128 times the cosine and sine, rounded).

.. list-table::
   :header-rows: 1

   * - t
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C_t
     - 128
     - 118
     - 91
     - 49
     - 0
     - -49
     - -91
     - -118
     - -128
     - -118
     - -91
     - -49
     - 0
     - 49
     - 91
     - 118
   * - S_t
     - 0
     - 49
     - 91
     - 118
     - 128
     - 118
     - 91
     - 49
     - 0
     - -49
     - -91
     - -118
     - -128
     - -118
     - -91
     - -49

Baseline b takes its decisions from u_b, the sum of the three rotated
antennas other than antenna b+1. The reference is in no sum. The sum of the
three terms is exact in 19 bits. The hard decision is quadrant-valued in both
modes, d_b = dI + j dQ with dI = +1 when the real part of u_b is zero or more
and -1 otherwise, and dQ likewise from the imaginary part. A sign-of-I decision
alone fails in BPSK when the carrier phase is near 90 degrees, because the sum
then carries no energy in I.

A decision that contains a baseline's own samples correlates with their noise.
On a sum of all five antennas, with antenna 1 inverted after a commit, the
reference's product has a mean of 3P + N and antenna 1's a mean of -3P + N,
where P and N are the signal and noise power per antenna. Below about -5 dB per
antenna (N > 3P) both are positive and the wrong branch is stable. Leaving both
antennas of the baseline out of its decision removes the N term.

For each baseline, the reference and antenna b+1 form the data-aided products
x_0 * conj(d_b) and x_{b+1} * conj(d_b), with real part I dI + Q dQ and
imaginary part Q dI - I dQ. Both lie in -256 to 256 and are carried in 10 bits.
Each feeds an average with F = 14, so there are eight complex data-aided
averages. The products use the unrotated samples. The design therefore holds
4 x LAGS correlator and 8 data-aided complex loops, 4 and 8 at LAGS = 1
(24 real loops).

``make low-snr`` runs the model at about -10 dB per antenna (amplitude 18,
noise of 40 rms per component, k = 8, W = 128) with antenna 1 at a half turn
in BPSK and QPSK and at a quarter turn in QPSK, over three seeds each. After
132 segments every data-aided phase must lie within 20 degrees of the true
phase, and every estimate must be the branch of its prompt phase nearest the
true phase. Where the two nearest branches lie within twice the data-aided
error of each other from the true phase, either is accepted. The prompt phase
itself is not judged. At this level the dead band and the 4-bit modulation
removal leave it up to 56 degrees off in BPSK and 45 degrees in QPSK in those
runs.

The estimate in force for a product of segment g (below) is the estimate set
that was sent for segment g - 2, or zero when g is 0 or 1. The rotators
therefore switch at a segment boundary, and every product of one segment uses
one set. The latency limit below guarantees that the set of segment g - 2 has
left before the first sample of segment g reaches the rotators.

Segments
~~~~~~~~

Segment g holds the products with indices g * 2^k to (g+1) * 2^k - 1. When
its last product has updated the averages, the segment timer takes a snapshot
of every average state, as it stands after that update. The averages are not
cleared and go on with the next segment.

From the snapshot, for each baseline b:

- Prompt fields: P_I = sat16(s >>> 7) and P_Q likewise, from the prompt lag's
  averages. The state lies in -2^22 + 2^18 to 2^22, so only +2^22 saturates.
- Data-aided fields: the baseline's two data-aided states are first reduced
  to sat16(s >>> 7) per component, giving R_b for the reference and A_b for
  antenna b+1. The product A_b * conj(R_b) is formed at full precision
  (33 bits), and each component is reduced to sat16(v >>> n_b), where n_b is
  the bit length of max(|R_b,I|, |R_b,Q|) (0 when both are zero). The phase of
  this product is the baseline's phase against the reference, free of the
  phase of the baseline's decision frame, which no loop controls. The
  normalization keeps its size near that of A_b.
- Profile: for each lag j, (|I| + |Q|) >> 8 of the lag's states (16 bits,
  unsigned).
- Readout: the profile at offset -1 minus the profile at offset +1, or at
  offset 0 minus offset +1 when LAGS = 2 (17 bits, signed). With LAGS = 1 the
  readout is zero. At LAGS = 2 the readout crosses zero at half a sample of
  residual delay instead of at zero.

Window
~~~~~~

Each baseline writes the word {P_I, P_Q, A_I, A_Q} (P_I in bits 63 to 48, A_Q
in bits 15 to 0) into its own SRAM at its write pointer, which counts segments
modulo 256. Four 24-bit running sums hold the sum of the last W words per
field. Until W words have been written, each new word is only added. From then
on, the word written W segments earlier is read before the write and
subtracted. No unwritten word is ever read. The sums cannot overflow, since
256 words of 16 bits fit in 24 bits.

One adder updates the four sums in turn, one field a cycle. Each update takes
the sum, the new field and the inverted old field through a carry-save row,
with the subtraction's +1 in the free low carry bit, and adds the two results
with a carry select at bit 12. A plain 24-bit add and subtract in one cycle
rippled through 26 carry stages and was the slowest path of run F1.

The window is full when it holds W words. A restart empties it.

Estimator
~~~~~~~~~

For each baseline, one CORDIC vectors the prompt sums (X, Y) and another the
data-aided sums, each giving a 16-bit phase in units of 2^-16 turn. The CORDIC
works on 26-bit X and Y and a 20-bit angle z in units of 2^-20 turn:

1. If X < 0, then X, Y = -X, -Y and z = 2^19, else z = 0.
2. For i = 0 to 15: if Y >= 0, then X, Y, z = X + (Y >>> i), Y - (X >>> i),
   z + a_i, else X, Y, z = X - (Y >>> i), Y + (X >>> i), z - a_i, with z taken
   modulo 2^20 and a_i = round(2^20 atan(2^-i) / 2 pi).
3. The phase is floor((z + 8) / 16) mod 2^16.

The angle table a_0 to a_15 is 131072, 77376, 40884, 20753, 10417, 5213, 2607,
1304, 652, 326, 163, 81, 41, 20, 10, 5.

With p the prompt phase and q the data-aided phase, the candidates are
c_m = floor(p / M) + m * 2^16 / M for m = 0 to M-1. The estimate is the
candidate with the smallest circular distance |((c_m - q + 2^15) mod 2^16) -
2^15| to q, the lowest m on a tie. It is the phase of antenna b+1 against
antenna 0, arg(a_{b+1} conj(a_0)), as an unsigned fraction of a turn. The
combiner applies it by multiplying the antenna by exp(-j 2 pi e / 65536).

The CORDIC works on the sums as they are, without normalization, so its
angle error grows as the sums shrink: about 9 counts at a magnitude of 4,096,
114 at 256 and 361 at 64, before the division by M. Only weak correlations
over short windows reach such sums. The normalized data-aided product can
reach 1.41 times full scale and then saturates, which bends the data-aided
phase by up to about 6 degrees. The branch choice has 45 degrees of margin
against the data-aided phase while the prompt phase is accurate. At about
-10 dB per antenna the prompt phase does not settle, because the products of
the 4-bit removed samples fall close to the dead band of the averages, and
it stays tens of degrees off at every k and W. The branch choice then still
takes the branch nearest the true phase, but the estimate carries the prompt
error.

Every set of four estimates, with its profile and readouts, leaves on
``fe_estimate`` and is sent to the register block.

Throughput and latency
----------------------

Samples are accepted at one per cycle, continuously, with no back-pressure.
The latency of an estimate set is counted in ``clk`` cycles from the cycle in
which the last sample of its segment is presented on ``fe_sample`` to the
cycle in which ``fe_estimate_valid`` is high. It is exactly 92 cycles at
every k, mode, window, delay setting and input gap pattern, which is within
the limit of 2^k cycles at k = 7 (128 cycles). Only the fine-delay and lag delay lines, the average states
and the segment count wait for a valid sample. Every other pipeline register
runs every cycle and carries a valid bit, so a gap in the input never holds a
segment's last products inside the pipeline. The segment-end sequence and the
estimator also run every cycle once started.

The estimator has finished with segment g before segment g+1 can end, since a
segment lasts at least 2^k cycles. A restart while the sequence or the
estimator is busy waits until both are idle.

Clocks, resets and modes
------------------------

``clk`` (140 MHz, 7.14 ns) clocks the compute domain. ``hclk`` (50 MHz,
20 ns) clocks the register block. They are asynchronous to each other. The
sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
40 ns, and ``scan_en`` and ``scan_mode`` are 1.

``rst_n`` resets the compute domain. It is asserted asynchronously and released
through a two-stage reset synchronizer on ``clk``. ``ahb_hresetn`` resets the
register block directly, because AHB-Lite releases it on an ``hclk`` edge, and
its release is timed as recovery and removal within the bus budget. The
register block therefore completes an access in the first cycle after its
reset ends.

Each reset acts on its own domain alone:

- While ``rst_n`` is asserted, samples are dropped and ``fe_estimate_valid``
  stays low. The register block still answers every access, and its status
  shows the compute domain in reset. When the reset ends, the compute domain
  requests the committed settings and accepts no sample until they arrive.
- While ``ahb_hresetn`` is asserted, the compute domain runs on with the
  settings it holds. The register block leaves reset with its defaults, which
  are not committed, and its status says so until the next commit.

Domain crossings
~~~~~~~~~~~~~~~~

Settings cross from ``hclk`` to ``clk``, and result sets from ``clk`` to
``hclk``, on held buses with a four-phase request and acknowledge, each
passing a two-stage synchronizer. The sender loads its held bus only when the
handshake is idle and holds it until the acknowledge has fallen again, so the
receiver never samples a changing bus.

Each handshake survives a reset of either domain alone at any cycle, with no
transfer lost, duplicated or taken from a changing bus. The rules are:

- The sending side's handshake state and held bus are cleared only while both
  domains are in reset.
- The receiving side is reset with its own domain. A receiver that leaves reset
  with the request still high takes the transfer as a new one.
- The compute domain asks for settings with a request line of its own, raised
  when its reset ends and cleared when settings arrive. The register block
  answers it with an ordinary transfer of the committed settings.
- A receiver ignores the request for a short time after its own reset ends (11
  ``clk`` cycles for settings, 2 ``hclk`` cycles for results), since the sender
  sees that reset only through a synchronizer and may still show a request
  that was answered before it. A request still high after that is a new
  transfer.
- The register block holds its results receiver while ``COMPUTE_RESET`` is
  set, that is from the compute reset until settings arrive.
- Each sender copies its data from registers that the reset of its own clock
  domain clears asynchronously, while the sender itself is not reset with
  them. It therefore confirms a copy over the next clock edges and drops it if
  that reset arrived meanwhile. A commit is dropped when ``ahb_hresetn`` falls
  before the ``hclk`` edge after the ``COMMIT`` data phase, and a result set
  when ``rst_n`` falls shortly after ``fe_estimate_valid`` rises, in the
  window given in the interface description under Where requests meet.
  A torn bus is never offered.
- The result sender copies each set into a register of its own, apart from
  the held bus, whatever the state of the handshake. A set that is ready while
  the one before it is still in flight waits there and follows it. A set waits
  for one transfer at most, which takes well under one segment, so a newer set
  never replaces it.
- A result set is lost only when it is ready while the register block is in
  reset as the result sender sees it, that is up to five ``hclk`` cycles
  after ``ahb_hresetn`` is released. The sequence number shows the gap.

The committed settings survive a reset of either domain alone, so a compute
domain reset on its own receives the settings of the last commit. Each sender
is cleared when both resets are asserted together. The pair is sampled on the
sender's clock by two registers, and the second one clears the sender, so one
reset rising as the other falls cannot leave a runt on the clear pins of a held
bus. An overlap of at least two cycles of the sender's clock clears the whole
sender and returns the committed settings to the defaults, and a shorter one
clears all of it or none of it. The sender leaves reset two edges after either
reset is released. The first stage of the settings sender and its copy of the
commit stand outside that reset: the first stage is reset with the register
block, so a ``COMMIT`` in the first cycle after ``ahb_hresetn`` ends is taken
and reaches the rest of the sender once it has left reset, and the copy has no
reset, since it is read only after a commit. The reset sequence that the chip
must keep is given in the integration notes.

Test
----

Every flip-flop is a scan flip-flop, in 16 chains: chains 0 to 14 on ``clk``,
balanced to within one flip-flop and at most 400 long (374 or 375 at LAGS = 1),
and chain 15 on ``hclk``, which holds the register block's flip-flops. Scan is inserted in the
flow, and the scan ports are declared in the RTL with ``scan_out`` tied low
there. The clock gates are ``sg13g2_slgcp_1`` with the test enable on
``scan_en``. In ``scan_mode`` the reset synchronizers pass ``rst_n`` straight
through, so that the tester controls the reset. No chain ends on a
synchronizer's first stage. The SRAMs are not in the chains, and their outputs
are captured by scan flip-flops. A reset must follow every return from
``scan_mode`` to functional operation.

Memories
--------

Each baseline owns one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um,
one port) behind the wrapper ``sram_256x64``. The BIST inputs are tied off,
``A_BM`` is all ones and ``A_DLY`` is tied to 1. The read data goes straight
into flip-flops beside the SRAM pins, and the running sums are updated in the
next cycle. The SRAM clock pin and those flip-flops are on the same clock
branch.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, with the core at 54% utilization
(standard cells without filler or decap, plus the SRAMs, over the core area).
The outline was sized from the cell area until RTL freeze, and is now fixed
from the routed area of the first full pass.

The SRAMs sit in two rows of two along the south edge, mirrored so that their
pins face north, each flush with the core's west or east edge. The upper row's
two windows sit directly north of it. The lower row's two sit in a channel of
about 60 um between the rows, which reaches the rest of the design only through
the passage between the two upper SRAMs, because the SRAMs block Metal1 to
Metal4. Each core must therefore be at least 2 x 784.48 + 60 = 1,629 um wide.
At 3:2 and 54% that needs at least 585,000 um2 of standard cells. Below that,
the core keeps the smallest 3:2 outline that holds the rows, and utilization is
listed as a miss.

The running-sum registers of the lower row's two windows also drive the
estimator bus, which leaves through the passage, and the placer would draw
them north of the upper row, away from their adder. They are placed in the
pocket between the lower SRAMs, under the passage, and the rest of each lower
window, its adder included, is placed in the channel.

The outline is frozen at RTL freeze from the first full pass, F1. Its routed
standard cells, without filler or decap, took 834,276 um2, which is 1.27 times
the synthesized cell area without ABC's buffers. The core area is therefore
(834,276 + 372,722) / 0.54 = 2,235,181 um2, where 372,722 um2 is the four SRAMs
at 784.48 x 118.78 um. The die is 1.5 times as wide as it is tall, with
margins of 10.08 um to the core at the west and east edges, 11.34 um at the
south edge and 14.28 um at the north edge, on the site and row grid. This gives a die of
1,858.56 x 1,239.00 um (2,302,756 um2) and a core of 1,838.40 x 1,213.38 um,
so the passage between the upper SRAMs is about 270 um wide.

Sample capture, fine delays and modulation removal fill the west third above
the SRAMs, beside the ``fe_sample`` pins on the west edge. The correlators and
averages fill the middle, one group per baseline, each with its own registered
copy of the reference output. The placer puts the estimator above the middle
of the SRAM rows, over the passage, and the register block in the middle of
the die. The scan ports are on the east edge.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal
Metal5 straps that also cross the SRAMs' Metal4 supply pins, and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal2 is left to the
chip. Static IR drop must stay within 36 mV (3% of 1.2 V) at the workload's
power, fed from the TopMetal1 pins.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - average loop
     - one carry-save row and a prefix adder in 6.93 ns
       (7.14 ns less 0.21 ns of uncertainty)
   * - running-sum update
     - one carry-save row, a 12-bit add and a select in 6.93 ns
   * - SRAM read to capture flip-flop
     - about 1.07 ns left after the 5.25 ns clock-to-output, derate, setup
       and uncertainty
   * - ``fe_sample`` to capture flip-flop
     - 7.14 - 4.64 - 0.21 = 2.29 ns
   * - launch flip-flop to ``fe_estimate``
     - 2.29 ns
   * - ``ahb_*`` inputs and outputs
     - 20 - 9 - 0.6 = 10.4 ns
   * - estimate latency
     - 92 of 128 cycles at k = 7
