Integration notes
=================

Mendoza-ACE is delivered as one flat hard macro, ``mendoza_ace``, for the
receiver chip's channelizer region. This note lists what the chip needs to
place, connect, time and test it. The port list and the register map are in
the interface description, and the function in the specification.

Placement and routing
---------------------

The SRAMs lie along the south edge of the macro. Chip routing may use
TopMetal2 over the whole macro and nothing below it, and the abstract
obstructs Metal1 to TopMetal1 over the whole outline, pin shapes apart. The
macro's supply pins are the vertical TopMetal1 straps (``VDD`` and ``VSS``),
which the chip joins from TopMetal2.

The macro is fill-complete on Activ, GatPoly and Metal1 to TopMetal1: it
carries its own fill on those layers and meets the kit's density rules on
them by itself, globally and, on Activ and Metal1 to Metal5, in every 800 um
window (runs/fill.rst). The chip must not fill inside the outline on those
layers. TopMetal2 carries nothing of the macro's, so the chip's fill covers
TopMetal2 over the outline, and the kit's TopMetal2 density rule is judged on
the chip.

The kit's density deck, in the sign-off of run F19 on the filled
database, gave these global densities over the die (drawing and filler
datatypes), and no 800 um window outside the kit's limits on the layers that
have window rules (Activ and Metal1 to Metal5):

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit
   * - Activ
     - 36.05%
     - 35% to 55%
   * - GatPoly
     - 22.88%
     - at least 15%
   * - Metal1
     - 39.35%
     - 35% to 60%
   * - Metal2
     - 35.32%
     - 35% to 60%
   * - Metal3
     - 37.97%
     - 35% to 60%
   * - Metal4
     - 44.92%
     - 35% to 60%
   * - Metal5
     - 48.04%
     - 35% to 60%
   * - TopMetal1
     - 31.04%
     - 25% to 70%
   * - TopMetal2
     - 0%, the chip's
     - 25% to 70%

Metal2 is 0.32 points above its minimum, so a later change that adds
Metal2 wiring or keeps more nets clear of fill must be measured again.

The fill keeps the kit's filler rules, the extra rules' filler space
included, and gave no marker of the main or the extra rules in run F19.

Pins are grouped by edge so that each interface faces its partner:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``fe_sample``, ``fe_sample_valid``,
       ``fe_estimate``, ``fe_estimate_valid``
   * - north
     - ``hclk``, ``ahb_*``
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

The pin order along each edge, with each pin's layer and position, is written
by ``make pin-order`` for the channelizer owner (``build/final/pin_order.txt``).
The listing of run F19 is ``runs/pin_order.txt``, the same as that of runs F6, F7, F12, F14, F16 and F18.

Clocks and timing
-----------------

``clk`` and ``hclk`` are asynchronous and need no balancing against each
other. Each is buffered inside the macro from its pin. The link budgets
assume that the channelizer launches ``fe_sample`` and captures
``fe_estimate`` on the same ``clk`` with 4.64 ns of delay outside the macro in
each direction, and that the bus fabric leaves 9 ns on every ``ahb_*`` signal.
Port timing inside the macro counts from the mean clock arrival at its
registers, so the chip's clock tree should deliver each clock to the macro pin
ahead of its own registers by about that arrival (Hand-off, Clocks). The
timing views carry the macro's own 5% OCV, and the chip must not derate the
macro again.

Resets
------

``rst_n`` may be asserted and released at any time. ``ahb_hresetn`` must be
released on an ``hclk`` edge, as AHB-Lite requires. Either reset can be
asserted alone. ``rst_n`` alone restarts the compute domain with the last
committed settings, and the register block keeps them and its last result set.
``ahb_hresetn`` alone returns every register to its reset value, while the
compute domain runs on with the settings that it holds and the last committed
settings are kept for its next restart.

The settings sender and the result sender return to their defaults only when
both resets overlap. Each sender samples the pair on its own clock through two
registers and clears its held bus from the second, so an overlap clears the
whole bus or none of it. The chip must keep the following sequence:

