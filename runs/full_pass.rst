First full pass (F1)
====================

F1 took commit e690d57 at LAGS = 1 from synthesis to a routed GDS with
``make ci-flow cts route eco finish views``, and then ran the sign-off command
in four parts side by side (``--only`` function, logic, timing and layout,
decks), followed by the project's own scripts. Every figure below is from that
run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Fast hold WNS (ns)
     - Cells
     - Cell area (um2)
     - Run time
   * - placement, ideal clocks
     - -0.114 / -0.31
     - -0.246
     - 52,259
     - 782,393
     - about 5 min
   * - clock tree and repair
     - 0.000 / 0.00
     - 0.000
     - 54,624
     - 830,378
     - 102 s
   * - global route, repaired
     - -0.539 / -3.26
     - 0.000
     - 54,951
     - 833,737
     - 585 s
   * - detailed route, extracted
     - -1.064 / -11.05
     - -0.014
     - 54,969
     - 833,835
     - 1,694 s
   * - ECO and finish, extracted
     - -0.957 / -6.62
     - 0.000
     - 55,009
     - 834,276
     - 1,004 s and 55 s

Global route had no overflow, with Metal2 at 46% and Metal3 at 46% of their
resources. Detailed routing and the ECO ended with no routing or antenna
violation. The routed wire is 2.20 m long, mostly on Metal3.

The route stage refused detailed routing at its default limit, since the
global route read -0.539 ns against -0.3 ns. Global-route parasitics had read
about 0.6 ns pessimistic on this kit, so detailed routing was started with
``ROUTE_SETUP_LIMIT=-0.6``. That hope failed. The window sums got worse once
routed and extracted, and the ECO recovered only 0.1 ns of them.

The ECO's own closing figures (-9.356 ns) are not meaningful. They were taken
after the shift constraints had been read over the functional ones for the
shift-mode hold repair, and the finish stage's fresh session gives the true
figures above.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - function
     - lock, design, bench, gatesim, goals
     - pass
   * - function, earlier run on the same RTL
     - coverage, mutants
     - coverage passes (lines 100%, branches 98.2%); mutants 24 of 30, open
   * - logic
     - size, structure, equiv, rtl, crossings
     - pass (frozen not applicable)
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - pass
   * - timing
     - parasitics, corners, clocks, constrained, exceptions, sdc
     - pass
   * - timing
     - slack, electrical
     - fail, listed in signoff/pending
   * - decks
     - lvs
     - pass
   * - decks
     - drc
     - fail, 2,702 markers along the SRAM edges, listed in signoff/pending

The failing items:

::

   fail setup/func/slow_1p08V_125C: -0.95726 ns (at least 0), u_window_2.removed[1]$_DFF_PN0_/Q to u_window_2.sums[9]$_DFF_PN0_/D; 12 of 11522 endpoints miss, by 6.62 ns in all
   fail removal/shift/slow_1p08V_125C: -0.42421 ns (at least 0), rst_n to u_reset_compute.stage1$_DFF_PN0_/RESET_B; 2 of 5575 endpoints miss, by 0.8479 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_window_1.u_memory.u_macro/A_DOUT[57] 66.4 fF (at most 64)

DRC found 2,702 markers in seven rules, every one along an SRAM edge:

::

   fail rule/M1.b: 1036 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (1388.28, 193.03) ...
   fail rule/NW.b1: 542 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1572.41, 191.91) ...
   fail rule/NBL.c: 20 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (1063.48, 302.64) ...

The floorplan had cut the rows at the macros with no halo, so cells abutted the
SRAMs' own edge geometry: the bottom edge of the upper row lies at y = 193 um
and its inner side edges at x = 794.6 and 1,063.5 um. The rows now stop 5 um
short of every macro edge, which clears the 3.2 um nBuLay rule with margin.
The fix has been placed (run P5 in README.rst, with the RTL of F1: placed
slack +0.04 ns, 158 nets across the passage, the floorplan check passes) but
not routed or checked by DRC.

The window sums are the one functional setup miss. The update adds the new
field and subtracts the old one in 24 bits in one cycle, and synthesis maps
it to a ripple of about 6.4 ns. The lower-row window in the channel between
the SRAM rows is worst. One change was tried after F1 and not
kept: registering the 17-bit difference of the two fields a cycle ahead, so
that the update is a single 24-bit add. The bench passed on it, but placement
and global route (run P4) moved the miss to the new register, whose inputs
come from the 64 capture flip-flops spread along the 784 um SRAM edge, and
read -2.05 ns at global route against -1.87 ns for F1 before repair. The next
attempt should keep the field select a cycle ahead as it is and split the
24-bit add into two 12-bit halves over two update cycles, or move the running
sums next to the capture flip-flops.

The shift-mode removal miss is on the compute reset synchronizer's first
stage. In scan mode rst_n reaches it through the bypass faster than the clock
arrives. The ECO repairs hold under the shift constraints, but removal is not
among what that repair fixes, so a delay on the rst_n input of the bypass is
needed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - -0.957 / +1.160 / +1.616 ns
   * - hold slack, func, slow / typical / fast
     - +0.086 / +0.060 / +0.025 ns
   * - setup slack, shift, slow
     - +5.695 ns
   * - clock latency and skew (sign-off)
     - 2.051 ns and 0.524 ns at the slow corner
   * - port skew
     - 0.353 ns
   * - clock slew at the typical corner
     - 140.5 ps
   * - power, workload at 7.14 ns
     - 62.58 mW, of which clock 15.17 mW
   * - static IR drop
     - 4.2 mV, 0.35% of 1.2 V, fed from the TopMetal1 pins
   * - die and core
     - 1,858.08 x 1,238.58 um and 1,837.92 x 1,213.38 um
   * - utilization
     - 54.1% (cells 834,276 um2 and SRAMs 372,722 um2 over the core)
   * - placed cells
     - 55,009

The project's own scripts on the final database:

- ``make scan-shift``: all 16 chains flushed on the routed netlist (chains 0
  to 14 hold 343 or 344 flip-flops, chain 15 holds 422).
- ``make clock-report``: ``final_clocks.rpt``. The clk tree reaches 5,343 sinks
  through 1,417 buffers and 68 gates at a depth of 15, no net over 8 loads.
  Each SRAM clock pin arrives within 10 ps of the mean of its capture
  flip-flops.
- ``make loop-report``: ``final_loops.rpt``. Every loop meets setup, the worst
  by 0.531 ns (correlator 3, imaginary).
- ``make pin-order``: ``pin_order.txt``, the draft pin order for the
  channelizer owner.

Not run in F1: a sign-off run in one piece, which gives the verdict, and
``--record``. The outline is still the pre-freeze rule, not one frozen from this
pass.
