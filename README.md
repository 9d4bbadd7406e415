# Mendoza-ACE

Mendoza-ACE is the carrier-phase estimator of a five-antenna deep-space
receiver. It takes one complex 8-bit sample per antenna per cycle at 140 MHz,
removes the BPSK or QPSK modulation by squaring or a fourth power, correlates
four antennas against a reference, keeps the last 256 segments of each
baseline in its own SRAM, and sends four 16-bit phase estimates to the
combiner. It is one flat hard macro in IHP SG13G2 with four 256x64 SRAMs.

![Floorplan of run F7: SRAMs, the standard cells of each unit and the pins](runs/floorplan.png)

The picture is drawn from the final database by `make floorplan-picture`
(scripts/floorplan_picture.tcl and .py). The routed layout is in
runs/layout.png, and runs/layout_corner.png shows the north-east corner with
its fill.

## Targets and results

Figures are from run F11, `make signoff` with `--record` from an empty build
folder in a clean checkout of commit 0fd549d (runs/fill.rst), and its release
verdicts. The design figures are of the
release database; the rows marked ECO 1 and fill are of the filled ECO
database, which is release 1.3, and which leaves the others as they are.
Slack is from sign-off on extracted parasitics with propagated clocks and 5%
OCV; the sign-off's extraction leaves the fill out, and the fill row gives
the project's bound with the fill tied to ground.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | 140 Msample/s per antenna | 140.06 (sign-off bench) | met |
| Estimate latency | at most 2^k cycles | 92 cycles at every k, 71.9% of 2^k at k = 7 | met |
| `clk` setup at the slow corner | 7.14 ns, 0.21 ns uncertainty, 5% OCV | +0.086 ns, in window 2's running-sum update (write_data[51] to sums[22]) | met |
| `hclk` setup | 20 ns, 0.6 ns uncertainty | no path misses (the worst of both clocks is above) | met |
| Hold, both modes | 50 ps uncertainty, every corner | +0.032 ns worst, at the fast corner in both modes; removal in shift +0.037 ns | met |
| Clock slew | 150 ps at the typical corner | 110.1 ps worst | met |
| Port skew | 0.5 ns on `clk`, 0.6 ns on `hclk`, functional | 0.171 ns and 0.098 ns at the slow corner | met |
| Cells | about 32,000 placed standard cells, an estimate | 51,038 logic cells synthesized at LAGS = 1, buffers and ties aside (sign-off); 60,332 placed standard cells, filler apart, of which 669 antenna diodes, 1,555 clock-tree buffers and gates and 5,426 buffers (`make cell-count`) | estimate corrected at LAGS = 1 |
| Outline | 3:2 at 54%, fixed at RTL freeze | die 1,858.56 x 1,239.00 um (2,302,756 um2), utilization 57.0% routed (cells 898,761 um2 and SRAMs 372,722 um2 over a core of 2,230,678 um2), 54.5% placed | frozen, see below |
| Static IR drop | 3% per rail | 0.077% (0.92 mV) on VDD and 0.053% (0.63 mV) on VSS, fed from the TopMetal1 pins | met |
| Power, workload | no target | 67.09 mW at the typical corner, without glitch power | measured |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 16 of 20 | open |
| Coverage | 90% of lines and branches | 100% of lines (766), 97.6% of branches (325 of 333) | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | met |
| DRC | no marker | release database: 0 markers, the kit's extra rules included; filled database: 0 markers of the main and extra rules, and the TopMetal2 density rule (the chip's layer) failed | met, but for TopMetal2 density, pending |
| LVS | clean | clean | met |
| Antennas | no marker | 0 in sign-off, 0 in the project's strict check | met |
| ECO 1: frozen design | no start cell moved or removed; ports, pins, pin order, outline, clock tree and placement kept | 0 moved, 0 removed, 0 resized, 21 added (goal at most 42), 389 nets rerouted (sign-off of the filled database) | met |
| ECO 1: timing | as above | setup +0.087 ns, hold +0.032 ns (sign-off of the filled database); paths through the new cells +3.75 ns setup (data_index[1] to ahb_hrdata[0]) and +0.19 ns hold (ahb_hsel to error_first), both from `make eco1-paths` on F9's ECO database | met |
| Fill: density | the kit's density rules on every layer that the macro owns | Activ 35.97%, GatPoly 23.02%, Metal1 39.18%, Metal2 35.25%, Metal3 37.61%, Metal4 44.97%, Metal5 46.72%, TopMetal1 30.20%, and every 800 um window within limits (sign-off DRC with density on) | met; TopMetal2 0%, the chip's layer, pending |
| Fill: timing | as above, with the fill's capacitance | setup +0.056 ns and hold +0.027 ns worst over both modes at both corners with every fill shape tied to ground (`make fill-timing`) | met, by the project's bound |

