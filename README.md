# Hyrax-RXDP

Hyrax-RXDP is the NVMe-oF RDMA receive data-placement block of a storage NIC, one per 400 GbE port. It takes RoCEv2
RDMA WRITE packets from the transport engine, checks each packet's invariant CRC and the T10 guard and tags of each
512-byte protection block, stages the data in a 64 KiB buffer of 16 SRAM macros until its block has passed, and writes
each passed block to the DMA engine as one AXI4 burst of eight 64-byte beats. Failures and written blocks are reported
on a completion link. The block is one flat level, `hyrax_rxdp`, in ASAP7 at 1.0625 GHz (941 ps), with 19 SRAM
macros, taken from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

<img src="runs/pictures/run13_routed_small.png" alt="routed layout of run run13: staging macros east, control and integrity logic west" width="180">

Routed layout of run `run13` (cells coloured by unit: integrity orange, control green, banks 0 to 3
blue, violet, cyan and pink, egress brown; clock repeaters and gates black; macros dark grey). The larger picture is
`runs/pictures/run13_routed.png`. Run13 keeps run12's tree, whose picture is `runs/pictures/run12_tree.png`.

**The design is not signed off.** Release 1.0 (tag `v1.0`) is the routed layout of run `run10`. The latest
routed layout is run `run13` (after the release, not a release), whose sign-off ends `SIGNOFF FAIL hyrax_rxdp (not
signed off): 26 passed; failed: slack; open: clocks`. `slack` failed on a stale row as well as on its one setup
miss: hold now meets everywhere, and the hold row is removed. What fails is listed under Open and in
`signoff/pending`.

## Targets

