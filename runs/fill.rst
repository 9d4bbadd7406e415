Fill of release 1.3
===================

Release 1.3 is release 1.2 (ECO 1 on the database of 1.1) with fill on every
layer that the macro owns: Activ, GatPoly, Metal1 to Metal5 and TopMetal1.
TopMetal2 belongs to the chip and gets nothing.

Cause
-----

Release 1.2 had no fill, and its abstract obstructs Metal1 to TopMetal1 over
the whole outline, so a chip's fill stops at the macro's edge. The sign-off
configuration did not ask for the kit's density rules. A probe with them
turned on, on run F9's release database, found the macro under the kit's
global minimum on Activ and on Metal1 to TopMetal1, and under 25% in 800 um
windows on Metal1 to Metal5 (M1Fil.h to M5Fil.h). The outline is
1,858.56 x 1,239.00 um, so windows that lie wholly inside it exist and are
the macro's alone.

Plan
----

The kit's figures and the probe's densities (over the die, as the kit's deck
counts them, drawing datatype only):

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit
     - Probe, F9
     - Where fill can go
   * - Activ
     - 35% to 55% global, 25% to 65% in windows
     - 33.92%
     - only outside every cell and SRAM: the 10 um ring between die and core
       and the 4 um strips above the SRAM rows, 3.5% of the die
   * - GatPoly
     - at least 15% global
     - 22.97%
     - as Activ, away from it
   * - Metal1
     - 35% to 60% global, 25% to 75% in windows
     - 27.01%
     - between the rails of filler rows, which make up most of the sparse
       north-east and south-east, and the ring; not over the SRAMs
   * - Metal2
     - as Metal1
     - 12.63%
     - between the vertical wires; not over the SRAMs
   * - Metal3
     - as Metal1
     - 16.32%
     - between the horizontal wires; not over the SRAMs
   * - Metal4
     - as Metal1
     - 10.30%
     - as Metal2, with far fewer wires
   * - Metal5
     - as Metal1
     - 6.33%
     - everywhere but the grid's horizontal straps, the SRAMs included
   * - TopMetal1
     - 25% to 70% global
     - 11.39%
     - between the vertical supply straps
   * - TopMetal2
     - 25% to 70% global
     - 0%
     - none: the chip's

Metal1 to Metal4 over the SRAMs belong to the SRAMs, so those layers must
reach 35% of the die from the other 84%. Metal2 needs about 22 points of
fill there, the most of any layer, and its free area is cut into narrow
channels by the routing. Activ needs about 1.1 points from 3.5% of the die.

Method
------

``make fill`` is a stage after ECO 1's finish stage, on the ECO database; the
database of 1.1, its stages and ECO 1's ``[frozen]`` start stay as they are.
scripts/fill_shapes.py (KLayout) reads ECO 1's GDS and computes each layer's
fill in a process of its own:

- metal: the free area is the outline less 1 um at the edge (3.05 um on
  TopMetal1), less every drawn and pin shape of the layer widened by the
  fill's space, less the SRAM outlines on Metal1 to Metal4. Tiles of 2 x 5 um
  go first at a 2.6 x 5.6 um pitch, long side along the routing direction,
  then tiles of 1 um width fill the gaps between wires. Metal1 follows the
  3.78 um rows, with one 2.1 um tile between the rails. TopMetal1 takes the
  kit filler's 5 x 10 um tiles at 3.05 um.
- Activ and GatPoly: only outside every cell and SRAM outline widened by
  1.1 um. GatPoly tiles (5 x 1.4 um) come on a sparse 20 x 10 um grid and
  Activ tiles of 4.5, 2 and 1 um fill the rest 1.1 um away from them, so that
  no GatPoly filler crosses Activ filler.
- Every tile is a box on the 5 nm grid; the script stops otherwise.
- Tiles of one layer keep the kit's filler space from each other, corner to
  corner too. A pass without a fixed origin fills each free polygon on its
  own grid, so tiles of two polygons that nearly touch can come closer than
  that. A Euclidean space check of each layer's tiles finds such pairs, the
  upper-right tile of each goes, and the check repeats until no pair is left.
  This was added after run F10 (see Results); on the final fill it drops 61
  tiles on Metal2, 93 on Metal3, 22 on Metal4 and 5 on Metal5, and none on
  the other layers.

