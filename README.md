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
bd4c9e3 and the RTL of commit 8f4562a. Run `run4` takes the frozen RTL (commit af345eb) from synthesis through the
clock tree and global routing with the flow of commit 4123bda; it has not been routed in detail, and run
`run4-grt-ra` is its tree database routed globally again with resistance-aware layers. Run `run5` takes the RTL
with go-back-N (commit b4c37fd) from synthesis with the flow of commit 3b02dd5 in a clean clone.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup and hold in both modes at SS, hold at FF (sign-off) | met | not signed off; routed, extracted, flow session, `func`: setup -186.6 ps (TNS -18.7 ns) at SS, hold -291.9 ps at SS and -238.8 ps at FF (run3); global-route parasitics, `func`: setup -595.5 ps (TNS -177.4 ns), hold -363.2 ps at SS and -349.6 ps at FF (run4), and with resistance-aware layers setup -75.6 ps (TNS -5.0 ns), hold -30.0 ps at SS and -39.1 ps at FF (run4-grt-ra) | run3; run4; run4-grt-ra | bd4c9e3; 4123bda; e5167a2 |
| core_clk insertion delay | at most 350 ps | 863 ps SS, 614 ps FF (routed, SPEF); 950.7 ps SS, 709.6 ps FF (tree, placement parasitics) | run3; run5 | bd4c9e3; 3b02dd5 |
| core_clk skew | at most 80 ps | 410 ps SS, 326 ps FF (routed, SPEF); 281.8 ps SS, 285.8 ps FF (tree) | run3; run5 | bd4c9e3; 3b02dd5 |
| regional gate clock pins | within 25 ps at SS and FF | 128 ps SS, 108 ps FF (routed, SPEF); 80.9 ps SS, 70.7 ps FF (tree) | run3; run5 | bd4c9e3; 3b02dd5 |
| SRAM clock lead (design review B4) | 30 +- 10 ps | 0 of 16 staging macros in range at SS, 4 at FF (routed, SPEF); 2 of 16 at SS, 3 at FF (tree) | run3; run5 | bd4c9e3; 3b02dd5 |
| gating coverage | at least 60% of core_clk flops, all 16 staging macros | 67.7% (15,820 of 23,362), 16 of 16 | run5 (synthesis) | 3b02dd5 |
| SLVT share | at most 25% of cells | 6.1% of 123,259 cells (routed); 8.5% of 119,654 (tree) | run3; run5 | bd4c9e3; 3b02dd5 |
| static IR drop | at most 3% per rail | sign-off's `ir` group passes (2 of 2 items); 1.62% (11.3 mV) with sources at the chip's M8 crossings and the workload's 143.7 mW (`make ir-chip-feed`) | run3 | bd4c9e3 |
| line and branch coverage | at least 90% each | 99.2% lines (1,530 of 1,542), 99.1% branches (640 of 646), all twelve runs | coverage | b4c37fd |
| input throughput (`bench_in_beats_per_cycle`) | at least 0.75 | 0.985 | mutants-land, test=workload | 8f4562a |
| output throughput (`bench_out_beats_per_cycle`) | at least 0.75 | 0.931 | mutants-land, test=workload | 8f4562a |
| placement latency (`bench_latency_cycles`) | at most 15 cycles | 13 | mutants-land, test=latency | 8f4562a |
| mutants (all, control) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20, all twelve runs | mutants-m2 | 3abf179 |
| planned size | about 50,000 cells (the specification now plans about 101,000) | 100,743 cells at synthesis, 105,479 placed (run5); 98,703 at synthesis (run4); 123,259 routed (run3) | run5; run4; run3 | 3b02dd5; 4123bda; bd4c9e3 |
| utilization at floorplan | 52% | 52.3% | run2 | 8f4562a |

The die outline that 52% utilization gave is 223.722 um (east-west) by 355.860 um (north-south), 79,614 um2, with
a core of 219.40 by 351.54 um (run `run2`).

`TRACKER_ENTRIES` is 24: synthesis gave 133,028, 137,458 and 142,645 cells at 24, 32 and 40 entries, and 24 comes
nearest the planned size. The planned 50,000 cells could not be reached at any allowed tracker size, so the
specification now states the measured size (record `runs/synthesis-trial.rst`).

## RTL freeze

The RTL is frozen at commit af345eb: the RTL that went through run `run3` (commit 8f4562a) with the one change
that the pass called for, a reset on `dma_wlast` (the four-state simulation failed on it). From here on, an RTL
change needs a reason from a report, a review or a failing test, given in its commit message. One change has
been made since: go-back-N after a drop (commit b4c37fd), because the bench run `models` failed on the design
review's row M2.

## Closed and open

Closed:
- Specification, interface, design review and integration notes in `doc/`.
- Full-size RTL with every unit, frozen at commit af345eb, with one change since (go-back-N, commit b4c37fd). The
  self-checking testbench (written from the specification) passes all twelve runs, among them `models`, which
  drives the protocol models' counterexamples (design review, rows M1 to M5) against their fixed rules. Line and
  branch coverage are 99.2% and 99.1% (commit b4c37fd), and the mutation check catches 26 of 30 and 17 of 20
  control mutants (run `mutants-m2`, commit 3abf179). Coverage and mutants run in CI.
