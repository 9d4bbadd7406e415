# Mendoza-ACE

Mendoza-ACE is the carrier-phase estimator of a five-antenna deep-space
receiver. It takes one complex 8-bit sample per antenna per cycle at 140 MHz,
removes the BPSK or QPSK modulation by squaring or a fourth power, correlates
four antennas against a reference, keeps the last 256 segments of each
baseline in its own SRAM, and sends four 16-bit phase estimates to the
combiner. It is one flat hard macro in IHP SG13G2 with four 256x64 SRAMs.

![Floorplan of run F19: SRAMs, the standard cells of each unit and the pins](runs/floorplan.png)

The picture is drawn from the final database by `make floorplan-picture`
(scripts/floorplan_picture.tcl and .py). The routed layout is in
runs/layout.png, and runs/layout_corner.png shows the north-east corner with
its fill.

## Targets and results

Figures are from run F19, `make signoff` with `--record` on commit 5c17e48
(runs/release_1_8.rst), which built the filled database of release 1.8. Slack is from sign-off on extracted parasitics
with propagated clocks and 5% OCV; the sign-off's extraction leaves the fill
out, and the fill row gives the project's bound with the fill tied to ground.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | 140 Msample/s per antenna | 140.06 (sign-off bench) | met |
| Estimate latency | at most 2^k cycles | 92 cycles at every k, 71.9% of 2^k at k = 7 | met |
| `clk` setup at the slow corner | 7.14 ns, 0.21 ns uncertainty, 5% OCV | +0.077 ns worst, at window 3's running-sum update (sums[23]); +0.972 ns typical, +1.465 ns fast | met |
| `hclk` setup | 20 ns, 0.6 ns uncertainty | no path misses (the worst of both clocks is above) | met |
| Hold, functional mode | 50 ps uncertainty, every corner | +0.031 ns worst, at the fast corner; removal +0.260 ns | met |
| Hold and removal, shift mode | 50 ps uncertainty, every corner | +0.023 ns worst (removal), at the fast corner | met |
| Clock slew | 150 ps at the typical corner | 100.7 ps worst | met |
| Port skew | 0.5 ns on `clk`, 0.6 ns on `hclk`, functional | 0.444 ns on `clk` at the slow corner, at u_window_3.write_data[63]; 0.120 ns on `hclk` | met |
| Cells | about 32,000 placed standard cells, an estimate | 51,297 logic cells synthesized at LAGS = 1, buffers and ties aside (sign-off); 61,056 placed standard cells, filler apart, of which 636 antenna diodes, 1,591 clock-tree buffers and 5,433 buffers (`make cell-count`) | estimate corrected at LAGS = 1 |
| Outline | 3:2 at 54%, fixed at RTL freeze | die 1,858.56 x 1,239.00 um (2,302,756 um2), utilization 57.8% routed (cells 916,417 um2 and SRAMs 372,722 um2 over a core of 2,230,678 um2), 54.9% placed | frozen, see below |
| Static IR drop | 3% per rail | 0.075% (0.90 mV) on VDD and 0.055% (0.66 mV) on VSS, fed from the TopMetal1 pins | met |
| Power, workload | no target | 67.41 mW at the typical corner, without glitch power | measured |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | open |
| Coverage | 90% of lines and branches | 100% of lines (784), 97.7% of branches (334 of 342) | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | met |
| DRC | no marker | 0 markers of the kit's main and extra rules; the TopMetal2 density rule (the chip's layer) failed | met, but for TopMetal2 density, pending |
| LVS | clean | clean | met |
| Antennas | no marker | 0 in sign-off, 0 in the project's strict check | met |
| Fill: density | the kit's density rules on every layer that the macro owns | Activ 36.05%, GatPoly 22.88%, Metal1 39.35%, Metal2 35.32%, Metal3 37.97%, Metal4 44.92%, Metal5 48.04%, TopMetal1 31.04%, and every 800 um window within limits (sign-off DRC with density on) | met; TopMetal2 0%, the chip's layer, pending |
| Fill: timing | as above, with the fill's capacitance | setup +0.041 ns and hold +0.005 ns (shift, fast) worst with every fill shape tied to ground, where the extraction without fill gives +0.077 ns and +0.012 ns on the same paths (`make fill-timing`) | met |

The specification's figure of about 32,000 cells was an estimate made before
the first synthesis, which corrected it at LAGS = 1. The locked limit of
64,000 cells is a ceiling set at twice that estimate, and the size check
holds the synthesized logic cells (buffers and ties aside) to 1.5 times it.
The placed count is from `make cell-count` on the filled database, filler
apart (the design has no decap cells).

The outline was frozen at RTL freeze from the routed standard-cell area of
the first full pass (834,276 um2), at 54%. Three changes after freeze, each
for a failing case, added cells: the per-baseline data-aided check (eight
complex averages in place of five), the sender reset combiners, and the
result sender's register for a set that waits behind the one in flight. The
outline stayed as it was, so utilization rose from 54.2% (run F5, routed) to
57.8% (run F19, routed). The floorplan check holds the frozen outline and lets the
placed design rise to 59%, which leaves room for the tree and repair below
global placement's 62% target density.