.. list-table::
   :header-rows: 1

   * - Event
     - Requirement
   * - power-on
     - both resets asserted together for at least 4 ``hclk`` cycles (80 ns
       at 50 MHz) with ``clk`` and ``hclk`` running
   * - return to the defaults
     - both resets asserted together for at least 2 ``hclk`` cycles, clocks
       running
   * - one domain alone
     - asserted at least 150 ns after the other reset was released, and
       released at least 150 ns before the other is asserted, because each
       sender sees the other domain's reset through synchronizers up to five
       ``hclk`` cycles (100 ns) late

An overlap shorter than 2 ``hclk`` cycles may clear the senders or not. Either
outcome leaves a whole, legal set, which the compute domain receives at its
next restart. A reset must follow every return from
``scan_mode`` to functional operation.

Power
-----

The static IR-drop limit of 3% of 1.2 V is shared between the macro and the
chip, because their drops add. The macro's share is 0.5% (6 mV), which leaves
the chip's grid 2.5% (30 mV) down to the macro's TopMetal1 pins. The macro's
own drop is given with the supply pins below (Hand-off).

Test
----

The macro holds 16 scan chains, ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to
14 are clocked by ``clk`` and chain 15 by ``hclk``. Shift runs at 25 MHz with
``scan_en`` and ``scan_mode`` high. The SRAMs are not in the chains. Their BIST
ports are tied off inside the macro.

Raising ``scan_mode`` while ``rst_n`` or ``ahb_hresetn`` is high can pulse the
internal resets. The reset synchronizers' bypasses are built as an inverter and
a NAND into an AND-OR gate (``sg13g2_a21oi_1`` or ``sg13g2_a21o_1``), and as
``scan_mode`` rises the first term falls a gate ahead of the second rising, a
static hazard of about one gate delay. This follows from the synthesized
netlist's structure and was not simulated with delays. State on entry into
``scan_mode`` is therefore not kept: scan shift loads every flip-flop, and a
reset follows the return to functional operation.

Hand-off
--------

The figures of this section are from run F19 on the filled database
of release 1.8, whose hand-off is written by ``make fill-handoff``. Its GDS
carries the fill, and its views and parasitics come from the filled
database, whose extraction equals that of the unfilled one because the
extractor does not read fill. The hand-off check passed all 58 checks on it
(runs/f19_own_scripts.txt).

The macro is handed over as one set of files, collected by ``make handoff``
from the final database into ``build/handoff``. Every file is copied or
written from the final database and the views made from it, and
``manifest.txt`` gives each file's size and SHA-256 with the commit, the
state of the working tree when make started and the run name. ``make handoff-check`` reads the
set as the chip's tools will and prints one line per check.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mendoza_ace.gds``
     - routed macro with filler cells and metal, Activ and GatPoly fill, SRAM
       and standard-cell layouts included
   * - ``mendoza_ace.lef``
     - abstract: outline, signal and supply pins, obstructions
   * - ``mendoza_ace_slow_1p08V_125C_late.lib``,
       ``mendoza_ace_slow_1p08V_125C_early.lib``
     - timing views at the slow corner, for setup and for hold
   * - ``mendoza_ace_fast_1p32V_m40C_late.lib``,
       ``mendoza_ace_fast_1p32V_m40C_early.lib``
     - timing views at the fast corner, for setup and for hold
   * - ``mendoza_ace.v``
     - final netlist without filler cells, supplies not connected
   * - ``mendoza_ace_slow.spef``, ``mendoza_ace_fast.spef``
     - extracted parasitics for the slow and fast corners
   * - ``mendoza_ace_func.sdc``, ``mendoza_ace_shift.sdc``
     - constraints of each mode, resolved against the final netlist
   * - ``mendoza_ace_pin_order.txt``
     - every signal pin with its edge, layer and position, in data-flow order
   * - ``manifest.txt``
     - sizes, SHA-256, commit, tree state and run name

