# Mendoza-ACE

Mendoza-ACE is the carrier-phase estimator of a five-antenna deep-space
receiver. It takes one complex 8-bit sample per antenna per cycle at 140 MHz,
removes the BPSK or QPSK modulation by squaring or a fourth power, correlates
four antennas against a reference, keeps the last 256 segments of each
baseline in its own SRAM, and sends four 16-bit phase estimates to the
combiner. It is one flat hard macro in IHP SG13G2 with four 256x64 SRAMs.

![Routed layout](runs/layout.png)

**Status: not signed off.** The design runs from RTL to a routed GDS, and
every sign-off check has been run on it, in four parts side by side rather
than in one run. What failed stands in `signoff/pending` with its figure and
cause, and the table below says which targets are open. The RTL is not frozen
and the outline is not fixed yet, because the window's running-sum update
still misses setup after routing.

## Targets and results

Figures name the run record in `runs/` that gave them. F1 is the first full
pass at LAGS = 1 (runs/full_pass.rst), on commit e690d57.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 140 Msample/s per antenna | 140.06 | bench `test=workload` | met |
| Estimate latency | at most 2^k cycles | 71.9% of 2^k (92 of 128 cycles at k = 7) | bench `test=workload` | met |
| `clk` setup at the slow corner | 7.14 ns, 0.21 ns uncertainty, 5% OCV | -0.957 ns, 12 endpoints in one window's running sums | F1 | open |
| `hclk` setup | 20 ns, 0.6 ns uncertainty | +2.82 ns worst among the hclk paths that sign-off reports (ahb_hrdata) | F1 | met |
| Hold, functional | 50 ps uncertainty, slow and fast | +0.025 ns worst, at the fast corner | F1 | met |
| Removal in scan shift | 50 ps uncertainty | -0.424 ns on the compute reset synchronizer | F1 | open |
| Port skew | within the sign-off bound | 0.353 ns | F1 | met |
| Cells | about 32,000 | 46,580 logic cells synthesized at LAGS = 1 | runs/lags_choice.rst | over |
| Outline | 3:2 at 54% | die 1,858.08 x 1,238.58 um, utilization 54.1% | F1 | met, not frozen |
| Static IR drop | 3% per rail | 0.35% (4.2 mV) at 62.6 mW | F1 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 | function run on e690d57 | open |
| Coverage | 90% of lines and branches | 100% and 98.2% | function run on e690d57 | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | F1 | met |
| DRC | no marker | 2,702 markers along the SRAM edges; rows now cut with a 5 um halo, not yet routed | F1 | open |
| LVS | clean | clean | F1 | met |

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
with coverage and mutants, the four-state simulation, and the flow through
placement with the early sign-off and the floorplan and scan check. It ends
with a count of passed and failed steps and takes about 12 minutes.

| Target | Result |
|---|---|
| `make cases` | regenerates the vectors from the model |
| `make prove` | proves the rebuilt averaging loop for every k |
| `make place` | synthesis, floorplan, scan, grid and placement |
| `make finish` | clock tree, routing, ECO, fill, GDS, netlist and parasitics |
| `make views` | LEF abstract and Liberty views at the slow and fast corners |
| `make signoff` | everything above, the full sign-off, and the project's own scripts |

The build folder `build/` is made by the first target that needs it.
