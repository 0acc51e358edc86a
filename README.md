# Hyrax-RXDP

Hyrax-RXDP is the NVMe-oF RDMA receive data-placement block of a storage NIC, one per 400 GbE port. It takes RoCEv2
RDMA WRITE packets from the transport engine, checks each packet's invariant CRC and the T10 guard and tags of each
512-byte protection block, stages the data in a 64 KiB buffer of 16 SRAM macros until its block has passed, and writes
each passed block to the DMA engine as one AXI4 burst of eight 64-byte beats. Failures and written blocks are reported
on a completion link. The block is one flat level, `hyrax_rxdp`, in ASAP7 at 1.0625 GHz (941 ps), with 19 SRAM
macros, taken from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

<img src="runs/pictures/routed_small.png" alt="routed layout of run run3: staging macros east, control and integrity logic west" width="179">

Routed layout of run `run3` (cells coloured by unit: integrity orange, control green, banks 0 to 3 blue, violet,
cyan and pink, egress brown; clock repeaters and gates black; macros dark grey). Larger pictures are in
`runs/pictures/routed.png` and, drawn from the GDS, `runs/pictures/routed_gds.png`.

## Targets

Figures from the runs named (records in `runs/`), on the commit given. The design is not signed off. Run `run3`
takes the placed database of `run2` through the clock tree and routing to GDS with the flow of commits 4331a11 to
bd4c9e3 and the RTL of commit 8f4562a.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup and hold in both modes at SS, hold at FF (sign-off) | met | not signed off; routed, extracted, flow session, `func`: setup -186.6 ps (TNS -18.7 ns) at SS, hold -291.9 ps at SS and -238.8 ps at FF | run3 | bd4c9e3 |
| core_clk insertion delay | at most 350 ps | 863 ps SS, 614 ps FF (routed, SPEF) | run3 | bd4c9e3 |
| core_clk skew | at most 80 ps | 410 ps SS, 326 ps FF (routed, SPEF) | run3 | bd4c9e3 |
| regional gate clock pins | within 25 ps at SS and FF | 128 ps SS, 108 ps FF (routed, SPEF) | run3 | bd4c9e3 |
| SRAM clock lead (design review B4) | 30 +- 10 ps | 0 of 16 staging macros in range at SS, 4 at FF (routed, SPEF) | run3 | bd4c9e3 |
| gating coverage | at least 60% of core_clk flops, all 16 staging macros | 67.7% (15,820 of 23,360), 16 of 16 | run2 | 8f4562a |
| SLVT share | at most 25% of cells | 6.1% of 123,259 cells (routed) | run3 | bd4c9e3 |
| static IR drop | at most 3% per rail | 1.62% (11.3 mV) with sources at the chip's M8 crossings and the workload's 143.7 mW (`make ir-chip-feed`); sign-off's own figure not recorded | run3 | bd4c9e3 |
| line and branch coverage | at least 90% each | 99.2% lines, 99.1% branches | coverage | 87f8e5a |
| input throughput (`bench_in_beats_per_cycle`) | at least 0.75 | 0.985 | mutants-land, test=workload | 8f4562a |
| output throughput (`bench_out_beats_per_cycle`) | at least 0.75 | 0.931 | mutants-land, test=workload | 8f4562a |
| placement latency (`bench_latency_cycles`) | at most 15 cycles | 13 | mutants-land, test=latency | 8f4562a |
| mutants (all, control) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | coverage | af345eb |
| planned size | about 50,000 cells (the specification now plans about 97,000) | 98,289 cells at synthesis, 102,683 placed, 123,259 routed | run2, run3 | 8f4562a |
| utilization at floorplan | 52% | 52.3% | run2 | 8f4562a |

The die outline that 52% utilization gave is 223.722 um (east-west) by 355.860 um (north-south), 79,614 um2, with
a core of 219.40 by 351.54 um (run `run2`).

`TRACKER_ENTRIES` is 24: synthesis gave 133,028, 137,458 and 142,645 cells at 24, 32 and 40 entries, and 24 comes
nearest the planned size. The planned 50,000 cells could not be reached at any allowed tracker size, so the
specification now states the measured size (record `runs/synthesis-trial.rst`).

## RTL freeze

The RTL is frozen at commit af345eb: the RTL that went through run `run3` (commit 8f4562a) with the one change
that the pass called for, a reset on `dma_wlast` (the four-state simulation failed on it). From here on, an RTL
change needs a reason from a report, a review or a failing test, given in its commit message.

## Closed and open

Closed:
- Specification, interface, design review and integration notes in `doc/`.
- Full-size RTL with every unit. The self-checking testbench (11 runs, written from the specification) passes,
  both mutant bars are met, and line and branch coverage are 99.2% and 99.1% (coverage joins CI).
