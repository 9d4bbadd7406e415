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
The listing of run F7 is ``runs/pin_order.txt``, the same as that of run F6.

Clocks and timing
-----------------

``clk`` and ``hclk`` are asynchronous and need no balancing against each
other. Each is buffered inside the macro from its pin. The link budgets
assume that the channelizer launches ``fe_sample`` and captures
``fe_estimate`` on the same ``clk`` with 4.64 ns of delay outside the macro in
each direction, and that the bus fabric leaves 9 ns on every ``ahb_*`` signal.
Port timing inside the macro counts from the mean clock arrival at its
registers, so the chip's clock tree should deliver ``clk`` at the macro pin with
the latency that the Liberty view states.

Resets
------

``rst_n`` may be asserted and released at any time. ``ahb_hresetn`` must be
released on an ``hclk`` edge, as AHB-Lite requires. Either reset can be
asserted alone. The compute domain then restarts with the last committed
settings, and the register block keeps them and the last result set.

The settings sender and the result sender return to their defaults only when
both resets overlap. Each sender samples the pair on its own clock through two
registers and clears its held bus from the second, so an overlap clears the
whole bus or none of it. The chip must keep the following sequence:

.. list-table::
   :header-rows: 1

   * - Event
     - Requirement
   * - power-on
     - both resets asserted together for at least 4 ``hclk`` cycles (200 ns
       at 20 MHz) with ``clk`` and ``hclk`` running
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

Hand-off
--------

The figures of this section are from run F7 on commit ba00e73, which built
the same database as run F6 on commit fb5356b. The hand-off check of F7 read
the views that ``make handoff`` collected from it.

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
     - routed macro with fill, SRAM and standard-cell layouts included
   * - ``mendoza_ace.lef``
     - abstract: outline, signal and supply pins, obstructions
   * - ``mendoza_ace_slow_1p08V_125C.lib``
     - timing model at the slow corner (library ``mendoza_ace_slow``)
   * - ``mendoza_ace_fast_1p32V_m40C.lib``
     - timing model at the fast corner (library ``mendoza_ace_fast``)
   * - ``mendoza_ace.v``
     - final netlist without fill, supplies not connected
   * - ``mendoza_ace_slow.spef``, ``mendoza_ace_fast.spef``
     - extracted parasitics for the slow and fast corners
   * - ``mendoza_ace_func.sdc``, ``mendoza_ace_shift.sdc``
     - constraints of each mode, resolved against the final netlist
   * - ``mendoza_ace_pin_order.txt``
     - every signal pin with its edge, layer and position, in data-flow order
   * - ``manifest.txt``
     - sizes, SHA-256, commit, tree state and run name

The constraint files are written by the timer from ``sdc/func.sdc`` and
``sdc/shift.sdc`` after they are read on the final database. Port delays are
therefore given against a named register clock pin, and the files need no
procedure of the block's own flow. The comments that give the reasons for
each exception stay in the source files.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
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

Each timing model is written in a session that holds its own corner only,
with the functional constraints less the port driving cell. The constraints
carry 5% OCV derating, but ``write_timing_model`` sets derating aside, so the
arcs of both models have none. The fast model is named after its
standard-cell conditions. The kit has no SRAM model at -40 C, so the SRAM
inside it is timed at -55 C. Each model states its supply voltage in its
voltage map (1.08 V slow, 1.32 V fast). There is no typical-corner model and
no model of the scan shift mode.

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
model. None of the port arcs in the timing models passes through an SRAM.

Clocks
~~~~~~

``clk`` and ``hclk`` each enter at one pin and are buffered inside the macro.
The timing models state each clock's insertion delay from its pin to the
registers as ``min_clock_tree_path`` and ``max_clock_tree_path``. The chip's
clock tree should deliver each clock to the macro pin earlier than to the
partner's registers by about that delay, because the port budgets count from
the macro's mean register clock arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (min, max)
     - Insertion, fast (min, max)
     - Port skew, slow
   * - ``clk``
     - 1.64, 2.14 ns
     - 0.70, 0.93 ns
     - 0.171 ns
   * - ``hclk``
     - 0.87, 1.04 ns
     - 0.38, 0.44 ns
     - 0.098 ns

