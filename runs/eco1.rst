ECO 1: the CONFIGURATION register
==================================

Software that reads ``READOUT_b`` and ``PROFILE_b_j`` needs the number of
lags of the build, and in release 1.1 it could only find it by provoking the
ERROR response on an unmapped profile word. ECO 1 maps a read-only
``CONFIGURATION`` register at 0x01C, which was unmapped, with LAGS, the
number of antennas, the window depth and the revision (0x12010051 at
LAGS = 1, doc/interface.rst). It is made on the routed database of release
1.1 and signed off by its own configuration, signoff/mendoza_ace_eco1.toml.

Method
------

The RTL and bench of 1.1 stay as they are. ``eco/eco1_rtl.patch`` drops the
term that left index 7 unmapped and adds the register to the read mux, and
``eco/eco1_tb.patch`` adds the bench's checks of it; ``make eco1-sources``
applies both to copies under ``build/eco1/src``, and ``make eco1-synth``
synthesizes the patched RTL for the equivalence check.

``eco/eco1.tcl`` reads the final database of 1.1, takes the filler out and
locks every other cell. It finds the register block's nets by query (the
``data_active``, ``error_first``, ``data_write`` and ``data_index``
registers by name, the port buffers of the AHB inputs and of ``ahb_hrdata``
by their ports) and adds only combinational cells:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - a 32-bit transfer at 0x01C taken (``ahb_haddr``, ``ahb_hsize``,
       ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1]``)
     - 2 nor4, 1 nor3, 2 and4, 1 and3, 1 and2
   * - that term into the data phase register and out of the error register
     - 1 or2 at ``data_active``/D, 1 nor2b at ``error_first``/D
   * - a data phase read at index 7
     - 2 nor4, 1 and4, 1 and3
   * - the six set bits of 0x12010051 onto the read data
     - 6 or2 ahead of the ``ahb_hrdata`` port buffers
   * - ``data_index[0]`` and ``data_index[1]``, which already drove
       Liberty's fanout limit of 8
     - 2 buf, each taking over the register's scan output load

The estimate is these 21 cells and no antenna diode, since every new net is
short and lies beside the register block; the goal on ``cells_added`` is
twice that, 42. This estimate was not made ahead of the run that it
describes. The first estimate, 20 cells with a goal of 40, came before the
first run, which added 19 (commit d816f4d). The figure of 21 and the goal of
42 landed in commit 8aec894 together with the two buffers and the result of
the run that added 21, so the history shows it only after that run. The new cells start at the mean of the pins that they
connect and are legalized into the nearest free sites, with every start cell
locked. The nets whose pins changed lose their wires and are routed again
(global route incremental, then the detailed router with the antenna rounds
of the flow). The finish stage of the release then runs unchanged on the
result in ``build/eco1/tree``, which maps its build paths, and fills,
extracts and streams it. No register is added, so the clock tree and the
scan chains are those of 1.1.

First run
---------

The first version of the script added 19 cells and took ``data_index`` bits
0 and 1 straight from the registers. Its sign-off (run E1, the ECO
configuration on that database without ``--record``) failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 278 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_register_block.data_index[0]$_DFFE_PN0P_/Q 9 (at most 8), u_register_block.data_index[1]$_DFFE_PN0P_/Q 9 (at most 8)
   FAIL  frozen       6 of 7 items passed, 574 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

Both registers already drove eight loads in 1.1. The script now gives each
such register output a buffer that takes over its scan output load (the
``SCD`` pin of the next register in the chain) and feeds the new gate, so
that every functional load of 1.1 stays on the register and no functional
path of 1.1 changes. The frozen check leaves filler out of the placement
that it compares (E1 counted 19 cells added, none of them filler), so the
``except`` entry for filler was dropped and the configuration says why. The
other 27 checks of E1 passed, DRC (3,730 s) and LVS among them, with the
mutant draw open as in the release.

Run F8
------

Run F8 is ``make signoff SIGNOFF_FLAGS="-j 8 --record" RUN=F8`` in a clean
checkout of commit 9d8a0c9. Its build folder held the release's stages up to
the final database, built from an empty folder the same day from sources
that 9d8a0c9 leaves unchanged, and make took them by their content keys. It
built the views, ECO 1, its finish stage, views and hand-off, and ran both
sign-offs side by side with the own scripts on both databases. The ECO's
lines:

.. code-block:: text

   eco1 start: 60332 cells, cell area 898761 um2 without memories and fill, core 2230678 um2
   eco1: 60336 cells after the filler is taken out
   eco1: 21 gates added
   eco1: 59 nets routed again
   eco1: 0 routing violations, 0 antenna violations, 0 antenna diodes added
   eco1: 60353 cells, cell area 898979 um2 without memories and fill, core 2230678 um2
   eco1: run time 1632 s