## Status and release

**Release 1.8, not signed off.** Release 1.8 is a new closure of release
1.5's routed database, with the same RTL, placement, clock tree, routing and
ECO stage (runs/release_1_8.rst). It carries the crossing mends of release
1.4, the `CONFIGURATION` register (interface revision 1.2) and fill on every
layer that the macro owns. The placement holds the running sums of windows 2
and 3 in the pocket between the lower SRAMs, the ECO stage's second round
searches with the functional constraints alone, and the closure stage
repairs once more with the constraints read on the extraction, as the
sign-off reads them. The closure stage also swaps the tree's delay buffer
ahead of a late scan chain end for a plain buffer, gives the earliest `fe_*`
outputs a delay cell, so that they clear the latest register of the `clk`
tree by their hold uncertainty, and gives an input a delay cell where it
would clear the earliest register of its clock by less than 0.1 ns beyond
the hold uncertainty: `fe_sample_valid` since release 1.7, and 20
`ahb_haddr` and `ahb_hwdata` bits since release 1.8. Run F19 was one
`make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F19` in a clean checkout of
commit 5c17e48 over copies of run F18's stages up to the ECO stage, and
built the closure stage, the finished database, the fill, views, hand-off
and every later step. Run F18, the same command at commit cca56b9, built
release 1.7.

| Configuration | Sign-off with `--record` |
|---|---|
| `mendoza_ace` (filled database, release 1.6), F16 | SIGNOFF FAIL, 26 passed: the clock check failed only on its pending row, which had nothing left to cover (port skew of `clk` 0.444 ns against 0.5); the mutant draw and the TopMetal2 density open |
| `mendoza_ace` (filled database, release 1.6), F17 | SIGNOFF OPEN, 27 passed: only the mutant draw and the TopMetal2 density, both pending, are open; slack, clocks, electrical, LVS, IR, power, gate-level simulation, equivalence and the bench passed |
| `mendoza_ace` (filled database, release 1.7), F18 | SIGNOFF OPEN, 27 passed: only the mutant draw and the TopMetal2 density, both pending, are open; slack, clocks, electrical, LVS, IR, power, gate-level simulation, equivalence and the bench passed with F17's figures, setup +0.077366 ns against +0.077363; in the control draw mutant 103 survived where F17 set it aside, 18 of 20 caught in both |
| `mendoza_ace` (filled database, release 1.8), F19 | SIGNOFF OPEN, 27 passed: only the mutant draw and the TopMetal2 density, both pending, are open; slack, clocks, electrical, LVS, IR, power, gate-level simulation, equivalence and the bench passed; worst removal +0.023366 ns, control draw as in F17 |

What is signed off: nothing, because only SIGNOFF PASS signs off. Setup,
hold, recovery and removal pass in both modes at every corner, every slew
limit holds, and the port skew of both clocks is within its limit. The
mutant draw stays at 25 of 30 where 26 are needed, and the kit's TopMetal2
density is the chip's. Each open item stands in `signoff/pending` with its
figure and cause.

The sign-off's extraction leaves the fill out, which stands in
`signoff/pending` as a `tool:` row, tried a fifth time on run F16's filled
and unfilled databases with the same result at all three corners.
`make fill-timing` stands in for it: with every fill shape tied to ground in
a scratch copy, the worst setup is +0.041 ns and the worst hold +0.005 ns in
run F19, so the bound is met.

The hand-off of release 1.8 is written from the filled database by
`make fill-handoff`, and its manifest names run F19 and commit 5c17e48. It
has an early and a late timing view per corner with the block's OCV. Every
own script of F19 passed (runs/f19_own_scripts.txt): the hand-off check (58
of 58) and its self-test, which needs exactly the nine spoils to fail, the
four-state simulation, the floorplan and scan check (54.9% placed, 6,044
scan flip-flops in chains of 374 and 375 on `clk` and 424 on `hclk`), the
strict antenna check (0 markers) and its self-test, the fill comparison and
its self-test, the timing bound with grounded fill, the scan shift through
all 16 chains, cell count (61,056) and the loop report (worst +0.414 ns).
The hand-off check's input hold at the fast corner is +0.128 ns on `fe_*`
(`fe_sample_valid`) and +0.126 ns on `ahb_*` (`ahb_haddr[4]`), where
release 1.6 had +0.010 and +0.044 ns. The pin order equals the committed
file, and the loop report, clock table, floorplan picture and layout
pictures in runs/ are F19's, from the same database.

The bench does not run the block in `scan_mode`. A bench run of `rst_n`
pulses in `scan_mode`, each shorter than half a `clk` period with no `clk`
edge inside, was tried on release 1.6: it passed on the RTL and failed in the
sign-off's gate-level simulation on both netlists, where the compute domain
stayed in reset for as long as `scan_mode` was 1. In the Verilator model that
the sign-off builds from the netlist, the term `rst_n` AND `scan_mode` of the
reset bypass is computed only when the model starts, so it stays 0. The run
was not added to the bench, and the two bypass arms (reset synchronizer and
reset combiner) stay among the eight uncovered branches. Built into the
sign-off's mutated RTL from run F17, the same run caught none of the five
surviving mutants. The integration notes (Test) give the static hazard on the
same bypass when `scan_mode` rises.

