# Hyrax-RXDP

Hyrax-RXDP is the NVMe-oF RDMA receive data-placement block of a storage NIC, one per 400 GbE port. It takes RoCEv2
RDMA WRITE packets from the transport engine, checks each packet's invariant CRC and the T10 guard and tags of each
512-byte protection block, stages the data in a 64 KiB buffer of 16 SRAM macros until its block has passed, and writes
each passed block to the DMA engine as one AXI4 burst of eight 64-byte beats. Failures and written blocks are reported
on a completion link. The block is one flat level, `hyrax_rxdp`, in ASAP7 at 1.0625 GHz (941 ps), with 19 SRAM
macros, taken from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

<img src="runs/pictures/placed_small.png" alt="placed layout of run run2: staging macros east, control and integrity logic west" width="179">

Placed layout of run `run2` (cells coloured by unit: integrity orange, control green, banks 0 to 3 blue, violet,
cyan and pink, egress brown; macros dark grey). A larger picture is in `runs/pictures/placed.png`.

## Targets

Figures from the runs named (records in `runs/`), on the commit given. The design is not signed off: it has been
placed but not yet clock-tree synthesized, routed or run through the full sign-off.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| placed setup WNS, slow corner, func (target for the placed trial netlist) | no worse than -47 ps (5% of the period) | +2.0 ps (TNS 0), fast corner +199.3 ps | run2 | 8f4562a |
| setup and hold in both modes at SS, hold at FF (sign-off) | met | not yet run | | |
| core_clk insertion delay | at most 350 ps | not yet run (no clock tree) | | |
| core_clk skew | at most 80 ps | not yet run | | |
| regional gate clock pins | within 25 ps at SS and FF | not yet run | | |
| gating coverage | at least 60% of core_clk flops, all 16 staging macros | 67.7% (15,820 of 23,360), 16 of 16 | run2 | 8f4562a |
| SLVT share | at most 25% of cells | not yet measured | | |
| static IR drop | at most 3% per rail | not yet run | | |
| input throughput (`bench_in_beats_per_cycle`) | at least 0.75 | 0.985 | mutants-land, test=workload | 8f4562a |
| output throughput (`bench_out_beats_per_cycle`) | at least 0.75 | 0.931 | mutants-land, test=workload | 8f4562a |
| placement latency (`bench_latency_cycles`) | at most 15 cycles | 13 | mutants-land, test=latency | 8f4562a |
| mutants (all, control) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | mutants-land | 8f4562a |
| planned size | about 50,000 cells (the specification now plans about 97,000) | 98,289 cells at synthesis, 102,683 placed | run2 | 8f4562a |
| utilization at floorplan | 52% | 52.3% (core 219.40 x 351.54 um, die 223.72 x 355.86 um, 79,614 um2) | run2 | 8f4562a |

`TRACKER_ENTRIES` is 24: synthesis gave 133,028, 137,458 and 142,645 cells at 24, 32 and 40 entries, and 24 comes
nearest the planned size. The planned 50,000 cells could not be reached at any allowed tracker size, so the
specification now states the measured size (record `runs/synthesis-trial.rst`).

## Closed and open

Closed at commit 8f4562a and after (figures above):
- Specification, interface, design review and integration notes in `doc/`.
- Full-size RTL with every unit. The self-checking testbench (11 runs, written from the specification) passes,
  and both mutant bars are met.
- Reference model (`model/reference.py`) and generated cases (`tests/cases/`); Murphi models of the protocol and
  the control pipeline (`make model`).
- Constraints for `func` and `shift`; synthesis with clock gates for register enables; floorplan from 52%
  utilization at 1.6:1; macro and pin placement by query from the committed pin order; the power grid; scan swap
  and stitching of 16 chains; placement with repair at both corners. Placed timing meets the trial target, and
  `signoff run --early`, the floorplan check and the gating check pass on the placed database.

Open (listed in `signoff/pending`):
- Clock tree (trunk, taps, regional trees, SRAM lead), routing, ECO stage, GDS and the full `signoff run` in both
  modes have not run. Setup and hold after the tree, the clock figures, SLVT share, IR drop, DRC, LVS and
  antennas are not measured, and the project's scan shift and four-state simulations are not written yet.
- The protocol models found five counterexamples to the specification's own rules (design review, rows M1 to
  M5). The fixes were checked in the models only; the RTL has not been checked against them and they are not
  bench tests yet.
- Line and branch coverage is not measured yet.
- The cell count is about twice the plan's 50,000 (see below), and the locked limits name 100,000 cells.
- The regional gates and bank registers are placed where global placement puts them, not yet at their taps and
  pin channels (design review B5 is open until the clock tree is built).

## Tools

The project needs, on PATH: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs `rumur` (Debian package).

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the lock, design, bench and mutant checks of `signoff`, synthesis, the gating check, floorplan, global
placement, `signoff run --early` on the placed database and `flow/scripts/check_floorplan.py`. On this machine, from
a fresh clone of commit 816fdc8 with an empty HOME, `.ci/run` passed in 27 minutes, 10 of them in the mutant
check.

Other targets: `make bench`, `make mutants`, `make synth`, `make gating`, `make floorplan`, `make global-place`,
`make place`, `make early`, `make check-floorplan`, `make model` and `make signoff`. Builds go to `build/`, which is
created as a plain folder when absent. `NUM_CORES` (default 4) pins the thread count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `hyrax_rxdp.sv` is the top |
| `models/` | behavioural model of `fakeram7_128x64` |
| `tb/` | the top-level testbench |
| `tests/cases/` | generated bench cases and their generator |
| `model/` | reference model and Murphi protocol models |
| `flow/` | constraints, pin order, ORFS configuration and hook scripts |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