The hand-off check finds every signal pin shape of the abstract in the top
cell of the GDS, on the same layer and at the same place, as a shape of the
kit's pin datatype with a label of the pin's name on it.

The constraint files are written by the timer from ``sdc/func.sdc`` and
``sdc/shift.sdc`` after they are read on the final database. Port delays are
therefore given against a named register clock pin, and the files need no
procedure of the block's own flow. The comments that give the reasons for
each exception stay in the source files.

Each constraint file is read back in a fresh OpenSTA session with the
netlist, both parasitics files and the standard-cell and SRAM models of both
corners. The check fails on any warning of that session, which includes an
object or clock that matches nothing and every finding of ``check_setup``,
such as an unconstrained endpoint.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM model
     - Parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C`` (slow process, 1.08 V, 125 C)
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C`` (slow process,
       1.08 V, 125 C)
     - ``mendoza_ace_slow.spef`` (coupling and ground capacitance +12%)
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C`` (fast process, 1.32 V, -40 C)
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C`` (fast process,
       1.32 V, -55 C)
     - ``mendoza_ace_fast.spef`` (coupling and ground capacitance -12%)

The fast views are named after their standard-cell conditions. The kit has
no SRAM model at -40 C, so the SRAM inside them is timed at -55 C. Each view
states its supply voltage in its voltage map (1.08 V slow, 1.32 V fast).
There is no typical-corner view and no view of the scan shift mode.

Timing views
~~~~~~~~~~~~

Each corner has two timing views. Chip timing reads the late view for setup
and the early view for hold, at the same corner:

.. list-table::
   :header-rows: 1

   * - File
     - Library
     - Serves
   * - ``mendoza_ace_slow_1p08V_125C_late.lib``
     - ``mendoza_ace_slow_late``
     - setup at the slow corner
   * - ``mendoza_ace_slow_1p08V_125C_early.lib``
     - ``mendoza_ace_slow_early``
     - hold at the slow corner
   * - ``mendoza_ace_fast_1p32V_m40C_late.lib``
     - ``mendoza_ace_fast_late``
     - setup at the fast corner
   * - ``mendoza_ace_fast_1p32V_m40C_early.lib``
     - ``mendoza_ace_fast_early``
     - hold at the fast corner

In OpenSTA the pair of a corner is read as ``read_liberty -corner slow -max``
with the late view and ``read_liberty -corner slow -min`` with the early view.
The two views of a corner give the same setup, hold, recovery and removal
requirements at every input and the same clock tree delays. They differ only
at the outputs, where the late view gives each output's latest
clock-to-output time and transition and the early view its earliest.

The views are written from the block's own timing, one corner to a session,
on the final database with its extracted parasitics and the functional
constraints. They keep the sign-off's 5% OCV derating, which those
constraints state as ``set_timing_derate`` on cell and net delays: late paths
are derated by 1.05 and early paths by 0.95. A setup requirement thus takes
the derated late data path against the derated early clock path, and a hold
requirement the early data path against the late clock path. The chip must
therefore not derate the macro again. Its own derating must leave the macro
instance out, for example with ``set_timing_derate -early 1.0 -cell_delay``
and ``set_timing_derate -late 1.0 -cell_delay`` on that instance after the
chip-wide derates.

Every figure counts from the macro pins. Setup and hold requirements are
taken against the clock pin and include the clock tree inside the macro.
Clock-to-output times run from the clock pin to the output pin. The chip's
driving cells and loads are not counted in them, since the chip times those
itself. The chip must time the macro with a propagated clock. With an ideal
clock, OpenSTA takes the macro's registers as the clock's sinks and moves the
clock pin ahead by the macro's clock tree delay.