- Reference model (`model/reference.py`) and generated cases (`tests/cases/`); Murphi models of the protocol and
  the control pipeline (`make model`).
- Constraints for `func` and `shift`; synthesis with clock gates for register enables; floorplan; macro and pin
  placement by query; the power grid; scan swap and stitching of 16 chains; placement with repair at both
  corners; the project's clock trunk and regional trees; a scan enable tree; global and detailed routing; the
  ECO stage; fill and GDS (`make final`).
- The project's own checks (`make clock-figures vt-share unclocked scan-shift four-state ir-chip-feed`), each
  seen to fail on a bad input (`runs/clock_checks.rst`, `runs/gate_sims.rst`). On the routed layout of run
  `run3` the scan shift passes through all 16 chains, and the SLVT share is 6.1%.

Open (listed in `signoff/pending`, figures in the record of run `run3`):
- Run `run3` is routed with 10 router markers left (9 `Rect Only` on M5 of three trunk nets, whose wide rule
  also covered M5, and one M4 spacing marker at a control macro pin), and its timing is not met. The full
  `signoff run` in both modes has not completed on it in this session, so sign-off's own figures (timing per
  mode and corner) are not all recorded. Of the groups that ended, setup and hold fail in both modes
  (setup -186.6 ps, hold -291.9 ps at func/SS) and electrical fails (slew on the scan enable tree and unrepaired
  nets, unbuffered `scan_out` ports), and DRC fails on one M5 width rule on a trunk net; LVS, IR, equivalence,
  gate-level simulation, mutants, coverage, crossings, power and the rest pass (record of run `run3`). The groups
  that had not ended were run again with `--only`: the constraint audit (`sdc`, `constrained`, `exceptions`)
  passes; `clocks` fails on port skew, shift skew and clock slew, `routing` on the router's 10 markers, and `rtl`
  on 6,455 registers that it could not pair by name, since synthesis widened the RTL's arrays. Synthesis now
  keeps one register per array element, and `rtl` passes (7 of 8 items, the eighth the pending row it removed)
  with run `run4`'s synthesized netlist standing in for the final one; it has not run on a routed layout of
  that synthesis. `goals` passes when the bench runs with it (`signoff run --only
  lock,design,bench,goals` on commit 4123bda: 0.9851 and 0.931 beats a cycle, 13 cycles); `record` needs a
  full run with `--record`, which has not been made on a routed layout. A full run takes about 3.5 hours at 11 threads, 2.9 of them in
  the constraint audit.
- The clock tree misses every clock target (insertion, skew, gate spread, SRAM lead), and the repair after it
  left thousands of hold endpoints, most of them scan shift paths between flops of different trees. The causes
  and the next tree's changes are in the record of run `run3`.
- The four-state simulation fails on the RTL of run `run3` (`dma_wlast` had no reset); the RTL of commit
  af345eb passes it on its synthesized netlist, and has not been laid out yet.
- In shift, the flow's timer sees only one clock edge at the 19,218 clock pins behind clock gates, since OpenSTA
  disables an ICG's rising arc once `scan_en` = 1 fixes its conditions. The project's unclocked-endpoint check
  lifts `scan_en` in shift (`FREE_PORTS`) and passes in both modes on the routed layout of run `run3`; the
  sign-off's own timing of the gates stands.
- The protocol models found five counterexamples to the specification's own rules (design review, rows M1 to
  M5). The fixes were checked in the models only; the RTL has not been checked against them and they are not
  bench tests yet.
- The cell count is about twice the plan's 50,000, and the locked limits name 100,000 cells.
- The bank registers are placed by global placement in the read-mux area, not in their pin channels (design
  review B5: the gates are at their taps, the registers are not).

## Tools

The project needs, on PATH: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts. The scan shift and four-state simulations need Icarus Verilog (`iverilog`, version 13), and
`make model` needs `rumur` (Debian package).

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff`, synthesis, the gating check, floorplan,
global placement, `signoff run --early` on the placed database and `flow/scripts/check_floorplan.py`. On this
machine, from a fresh clone of commit 77b82e2 with an empty HOME, `.ci/run` passed in 28 minutes (1,709 s).

Other targets: `make bench`, `make mutants`, `make coverage`, `make synth`, `make gating`, `make floorplan`,
`make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`,
`make early`, `make check-floorplan`, `make model` and `make signoff`. `make signoff` builds every stage that is
out of date, runs the whole `signoff run` and then the project's own checks, each even when another fails. Builds go to `build/`, which is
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
