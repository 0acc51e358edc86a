# Hyrax-RXDP

Hyrax-RXDP is the NVMe-oF RDMA receive data-placement block of a storage NIC, one per 400 GbE port. It takes RoCEv2
RDMA WRITE packets from the transport engine, checks each packet's invariant CRC and the T10 guard and tags of each
512-byte protection block, stages the data in a 64 KiB buffer of 16 SRAM macros until its block has passed, and writes
each passed block to the DMA engine as one AXI4 burst of eight 64-byte beats. Failures and written blocks are reported
on a completion link. The block is one flat level, `hyrax_rxdp`, in ASAP7 at 1.0625 GHz (941 ps), with 19 SRAM
macros, taken from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

<img src="runs/pictures/run19_routed_small.png" alt="routed layout of run run19: staging macros east, control and integrity logic west" width="180">

Routed layout of run `run19` (cells coloured by unit: integrity orange, control green, banks 0 to 3
blue, violet, cyan and pink, egress brown; clock repeaters and gates black; macros dark grey). The larger picture is
`runs/pictures/run19_routed.png`. Its tree is run15's (run17, whose stages run19 carries, repeated run15's figures up
to the ECO), pictured in `runs/pictures/run15_tree.png`.

**The design is not signed off.** Release 1.0 (tag `v1.0`) is the routed layout of run `run10`. The latest
routed layout is run `run19` (record `runs/run19.rst`): run17's routed database (`make signoff NUM_CORES=12`
from a fresh clone with an empty build folder at commit 475fbb7) taken through the ECO stage, the finish and
`signoff run` by `make signoff NUM_CORES=12` at commit 07b9e51. 475fbb7 and 07b9e51 differ only in the ECO stage
(`eco.tcl`, `eco_swap.py`, the ECO section of the configuration and its recipe), the records and the documents.
Run19's sign-off had not ended at this commit: the 24 groups that had ended passed, among them `lvs`,
`parasitics`, `slack`, `electrical` and `drc`, which failed in run17. The last complete sign-off is run17's
(record `runs/run17.rst`): `SIGNOFF FAIL hyrax_rxdp (not signed off): 22 passed; failed: routing, lvs,
parasitics, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
What fails is listed under Open and in `signoff/pending`.

## Targets

Run17's figures stand for commit b52cd70 (its stages before the ECO ran at 475fbb7, which differs from b52cd70
only in the ECO stage and the documents). Run16's figures stand for commit 2f41c23: its stages before the ECO are
run15's, from b8322e3, and the commits between change only the ECO stage, the records and a report script. Run16's sign-off ran as `signoff run -j 14
--record` and the project's checks as `make -k clock-figures vt-share unclocked scan-shift four-state
ir-chip-feed` on the final SPEF, side by side, in place of `make signoff`'s serial order; the views were not made.
Figures of other runs name their run; the records are in `runs/`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup and hold in both modes at SS, hold at FF (sign-off) | met | not met: setup met; hold -9.9 ps at FF on 3 endpoints in both modes, with 93 nets open (run17). Run16: setup -29.3 ps on 30 endpoints, hold met | run17, run16 | b52cd70, 2f41c23 |
| core_clk insertion delay | at most 350 ps | 645.7 ps SS, 427.3 ps FF (routed, SPEF) | run16 | 2f41c23 |
| core_clk skew | at most 80 ps | 137.3 ps SS, 95.6 ps FF (routed, SPEF) | run16 | 2f41c23 |
| regional gate clock pins | within 25 ps at SS and FF | 41.6 ps SS, 21.7 ps FF | run16 | 2f41c23 |
| SRAM clock lead (design review B4) | 30 +- 10 ps | 10 of 16 staging macros in range at SS, 5 of 16 at FF | run16 | 2f41c23 |
| port register skew, clock slew (sign-off `clocks`) | 47.05 ps; 60 ps | run16: port skew met, clock slew 76.6 ps at TT on 5 pins; run17: every clock item passes at sign-off (50.4 ps at worst at TT on the flow's extraction) | run16, run17 | 2f41c23, b52cd70 |
| slew, capacitance, port buffers (sign-off `electrical`) | at most 320 ps | not met: 6 pins at up to 323.3 ps at SS (run17; met in run16) | run17 | b52cd70 |
| DRC, LVS, equivalence (sign-off) | pass | `drc` and `equiv` pass; `lvs` fails on 93 open nets (run17; all pass in run16) | run17 | b52cd70 |
| gating coverage | at least 60% of core_clk flops, all 16 staging macros | 61.3% (15,820 of 25,810), 16 of 16 | CI synthesis | 80fccb2 |
| SLVT share | at most 25% of cells | 11.6% of 129,930 cells (routed) | run16 | 2f41c23 |
| static IR drop | at most 3% per rail | sign-off's `ir` group passes; 1.18% VDD and 1.14% VSS at 154.2 mW with sources at the chip's M8 crossings (`make ir-chip-feed`) | run16 | 2f41c23 |
| die area (outline fixed at RTL freeze) | at most 79,908 um2 | 79,908 um2 (224.208 x 356.400 um) | CI floorplan | 80fccb2 |
| line and branch coverage | at least 90% each | sign-off's `coverage` group passes (99.6% lines and branches in run13) | run16 | 2f41c23 |
| input and output throughput (`bench_in_beats_per_cycle`, `bench_out_beats_per_cycle`) | at least 0.75 | 0.9851 and 0.931 (run13; run16's `bench` group passes) | run13, run16 | 72a5c47, 2f41c23 |
| placement latency (`bench_latency_cycles`) | at most 15 cycles | 14 (run13; run16's `bench` group passes) | run13, run16 | 72a5c47, 2f41c23 |
| mutants (all, control) | 85% and 70% (the sign-off's bars) | sign-off's `mutants` group passes, with the four survivors listed under Open | run16 | 2f41c23 |
| planned size | about 50,000 cells (the specification now plans about 109,000) | 107,674 cells at the flow's synthesis, 129,930 routed | run15, run16 | b8322e3, 2f41c23 |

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
  routes the design again; the hand-off views (`make views`) and the check of the Liberty views against flat
  timing.
- On run16's routed layout (the head's RTL; run15's stages from an empty build folder, then the changed ECO):
  the sign-off's `drc`, `lvs`, `equiv`, `gatesim`, `bench`, `mutants`, `coverage`, `ir`, `power`, `electrical`,
  `crossings`, `macros`, `grid`, `corners`, `parasitics`, `structure`, `placement`, `design` and `size` groups pass. Hold meets in both modes at every corner, and no pin is over its slew or capacitance limit. The
  project's checks: scan shift through all 16 chains, the four-state simulation and the unclocked check in both
  modes pass, the SLVT share is 11.6%, and the drop with the chip's feed points is 1.18%.

Open (listed in `signoff/pending`, with figures, causes and attempts in the run records):
- The ECO's touch-up left 93 nets open in run17 (sign-off `lvs` and `parasitics`): the global router's
  incremental route, under which its swaps ran, dropped the wires of exactly the nets on the 27 swapped cells.
  With them, hold misses by 9.9 ps at FF on 3 endpoints, which the ECO's own measurement did not show (+5.9 ps).
  The head's ECO writes the swaps with OpenDB alone (`flow/scripts/eco_swap.py`, which fails on any net without a
  wire); that stage has not yet run as a whole. Setup, open in run16 at -29.3 ps (the reroute moves the paths from each bank's
  `head_select` register to the macros' write data by 37 to 49 ps), now meets at sign-off with the ECO's 50 ps
  margin and touch-up (run17). The registered select copy per macro that would end each fanout tree beside its
  macro was not made.
- Electrical: 6 pins over the slew limit by up to 3.3 ps in run17, on one net that the reroute took over it; the
  ECO repairs slew only before its reroute.
- Every clock target except the gate spread at FF: insertion 645.7 ps against 350 ps, skew 137.3 ps against
  80 ps, gate spread 41.6 ps at SS, SRAM leads (10 and 5 of 16 in range, run16); clock slew 76.6 ps at TT on 5 pins in run16, met in run17 (sign-off's
  `clocks` items all pass) after the ECO moved 15 far flops to a nearer leaf buffer. Four tree
  attempts have missed insertion and skew; the last, a clock gate copy for each cluster of a gate's flops (run15's
  trial), raised the balanced tree means by about 40 ps. The specification's stage budget, read on run15's tree
  (`make clock-stages`), shows where: the trunk takes 253 ps to the gates against 130, and the leaf trees below the
  register-enable gates about 155 ps against 105, since each bank's write queue entry gate clocks 529 flops spread
  over up to 110 x 330 um (design review B5).
- The cell count is about twice the plan's 50,000, and the locked limits name 100,000 cells.
- Four mutants survive (22, 92, 99, 103 on the head's RTL). No test of the specification catches them: 22 and 103
  are proved harmless (`make proofs`); 92 and 99 change a queued write's stored merge flag, which a search of the
  bank's choice logic finds never read under traffic of the specification (`runs/bench.rst`).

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
floorplan check. From a fresh clone of commit b09a195 with an empty HOME, `.ci/run` passed in 15 minutes on a
15-core machine while run17's ECO ran beside it.

`make signoff` builds every stage that is out of date, runs the whole `signoff run` with `--record`, the project's
own checks (`make clock-figures vt-share unclocked scan-shift four-state ir-chip-feed`), the hand-off views
(`make views`, into `build/orfs/views`) and the check of the Liberty views against flat timing (`make
liberty-check`), each even when another fails. Single stages: `make synth`, `floorplan`, `global-place`, `place`,
`cts`, `global-route`, `route`, `eco`, `final`. The ECO stage measures the routed layout in both modes and, with
`ECO_REPAIR=1` (the setting), repairs it with a setup margin for the reroute, moves flops whose clock pins are far
from their leaf buffer to a nearer one of their tree, routes the design again, and then swaps cells on paths that
still miss setup, and the drivers of nets over their slew limit, to a faster threshold voltage of the same
footprint, which changes no wire; `flow/scripts/eco_swap.py` writes the swaps with OpenDB alone and fails if
any signal net is left without a wire. Other targets: `make clock-stages` (each tree stage's arrival by region, a report), `make bench`, `mutants`, `coverage`, `gating`, `early`, `check-floorplan`,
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