The specification's figure of about 32,000 cells was an estimate made before
the first synthesis, which corrected it at LAGS = 1. The locked limit of
64,000 cells is a ceiling set at twice that estimate, and the size check
holds the synthesized logic cells (buffers and ties aside) to 1.5 times it.
The placed count is from `make cell-count` on the final database, filler
apart (the design has no decap cells).

The outline was frozen at RTL freeze from the routed standard-cell area of
the first full pass (834,276 um2), at 54%. Two changes after freeze, both
for failing review cases, added cells: the per-baseline data-aided check
(eight complex averages in place of five) and the sender reset combiners. The
outline stayed as it was, so utilization rose from 54.2% (run F5, routed) to
57.0% (routed). The floorplan check now holds the frozen outline and
lets the placed design rise to 59%, which leaves room for the tree and repair
below global placement's 62% target density.

## Status and release

**Release 1.3, not signed off.** Release 1.3 is release 1.2 (the database of
release 1.1 with ECO 1, the `CONFIGURATION` register at 0x01C,
runs/eco1.rst) with fill on every layer that the macro owns: metal fill on
Metal1 to Metal5 and TopMetal1 in the database, and Activ and GatPoly fill in
the GDS (runs/fill.rst). No cell, wire or via changed: the filled DEF without
its fill and both netlists equal ECO 1's (`make fill-compare`). The
configuration `signoff/mendoza_ace_eco1.toml` signs off the filled database
with the kit's density rules on; the configuration of 1.1's database is
unchanged. The tree is commit 0fd549d. Run F11 was one
`make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F11` from an empty build
folder in a clean checkout of it, with the release verdicts of both
configurations in runs of their own beside it in the same checkout.

| Configuration | Sign-off with `--record` (F11) | Release verdict (`--release`, F11) |
|---|---|---|
| `mendoza_ace` (release database of 1.1) | SIGNOFF OPEN, 27 passed, only the mutant draw open; the lock check was not applicable (see below) | SIGNOFF FAIL, 29 passed, the mutant draw failed |
| `mendoza_ace_eco1` (filled database, release 1.3) | SIGNOFF OPEN, 28 passed, the mutant draw and the TopMetal2 density open; no marker of the kit's main, extra or density rules otherwise | SIGNOFF FAIL, 29 passed, the mutant draw and the TopMetal2 density failed |

What is signed off: nothing, because only SIGNOFF PASS signs off. Two items
stand open, both on the pending list. The mutant draw is at 25 of 30 caught
where 26 are needed, in both configurations. It has been missed after every
round of better tests, so it stays with its best figure; the five survivors
change no port in any cycle, and `signoff/pending` gives the reason for each.
The RTL and the draw stay as they are. The kit's global TopMetal2 density is
0% on the filled database: TopMetal2 belongs to the chip, so the macro draws
nothing on it and the chip's fill covers it. Every other check passed on both
databases. On the filled one that includes every density rule of the layers
that the macro owns, globally and in 800 um windows, no marker of the kit's
main or extra rules, LVS clean, and the routing check's trace finding no
short of fill to any net.

The locked limits were not reachable from F11's checkout when make started,
so the `--record` sign-off of the release database gave its lock check as
not applicable. They were reachable for the other three sign-offs, which
passed it, and a `--only lock` run of the release configuration in the same
checkout passed too (runs/fill.rst).