The kit's rules set the limits: metal filler 1 to 5 um wide, 0.42 um apart
and 0.42 um from the layer's shapes; TopMetal1 filler 5 to 10 um wide and
3 um from TopMetal1; Activ filler 1 to 5 um wide, 0.42 um apart; GatPoly
filler 1.1 um from Activ, GatPoly and contacts. Pin shapes are drawn metal
and keep the same space, so the abstract holds.

flow/fill.tcl puts the metal fill into the ECO database as fill shapes,
writes the database, DEF and netlists, extracts, streams the GDS from the
DEF as the finish stage does, and scripts/fill_merge.py takes the DEF's fill
into the top cell and adds Activ and GatPoly fill there.

Timing with the fill
--------------------

The sign-off's extraction leaves the fill out. Net ``net13666`` runs
767 um on Metal3 with 251 Metal3 fill shapes within 0.7 um of it, the nearest
0.42 um away. Its capacitance in the sign-off's slow parasitics is
0.113478 pF both on the filled database and on the unfilled ECO database
(``signoff run ... --only parasitics`` on each), and the two parasitics files
of each corner are equal line for line apart from their date. Tried again
with the fill of commit b896e92, before run F11, the sign-off's parasitics of
the filled database again equalled those of the unfilled one at the slow and
fast corners, date apart. The flow's own
extraction, with the same rules, gave a file equal apart from its date after
52 fill sheets were laid over and under one 161 um net of the routed
database. Fill shapes in the database are not read by the extractor at all.
The item stands in ``signoff/pending`` under ``fill_timing``, and the sign-off's
slack and the hand-off's parasitics and timing views carry no fill
capacitance.

``make fill-timing`` stands in. It ties every fill shape to VSS in a scratch
copy of the filled database, extracts it with the flow's rules and corner
factors, and reads the worst setup (recovery and gating included) and hold
of each mode at each corner, once with the parasitics as extracted and once
with the grounded fill. Grounded fill loads every wire beside it fully, where
floating fill is in series with the next wire, so the bound is conservative.
The same net ``net13666`` has 0.127 pF as extracted by the flow at the slow
corner and 0.224 pF with the fill grounded.

With the fill 0.42 um from Metal2 and Metal3 wires everywhere (the first
round), the bound missed setup:

.. code-block:: text

   fill timing: func slow setup -0.382 ns grounded, to u_window_2.u_word_gate.u_cell/GATE
   fill timing: func slow 22 paths under 0.1 ns, 309 nets

The path is the restart level of the settings receiver, buffered across the
die to the word clock gate of window 2 in the channel between the SRAM rows,
ending in an ``sg13g2_nand3_1`` whose net grew to 0.143 pF with a slew of
1.95 ns. Five further endpoints were between -0.06 and -0.03 ns. A wider
space everywhere would have cost the density that Metal2 and Metal3 need
(Metal2 reached only 29.1% with 0.6 um in a trial on the release database),
so the space was chosen per net from this measurement instead: the fill
stage runs the bound on the first round's fill, and every net on a setup
path under 0.1 ns, in either mode at either corner, keeps 2 um from the
second round's fill on every metal layer. These were the 309 nets of 22
paths, all in ``func`` at the slow corner. The bound on the final fill:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup as extracted
     - Setup, fill grounded
     - Hold as extracted
     - Hold, fill grounded
   * - ``func``, slow
     - +0.087
     - +0.056
     - +0.120
     - +0.082
   * - ``func``, fast
     - +1.665
     - +1.661
     - +0.030
     - +0.031
   * - ``shift``, slow
     - +5.646
     - +5.575
     - +0.120
     - +0.082
   * - ``shift``, fast
     - +6.637
     - +6.615
     - +0.031
     - +0.027

Slack in ns. The extracted column is the flow's extraction of the filled
database, which equals that of the unfilled one, and its ``func`` figures
agree with the sign-off's (+0.087 ns setup, +0.032 ns hold in run F9). The
first round's bound is the failing input on which the check was seen to
fail.

Run F10, the first fill
-----------------------

Run F10 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F10`` on commit
afed9d4 in the checkout laid out at the start of the session, with the
release verdicts (``--release``) of both configurations in runs of their own
beside it. The build folder was empty at the start of the session; the stages
up to ECO 1's finish stage were built from it earlier the same day from the
files that afed9d4 leaves unchanged, and make took them by their content keys.
The fill stages were built the same way from the files of afed9d4 before it
was committed. The views and hand-off of the filled database, both sign-offs
and the own scripts ran in F10. So F10 is not one ``make signoff`` from an
empty folder.