Port timing
~~~~~~~~~~~

The timing models give each input a setup and hold value and each output a
clock-to-output table over its load, all against the clock pin and with the
clock insertion delay included. The input values are single numbers for an
ideal transition at the pin. Inputs that no logic reads (``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]`` and the unused bits of ``ahb_hwdata``) have
no arcs. ``scan_en`` and ``scan_mode`` have none either, since the models are
made with both held at 0.

The hand-off check holds the slow model to the link budgets for setup. The
chip leaves the macro the period less the budget outside it and less the
setup uncertainty, which is 2.29 ns of ``clk`` for ``fe_*`` and 10.4 ns of
``hclk`` for ``ahb_*``. It takes the largest insertion delay for inputs and
the smallest for outputs, and the 20 fF load of the specification.

For hold the check takes the fast model against the minimum input and output
delays of the functional constraints, which are 0 ns on every ``fe_*`` and
``ahb_*`` port, and the hold uncertainty of 50 ps. It uses each input's hold
value and each output's shorter clock-to-output at 20 fF, with the smallest
fast-corner insertion delay for inputs and the largest for outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Worst input setup slack, slow
     - Worst output setup slack, slow
     - Worst input hold slack, fast
     - Worst output hold slack, fast
   * - ``fe_*``
     - ``clk``
     - 4.64 ns
     - +0.787 ns at ``fe_sample[66]``
     - +0.214 ns at ``fe_estimate[24]``
     - +0.074 ns at ``fe_sample[8]``
     - +0.157 ns at ``fe_estimate[50]``
   * - ``ahb_*``
     - ``hclk``
     - 9.0 ns
     - +6.577 ns at ``ahb_hresetn``
     - +3.324 ns at ``ahb_hrdata[12]``
     - +0.065 ns at ``ahb_hwdata[2]``
     - +0.340 ns at ``ahb_hreadyout``

Supplies and power grid
~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are the vertical TopMetal1 straps, 3.0 um wide on a
50.4 um pitch across the core, and the abstract lists each strap as a shape of
its pin (36 straps of each). The straps feed the Metal1 rails through via
stacks, and the SRAMs' Metal4 supply pins through horizontal Metal5 straps
(2.0 um on a 36 um pitch) that lie over the SRAMs only. The chip joins the
straps from TopMetal2, which the macro leaves free.

The macro's own static drop from its TopMetal1 pins was 0.92 mV (0.077%) on ``VDD``
and 0.63 mV (0.053%) on ``VSS`` at 67.09 mW of workload power, against its share of
0.5% (6 mV) given under Power above. These figures use the typical SRAM model and are estimates.

Each timing model gives ``VDD`` and ``VSS`` as ``pg_pin`` groups of type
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
lower ones free for buffers. None of these reaches the outline, so the chip
needs no halo of the block's own beyond its usual spacing to a hard macro.

Reset and test
~~~~~~~~~~~~~~

The reset sequence is given under Resets and the scan chains under Test
above. ``scan_en`` and ``scan_mode`` must be held at 0 in functional
operation, which the timing models assume. The shift mode has no timing
model, so the chip times shift with ``mendoza_ace_shift.sdc``, the netlist
and the parasitics.

Not checked
~~~~~~~~~~~

- OCV derating at the ports, since the models carry none.
- Output hold from the earliest path. ``write_timing_model`` writes one
  clock-to-output arc per output, from the latest path at the fast corner,
  so an output that several paths reach (such as ``ahb_hrdata``) can change
  earlier than the fast model states.
- Pin access by a chip router. The check finds every pin clear of
  obstructions and on the outline, but routes nothing to it.
- Input constraints for a real transition at the pin, since the models give
  single values for an ideal edge.
- The GDS against the abstract, beyond its checksum.
- The written constraint files read back on the netlist and parasitics.
- Any corner between slow and fast, and the shift mode as a timing model.