The worst paths through the new cells are +3.75 ns of setup
(``data_index[1]`` to ``ahb_hrdata[0]``, against the 9 ns output budget on
``hclk``) and +0.19 ns of hold (``ahb_hsel`` to ``error_first``). These
figures were first recorded with run F8. ``make eco1-paths``
(eco/eco1_paths.tcl, added after release 1.2's commit) reads them with the
sign-off's derates, one corner a session, and gives the same on F9's ECO
database, which equals F8's:

.. code-block:: text

   eco1 paths: slow setup +3.748 ns from u_register_block.data_index[1]$_DFFE_PN0P_/Q to ahb_hrdata[0]
   eco1 paths: slow hold +0.577 ns from ahb_hsel to u_register_block.error_first$_DFF_PN0_/D
   eco1 paths: fast setup +8.241 ns from u_register_block.data_index[1]$_DFFE_PN0P_/Q to ahb_hrdata[6]
   eco1 paths: fast hold +0.191 ns from ahb_hsel to u_register_block.error_first$_DFF_PN0_/D

On the release database, which has no added cell, the script stops with an
error.

F8's sign-off of the release database ended SIGNOFF OPEN with 28 checks
passed and only the mutant draw open (25 of 30), with the figures of run F7:
setup +0.086 ns, hold +0.032 ns, 67.09 mW, 60,332 placed cells, and
``--record`` left runs/signoff.csv unchanged. The ECO's sign-off passed
every check up to LVS, the frozen, slack and electrical checks among them,
29 checks in all (DRC and LVS, frozen and goals among them), and ended
SIGNOFF OPEN with only the mutant draw open at the release's figure, setup
+0.087 ns and hold +0.032 ns (runs/f8_signoff.txt). make signoff took
128 minutes.

The frozen figures of the same ECO on this day's rebuild of the release
database, in a run of the frozen check alone, were 21 cells added, none
removed, resized or moved, and 388 nets rerouted. The router reroutes
neighbours of the 59 touched nets as it clears their violations, so the
rerouted count is above the touched count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (F8, release database)
     - ECO 1
   * - placed standard cells, filler apart
     - 60,332
     - 60,353
   * - cell area without memories and fill
     - 898,761 um2
     - 898,979 um2
   * - worst path through the new cells
     - none
     - +3.75 ns setup, +0.19 ns hold (``make eco1-paths``)
   * - sign-off slack and electrical checks
     - passed
     - passed

Run F8 was not a release. Its release stages came from an earlier build, and
the release verdicts were left for the next run, F9.

Run F9
------

Run F9 is ``make signoff SIGNOFF_FLAGS="-j 8 --record --release" RUN=F9``
from an empty build folder in a clean checkout of commit 0f1778c, whose
tree is that of 9d8a0c9 apart from records. Make built every stage from
synthesis to both hand-offs in 153 minutes (runs/f9_build.txt), and then both
sign-off commands stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command records only in a run that is not a release, so make was
stopped and ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F9`` was run
in the same folder. It found every stage built by its content key, ran both
sign-offs with the own scripts beside them, and ended with status 0 after
80 minutes. The release runs, ``signoff run CONFIG -j 4 --release`` with an
``--out`` of their own, ran beside it on the same databases. With four
sign-offs at once the machine ran out of memory, and the kernel stopped the
ECO's release run after LVS. That run was started again once the base's
release run had ended, and ran whole.

.. list-table::
   :header-rows: 1

   * - Run of F9
     - Release database
     - ECO 1
   * - ``--record``
     - SIGNOFF OPEN, 28 passed, mutants open
     - SIGNOFF OPEN, 29 passed, mutants open
   * - ``--release``
     - SIGNOFF FAIL, 29 passed, mutants failed
     - SIGNOFF FAIL, 30 passed, mutants failed
   * - setup, hold
     - +0.086 ns, +0.032 ns
     - +0.087 ns, +0.032 ns
   * - mutants caught
     - 25 of 30, control 16 of 20
     - 25 of 30, control 16 of 20
   * - frozen figures
     - none frozen
     - 21 added, 0 removed, 0 resized, 0 moved, 388 nets rerouted

Both release runs passed the record check against runs/signoff.csv, and
the ``--record`` runs left the file unchanged. The release runs left out the
kit's extra DRC rules, which the command does not run in a release of over
10,000 cells, and which the ``--record`` runs ran and passed. No run checked
the kit's density rules, which the configuration does not ask for
(runs/f9_signoff.txt).

A probe after F9 ran the DRC check alone on F9's release database from a
scratch copy of the configuration with the kit's density rules turned on.
The density deck ended after 771 s and the probe was then stopped. The block
has no metal fill, and every global minimum but GatPoly's is missed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's window
   * - Activ
     - 33.92%
     - 35% to 55%
   * - GatPoly
     - 22.97%
     - at least 15%
   * - Metal1
     - 27.01%
     - 35% to 60%
   * - Metal2
     - 12.63%
     - 35% to 60%
   * - Metal3
     - 16.32%
     - 35% to 60%
   * - Metal4
     - 10.30%
     - 35% to 60%
   * - Metal5
     - 6.33%
     - 35% to 60%
   * - TopMetal1
     - 11.39%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70%

Metal1 to Metal5 also miss the 25% coverage of an 800 um window (M1Fil.h to
M5Fil.h). TopMetal2 belongs to the chip. The rest needs fill inside the
macro or a fill by the chip that reaches into it, and the integration notes
do not yet say which; it is open for the next release.

The final DEF and netlist of F9's release database equal those of the
rebuild made in another checkout on the day of F8 (SHA-256 eabcad3b7dd2...
and dead6d20ddf5...) once the checkout path in 723 net names is replaced by
one name. The ECO database's DEF and netlist equal F8's in the same way.
F7's own files were not kept, so F9 is compared with F7 by its recorded
figures only, which it repeats. The loop report, pin order and floorplan
picture of F9 equal the committed files byte for byte, and so does the
clock report's table.

Every own script passed on both databases (runs/f9_own_scripts.txt): the scan
shift (16 chains), the four-state simulation, the floorplan and scan check,
the strict antenna check (0 markers on each GDS, 14 on the layout built to
fail it), the cell count (60,332 and 60,353), the loop report (worst +0.401 ns
and +0.403 ns), and the hand-off check (58 checks on each hand-off, the
self-test failing on exactly the nine spoils). The hand-off manifests name
run F9 and commit 0f1778c with the tree clean. The own scripts of the first
make were stopped with it and ran whole in the second.