- Reference model (`model/reference.py`) and generated cases (`tests/cases/`); Murphi models of the protocol and
  the control pipeline (`make model`).
- Constraints for `func` and `shift`; synthesis with clock gates for register enables, arrays mapped one
  register per element; floorplan; macro and pin placement by query; the power grid; scan swap and stitching of
  16 chains with a buffer at each `scan_out`; placement with repair at both corners; the project's clock trunk
  and regional trees; hold repair in `shift` with `scan_clk` balanced between the domains; a scan enable tree
  and electrical repair before global routing; global and detailed routing; the ECO stage; fill and GDS (`make
  final`).
- The project's own checks (`make clock-figures vt-share unclocked scan-shift four-state ir-chip-feed`), each
  seen to fail on a bad input (`runs/clock_checks.rst`, `runs/gate_sims.rst`). On the routed layout of run
  `run3` the scan shift passes through all 16 chains and the SLVT share is 6.1%; on run `run4`'s placed netlist
  the scan shift and the four-state simulation pass.

Open (listed in `signoff/pending`, figures in the records of runs `run3`, `run4` and `run5`):
- Run `run3` is the one routed layout. It has 10 router markers left (9 `Rect Only` on M5 of three trunk nets,
  whose wide rule also covered M5, and one M4 spacing marker at a control macro pin), and its timing is not
  met. Every `signoff run` group has been measured on it, in one full run and two `--only` runs: setup and
  hold fail in both modes (setup -186.6 ps, hold -291.9 ps at func/SS), electrical fails (slew on the scan
  enable tree and unrepaired nets, unbuffered `scan_out` ports), `clocks` fails on port skew, shift skew and
  clock slew, `routing` on the router's 10 markers, DRC on one M5 width rule on a trunk net, and `rtl` on 6,455
  registers that it could not pair by name, since synthesis widened the RTL's arrays. LVS, IR, equivalence,
  gate-level simulation, mutants, coverage, crossings, power, the constraint audit and the rest pass. Synthesis
  now keeps one register per array element, and `rtl` passes (7 of 8 items, the eighth the pending row it
  removed) with run `run4`'s synthesized netlist standing in for the final one. `goals` passes when the bench
  runs with it; `record` needs a full run with `--record`. A full run takes about 3.5 hours at 11 threads, 2.9
  of them in the constraint audit.
- Run `run4` (the frozen RTL, flow of commit 4123bda) reached global routing with no overflow, but its timing
  on global-route parasitics is -595.5 ps setup and -363.2 ps hold at the slow corner, against -99.6 ps and
  met hold on placement parasitics after the tree. Its long nets ran on M2 to M4. Routed globally again from
  the same tree database with resistance-aware layer assignment (run `run4-grt-ra`), it misses setup by 75.6 ps
  and hold by 39.1 ps, and the flow now takes that setting. Bank regions for global placement were tried six
  times and withdrawn: this placer's region support diverged or left the channels over full (record
  `runs/run5.rst`).
- Run `run5` (RTL with go-back-N, flow of commit 3b02dd5, clean clone) was placed at -27.9 ps setup (slow
  corner, ideal clocks); after its tree, setup is -183.4 ps at the slow corner, most of it at the W output
  register gate's enable, which `dma_wready` drives, and hold -2.1 ps at the fast corner, on placement
  parasitics. Its global routing needed more than 30 extra iterations, dropped the trunk's wide rule on one
  net and was stopped in a second round when the working session ended; it has not been routed.
- The clock tree misses every clock target (insertion 950.7 ps, skew 281.8 ps, gate spread 80.9 ps at the slow
  corner on run `run5`'s tree; 2 of 16 SRAM leads in range). The tree builder made no clone of a regional gate
  there; on run `run4`'s tree the 15 flops behind such a clone alone raised the skew from 275 to 436 ps. A study of run `run4`'s tree (run5 record) found 868 delay
  stages, 153 ps on the average flop path, and estimates a floor of 300 to 330 ps for the present architecture,
  so the next tree has to balance by depth rather than by padding.
- In shift, the flow's timer sees only one clock edge at the 19,218 clock pins behind clock gates, since OpenSTA
  disables an ICG's rising arc once `scan_en` = 1 fixes its conditions. The project's unclocked-endpoint check
  lifts `scan_en` in shift (`FREE_PORTS`) and passes in both modes (run `run3` routed, run `run4` tree); the
  sign-off's own timing of the gates stands.
- `make signoff` from a clean checkout has not been run to its end: the flow takes about 5 hours and the
  sign-off run 3.5 more at this size, longer than one working session here. Run `run5` is the first part of it
  (a clean clone, stage by stage). `make signoff` now passes `--record`, so its full run writes
  `runs/signoff.csv`.
- The cell count is about twice the plan's 50,000, and the locked limits name 100,000 cells.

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
machine, from a fresh clone of commit 3b02dd5 with an empty HOME, `.ci/run` passed in 24.6 minutes (1,476 s)
while a 10-thread flow run shared the machine; its bench, mutant and coverage checks pass.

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