The tables hold each pin's own link point, the slew that ``sg13g2_buf_4``
gives at that pin and a 20 fF load, as the functional constraints state them.
Input requirements are tables over the clock pin's transition and the data
pin's transition, and output times and transitions are tables over the clock
pin's transition and the output load. Transitions run from a quarter of the
pin's link slew to 16 times it (4 times on the clock), and loads from 5 fF to
320 fF. An output's load index also holds the pin's own capacitance, which
is the wire inside the macro, because the chip's timer adds it to the load.
Each point of a table is taken with every input at the same multiple of its
own link slew.

Inputs that no logic reads (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``
and the unused bits of ``ahb_hwdata``) have no arcs. ``scan_en`` and
``scan_mode`` have none either, since the views are made with both held at 0.
``rst_n`` is asynchronous and has no arc. Its flight to the reset
synchronizers is bounded inside the macro. ``ahb_hresetn`` has recovery and
removal arcs against ``hclk`` for its rising edge, which releases the register
block, and setup and hold arcs for its falling edge.

SRAM models
~~~~~~~~~~~

The SRAM models are the IHP SG13G2 kit's own Liberty files for
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (revision 1.0.4), read through run-time
copies in which only the ``max_capacitance`` of ``A_DOUT`` is changed from
6.4e-14 to 0.064 pF. They are table models from the kit and were not
characterized by the block. The following rest on them: the SRAM read and
write paths inside the macro and the hold repair at the SRAM inputs, the
memory clock branch and therefore the clock insertion delays below, and the
SRAM share of the workload's power and of the IR drop, which use the typical
model. None of the port arcs in the timing views passes through an SRAM.

Clocks
~~~~~~

``clk`` and ``hclk`` each enter at one pin and are buffered inside the macro.
The timing views state each clock's delay from its pin to the registers as
``min_clock_tree_path`` (earliest register, early derate) and
``max_clock_tree_path`` (latest register, late derate). The port budgets
count from the macro's mean register clock arrival, which the sign-off
measures with the link's driver on the clock pin. The chip's clock tree
should therefore deliver each clock to the macro pin earlier than to the
partner's registers by about that mean arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Clock tree delay in the views (min, max)
     - Mean register arrival (sign-off)
     - Port skew (sign-off)
   * - ``clk``
     - slow
     - 1.676, 2.872 ns
     - 2.195 ns
     - 0.444 ns
   * - ``clk``
     - fast
     - 0.697, 1.189 ns
     - 0.900 ns
     - 0.207 ns
   * - ``hclk``
     - slow
     - 0.858, 1.160 ns
     - 1.079 ns
     - 0.120 ns
   * - ``hclk``
     - fast
     - 0.368, 0.482 ns
     - 0.454 ns
     - 0.035 ns

The clock tree delays are those of a rising clock at the pin's link slew
(0.246 ns on ``clk`` and 0.165 ns on ``hclk`` at the slow corner, 0.074 ns
and 0.057 ns at the fast corner), which ``sg13g2_buf_4`` gives into the
147 fF and 95 fF that the two clock pins present.

Port timing
~~~~~~~~~~~

The arcs at the link point are given below, as the worst port of each group
in each view. The input figures are requirements against the clock pin, the
same in both views of a corner. A negative setup requirement means that the
data may arrive that much after the clock edge at the pin, and a hold
requirement that it must stay that long after the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Input setup, worst
     - Input hold, worst
     - Clock-to-output, latest
     - Clock-to-output, earliest
   * - ``fe_*``
     - slow
     - -0.645 ns at ``fe_sample[34]``
     - 1.202 ns at ``fe_sample[72]``
     - 4.361 ns at ``fe_estimate[44]``
     - 3.338 ns at ``fe_estimate[2]``
   * - ``fe_*``
     - fast
     - -0.285 ns at ``fe_sample[34]``
     - 0.520 ns at ``fe_sample_valid``
     - 1.674 ns at ``fe_estimate[44]``
     - 1.331 ns at ``fe_estimate[2]``
   * - ``ahb_*``
     - slow
     - 1.706 ns at ``ahb_haddr[9]``
     - 0.443 ns at ``ahb_haddr[8]``
     - 7.403 ns at ``ahb_hrdata[4]``
     - 1.886 ns at ``ahb_hrdata[31]``
   * - ``ahb_*``
     - fast
     - 0.540 ns at ``ahb_haddr[8]``
     - 0.193 ns at ``ahb_haddr[4]``
     - 2.508 ns at ``ahb_hrdata[4]``
     - 0.737 ns at ``ahb_hresp``

