Second full pass (F2 to F5) and RTL freeze
==========================================

F2 took commit 4e1a46c at LAGS = 1 from synthesis to a routed GDS with
``make ci-flow cts route eco finish views``, with the frozen outline, and ran
the whole sign-off in one run (``signoff run signoff/mendoza_ace.toml -j 8``).
What that run found was mended in the ECO stage alone, which ran again on the
same routed database (commit 2248b13, run F2e), followed by a second whole
sign-off run with ``--record``. Every figure below names the run that made it.

Changes since F1
----------------

Each came from an F1 report:

- RTL, the last change before freeze: the window's running-sum update takes
  the sum, the new field and the inverted old field through a carry-save row
  and adds the two results with a carry select at bit 12. F1's worst path
  (-0.957 ns) was the single 24-bit add and subtract, mapped by synthesis to a
  ripple of 26 carry stages. The new form was proved equal to the old one for
  every input with Yosys ``sat -prove`` (and a copy with the select bit moved
  failed the proof); the bench passes on it. Synthesis gives 46,530 logic
  cells against 46,580 before.
- Flow: repair_timing had left a chain of 21 rebuffer cells (2.3 ns) on that
  path at global route. Chains of four or more are now taken out after every
  setup repair, in the tree, route and ECO stages alike.
- Flow: two delay cells (sg13g2_dlygate4sd3_1) ahead of the reset pins of each
  synchronizer that rst_n clears, placed after the tree, for the shift-mode
  removal miss of -0.424 ns.
- Flow: an antenna diode beside each SRAM input pin that logic drives and
  beside each gate that an SRAM output drives (556), before global routing,
  since the SRAM abstract has no antenna values.
- Floorplan: the outline is frozen from F1's routed standard-cell area
  (834,276 um2), which gives a die of 1,858.56 x 1,239.00 um (2,302,756 um2)
  and a core of 1,838.40 x 1,213.38 um.

Stages of F2
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Fast hold WNS (ns)
     - Cells
     - Cell area (um2)
     - Run time
   * - placement, ideal clocks
     - +0.01 / 0.00 (-0.66 at a trial global route)
     - -0.60
     - not counted
     - 780,442
     - about 5 min
   * - clock tree and repair
     - 0.000 / 0.00
     - 0.000
     - 54,623
     - 830,395
     - 125 s
   * - global route, before and after repair
     - -0.381 / -10.12, then -0.208 / -0.42
     - -0.160, then 0.000
     - 55,283
     - 834,824
     - 357 s
   * - detailed route, extracted
     - -0.645 / -1.58
     - 0.000
     - 55,317
     - 835,009
     - 1,636 s
   * - first ECO and finish, extracted
     - 0.000 / 0.00
     - 0.000
     - 55,369
     - 835,636
     - 474 s and 54 s
   * - second ECO (F2e) and finish, extracted
     - 0.000 / 0.00
     - 0.000
     - 55,402
     - 836,320
     - 674 s and 50 s

Global route had no overflow, with Metal2 at 46.5%, Metal3 at 46.1%, Metal4
at 8.2% and Metal5 at 11.7% of their resources. The global-route repair took
out 73 and then 17 rebuffer cells in chains. Detailed routing, the antenna
rounds and both ECOs ended with no routing or antenna violation.

The worst routed path before the ECO was in window 3: a nor2_1 at the sign
bit of the subtracted field drove a 208 um net (0.18 pF, 2.3 ns slew, 1.76 ns)
from the channel to cells above the upper SRAM row. The ECO's repair mended
it. The placement shows why the net was long: the placer had put the running
sums of both lower windows above the upper SRAM row, and their operands in
the channel.

Tried and not kept (run P6)
---------------------------