Run `run13` is run12's layout taken again from the ECO stage: `make signoff NUM_CORES=8` in a copy of run12's clone
and build folder, brought to commit 72a5c47, whose only flow change is the ECO stage (record `runs/run13.rst`).
Run12 was `make signoff` from a fresh clone with an empty build folder, and its stages before the ECO stand for
commit 80fccb2 (record `runs/run12.rst`). Run13's figures therefore stand for commit 72a5c47. The head's RTL change
of the `dma_bready` path (96245ab) and the tree stage's far-sink move (79f857a) have no sign-off yet: run14 carries
them, was routed, and was stopped in its ECO stage (`runs/run14.rst`). Figures of other runs name their run; the records are
in `runs/`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup and hold in both modes at SS, hold at FF (sign-off) | met | not met: setup -12.4 ps at `func`/SS on 1 endpoint, `dma_bvalid` into the `dma_bready` register; hold met in both modes at every corner (+0.14 ps) | run13 | 72a5c47 |
| core_clk insertion delay | at most 350 ps | 632.0 ps SS, 418.3 ps FF (routed, SPEF) | run13 | 72a5c47 |
| core_clk skew | at most 80 ps | 134.6 ps SS, 92.6 ps FF (routed, SPEF) | run13 | 72a5c47 |
| regional gate clock pins | within 25 ps at SS and FF | 42.0 ps SS, 22.3 ps FF | run13 | 72a5c47 |
| SRAM clock lead (design review B4) | 30 +- 10 ps | 6 of 16 staging macros in range at SS, 5 of 16 at FF | run13 | 72a5c47 |
| port register skew (sign-off `clocks`) | within 5% of the period (47.05 ps) | met | run13 | 72a5c47 |
| clock slew (sign-off `clocks`) | at most 60 ps | 116.7 ps at TT on 2 pins | run13 | 72a5c47 |
| slew (sign-off `electrical`) | at most 320 ps | met (no pin over at SS, TT or FF) | run13 | 72a5c47 |
| port buffers (sign-off `electrical`) | a buffer at every port | met | run13 | 72a5c47 |
| DRC and routing | no marker | no DRC marker in the 166 windows checked, no router marker | run13 | 72a5c47 |
| gating coverage | at least 60% of core_clk flops, all 16 staging macros | 61.3% (15,820 of 25,810), 16 of 16 | CI synthesis | 80fccb2 |
| SLVT share | at most 25% of cells | 12.2% of 128,110 cells (routed) | run13 | 72a5c47 |
| static IR drop | at most 3% per rail | sign-off's `ir` group passes (0.76% VDD, 1.12% VSS); 1.18% VDD and 1.24% VSS at 153.9 mW with sources at the chip's M8 crossings (`make ir-chip-feed`) | run13 | 72a5c47 |
| die area (outline fixed at RTL freeze) | at most 79,908 um2 | 79,908 um2 (224.208 x 356.400 um) | CI floorplan | 80fccb2 |
| line and branch coverage | at least 90% each | 99.6% lines, 99.6% branches (`make coverage` on the head's RTL passes) | run13 sign-off | 72a5c47 |
| input and output throughput (`bench_in_beats_per_cycle`, `bench_out_beats_per_cycle`) | at least 0.75 | 0.9851 and 0.931 (the same on the head's RTL) | run13 sign-off | 72a5c47 |
| placement latency (`bench_latency_cycles`) | at most 15 cycles | 14 | run13 sign-off | 72a5c47 |
| mutants (all, control) | 85% and 70% (the sign-off's bars) | 96.7% (29 of 30), 85.0% (17 of 20); the head's RTL passes `make mutants` with the same four survivors | run13 sign-off | 72a5c47 |
| planned size | about 50,000 cells (the specification now plans about 109,000) | 109,277 cells at the sign-off's synthesis, 128,110 routed; 107,674 at the flow's synthesis of the head's RTL (run14) | run13, run14 | 72a5c47, 79f857a |

## Closed and open

Closed:
- Specification, interface, design review (with the reviews of the port change and of the egress select change),
  integration notes with the pin table, in `doc/`.
- Full-size RTL, frozen at commit af345eb, with five changes since, each for a report line: go-back-N (b4c37fd),
  the port change (d02c878: two W output registers used in turn and an ingress queue behind plain port registers),
  the egress select copies (78a5bcf), the access engine's DMA errors during register writes (d0edd6e,
  a899c28) and the write response ready formed without the count's adder (96245ab, same function, proved by
  `make proofs`). The testbench passes all twelve runs; coverage, mutants and the proofs run in CI.
- The flow from synthesis to GDS in the fixed outline, with the project's trunk, regional trees and SLVT clock
  cells, repair after global routing, shift sessions that time the registers behind clock gates, and the ECO
  stage, which repairs in `func` with a setup margin and in `shift` away from the `func` critical nets, and
  routes the design again; the hand-off
  views (`make views`) and the check of the Liberty views against flat timing.
- On run13's routed layout: the sign-off's DRC, LVS, equivalence, `rtl`, gate-level simulation, bench, mutants,
  coverage, IR, power, electrical, crossings, routing, the constraint audit and 26 groups in all pass. Hold meets
  in both modes at every corner; slew, port skew and port buffers pass. The project's checks on it: scan shift
  through all 16 chains, the four-state simulation and the unclocked check in both modes pass, the SLVT share is
  12.2%, and the drop with the chip's feed points is 1.24%.

Open (listed in `signoff/pending`, with figures, causes and attempts in the run records):
- Setup: -12.4 ps at `func`/SS on 1 endpoint, `dma_bvalid` into the `dma_bready` register (run13). Its next value
  passed the outstanding-write count's adder, which the ECO could not shorten past -6.4 ps. The head's RTL forms
  it without the adder (96245ab); on run14's tree and global routes that path meets and every endpoint meets
  setup, but run14 has no sign-off yet.
- Every clock target except the gate spread at FF: insertion 632.0 ps against 350 ps, skew 134.6 ps against
  80 ps, SRAM leads, clock slew 116.7 ps on 2 pins. Three tree flows have missed insertion and skew. The
  specification's stage budget shows where: the trees below the regional gates, since each bank's registers lie
  along all the macro channels (design review B5). The slew pins are flops that the tree builder left on branch
  nets far from their drivers; the tree stage now moves such flops to the leaf buffer beside them (79f857a, in
  run14, which has no sign-off yet).
- The cell count is about twice the plan's 50,000, and the locked limits name 100,000 cells.
- Four mutants survive (21, 92, 99, 103 on run13's RTL; the head's RTL numbers the first 22). No test of the
  specification catches them: 21 and 103 are proved harmless (`make proofs`); 92 and 99 change a queued write's
  stored merge flag, which a search of the bank's choice logic finds never read under traffic of the
  specification (`runs/bench.rst`).
- Run14 (the head's RTL and flow from an empty build folder) routed with no marker, and its ECO measured setup
  at -94.9 ps on 280 endpoints (worst a bank 2 macro's write data) before repair; the ECO's `func` repair met its
  20 ps setup margin on every endpoint. Its shift session, reroute and sign-off had not finished when the
  session ended.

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
floorplan check. From a fresh clone of commit 0136178 with an empty HOME, `.ci/run` passed in 19 minutes while
two flow runs shared the machine.

`make signoff` builds every stage that is out of date, runs the whole `signoff run` with `--record`, the project's
own checks (`make clock-figures vt-share unclocked scan-shift four-state ir-chip-feed`), the hand-off views
(`make views`, into `build/orfs/views`) and the check of the Liberty views against flat timing (`make
liberty-check`), each even when another fails. Single stages: `make synth`, `floorplan`, `global-place`, `place`,
`cts`, `global-route`, `route`, `eco`, `final`. The ECO stage measures the routed layout in both modes and, with
`ECO_REPAIR=1` (the setting), repairs it and routes it again. Other targets: `make bench`, `mutants`, `coverage`, `gating`, `early`, `check-floorplan`,
`check-pins`, `pin-table` (the integration notes' pin table, from a placed database), `model` and `proofs` (the
SymbiYosys proofs behind two surviving mutants and of the write response ready's form, in `tests/formal`). Builds go to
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
