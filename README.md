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
runs/layout.png.

## Targets and results

Figures are from run F9, `make signoff` from an empty build folder in a
clean checkout of commit 0f1778c, the tree of release 1.2 (runs/eco1.rst).
The design figures are of the release database; the rows marked ECO 1 are of
the ECO database, and ECO 1 leaves the others as they are. Slack is from
sign-off on extracted parasitics with propagated clocks and 5% OCV.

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
| DRC | no marker | 0 markers in 862 KLayout rules | met |
| LVS | clean | clean | met |
| Antennas | no marker | 0 in sign-off, 0 in the project's strict check | met |
| ECO 1: frozen design | no start cell moved or removed; ports, pins, pin order, outline, clock tree and placement kept | 0 moved, 0 removed, 0 resized, 21 added (goal at most 42), 388 nets rerouted | met |
| ECO 1: timing | as above | setup +0.087 ns, hold +0.032 ns (ECO sign-off); paths through the new cells +3.75 ns setup (data_index[1] to ahb_hrdata[0]) and +0.19 ns hold (ahb_hsel to error_first), both from `make eco1-paths` on F9's ECO database | met |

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

**Release 1.2, not signed off.** Release 1.2 is the database of release 1.1
with ECO 1, the `CONFIGURATION` register at 0x01C (runs/eco1.rst), made by a
script on the routed database and signed off by its own configuration,
`signoff/mendoza_ace_eco1.toml`. Its tree is commit 0f1778c, and run F9 built
it from an empty build folder in a clean checkout of that commit: every stage
from synthesis to the final database, the views, ECO 1 and both hand-offs.
F9's first `make signoff` asked for `--record` and `--release` together,
which the command refuses, so both sign-offs stopped at once and make was
stopped. A second `make signoff` with `--record` in the same folder found
every stage built and ran both sign-offs and the own scripts, and the release
runs ran beside it on the same databases.

| Configuration | Sign-off with `--record` (F9) | Release verdict (`--release`, F9) |
|---|---|---|
| `mendoza_ace` (release database) | SIGNOFF OPEN, 28 passed, only the mutant draw open | SIGNOFF FAIL, 29 passed, the mutant draw failed |
| `mendoza_ace_eco1` (ECO 1) | SIGNOFF OPEN, 29 passed (frozen and goals among them), only the mutant draw open | SIGNOFF FAIL, 30 passed, the mutant draw failed |

What is signed off: nothing, because only SIGNOFF PASS signs off. Both
configurations passed every check but the mutant draw, which is open at 25 of
30 caught where 26 are needed. It has been missed after every round of
better tests, so it stays on the pending list with its best figure. The five
survivors are the same in both draws and change no port in any cycle, and
`signoff/pending` gives the reason for each. The RTL and the draw stay as they
are. ECO 1 moved, removed and resized no cell and added 21 against a ceiling
of 42. The release runs leave out the kit's extra DRC rules at this size,
which the `--record` runs ran and passed, and no sign-off run checks the kit's
density rules, which the configuration does not ask for. A probe with them
turned on found the unfilled block below the kit's minimum density on
Activ, Metal1 to Metal5 and TopMetal1 (Metal5 6.3% against 35%, runs/eco1.rst).
The macro has no metal fill, and whether the macro or the chip fills it is
open.

The final DEF and netlist of F9 equal those of the rebuild made on the day of
run F8, and F9's ECO database those of F8's, once the checkout path in 723 net
names is left out. Release 1.1's own files (run F7) were not kept, so the
rebuilt database matches 1.1 by its recorded figures, which F9 repeats, and
not byte for byte.

The hand-off of release 1.2 is written from the ECO database by
`make eco1-handoff`, and its manifest names run F9 and commit 0f1778c with
the tree clean. It has an early and a late timing view per corner with the
block's OCV. Every own script of F9 passed on both databases
(runs/f9_own_scripts.txt): the scan shift, the strict antenna check (0
markers on each GDS), cell count, loop report, and on each hand-off the
hand-off check (58 checks) and its self-test (nine spoils).

Release 1.1 was the tree of commit ba00e73 (run F7, runs/release_1_1.rst) and
release 1.0 that of commit fb5356b (run F6). The repository keeps no tags, so
the releases are marked here only.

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
| `make finish` | clock tree, routing, ECO, fill, GDS, netlist and parasitics |
| `make views` | LEF abstract, and early (hold) and late (setup) Liberty views at the slow and fast corners, with the block's 5% OCV |
| `make handoff` | GDS, LEF, early and late Liberty at both corners, netlist, SPEF, SDC per mode, pin order and a manifest in `build/handoff` (`RUN=name` names the run) |
| `make handoff-check` | reads the hand-off views as integration will: ports, pin edges, supply pins, the abstract's cover of each layer, every Liberty arc against the block's own timing within 10 ps, and port setup and hold against the link budgets; `make handoff-selftest` runs it on views spoiled on purpose |
| `make low-snr` | the low-SNR branch choice on the model, three cases of three seeds |
| `make lags-check` | the bench at LAGS = 3 against vectors made for it |
| `make cell-count` | placed standard cells of the final database, filler apart |
| `make floorplan-picture` | the floorplan picture of the final database |
| `make signoff` | everything above, the full sign-off of the release and of ECO 1, and the project's own scripts on both: scan shift simulation, four-state simulation, floorplan and scan check, clock trees, per-loop slack, pin order, the strict antenna check, cell count, hand-off check and the floorplan picture; `SIGNOFF_FLAGS` passes flags to `signoff run` (default `-j 8`) |
| `make antenna-strict` | the kit's antenna deck made stricter at run time, on the final GDS (about 12 minutes) |
| `make eco1-sources`, `make eco1-synth` | the patched RTL and bench of ECO 1 under `build/eco1/src`, and the synthesis of that RTL |
| `make eco1-finish` | ECO 1 (`eco/eco1.tcl`) on the final database, then the finish stage on its result in `build/eco1/tree` |
| `make eco1-views`, `make eco1-handoff` | views and hand-off of the ECO database, in `build/eco1/tree/build` |
| `make eco1-paths` | worst setup and hold through the cells that ECO 1 added, at both corners with the sign-off's derates |

The build folder `build/` is made by the first target that needs it.