The earliest clock-to-output of ``fe_*`` includes the delay cells that the
closure stage puts on the earliest outputs, and the input figures the delay
cells behind ``fe_sample_valid`` and 20 ``ahb_haddr`` and ``ahb_hwdata``
pins, as described below.

The hand-off check holds every arc of every view to the block's own timing.
It times the block in OpenSTA sessions of its own, one corner at a time, on
the final database with the extracted parasitics and the hand-off constraints
``mendoza_ace_func.sdc``, so with the sign-off's derates. The slews that the
constraints' driving cell gives at the inputs and the constraints' output
loads are read first. The worst path of every port, rising and falling,
latest and earliest, is then timed with those slews at the pins and read
from the pins, leaving out the driving cell's own delay. Each view is timed
the same way in a wrapper netlist whose ports meet the macro pins. The
setup, hold, recovery and removal requirements, clock-to-output times, output
transitions and clock tree delays of each view must be within 10 ps of the
block's own, and each view must have exactly the arcs that the block times.
The worst difference was under 0.1 ps in every view, since both sides come
from the same timer on the same database.

The check also holds the views to the link budgets. For setup it takes the
late view of each corner against the period less the budget outside the
macro and the setup uncertainty, which is 2.29 ns of ``clk`` for ``fe_*`` and
10.4 ns of ``hclk`` for ``ahb_*``. For hold it takes the early view of each
corner against the minimum input and output delays of
``mendoza_ace_func.sdc``, as OpenSTA reads them (0 ns on every ``fe_*`` and
``ahb_*`` port), and the hold uncertainty of 50 ps. The budgets count from
the mean register clock arrival, as the sign-off counts them, so for setup
the chip is taken to clock its own registers at the midpoint of the view's
earliest and latest clock tree delays, which stands in for the mean that the
views do not carry. For hold each slack takes the clock tree delay that
hurts: the smallest for a capture inside the macro (input hold) and the
largest for a launch (output hold).

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Input setup slack
     - Output setup slack
     - Input hold slack
     - Output hold slack
   * - ``fe_*``
     - slow
     - +0.661 ns at ``fe_sample[34]``
     - +0.204 ns at ``fe_estimate[44]``
     - +0.425 ns at ``fe_sample[72]``
     - +0.416 ns at ``fe_estimate[2]``
   * - ``fe_*``
     - fast
     - +1.631 ns at ``fe_sample[34]``
     - +1.559 ns at ``fe_estimate[44]``
     - +0.128 ns at ``fe_sample_valid``
     - +0.091 ns at ``fe_estimate[2]``
   * - ``ahb_*``
     - slow
     - +6.672 ns at ``ahb_hresetn``
     - +4.007 ns at ``ahb_hrdata[4]``
     - +0.366 ns at ``ahb_haddr[8]``
     - +0.676 ns at ``ahb_hrdata[31]``
   * - ``ahb_*``
     - fast
     - +9.036 ns at ``ahb_hresetn``
     - +8.317 ns at ``ahb_hrdata[4]``
     - +0.126 ns at ``ahb_haddr[4]``
     - +0.205 ns at ``ahb_hresp``