The sign-off's extraction leaves the fill out, which stands in
`signoff/pending` as a `tool:` row, tried again with F11's fill. `make
fill-timing` stands in for it: with every fill shape tied to ground in a
scratch copy, the worst setup is +0.056 ns and the worst hold +0.027 ns over
both modes at both corners. The nets of the paths that missed that bound with
the first round of fill keep 2 um from the fill.

Run F10, on commit afed9d4, was the first sign-off of the filled database.
The kit's extra rules found 202 pairs of fill tiles closer than the filler
space of 0.42 um on Metal2 to Metal5, where two free areas nearly touch. The
fill script now drops one tile of each such pair, and F11 found none.

The hand-off of release 1.3 is written from the filled database by
`make fill-handoff`, and its manifest names run F11 and commit 0fd549d with
the tree clean. It has an early and a late timing view per corner with the
block's OCV, written from the filled database. Every own script of F11
passed on both databases (runs/f11_own_scripts.txt): the scan shift, the
four-state simulation, the floorplan and scan check, the strict antenna check
(0 markers on each GDS), cell count (60,332 and 60,353), loop report (worst
+0.401 ns and +0.403 ns), on each hand-off the hand-off check (58 checks) and
its self-test (nine spoils), and on the filled database the fill comparison
with its self-test and the timing bound. The loop report, clock table, pin
order and floorplan picture of the release database equal the committed
files.

Release 1.2 was the tree of commit 0f1778c (run F9, runs/eco1.rst), release
1.1 that of commit ba00e73 (run F7, runs/release_1_1.rst) and release 1.0
that of commit fb5356b (run F6). The repository keeps no tags, so the
releases are marked here only.

`signoff/pending` lists what is open, with its figure and cause. The design
review (doc/design_review.rst) gives each review case with its test and
result.

**RTL freeze.** The RTL was frozen at commit 4e1a46c. Since then it changed
twice, each time for a failing test named in the commit message (05176f8):
the low-SNR branch choice (review case S2) and the runt hazard of the sender
reset gates (S6).

The design is one flat level with no hardened block inside it, so there is
no flat-timing script: the sign-off's own timing already reads the whole
design at once.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `model/` | bit-exact reference model |
| `tests/` | vector generator and generated vectors, the project's own checks |
| `tb/` | top-level testbench and four-state bench |
| `formal/` | proof of the averaging loop |
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS and views |
| `scripts/` | floorplan, scan, clock, loop, pin-order, cell-count, hand-off and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command, which is the project's sign-off, as
installed on the build machine. It also needs OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, sby with Yices, Verilator, Icarus
Verilog 13, KLayout, `patch` (for the ECO's RTL and bench patches) and the
IHP SG13G2 kit (`$PDK_ROOT`). The Python scripts use the
standard library only.

## Use

The test command, which CI runs:

    make check

For the release configuration it checks the lock, the vectors against the
model, the low-SNR branch choice on the model, the bench at LAGS = 3, the
loop proof, the bench with coverage and mutants, the four-state simulation,
the strict antenna check on a layout built to fail it, and the flow through
placement with the early sign-off and the floorplan and scan check. For
ECO 1 it applies the patches (`make eco1-sources`) and runs the ECO
configuration's lock, design and bench with the patched RTL and bench. It ends
with a count of passed and failed steps.

| Target | Result |
|---|---|
| `make cases` | regenerates the vectors from the model |
| `make prove` | proves the rebuilt averaging loop for every k |
| `make place` | synthesis, floorplan, scan, grid and placement |
| `make finish` | clock tree, routing, ECO, filler cells, GDS, netlist and parasitics |
| `make views` | LEF abstract, and early (hold) and late (setup) Liberty views at the slow and fast corners, with the block's 5% OCV |
| `make handoff` | GDS, LEF, early and late Liberty at both corners, netlist, SPEF, SDC per mode, pin order and a manifest in `build/handoff` (`RUN=name` names the run) |
| `make handoff-check` | reads the hand-off views as integration will: ports, pin edges, supply pins, the abstract's cover of each layer, every Liberty arc against the block's own timing within 10 ps, and port setup and hold against the link budgets; `make handoff-selftest` runs it on views spoiled on purpose |
| `make low-snr` | the low-SNR branch choice on the model, three cases of three seeds |
| `make lags-check` | the bench at LAGS = 3 against vectors made for it |
| `make cell-count` | placed standard cells of the final database, filler apart |
| `make floorplan-picture` | the floorplan picture of the final database |
| `make signoff` | everything above, the full sign-off of the release database and of the filled ECO database, and the project's own scripts on both: scan shift simulation, four-state simulation, floorplan and scan check, clock trees, per-loop slack, pin order, the strict antenna check, cell count, hand-off check and the floorplan picture, and on the filled database the fill comparison and the timing bound with grounded fill; `SIGNOFF_FLAGS` passes flags to `signoff run` (default `-j 8`) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time, on the final GDS (about 12 minutes) |
| `make eco1-sources`, `make eco1-synth` | the patched RTL and bench of ECO 1 under `build/eco1/src`, and the synthesis of that RTL |
| `make eco1-finish` | ECO 1 (`eco/eco1.tcl`) on the final database, then the finish stage on its result in `build/eco1/tree` |
| `make eco1-views`, `make eco1-handoff` | views and hand-off of the ECO database, in `build/eco1/tree/build` |
| `make eco1-paths` | worst setup and hold through the cells that ECO 1 added, at both corners with the sign-off's derates |
| `make fill` | metal, Activ and GatPoly fill on the ECO database (scripts/fill_shapes.py), in two rounds with the nets that the timing bound finds critical kept clear of the second; database, DEF, netlists, parasitics and GDS in `build/fill/tree/build/final` |
| `make fill-views`, `make fill-handoff` | views and hand-off of the filled database, the hand-off of release 1.3, in `build/fill/tree/build` |
| `make fill-compare` | the filled DEF without its fill and both netlists against ECO 1's; `make fill-compare-selftest` runs it on a copy with one cell moved |
| `make fill-timing` | worst setup and hold of both modes at both corners with every fill shape tied to ground, beside the slack as extracted; fails on a negative slack |
| `make layout-picture` | the layout picture and the corner picture with its fill, from the filled GDS, in `build/fill/tree/build/final` (runs/ keeps copies) |

The build folder `build/` is made by the first target that needs it.
