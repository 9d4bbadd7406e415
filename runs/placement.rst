Placement at LAGS = 1
=====================

Three runs of ``make ci-flow`` took the full design from synthesis through
placement and a global route for judgement. Each run rebuilt the outline from
the synthesized area, so the die moved by a few microns between them.

P1: the select of k
-------------------

The worst setup paths at placement all ended on the averaging loops' state
registers and started at one register holding k:

::

   Startpoint: u_data_aided.antenna[4].loop_k[1]$_DFF_PN0_
   Endpoint: u_correlator_3.lag[0].u_average_imag.state[22]$_DFF_PN0_
   u_correlator_3.lag[0].u_average_imag.state[22]$_DFF_PN0_/D    6.57    7.07   -0.49 (VIOLATED)

Registered copies of k had been placed in each correlator and each data-aided
antenna, but flat synthesis merged the equal registers back into one, whose
select net then reached about 350 mux inputs in each of the 18 loops. The
loops alone had 0.83 ns of slack, so the select tree cost about 1.3 ns.

The fix gives each average its own copy of k, loaded at restart on the loop's
own gated clock. Registers on different clocks are not merged.

P2 and P3: the window sums
--------------------------

P2 met timing at placement within 0.03 ns, but the global route showed the
window running sums worst, at -1.03 ns, through the 4:1 select that picked the
field to subtract. In P3 the captured SRAM word shifts one field per update
cycle instead, and the select is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
     - P3
   * - worst setup slack, placed
     - -0.49 ns
     - -0.03 ns
     - +0.08 ns
   * - total negative slack, placed
     - -9.79 ns
     - -0.03 ns
     - 0.00 ns
   * - worst setup slack, global route
     - -1.16 ns
     - -1.03 ns
     - -0.61 ns
   * - worst loop, own registers only
     - 0.831 ns
     - 0.061 ns
     - 0.114 ns
   * - SRAM read to capture
     - 0.883 ns
     - 0.898 ns
     - 0.617 ns
   * - nets across the passage
     - 170
     - 182
     - 182
   * - global-route overflow
     - 0
     - 0
     - 0

The loop figure of P2 and P3 includes the new k copy, which sits inside the
loop's own registers. In P3 the SRAM read path lost 0.27 ns to the capture
register's new enable, and keeps 0.62 ns.

P3 in detail
------------

Synthesis gave 47,293 logic cells and 659,190 um2 without ABC's buffers. The
outline rule (the area grown by 27% for scan, repair and the clock tree, plus
the SRAMs, over 54%) gave a die of 1,860.48 x 1,240.26 um and a core of
1,840.32 x 1,217.16 um. After placement the cells take 783,354 um2 and the
utilization is 51.6%. The passage between the upper SRAMs is 271 um wide and
182 nets cross it, against about 150 in the plan.

The worst endpoints at global route were the window sums and the data-aided
CORDIC engine:

::

   u_window_3.sums[23]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.57    7.17   -0.61 (VIOLATED)
   u_estimator.u_aided_engine.x[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.57    7.17   -0.61 (VIOLATED)

Global route used 20.5% of the Metal2 to Metal5 resources with no overflow
(Metal2 46%, Metal3 42%). Each loop's slack is in ``place_loops.rpt``.

Not run: the clock tree, timing repair, detailed routing and every sign-off
check after placement.
