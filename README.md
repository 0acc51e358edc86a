# Hyrax-RXDP

Hyrax-RXDP is the NVMe-oF RDMA receive data-placement block of a storage NIC, one per 400 GbE port. It takes RoCEv2
RDMA WRITE packets from the transport engine, checks each packet's invariant CRC and the T10 guard and tags of each
512-byte protection block, stages the data in a 64 KiB buffer of 16 SRAM macros until its block has passed, and writes
each passed block to the DMA engine as one AXI4 burst of eight 64-byte beats. Failures and written blocks are reported
on a completion link. The block is one flat level, `hyrax_rxdp`, in ASAP7 at 1.0625 GHz (941 ps), with 19 SRAM
macros, taken from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

<img src="runs/pictures/run10_routed_small.png" alt="routed layout of run run10: staging macros east, control and integrity logic west" width="180">

Routed layout of run `run10`, release 1.0 (cells coloured by unit: integrity orange, control green, banks 0 to 3
blue, violet, cyan and pink, egress brown; clock repeaters and gates black; macros dark grey). The larger picture is
`runs/pictures/run10_routed.png`, and the tree database's is `runs/pictures/run10_tree.png`.

**The design is not signed off.** Release 1.0 (tag `v1.0`) is the routed layout of run `run10`, whose sign-off
ends `SIGNOFF FAIL hyrax_rxdp (not signed off): 24 passed; failed: routing, electrical; open: slack, clocks`.
`routing` failed only because its pending row had gone stale (the router left no marker), and `electrical` on
`scan_in[8]`, which had no row; with the list updated, `signoff run --only electrical` on the same layout reads
`OPEN`. What fails is listed under Open and in `signoff/pending`.

## Targets

Run `run10` is `make signoff NUM_CORES=10` in a fresh clone with an empty build folder. The clone began at commit
3400bd5 and was brought to 35581fe during global routing; the two differ only in the ECO stage, which had not yet
run, and in documents. Its figures therefore stand for commit 35581fe, whose flow inputs the release commit keeps
(record `runs/run10.rst`). Figures of other runs name their run;
the records are in `runs/`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup and hold in both modes at SS, hold at FF (sign-off) | met | not met: setup -56.9 ps at `func`/SS (302 endpoints, TNS -4.84 ns), bank 3's write queue head into its macros' write data; hold -24.7 ps at `func`/SS, -9.5 ps at TT, -29.7 ps at FF; -99.6 ps at `shift`/SS (`reg_wdata` into the register port) | run10 | 35581fe |
| core_clk insertion delay | at most 350 ps | 661.2 ps SS, 439.8 ps FF (routed, SPEF) | run10 | 35581fe |
| core_clk skew | at most 80 ps | 151.8 ps SS, 104.0 ps FF (routed, SPEF) | run10 | 35581fe |
| regional gate clock pins | within 25 ps at SS and FF | 38.8 ps SS, 20.4 ps FF | run10 | 35581fe |
| SRAM clock lead (design review B4) | 30 +- 10 ps | 4 of 16 staging macros in range at SS, 10 of 16 at FF | run10 | 35581fe |
| port register skew (sign-off `clocks`) | within 5% of the period (47.05 ps) | 61.1 ps at SS and 51.0 ps at TT on 2 of 1,886 port registers, both the first flop of a scan chain | run10 | 35581fe |
| clock slew (sign-off `clocks`) | at most 60 ps | 90.8 ps at TT on 3 pins | run10 | 35581fe |
| slew (sign-off `electrical`) | at most 320 ps | 88 pins over at SS (worst 445 ps), 20 at TT, 37 at FF | run10 | 35581fe |
| port buffers (sign-off `electrical`) | a buffer at every port | `scan_in[8]` meets its chain's first flop | run10 | 35581fe |
| DRC and routing | no marker | no DRC marker in the 166 windows checked, no router marker | run10 | 35581fe |
| gating coverage | at least 60% of core_clk flops, all 16 staging macros | 61.3% (15,820 of 25,809), 16 of 16 | CI synthesis | 35581fe |
| SLVT share | at most 25% of cells | 12.5% of 129,115 cells (routed) | run10 | 35581fe |
| static IR drop | at most 3% per rail | sign-off's `ir` group passes (0.77% VDD, 0.86% VSS); 1.18% (8.29 mV) VDD and 1.14% VSS at 154.5 mW with sources at the chip's M8 crossings (`make ir-chip-feed`) | run10 | 35581fe |
| die area (outline fixed at RTL freeze) | at most 79,908 um2 | 79,908 um2 (224.208 x 356.400 um), 53.9% utilization at floorplan | CI floorplan | 35581fe |
| line and branch coverage | at least 90% each | 99.3% lines (1,591 of 1,603), 99.1% branches (664 of 670) | run10 (sign-off `coverage`) | 35581fe |
| input and output throughput (`bench_in_beats_per_cycle`, `bench_out_beats_per_cycle`) | at least 0.75 | 0.9851 and 0.931 | run10 (`runs/signoff.csv`) | 35581fe |
| placement latency (`bench_latency_cycles`) | at most 15 cycles | 14 | run10 (`runs/signoff.csv`) | 35581fe |
| mutants (all, control) | 85% and 70% (the sign-off's bars) | 93.3% (28 of 30), 85.0% (17 of 20) | run10 (sign-off `mutants`) | 35581fe |
| planned size | about 50,000 cells (the specification now plans about 109,000) | 109,263 cells at synthesis, 129,134 routed | run10 | 35581fe |

## Closed and open

Closed:
- Specification, interface, design review (with the reviews of the port change and of the egress select change),
  integration notes with the pin table, in `doc/`.
- Full-size RTL, frozen at commit af345eb, with three changes since, each for a report line: go-back-N (b4c37fd),
  the port change (d02c878: two W output registers used in turn and an ingress queue behind plain port registers)
  and the egress select copies (78a5bcf). The testbench passes all twelve runs; coverage and mutants run in CI.
- The flow from synthesis to GDS in the fixed outline, with the project's trunk, regional trees and SLVT clock
  cells, repair after global routing, and the ECO stage; the hand-off views (`make views`) and the check of the
  Liberty views against flat timing (4,262 arcs a corner within 2 ps at SS, TT and FF on run10).
- On run10's routed layout: the sign-off's DRC, LVS, equivalence, `rtl`, gate-level simulation, IR, power,
  crossings, the constraint audit and 24 groups in all pass, and the router left no marker. The project's checks
  on it: scan shift through all 16 chains, the four-state simulation and the unclocked check in both modes pass,
  the SLVT share is 12.5%, and the drop with the chip's feed points is 1.18%.

Open (listed in `signoff/pending`, with figures, causes and attempts in the run records):
- Setup: -56.9 ps at `func`/SS, from bank 3's write queue head pointer through the five-way head mux into its
  macros' write data, with the macro clock 113 ps ahead of the pointer's flop (run10). The egress path of run9
  shrank from -52.7 to -19.5 ps with the select copies. Copies of the head pointer, as for the egress, were tried
  at placement only and are not committed.
- Hold: -29.7 ps at `func`/FF (arbiter into bank 0), -24.7 ps at SS (scan chain heads) and -99.6 ps in `shift` on
  the register port's inputs, and 88 slew pins at SS. The ECO stage's repair met hold and took setup to -6.6 ps on
  run9's database, with a margin for the register inputs' shift hold, but its reroute stopped twice at DRT-1231,
  so `ECO_REPAIR` is 0 and the release is unrepaired.
- Scan at the ports: `scan_in[8]` meets a flop with no buffer, and two chain heads break the port register skew.
  After 1.0 the stitching puts a buffer at each `scan_in` pin, which gives all 16 inputs a buffer on a global
  placement; no routed run has taken it yet. The chain heads still need to be flops near the port registers' mean clock.
- Every clock target except the gate spread at FF: insertion 661.2 ps against 350 ps, skew 151.8 ps against
  80 ps, clock slew 90.8 ps on 3 pins. Three tree flows have missed them. The specification's stage budget shows
  where: the trees below the regional gates, since each bank's registers lie along all the macro channels (design
  review B5).
