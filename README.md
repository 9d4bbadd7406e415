# Mendoza-ACE

Mendoza-ACE is the carrier-phase estimator of a five-antenna deep-space
receiver. It takes one complex 8-bit sample per antenna per cycle at 140 MHz,
removes the BPSK or QPSK modulation by squaring or a fourth power, correlates
four antennas against a reference, keeps the last 256 segments of each
baseline in its own SRAM, and sends four 16-bit phase estimates to the
combiner. It is one flat hard macro in IHP SG13G2 with four 256x64 SRAMs.

![Floorplan of run F12: SRAMs, the standard cells of each unit and the pins](runs/floorplan.png)

The picture is drawn from the final database by `make floorplan-picture`
(scripts/floorplan_picture.tcl and .py). The routed layout is in
runs/layout.png, and runs/layout_corner.png shows the north-east corner with
its fill.

## Targets and results

Figures are from run F12, `make signoff` with `--record` on commit e65cc74
(runs/release_1_4.rst), and its release verdict. The database is the filled
one, which is release 1.4. Slack is from sign-off on extracted parasitics
with propagated clocks and 5% OCV; the sign-off's extraction leaves the fill
out, and the fill row gives the project's bound with the fill tied to ground.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput | 140 Msample/s per antenna | 140.06 (sign-off bench) | met |
| Estimate latency | at most 2^k cycles | 92 cycles at every k, 71.9% of 2^k at k = 7 | met |
| `clk` setup at the slow corner | 7.14 ns, 0.21 ns uncertainty, 5% OCV | -0.010 ns at one endpoint, in window 2's running-sum update (removed[1] to sums[23]) | missed, pending |
| `hclk` setup | 20 ns, 0.6 ns uncertainty | no path misses (the worst of both clocks is above) | met |
| Hold, functional mode | 50 ps uncertainty, every corner | +0.029 ns worst, at the fast corner; removal +0.092 ns | met |
| Hold and removal, shift mode | 50 ps uncertainty, every corner | removal -0.229 ns at the slow corner from ahb_hresetn to the clk-domain reset synchronizer (2 endpoints), hold -0.078 ns to the result sender's fabric synchronizer (1 endpoint) | missed, pending |
| Clock slew | 150 ps at the typical corner | 109.4 ps worst | met |
| Port skew | 0.5 ns on `clk`, 0.6 ns on `hclk`, functional | 0.213 ns and 0.086 ns at the slow corner | met |
| Cells | about 32,000 placed standard cells, an estimate | 51,297 logic cells synthesized at LAGS = 1, buffers and ties aside (sign-off); 60,844 placed standard cells, filler apart, of which 620 antenna diodes, 1,641 clock-tree buffers and gates and 5,480 buffers (`make cell-count`) | estimate corrected at LAGS = 1 |
| Outline | 3:2 at 54%, fixed at RTL freeze | die 1,858.56 x 1,239.00 um (2,302,756 um2), utilization 57.7% routed (cells 913,815 um2 and SRAMs 372,722 um2 over a core of 2,230,678 um2), 55.0% placed | frozen, see below |
| Static IR drop | 3% per rail | 0.084% (1.00 mV) on VDD and 0.060% (0.71 mV) on VSS, fed from the TopMetal1 pins | met |
| Power, workload | no target | 67.30 mW at the typical corner, without glitch power | measured |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | open |
| Coverage | 90% of lines and branches | 100% of lines (784), 97.7% of branches (334 of 342) | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | met |
| DRC | no marker | 0 markers of the kit's main and extra rules; the TopMetal2 density rule (the chip's layer) failed | met, but for TopMetal2 density, pending |
| LVS | clean | clean | met |
| Antennas | no marker | 0 in sign-off, 0 in the project's strict check | met |
| Fill: density | the kit's density rules on every layer that the macro owns | Activ 36.06%, GatPoly 22.90%, Metal1 39.26%, Metal2 35.48%, Metal3 37.98%, Metal4 45.35%, Metal5 47.08%, TopMetal1 30.93%, and every 800 um window within limits (sign-off DRC with density on) | met; TopMetal2 0%, the chip's layer, pending |
| Fill: timing | as above, with the fill's capacitance | setup -0.059 ns and shift-mode hold -0.307 ns worst with every fill shape tied to ground, where the extraction without fill gives -0.010 ns and -0.220 ns on the same paths (`make fill-timing`) | missed with the two misses above |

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
57.7% (routed). The floorplan check holds the frozen outline and lets the
placed design rise to 59%, which leaves room for the tree and repair below
global placement's 62% target density.

## Status and release