Output hold takes the latest register of the whole ``clk`` tree (2.872 ns
at the slow corner, window 3's memory branch) for the chip's capture, which
is 0.68 ns after the mean register arrival. The closure stage therefore puts
a delay cell in place of the output buffer of each ``fe_*`` output that
would clear that register by less than the hold uncertainty and 0.1 ns, 22
outputs in release 1.8. Input hold takes the earliest register of the
input's clock (0.697 ns on ``clk`` and 0.368 ns on ``hclk`` at the fast
corner) for the chip's launch, and the closure stage likewise puts a delay
cell in place of the input buffer of each input that would clear it by less
than 0.1 ns beyond the hold uncertainty: ``sg13g2_dlygate4sd1_1`` behind
``fe_sample_valid`` and 17 ``ahb_hwdata`` bits, and
``sg13g2_dlygate4sd2_1`` behind ``ahb_haddr[7]`` to ``[9]``. The input hold
at the fast corner rose from +0.010 ns (``fe_*``) and +0.044 ns (``ahb_*``)
in release 1.6 to +0.128 and +0.126 ns. The least margin of any figure here
is now the output hold of ``fe_estimate[2]`` at the fast corner, +0.091 ns.

Supplies and power grid
~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are the vertical TopMetal1 straps, 3.0 um wide on a
50.4 um pitch across the core, and the abstract lists each strap as a shape of
its pin (36 straps of each). The straps feed the Metal1 rails through via
stacks, and the SRAMs' Metal4 supply pins through horizontal Metal5 straps
(2.0 um on a 36 um pitch) that lie over the SRAMs only. The chip joins the
straps from TopMetal2, which the macro leaves free.

The macro's own static drop from its TopMetal1 pins was 0.90 mV (0.075%) on ``VDD``
and 0.66 mV (0.055%) on ``VSS`` at 67.41 mW of workload power (run F19), against its share of
0.5% (6 mV) given under Power above. These figures use the typical SRAM model and are estimates.

Each timing view gives ``VDD`` and ``VSS`` as ``pg_pin`` groups of type
``primary_power`` and ``primary_ground``, at the supply voltage of its corner,
and every signal pin names them as its related power and ground pins. The
abstract gives them as ``USE POWER`` and ``USE GROUND``.

Keep-outs
~~~~~~~~~

The abstract obstructs each layer from Metal1 to TopMetal1 over the whole
outline, less the shapes of the pins on that layer. The signal pins on Metal2
(north edge) and Metal3 (west and east edges) reach the outline, and the
``VDD`` and ``VSS`` straps are open to TopMetal2 from above. Obstructions and
pins together cover 100% of the outline on each of the six layers, and no
pin lies under an obstruction of its own layer. TopMetal2 is not used.

Inside the macro the standard-cell rows stop 5 um short of every SRAM edge. A
4 um placement blockage runs along the pin edge of each SRAM row, and soft
blockages keep the passage between the upper SRAMs and the pocket between the
lower ones free for buffers, apart from the running-sum registers of windows 2
and 3, which are placed in the pocket. None of these reaches the outline, so the chip
needs no halo of the block's own beyond its usual spacing to a hard macro.

Reset and test
~~~~~~~~~~~~~~

The reset sequence is given under Resets and the scan chains under Test
above. ``scan_en`` and ``scan_mode`` must be held at 0 in functional
operation, which the timing views assume. The shift mode has no timing
view, so the chip times shift with ``mendoza_ace_shift.sdc``, the netlist
and the parasitics.

Not checked
~~~~~~~~~~~

- The table points away from the link's own point. The check compares each
  view with the block at the link's driver and load only.
- Slews that differ from input to input. Each table point is taken with
  every input at the same multiple of its own link slew, and where paths
  from two inputs meet, the timer keeps the slower slew.
- Pin access by a chip router. The check finds every pin clear of
  obstructions and on the outline, but routes nothing to it.
- The GDS against the abstract beyond the signal pins. The supply straps
  and the obstructions are not compared with the layout.
- Any corner between slow and fast, and the shift mode as a timing view.
- The fill's effect on timing by the sign-off. Its extraction leaves the fill
  out, so the views and parasitics carry no fill capacitance. A bound with
  every fill shape tied to ground met timing in both modes at both corners
  in run F19 (worst setup +0.041 ns, worst hold +0.005 ns, runs/release_1_8.rst).