- The cell count is about twice the plan's 50,000, and the locked limits name 100,000 cells.
- Five mutants survive (21, 30, 92, 99, 103). No test of the specification catches them: 21 and 103 are proved
  harmless (`make proofs`), 30 is reached by the bench and changes only an unfixed cycle, and 92 and 99 rest on a
  reason from the RTL (`runs/bench.rst`, section Survivors).

## Tools

The project needs, on PATH: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang` and SymbiYosys (`sby`, for `make proofs`), OpenSTA (`sta`), Verilator, and the ASAP7
platform of OpenROAD-flow-scripts. The scan shift and four-state simulations need Icarus Verilog (`iverilog`,
version 13), and `make model` needs `rumur` (Debian package).

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff`, synthesis, the gating check, floorplan,
the pin check (`make check-pins`), global placement, `signoff run --early` on the placed database and the
floorplan check. From a fresh clone of commit 35581fe with an empty HOME, `.ci/run` passed in 15 minutes while a
flow run shared the machine, and from one of ad6f32a (after the release) in 16 minutes.

`make signoff` builds every stage that is out of date, runs the whole `signoff run` with `--record`, the project's
own checks (`make clock-figures vt-share unclocked scan-shift four-state ir-chip-feed`), the hand-off views
(`make views`, into `build/orfs/views`) and the check of the Liberty views against flat timing (`make
liberty-check`), each even when another fails. Single stages: `make synth`, `floorplan`, `global-place`, `place`,
`cts`, `global-route`, `route`, `eco`, `final`. The ECO stage measures the routed layout and repairs it only with
`ECO_REPAIR=1`. Other targets: `make bench`, `mutants`, `coverage`, `gating`, `early`, `check-floorplan`,
`check-pins`, `pin-table` (the integration notes' pin table, from a placed database), `model` and `proofs` (the
SymbiYosys proofs behind two surviving mutants, in `tests/formal`). Builds go to
`build/`, which is created as a plain folder when absent. `NUM_CORES` (default 4) pins the thread count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `hyrax_rxdp.sv` is the top |
| `models/` | behavioural model of `fakeram7_128x64` |
| `tb/` | the top-level testbench |
| `tests/` | generated bench cases and their generator, scan and four-state simulations, formal proofs |
| `model/` | reference model and Murphi protocol models |
| `flow/` | constraints, pin order, ORFS configuration, hook scripts, views and checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes and pin table |
| `runs/` | run table, run records and layout pictures |
