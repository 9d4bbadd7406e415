Integration notes
=================

Mendoza-ACE is delivered as one flat hard macro, ``mendoza_ace``, for the
receiver chip's channelizer region. This note lists what the chip needs to
place, connect, time and test it. The port list and the register map are in
the interface description, and the function in the specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Notes
   * - GDS
     - ``make finish``
     - Metal1 to Metal5 for signals, TopMetal1 for the supply straps
   * - LEF abstract
     - ``make views``
     - pins on Metal2 to Metal4 at the edges named below, obstruction on
       Metal1 to TopMetal1 over the core
   * - Liberty, slow and fast
     - ``make views``
     - each corner written in a session of its own, so that the fast view
       carries the fast clock-to-output
   * - netlist, SPEF, SDC
     - ``make finish``
     - the SDC per mode is ``sdc/func.sdc`` and ``sdc/shift.sdc``

Placement and routing
---------------------

The SRAMs lie along the south edge of the macro. Chip routing may use
TopMetal2 over the whole macro and nothing below it. The macro's supply pins
are the vertical TopMetal1 straps (``VDD`` and ``VSS``), which the chip joins
from TopMetal2.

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
The draft from the first full pass is ``runs/pin_order.txt``.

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
own drop from those pins at the workload's power of 62.56 mW was 1.78 mV
(0.15%) on VDD in run F5 (runs/second_pass.rst).

Test
----

The macro holds 16 scan chains, ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to
14 are clocked by ``clk`` and chain 15 by ``hclk``. Shift runs at 25 MHz with
``scan_en`` and ``scan_mode`` high. The SRAMs are not in the chains. Their BIST
ports are tied off inside the macro.
