# Mendoza-ACE

Mendoza-ACE is the carrier-phase estimator of a five-antenna deep-space
receiver. It takes one complex 8-bit sample per antenna per cycle at 140 MHz,
removes the BPSK or QPSK modulation by squaring or a fourth power, correlates
four antennas against a reference, keeps the last 256 segments of each
baseline in its own SRAM, and sends four 16-bit phase estimates to the
combiner. It is one flat hard macro in IHP SG13G2 with four 256x64 SRAMs.

![Placed layout](runs/layout.png)

**Status: not signed off.** The design is placed and globally routed. The
flow beyond placement, and the sign-off checks that need a routed layout, are
open and listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 140 Msample/s per antenna | 140.06 | bench `test=workload` |
| Estimate latency | at most 2^k cycles (100%) | 71.9% (92 of 128 at k = 7) | bench `test=workload` |
| Compute clock at the slow corner | 7.14 ns, 0.21 ns uncertainty | see runs/README.rst | placement |
| Fabric clock | 20 ns, 0.6 ns uncertainty | see runs/README.rst | placement |
| Cells | about 32,000 | 46,377 logic cells (LAGS = 1) | synthesis |
| Outline | 3:2, 54% utilization | see runs/README.rst | floorplan |
| Static IR drop | 3% per rail | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `model/` | bit-exact reference model |
| `tests/` | vector generator and generated vectors, own checks |
| `tb/` | top-level testbench and four-state bench |
| `formal/` | proof of the averaging loop |
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | floorplan, scan and clock checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, sby
with Yices, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT`). Python scripts use the standard library.

## Use

The test command, which CI runs:

    make check

It checks the lock, the vectors against the model, the loop proof, the bench
with mutants and coverage, the four-state simulation, and the flow through
placement with its early sign-off and the floorplan check.

Other targets: `make cases` regenerates the vectors, `make prove` runs the
proof, `make place` runs synthesis to placement, `make signoff` builds the
whole design to GDS and runs the full sign-off.