The release verdict (`signoff run ... --release`) was not run for release
1.8. It would fail on the open items of the pending list, which the release
bars allow none of.

ECO 1 of release 1.2 (`eco/`: make file, Tcl, patches and its sign-off
configuration) is no longer part of the build or CI, since the RTL carries
its change. Its scripts run at commit e90ae44, as `make eco1-finish` and the
targets beside it.

Release 1.7 was the tree of commit cca56b9 (run F18, runs/release_1_7.rst),
release 1.6 that of commit 19e366d (runs F16 and F17,
runs/release_1_6.rst), release 1.5 that of commit d1c0b98 (run F14,
runs/release_1_5.rst),
release 1.4 that of commit e65cc74 (run F12, runs/release_1_4.rst),
release 1.3 that of commit 0fd549d (run F11, runs/fill.rst), release
1.2 that of commit 0f1778c (run F9, runs/eco1.rst), release 1.1 that of
commit ba00e73 (run F7, runs/release_1_1.rst) and release 1.0 that of commit
fb5356b (run F6). The repository keeps no tags, so the releases are marked
here only.

`signoff/pending` lists what is open, with its figure and cause. The design
review (doc/design_review.rst) gives each review case with its test and
result.

**RTL freeze.** The RTL was frozen at commit 4e1a46c. Since then it changed
for failing tests named in the commit messages: the low-SNR branch choice
(review case S2) and the runt hazard of the sender reset gates (S6) in
05176f8, the `CONFIGURATION` register of ECO 1, taken into the RTL in
34fd940, and the two crossing faults (S7 and S8) in 943254e.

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
| `eco/` | ECO 1 of release 1.2, kept outside the build (see below) |
| `runs/` | run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command, which is the project's sign-off, as
installed on the build machine. It also needs OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, sby with Yices, Verilator, Icarus
Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). The Python scripts use the
standard library only.

## Use

The test command, which CI runs:

    make check

It checks the lock, the vectors against the model, the low-SNR branch
choice on the model, the bench at LAGS = 3, the loop proof, the bench with
coverage and mutants, the four-state simulation, the strict antenna check on
a layout built to fail it, and the flow through placement with the early
sign-off and the floorplan and scan check. It ends with a count of passed and
failed steps.

| Target | Result |
|---|---|
| `make cases` | regenerates the vectors from the model |
| `make prove` | proves the rebuilt averaging loop for every k |
| `make place` | synthesis, floorplan, scan, grid and placement |
| `make finish` | clock tree, routing, the ECO and closure stages, filler cells, GDS, netlist and parasitics |
| `make views` | LEF abstract, and early (hold) and late (setup) Liberty views at the slow and fast corners, with the block's 5% OCV |
| `make handoff` | GDS, LEF, early and late Liberty at both corners, netlist, SPEF, SDC per mode, pin order and a manifest in `build/handoff` (`RUN=name` names the run) |
| `make handoff-check` | reads the hand-off views as integration will: ports, pin edges, supply pins, the abstract's cover of each layer, every Liberty arc against the block's own timing within 10 ps, and port setup and hold against the link budgets; `make handoff-selftest` runs it on views spoiled on purpose |
| `make low-snr` | the low-SNR branch choice on the model, three cases of three seeds |
| `make lags-check` | the bench at LAGS = 3 against vectors made for it |
| `make cell-count` | placed standard cells of the final database, filler apart |
| `make floorplan-picture` | the floorplan picture of the final database |
| `make signoff` | everything above, the fill and the hand-off of the filled database, its full sign-off, and the project's own scripts: four-state simulation, floorplan and scan check, clock trees, pin order and the floorplan picture on the finished database, and on the filled one the fill comparison with its self-test, the timing bound with grounded fill, scan shift simulation, the strict antenna check, cell count, per-loop slack and the hand-off check with its self-test; `SIGNOFF_FLAGS` passes flags to `signoff run` (default `-j 8`) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time, on the final GDS (about 12 minutes) |
| `make fill` | metal, Activ and GatPoly fill on the finished database (scripts/fill_shapes.py), in two rounds with the nets that the timing bound finds critical kept clear of the second; database, DEF, netlists, parasitics and GDS in `build/fill/tree/build/final` |
| `make fill-views`, `make fill-handoff` | views and hand-off of the filled database, which is the release's hand-off, in `build/fill/tree/build` |
| `make fill-compare` | the filled DEF without its fill and both netlists against the finished database's; `make fill-compare-selftest` runs it on a copy with one cell moved |
| `make fill-timing` | worst setup and hold of both modes at both corners with every fill shape tied to ground, beside the slack as extracted; fails on a negative slack |
| `make layout-picture` | the layout picture and the corner picture with its fill, from the filled GDS, in `build/fill/tree/build/final` (runs/ keeps copies) |

The build folder `build/` is made by the first target that needs it.
