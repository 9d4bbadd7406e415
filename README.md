# Mendoza-ACE

Mendoza-ACE is the carrier-phase estimator of a five-antenna deep-space
receiver. It takes one complex 8-bit sample per antenna per cycle at 140 MHz,
removes the BPSK or QPSK modulation by squaring or a fourth power, correlates
four antennas against a reference, keeps the last 256 segments of each
baseline in its own SRAM, and sends four 16-bit phase estimates to the
combiner. It is one flat hard macro in IHP SG13G2 with four 256x64 SRAMs.

![Routed layout](runs/layout.png)

**Status: not signed off.** `make signoff` rebuilds the design from an
empty build folder to a routed GDS and runs the whole sign-off and the
project's own scripts (run F5, commit 2d0957f, runs/second_pass.rst). Every
sign-off check passes except the mutant draw, so the verdict is SIGNOFF OPEN,
not PASS. The project's own scripts all pass. `signoff/pending` lists two
open items with their figures and causes: 24 of 30 mutants caught where 26
are needed, and the locked cell limit, which is twice the specification's
figure.

**RTL freeze.** The RTL is frozen at commit 4e1a46c, whose last change (the
window's carry-select running-sum update) came from the worst path of run F1.
From then on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The outline is frozen in the
floorplan stage from F1's routed standard-cell area: die 1,858.56 x
1,239.00 um (2,302,756 um2), core 1,838.40 x 1,213.38 um.

## Targets and results

Figures name the run that gave them. F5 is `make signoff` on commit 2d0957f
at LAGS = 1, from an empty build folder (runs/second_pass.rst); its RTL is
commit 4e1a46c. F1 is the first full pass (runs/full_pass.rst). Slack is from
sign-off on extracted parasitics with propagated clocks and 5% OCV.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 140 Msample/s per antenna | 140.06 | sign-off bench, F5 | met |
| Estimate latency | at most 2^k cycles | 71.9% of 2^k (92 of 128 cycles at k = 7) | sign-off bench, F5 | met |
| `clk` setup at the slow corner | 7.14 ns, 0.21 ns uncertainty, 5% OCV | +0.121 ns, in window 0's running-sum update | F5 | met |
| `hclk` setup | 20 ns, 0.6 ns uncertainty | no path misses (the worst of both clocks is the +0.121 ns above) | F5 | met |
| Hold, both modes | 50 ps uncertainty, every corner | +0.024 ns worst, at the fast corner in both modes | F5 | met |
| Removal in scan shift | 50 ps uncertainty | +0.052 ns worst, at the fast corner (-0.424 ns in F1) | F5 | met |
| Clock slew | 150 ps at the typical corner | 110.4 ps worst | F5 | met |
| Port skew | 0.5 ns on `clk`, 0.6 ns on `hclk`, functional | 0.182 ns and 0.202 ns at the slow corner | F5 | met |
| Cells | about 32,000 | 46,519 logic cells synthesized at LAGS = 1, buffers and ties aside | F5 sign-off | over |
| Outline | 3:2 at 54% | die 1,858.56 x 1,239.00 um, utilization 54.2% (cells 837,070 um2 and SRAMs 372,722 um2 over a core of 2,230,678 um2) | F5 | met, frozen |
| Static IR drop | 3% per rail | 0.149% (1.78 mV) on VDD and 0.055% on VSS, fed from the TopMetal1 pins | F5 | met |
| Power, workload | no target | 62.56 mW at the typical corner, without glitch power | F5 | measured |
| Mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 | F5 sign-off | open |
| Coverage | 90% of lines and branches | 100% of lines (742), 98.2% of branches (327 of 333) | F5 sign-off | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | F5 | met |
| DRC | no marker | 0 markers in 862 KLayout rules, SRAMs as black boxes, density not checked | F5 | met |
| LVS | clean | clean, 153,156 instances and 279 ports compared | F5 | met |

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
| `scripts/` | floorplan, scan, clock, loop and pin-order scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command, which is the project's sign-off, as
installed on the build machine. It also needs OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, sby with Yices, Verilator, Icarus
Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). The Python scripts
use the standard library only.

## Use

The test command, which CI runs:

    make check

It checks the lock, the vectors against the model, the loop proof, the bench
with coverage and mutants, the four-state simulation, the strict antenna
check on a layout built to fail it, and the flow through placement with the
early sign-off and the floorplan and scan check. It ends with a count of
passed and failed steps and takes about 12 minutes.

| Target | Result |
|---|---|
| `make cases` | regenerates the vectors from the model |
| `make prove` | proves the rebuilt averaging loop for every k |
| `make place` | synthesis, floorplan, scan, grid and placement |
| `make finish` | clock tree, routing, ECO, fill, GDS, netlist and parasitics |
| `make views` | LEF abstract and Liberty views at the slow and fast corners |
| `make signoff` | everything above, the full sign-off, and the project's own scripts: scan shift simulation, four-state simulation, floorplan and scan check, clock trees, per-loop slack, pin order and the strict antenna check |
| `make antenna-strict` | the kit's antenna deck made stricter at run time, on the final GDS (about 12 minutes) |

The build folder `build/` is made by the first target that needs it.