The fill stage's own lines:

.. code-block:: text

   fill: 309 critical nets kept 2.0 um from the fill
   fill: 29241 fill shapes on Metal1
   fill: 117500 fill shapes on Metal2
   fill: 98476 fill shapes on Metal3
   fill: 137488 fill shapes on Metal4
   fill: 132669 fill shapes on Metal5
   fill: 8664 fill shapes on TopMetal1
   fill merge: 524038 metal and 11998 Activ and GatPoly fill shapes in the top cell

Densities over the die from the kit's deck in the sign-off's DRC (release
verdict of F10), against the probe on the unfilled database of F9:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit minimum
     - Before (F9 probe)
     - After (F10)
   * - Activ
     - 35%
     - 33.92%
     - 35.97%
   * - GatPoly
     - 15%
     - 22.97%
     - 23.02%
   * - Metal1
     - 35%
     - 27.01%
     - 39.18%
   * - Metal2
     - 35%
     - 12.63%
     - 35.26%
   * - Metal3
     - 35%
     - 16.32%
     - 37.62%
   * - Metal4
     - 35%
     - 10.30%
     - 44.98%
   * - Metal5
     - 35%
     - 6.33%
     - 46.72%
   * - TopMetal1
     - 25%
     - 11.39%
     - 30.20%
   * - TopMetal2
     - 25%
     - 0%
     - 0%, the chip's (pending)

No window rule (AFil.g2, AFil.g3, M1Fil.h to M5Fil.k) gave a marker. The
script's own window figures ranged from 26.9% (Metal2) to 49.2% (Metal5).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1794 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace [open: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 1960 s
   PASS  routing      6 of 6 items passed, 1040 s
   PASS  frozen       6 of 6 items passed, 514 s
   SIGNOFF FAIL mendoza_ace_eco1 (not signed off): 29 passed; failed: mutants, drc; not applicable: rebuilt, levels, faults

The release verdict of the filled database failed on exactly two items, the
TopMetal2 density and the mutant draw, both on the pending list. Every other
rule of the main deck and the density deck passed with the fill in, LVS
stayed clean, and the routing check's trace of wires, vias, pins and fill
found no short and no open. ``[frozen]`` against the database of 1.1 gave 21
added, 0 removed, 0 resized, 0 moved and 389 nets rerouted (388 in F9).
Setup and hold in the sign-off were +0.087 ns and +0.032 ns, as in F9, since
its extraction does not see the fill.

DRC and LVS time on the filled GDS, from the release verdict's files: the
decks started after the GDS had been held to the database, and ran about
18 minutes (front end; back end 10, density 14) side by side; LVS's
extraction ran about 20 minutes. Neither came near its time-out, so
``patience`` stays at 4.

The ``--record`` run of the filled database ran the kit's extra rules as
well, and they failed on the fill's own spacing:

.. code-block:: text

   FAIL  drc          3 of 8 items passed, 4193 s
           fail rule/M2Fil.b: 66 of 'Min. Metal2:filler space = 0.42' at (416.02, 589.46) in mendoza_ace, ...
           fail rule/M3Fil.b: 107 of 'Min. Metal3:filler space = 0.42' at (1066.74, 734.92) in mendoza_ace, ...
           fail rule/M4Fil.b: 23 of 'Min. Metal4:filler space = 0.42' at (838.98, 749.14) in mendoza_ace, ...
           fail rule/M5Fil.b: 6 of 'Min. Metal5:filler space = 0.42' at (787.47, 752.80) in mendoza_ace, ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
   SIGNOFF FAIL mendoza_ace_eco1 (not signed off): 28 passed; failed: drc; open: mutants; not applicable: rebuilt, levels, faults, record

