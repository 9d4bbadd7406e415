Mendoza-ACE interface
=====================

This is what is seen at the ports and registers of ``mendoza_ace``. The
function behind them is in the specification (``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 7.14 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - compute reset, active low
   * - ``fe_sample``
     - in
     - 80
     - ``clk``
     - west
     - antenna a in bits 16a+15 to 16a, I in the upper byte, two's
       complement; antenna 0 is the reference
   * - ``fe_sample_valid``
     - in
     - 1
     - ``clk``
     - west
     - one sample of every antenna
   * - ``fe_estimate``
     - out
     - 64
     - ``clk``
     - west
     - phase of antenna b+1 against antenna 0 in bits 16b+15 to 16b, unsigned
       fraction of a turn
   * - ``fe_estimate_valid``
     - out
     - 1
     - ``clk``
     - west
     - high for one cycle per estimate set
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 20 ns
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - register block reset, active low, released on an ``hclk`` edge
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - east
     - held low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 each
     - ``clk``, ``hclk``
     - east
     - scan chains; chain 15 is the fabric domain

``ahb_hburst`` and ``ahb_hprot`` are accepted and not used. The estimates
change only in the cycle in which ``fe_estimate_valid`` is high and hold their
value until the next set. They are zero after ``rst_n``.

Sample link
-----------

A sample is accepted in every cycle in which ``fe_sample_valid`` is high and
the compute domain is ready (out of reset and holding settings). There is no
back-pressure, and a sample presented while the compute domain is not ready is
dropped. The ready state is visible as ``STATUS.COMPUTE_RESET``. A restart
drops the sample presented in the ``clk`` cycle that begins at the edge on
which the compute domain acknowledges the settings, so the first sample of the
new stream is the one presented in the cycle after it.

Register map
------------

The register block is an AHB-Lite slave on ``hclk`` with a 12-bit byte address.
Every register is 32 bits wide. Unused bits read as zero and are ignored on
write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - read/write
     - 0x00000000
     - [0] ``MODE`` (0 BPSK, 1 QPSK), [6:4] ``K`` (k = 7 + K), [15:8]
       ``WINDOW`` (W - 1)
   * - 0x004
     - ``DELAY``
     - read/write
     - 0x00000000
     - [4a+2:4a] fine delay of antenna a, that is [2:0] antenna 0, [6:4]
       antenna 1, [10:8] antenna 2, [14:12] antenna 3, [18:16] antenna 4
   * - 0x008
     - ``COMMIT``
     - write
     - reads 0
     - [0] writing 1 commits ``CONTROL`` and ``DELAY`` as they stand
   * - 0x00C
     - ``STATUS``
     - read
     - see below
     - [0] ``COMPUTE_RESET``, [1] ``COMMIT_PENDING``, [2] ``WINDOW_FULL``,
       [3] ``UNCOMMITTED``, [4] ``SET_VALID``
   * - 0x010
     - ``SEQUENCE``
     - read
     - 0x00000000
     - [15:0] sequence number of the latest result set; the read copies the
       set into the read shadow
   * - 0x014
     - ``ESTIMATE_01``
     - read
     - 0x00000000
     - [15:0] estimate of antenna 1, [31:16] estimate of antenna 2, from the
       shadow
   * - 0x018
     - ``ESTIMATE_23``
     - read
     - 0x00000000
     - [15:0] antenna 3, [31:16] antenna 4, from the shadow
   * - 0x01C
     - ``CONFIGURATION``
     - read
     - 0x12010051
     - [3:0] ``LAGS``, [7:4] ``ANTENNAS`` (5), [19:8] ``DEPTH``, the window
       depth in segments (256), [27:24] ``REVISION_MINOR`` (2), [31:28]
       ``REVISION_MAJOR`` (1); a constant of the build
   * - 0x020 + 4b
     - ``READOUT_b``
     - read
     - 0x00000000
     - [16:0] delay readout of baseline b (b = 0 to 3), signed, bits 31 to 17
       repeat bit 16; from the shadow
   * - 0x040 + 16b + 4j
     - ``PROFILE_b_j``
     - read
     - 0x00000000
     - [15:0] profile of baseline b at lag j (j = 0 to LAGS-1), from the
       shadow

The status bits are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``COMPUTE_RESET``
     - the compute domain is in reset, or has not received its settings since
       its reset; it follows the compute domain about two ``hclk`` cycles late
   * - 1
     - ``COMMIT_PENDING``
     - a commit is held or in flight; it clears once the compute domain has
       taken it and the handshake is idle
   * - 2
     - ``WINDOW_FULL``
     - the window held W segments when the latest result set was made
   * - 3
     - ``UNCOMMITTED``
     - no commit has been written since the register block's reset
   * - 4
     - ``SET_VALID``
     - a result set has arrived since the register block's reset

After ``ahb_hresetn``, ``STATUS`` reads ``COMPUTE_RESET`` as the compute domain
stands, ``UNCOMMITTED`` as 1 and the other bits as 0. ``COMMIT_PENDING`` reads
0 while ``UNCOMMITTED`` is set, even when a commit written before the reset is
still on its way. ``SET_VALID`` can rise a few cycles after the reset ends,
when a set that was in flight arrives.

When ``rst_n`` falls during a commit's transfer, ``COMMIT_PENDING`` depends on
whether the register block has sampled the compute domain's acknowledge. A
``COMMIT`` whose address phase is on ``hclk`` edge A, written while no transfer
is in flight, is requested on edge A + 6. The compute domain acknowledges it on
the third ``clk`` edge after that (later while the segment-end sequence or the
estimator runs), and the register block samples the acknowledge on the next
``hclk`` edge, which is A + 7 or A + 8 when the compute domain is idle. The
acknowledge stays high until the third ``clk`` edge after the request falls, and
the request falls two ``hclk`` edges after the sampling edge. With
``ahb_hresetn`` high, ``rst_n`` falling before the sampling edge leaves
``COMMIT_PENDING`` at 1 until the compute domain has taken the settings after
its reset and the handshake is idle. ``rst_n`` falling after the sampling edge
while the acknowledge is high gives 1 in the read whose address phase is on the
first ``hclk`` edge after the fall, and 0 from the read on the second. After a
later fall the bit reads 0 by that second read at the latest.

The sequence number counts result sets from the compute domain's reset, the
first being 1, and wraps at 2^16. A commit does not clear it.

``CONFIGURATION`` gives software the build's size, so that the number of
``PROFILE_b_j`` words can be read rather than probed. Its reset value is the
value that it always reads, in this build with LAGS = 1. The register was added
in revision 1.2. Before revision 1.2, address 0x01C is unmapped and every access
to it gets the ERROR response.

Bus protocol
------------

An address phase is taken only when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are all high. IDLE and BUSY transfers, and cycles in which
``ahb_hready`` is low, therefore have no effect, and another slave's wait
states never repeat an access. A taken transfer completes with zero wait
states and an OKAY response when it is a 32-bit access (``ahb_hsize`` = 2)
to an aligned, mapped address. Any other size, a misaligned address, or an
unmapped address (including a profile word of a lag beyond LAGS - 1) gets the
two-cycle ERROR response: ``ahb_hreadyout`` low and ``ahb_hresp`` high, then
both high. An erroneous write changes nothing. A write to a read-only register
is ignored and completes with OKAY. Read data is driven in the data phase.
``ahb_hreadyout`` is high and ``ahb_hresp`` low whenever no ERROR is being
given.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read of a register in the cycle after a write to it
     - returns the written value
   * - ``STATUS`` read whose address phase is in the data phase of a
       ``COMMIT`` write
     - shows ``UNCOMMITTED`` clear and ``COMMIT_PENDING`` set
   * - ``COMMIT`` written while no transfer is in flight
     - the values of ``CONTROL`` and ``DELAY`` at that write are sent; the
       compute domain restarts with them when they arrive
   * - ``COMMIT`` written while a transfer is in flight
     - the commit is held, with the values of ``CONTROL`` and ``DELAY`` at that
       write, and sent when the handshake is idle; ``COMMIT_PENDING`` stays set
   * - ``COMMIT`` written while a commit is already held
     - the held values are replaced by those of the new write; one transfer
       follows
   * - ``CONTROL`` or ``DELAY`` written after a held commit
     - the held commit keeps the values of its own write
   * - ``COMMIT`` written during the segment-end sequence or the estimator
     - the compute domain applies it only once both are idle, so the set of the
       segment that has ended is still sent with the old settings. A segment
       has ended for this rule once its last product has updated the averages.
       An acknowledge due 9 or more ``clk`` cycles after the cycle in which
       the segment's last sample is presented on ``fe_sample`` therefore
       waits, and an earlier one restarts the compute domain at once and
       drops the segment with its set
   * - ``COMMIT`` written while the compute domain is in reset
     - held by the handshake until the compute domain leaves reset, which then
       starts with these settings
   * - A result set arrives in the same cycle as a ``SEQUENCE`` read
     - the read and its shadow copy return the earlier set; the new set is
       returned by the next ``SEQUENCE`` read
   * - Reads of the shadow words while result sets arrive
     - always return the set copied by the latest ``SEQUENCE`` read, so a set is
       never torn
   * - Access in the first ``hclk`` cycle after ``ahb_hresetn`` ends
     - completes normally; a write is kept, a read returns the reset value,
       and a ``COMMIT`` is carried to the compute domain as at any other time
   * - A result set becomes ready while the one before it is in flight
     - it follows that set to the register block
   * - Access in the first ``hclk`` cycle after ``rst_n`` ends
     - completes normally; ``STATUS.COMPUTE_RESET`` reads 1 until the compute
       domain has its settings
   * - ``rst_n`` asserted in mid-traffic
     - the estimate set of a segment that has not left is lost; no false set is
       sent; after the reset the compute domain takes the committed settings
       and restarts; a result set already in flight to the register block
       still arrives
   * - ``ahb_hresetn`` asserted in mid-traffic
     - the compute domain runs on unchanged and ``fe_estimate`` is unaffected;
       a settings transfer in flight completes, and so does a result set in
       flight; result sets that become ready while the register block is in
       reset are not sent, a set ready within five ``hclk`` cycles after
       either edge of the reset may be sent or not, and every later set
       arrives
   * - Both resets asserted together for at least two ``hclk`` cycles
     - every register returns to its reset value and the committed settings to
       the defaults
   * - The two resets overlap for less than two ``hclk`` cycles, or one is
       asserted within 150 ns after the other is released
     - each sender is cleared as a whole or not at all, so the compute domain
       restarts with either the committed settings or the defaults, never a
       mix, and a result set arrives whole or not at all. Each sender sees the
       other domain's reset through synchronizers, up to five ``hclk`` cycles
       late
   * - ``ahb_hresetn`` falls before the ``hclk`` edge after a ``COMMIT`` data
       phase
     - the commit is dropped
   * - ``rst_n`` falls from the ``clk`` edge that raises
       ``fe_estimate_valid`` up to the second ``clk`` edge after it
     - that set is not sent to the register block, because its transfer has
       not started; a later fall lets it arrive