**Release 1.4, not signed off.** Release 1.4 is a new layout of RTL in which
two faults of the clock-domain crossings at the end of an `ahb_hresetn` are
mended (runs/release_1_4.rst). A `COMMIT` written in the first cycles after
both resets completed OKAY and was lost; it is now carried to the compute
domain. A result set ready after the register block's reset had ended was
dropped while the set before it was still in flight; it now waits and
follows it, so a set is lost only while the result sender still sees the
register block in reset. The bench run `release_edges` fails on the previous
RTL and passes on this one. The release keeps what release 1.3 delivered:
the `CONFIGURATION` register (interface revision 1.2), now part of the RTL,
and fill on every layer that the macro owns, put on the finished database by
`make fill`. No ECO is applied to it. The configuration
`signoff/mendoza_ace.toml` signs off the filled database with the kit's
density rules on. Run F12 was one
`make signoff SIGNOFF_FLAGS="-j 4 --record" RUN=F12` in a clean checkout of
commit e65cc74, with the release verdict in a run of its own beside it. Its
build folder was a copy of one in which the same committed content had been
built from an empty folder earlier the same day, so make rebuilt the fill and
every later stage and took the stages up to the finished database as they
stood, under the same content keys.

| Configuration | Sign-off with `--record` (F12) | Release verdict (`--release`, F12) |
|---|---|---|
| `mendoza_ace` (filled database, release 1.4) | SIGNOFF FAIL, 26 passed: slack failed (setup -0.010 ns in `func`, removal and hold in `shift`); the mutant draw and the TopMetal2 density open; lock passed, and no marker of the kit's main, extra or density rules otherwise | SIGNOFF FAIL, 26 passed: slack, the mutant draw, the TopMetal2 density, and the record check against release 1.3's figures failed |

What is signed off: nothing, because only SIGNOFF PASS signs off. Five items
stand open, all on the pending list. The slack check failed in F12 on three
timing misses of the new layout, listed since: setup -0.010 ns at one
endpoint in `func`, and removal (-0.229 ns) and hold (-0.078 ns) at three
endpoints in `shift`. The mutant draw is at 25 of 30 caught where 26 are
needed; the five survivors change no port in any cycle, and
`signoff/pending` gives the reason for each. The kit's global TopMetal2
density is 0%: TopMetal2 belongs to the chip, so the macro draws nothing on
it and the chip's fill covers it. Every other check passed, among them LVS,
IR drop, power, clocks, antennas, the bench with `release_edges`, gate-level
simulation, equivalence and every density rule of the layers that the macro
owns, globally and in 800 um windows.

The timing misses came with the new layout. Part of the running-sum update
of windows 2 and 3, the windows of the lower SRAM row, is placed north of the
upper row, so weak cells drive long nets over it. The ECO stage now buffers
such drivers, which took the worst setup from -0.591 ns to -0.010 ns. Its
second round searched in a session that holds the shift constraints and put
two buffers on the `ahb_hresetn` fan-out, which gives the shift-mode removal
and hold misses. The cause and the fix that was not made are in
runs/release_1_4.rst and `signoff/pending`.

The sign-off's extraction leaves the fill out, which stands in
`signoff/pending` as a `tool:` row. `make fill-timing` stands in for it:
with every fill shape tied to ground in a scratch copy, the worst setup is
-0.059 ns and the worst shift-mode hold -0.307 ns, on the two missed paths
above, so the bound fails with them. The nets of the paths under 0.1 ns with
the first round of fill (139 nets) keep 2 um from the fill.

The hand-off of release 1.4 is written from the filled database by
`make fill-handoff`, and its manifest names run F12 and commit e65cc74 with
the tree clean. It has an early and a late timing view per corner with the
block's OCV, written from the filled database, and the hand-off check passed
on it (58 checks), as its self-test failed on exactly the nine spoils. Of the
own scripts of F12 (runs/f12_own_scripts.txt) the timing bound with grounded
fill failed with the misses above. Every other one passed: the four-state
simulation, the floorplan and scan check (55.0% placed, 6,044 scan
flip-flops in chains of 374 and 375 on `clk` and 424 on `hclk`), the
strict antenna check (0 markers) and its self-test, the fill comparison and
its self-test, the scan shift through all 16 chains, cell count (60,844) and
the loop report (worst +0.229 ns). The pin order equals the committed file,
and the loop report, clock table, floorplan picture and layout pictures in
runs/ are F12's.

ECO 1 of release 1.2 (`eco/`: make file, Tcl, patches and its sign-off
configuration) is no longer part of the build or CI, since the RTL carries
its change. Its scripts run at commit e90ae44, as `make eco1-finish` and the
targets beside it.

Release 1.3 was the tree of commit 0fd549d (run F11, runs/fill.rst), release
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
| `make finish` | clock tree, routing, ECO, filler cells, GDS, netlist and parasitics |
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