The 202 markers are pairs of fill tiles closer than 0.42 um, mostly corner
to corner. Two of them, read from the fill shapes: on Metal5 a tile at
(129.62, 622.70) to (131.62, 623.70) um lies 0.22 um to the side of and
0.18 um above another, 0.28 um apart at the corners; another pair lies
0.41 um apart side by side. The passes keep their margin from the tiles of
earlier passes, but a pass without a fixed origin fills each free polygon on
its own grid, and free polygons that nearly touch get tiles closer than the
rule. The main deck has no filler-to-filler rule, so the release verdict
passed it. The fix is a spacing check of each layer's tiles before they are
written, removing one tile of every pair under 0.42 um. It came after F10
(commit b896e92, see Method), and F11 found no such marker. The same run gave
the rest as the release verdict: LVS and routing clean, the extra rules
passed on every other layer and rule, and DRC's decks ran 56 minutes (extra
rules in six parts, the longest from 01:35 to 02:31) with other sign-offs
beside them.

``make fill-compare`` (own check):

.. code-block:: text

   PASS fill compare: DEF without its 524038 fill shapes equals build/eco1/tree/build/final/mendoza_ace.def
   PASS fill compare: netlist mendoza_ace.v equals build/eco1/tree/build/final/mendoza_ace.v
   PASS fill compare: netlist mendoza_ace_power.v equals build/eco1/tree/build/final/mendoza_ace_power.v

Cells, wires and vias of the filled database are therefore those of ECO 1's
database as rebuilt in this session, and the GDS is streamed from that DEF.
That rebuild's DEF was not compared with F9's files, which were not kept.

The files of F10's fill, which release 1.3 replaces (in a checkout at
``/work/main``, since 241 net names in the DEF carry the checkout path):

.. code-block:: text

   68693d83f734aff7c110a799b1145e453788310f2dfb2aba4671434e0eda6f4e  mendoza_ace.def
   889c589228f9f7046a37b515decf3b3c1cea7aef18a4440ee28c1fa4f38a4d0b  mendoza_ace.v
   d2119b53c82cd85e9d094707cfdda3cf7591ff382dd67d601e20df99aa286b59  mendoza_ace.gds

Run F11, release 1.3
--------------------

Run F11 is ``make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F11`` on commit
0fd549d, from an empty build folder in a clean checkout at
``/var/cache/mendoza_ace/f11``. It built every stage from synthesis to the
fill, the views and both hand-offs, and ran both sign-offs and the own
scripts. The release verdicts (``--release``) of both configurations ran in
runs of their own beside it, in the same checkout.

The locked limits were not reachable from that checkout when make started,
so the ``--record`` sign-off of the release configuration gave the lock check
as not applicable. They were made reachable before the other three
sign-offs started, which passed the lock check, and a ``--only lock`` run of
the release configuration in the same checkout passed it too.

The fill stage repeated the first round's bound (-0.382 ns at window 2's word
gate, 22 paths and 309 nets under 0.1 ns), so the same nets keep 2 um from
the second round's fill. Its own lines:

.. code-block:: text

   fill: 309 critical nets kept 2.0 um from the fill
   fill: 61 of 117500 tiles on 10/22 dropped for the 0.42 um space
   fill: 93 of 98476 tiles on 30/22 dropped for the 0.42 um space
   fill: 22 of 137488 tiles on 50/22 dropped for the 0.42 um space
   fill: 5 of 132669 tiles on 67/22 dropped for the 0.42 um space
   fill: 29241 fill shapes on Metal1
   fill: 117439 fill shapes on Metal2
   fill: 98383 fill shapes on Metal3
   fill: 137466 fill shapes on Metal4
   fill: 132664 fill shapes on Metal5
   fill: 8664 fill shapes on TopMetal1
   fill: 523857 metal fill shapes in the database

Densities over the die from the kit's deck in F11's release verdict of the
filled database, against the probe on the unfilled database of F9 and F10's
first fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit
     - Before (F9 probe)
     - F10
     - F11
   * - Activ
     - 35% to 55%
     - 33.92%
     - 35.97%
     - 35.97%
   * - GatPoly
     - at least 15%
     - 22.97%
     - 23.02%
     - 23.02%
   * - Metal1
     - 35% to 60%
     - 27.01%
     - 39.18%
     - 39.18%
   * - Metal2
     - 35% to 60%
     - 12.63%
     - 35.26%
     - 35.25%
   * - Metal3
     - 35% to 60%
     - 16.32%
     - 37.62%
     - 37.61%
   * - Metal4
     - 35% to 60%
     - 10.30%
     - 44.98%
     - 44.97%
   * - Metal5
     - 35% to 60%
     - 6.33%
     - 46.72%
     - 46.72%
   * - TopMetal1
     - 25% to 70%
     - 11.39%
     - 30.20%
     - 30.20%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%
     - 0%, the chip's (pending)