The sums, select and sum clock gate of the two lower windows were set in the
channel beside the passage before global placement (196 instances, released
to the legalizer after it). Placement then read +0.11 ns with ideal clocks,
but -2.12 ns at a trial global route (window 2's sums), and 311 nets crossed
the passage against 142 in F2. The run was stopped before the tree, and the
change was not landed.

Sign-off of F2
--------------

The whole run on F2 ended ``SIGNOFF FAIL`` with 22 checks passed. Setup,
hold, recovery and removal passed in both modes at every corner (setup
+0.080 ns, hold +0.027 ns), DRC found no marker, LVS passed. The failures:

::

   FAIL  grid   fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were added late): reset_delay_u_reset_compute_fabric_116096/VDD, ...
   ERROR ir     error run: the current of reset_delay_u_reset_compute_fabric_116096, ... cannot be counted, since their supply pins are on no supply net
   FAIL  clocks fail slew/func/typ_1p20V_25C: 170.38 ps (at most 150), u_window_3.removed[10]$_DFF_PN0_/CLK; 1 of 5575 pins over
   OPEN  electrical fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _167092_/Y 319.2 fF (at most 300), u_window_1.u_memory.u_macro/A_DOUT[56] 67.67 fF (at most 64)
   FAIL  slack  fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   FAIL  slack  fail pending/removal/shift/*: nothing fails under the pending row ...: remove the row
   FAIL  drc    fail pending/rule/*: nothing fails under the pending row mendoza_ace:drc:rule/*: remove the row
   ERROR record error run: runs/signoff.csv has no row for mendoza_ace: run once with --record, and commit it

Diagnosis and fixes, all in the ECO stage (F2e):

- global_connect skips cells marked dont_touch (ODB-0383), and the tree stage
  marks the reset delay cells so. The ECO now releases them for one
  global_connect and checks that every supply pin is on a net.
- The register with the slow clock edge hung 368 um from its upper-level tree
  buffer, and read 234 ps at the slow corner. Each clock pin over 190 ps at
  the slow corner (about 140 ps typical) gets a leaf buffer beside it: 3 pins.
- The read data nets whose farthest load lies over 150 um from the SRAM pin
  came to 64 to 68 fF after routing; the repair_design runs of the tree and
  route stages left them over that limit in F1 and F2. Such nets get a buffer beside the pin: 53 nets.
- The 319 fF net was made by the ECO's own repairs and rerouted longer than
  estimated. A second round reads capacitance and slew on the fresh
  extraction, with the diodes on their nets, and swaps each driver still over
  its limit for a larger drive of its kind: 1 driver. A net whose cell was
  resized is now always rerouted.
- The pending rows under which nothing failed were taken out.

Sign-off of F2e
---------------

The whole sign-off ran again on F2e with ``--record`` and wrote
runs/signoff.csv. Its report and the F2e database were lost with the build
folder before the report was read, so no F2e figure beyond that file is
given here, and F3 below stands in for it.

Rebuild from an empty build folder (F3)
---------------------------------------

F3 is ``make signoff`` on commit a2ba281, whose flow is that of F2e, started
from an empty build folder. Every stage gave the figures of F2 and F2e to
the last digit: 54,623 cells after the tree, -0.381 ns at global route,
-0.645 ns after detailed routing, 87 and 1 cells edited by the two ECO rounds,
and 55,402 cells (836,320 um2) at the end. The whole target took 82
minutes: 3 to placement, 39 for the tree, routing, ECO, finish and views, 26
for the sign-off command (its DRC ran for all 26 beside the other checks) and
13 for the project's own scripts.

The command's verdict was ``SIGNOFF OPEN``, with 29 checks passed and the
mutant draw open (runs/f3_signoff.txt):

::

   OPEN  mutants      1 of 2 items passed, 512 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1580 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN mendoza_ace (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - F1
     - F2
     - F3
   * - Setup, func, slow corner (ns)
     - -0.957
     - +0.080
     - +0.080
   * - Hold, worst of both modes and every corner (ns)
     - +0.025
     - +0.027
     - +0.027
   * - Removal, shift, worst corner (ns)
     - -0.424
     - passed
     - +0.038
   * - Clock slew, typical corner (ps)
     - not recorded
     - 170.38
     - 128.81
   * - Capacitance, worst over its limit
     - A_DOUT[57] 66.4 fF
     - 319.2 fF and 67.67 fF
     - none (289.6 fF worst, limit 300)
   * - Supply pins on no net
     - 0
     - 8
     - 0
   * - DRC markers
     - 2,702
     - 0
     - 0
   * - Static IR drop, VDD
     - 0.35%
     - not computed
     - 0.148%
   * - Workload power (mW)
     - 62.6
     - 62.495
     - 62.52

The ECO's last timing lines in build/logs/eco.log read -9.243 ns at the slow
corner, against 0.000 ns in finish and +0.080 ns in the sign-off. They come
after the scan-mode hold repair, which reads the shift constraints and then
the functional ones again. The shift constraints add an input delay on
``ahb_hresetn`` against ``clk`` with ``-add_delay``, which the second reading
does not take away, so the recovery paths from ``ahb_hresetn`` into the
register block read -9.22 ns. A probe that loaded the ECO database, read
both files in the ECO's order and reported the worst path showed exactly
that path (+0.275 ns before the shift constraints with placement parasitics,
-9.216 ns after). Nothing is repaired after that point and finish reads the
database afresh, so only these report lines are wrong. Taking the extra
input delays away with ``unset_input_delay`` stops with an error, because
they are set with a reference pin, which OpenSTA can neither replace nor
unset. The lines were left as they are in this pass.

The project's own scripts on F3
-------------------------------

All of them passed (runs/f3_own_scripts.txt): 16 chains flushed in the scan
shift simulation of the routed netlist, no unknown control output in 954
cycles of the four-state simulation, the floorplan and scan check, the clock
trees, the per-loop slack (worst 0.453 ns), the pin
order (277 pins) and the strict antenna check (0 markers
on the F3 GDS). The lines ``FAIL antenna_strict: 14 markers`` in that file
belong to the self-test, whose layout is built to fail.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Gates
     - Depth
     - Mean arrival, slow corner (ns)
     - Port skew, slow corner (ns)
   * - ``clk``
     - 5,346
     - 1,431
     - 68
     - 17
     - 2.315
     - 0.168
   * - ``hclk``
     - 445
     - 167
     - 7
     - 12
     - 1.351
     - 0.171

Each SRAM clock pin lies within 25 ps of the mean arrival at its capture
flip-flops (runs/f3_own_scripts.txt).

Clock tree fix (F4 and F5)
--------------------------

F3's tree log held 85 warnings of this kind:

::

   [WARNING STA-0363] pin 'u_register_block.u_result_sender.bus\\[11\\]$_DFF_PN0_/CLK' not found.

The load split and the far-register steps of the tree stage escaped the
brackets of instance names that the database already holds escaped, so every
register with a bracketed name fell out of both steps, and the tree was built
as if they were not there. The steps now pass the names as the database holds
them and stop when a pin is not found (commit 2d0957f). F4 ran the fix from
F3's placed database in a build folder of its own. F5 is ``make signoff`` on
commit 2d0957f from an empty build folder, and gave the figures of F4 to the
last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - F3
     - F5
   * - Cells after the tree
     - 54,623
     - 54,656
   * - Detailed route, slow setup WNS / TNS (ns)
     - -0.645 / -1.58
     - -0.413 / -0.88
   * - ECO: clock pins given a leaf buffer, cells edited in rounds 1 and 2
     - 3, 87 and 1
     - 2, 80 and 0
   * - Final cells, cell area (um2)
     - 55,402, 836,320
     - 55,443, 837,070
   * - Sign-off setup, func, slow corner (ns)
     - +0.080
     - +0.121
   * - Hold, worst of both modes and every corner (ns)
     - +0.027
     - +0.024
   * - Removal, shift, worst corner (ns)
     - +0.038
     - +0.052
   * - Clock slew, typical corner (ps)
     - 128.81
     - 110.42
   * - Port skew on ``clk`` and ``hclk``, slow corner (ns)
     - 0.168, 0.171
     - 0.182, 0.202
   * - Tree buffers on ``clk`` and ``hclk``
     - 1,431, 167
     - 1,451, 176
   * - Worst averaging loop (ns)
     - 0.453
     - 0.426
   * - Static IR drop, VDD
     - 0.148%
     - 0.149%
   * - Workload power (mW)
     - 62.52
     - 62.56
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

F5's verdict was again ``SIGNOFF OPEN`` with 29 checks passed and only the
mutant draw open. Its worst items are in runs/f5_signoff.txt, and the
project's own scripts, which all passed, in runs/f5_own_scripts.txt. The
loop report, the clock report, the pin order and the layout picture in runs/
are F5's. The worst setup path is now window 0's running-sum update
(``u_window_0.removed[1]`` to ``u_window_0.sums[21]``), the path that the
carry select shortened.

Open after F5
-------------

- Mutants: 24 of 30 caught, 26 needed. The six survivors and why no test at
  the ports sees them are in signoff/pending.
- The locked cell limit is twice the specification's figure (signoff/pending).
- The ECO's closing timing lines are wrong, as described under F3.
- The placed utilization that the floorplan check reads (51.7%) is on the
  placed database; the 54.2% of the table is on the routed one.