No window rule gave a marker. The sign-off's lines on the filled database:

.. code-block:: text

   sign-off with --record:
   PASS  frozen       6 of 6 items passed, 776 s
   PASS  routing      6 of 6 items passed, 1127 s
   PASS  lvs          10 of 10 items passed, 3068 s
   OPEN  drc          3 of 4 items passed, 3707 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace [open: ...]
   OPEN  mutants      1 of 2 items passed, 4068 s
   SIGNOFF OPEN mendoza_ace_eco1 (not signed off): 28 passed; open: mutants, drc; not applicable: rebuilt, levels, faults, record

   release verdict (--release):
   PASS  routing      6 of 6 items passed, 1085 s
   PASS  lvs          10 of 10 items passed, 1553 s
   FAIL  drc          3 of 4 items passed, 2352 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (929.28, 619.50) in mendoza_ace [open: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL mendoza_ace_eco1 (not signed off): 29 passed; failed: mutants, drc; not applicable: rebuilt, levels, faults

The ``--record`` run ran the kit's extra rules too, and no rule of the main,
extra or density decks gave a marker other than the pending TopMetal2
density: the filler-space markers of F10 are gone. Both runs found LVS clean
and the routing check's trace with no short of fill to any net. ``[frozen]``
gave 21 added, 0 removed, 0 resized, 0 moved and 389 nets rerouted. Setup
and hold in the sign-off were +0.087 ns and +0.032 ns, as in F10, and
``make fill-timing`` gave the same bound as the table above.

DRC and LVS time on the filled GDS, from the sign-offs' files, with three
other sign-offs on the machine: in the release verdict the back-end deck
ran from 07:45 to 07:54 and the density deck from 07:54 to 08:06, and the
front-end deck ended at 08:00, about 21 minutes in all; LVS's extraction
ran from 07:43 to 07:53. In the ``--record`` run the decks with the extra
rules (in six parts) ran from 07:46 to 08:29, 43 minutes. Neither check came
near its time-out, so ``patience`` stays at 4.

``make fill-compare`` in F11:

.. code-block:: text

   PASS fill compare: DEF without its 523857 fill shapes equals build/eco1/tree/build/final/mendoza_ace.def
   PASS fill compare: netlist mendoza_ace.v equals build/eco1/tree/build/final/mendoza_ace.v
   PASS fill compare: netlist mendoza_ace_power.v equals build/eco1/tree/build/final/mendoza_ace_power.v

The filled DEF and the filled netlist of F11 equal those built from the same
files in the checkout at ``/work/main`` byte for byte once the checkout path
in net names is replaced (1,142 names carry it). The GDS files differ in size
by exactly those names' extra length and were not compared further.

The files of release 1.3, for comparison with the next release (in a
checkout at ``/var/cache/mendoza_ace/f11``, since net names carry the
checkout path):

.. code-block:: text

   0129663d608e012360b1b6c21ca4dfcd8f4d7eadeb6b0c459ef8e2278808476f  mendoza_ace.def
   204a57114f5daad27938d2e7efeb61f77f2b0417d6c7315a616f4604c985d49c  mendoza_ace.v
   912125d9ad8b52f22cf0e02c82f6b5ca5da8ac216538326cf0f876949a407b03  mendoza_ace.gds

Built from the same files in a checkout at ``/work/main``, the DEF and
netlist have these SHA-256:

.. code-block:: text

   a4987cd9147298837c5a8dd4abe01e3fcd33c8337a1f9c7bc03b17172e922e62  mendoza_ace.def
   889c589228f9f7046a37b515decf3b3c1cea7aef18a4440ee28c1fa4f38a4d0b  mendoza_ace.v

Open and not checked
--------------------

- Timing with the fill by the sign-off: its extraction leaves the fill out
  (pending ``fill_timing``). The bound with grounded fill stands in, and the
  hand-off's parasitics and views carry no fill capacitance.
- Floating fill as it is. No extraction here models it; the bound treats it
  as grounded.
- The kit's TopMetal2 density, which is the chip's.
- Metal2 is 0.25 points above its minimum. A change that adds Metal2 wiring,
  or keeps more nets clear of fill, must be measured again.
- The kit's own filler (filler.py) was not run: it fills only inside a seal
  ring, and its metal fill keeps no space chosen from timing.
