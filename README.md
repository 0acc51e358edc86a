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

**`signoff` passes at `hyrax_rxdp` on run `run19`; the project's own clock targets are not met.** Release 1.0
(tag `v1.0`) is the routed layout of run `run10`. Run19 (record `runs/run19.rst`) is run17's routed database
(`make signoff NUM_CORES=12` from a fresh clone with an empty build folder at commit 475fbb7) taken through the
ECO stage, the finish and `signoff run` by `make signoff NUM_CORES=12` at commit 07b9e51. 475fbb7 and 07b9e51
differ only in the ECO stage (`eco.tcl`, `eco_swap.py`, the ECO section of the configuration and its recipe),
the records and the documents. Its sign-off's last line:
`SIGNOFF PASS hyrax_rxdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. The
project's clock figures on its final SPEF miss insertion, skew, the gate spread at SS and the SRAM leads (table
below). A `make signoff` from a fresh clone of one commit through the changed ECO stage has not been run. What
is open is listed under Open and in `signoff/pending`.

## Targets

Run19's figures stand for commit 07b9e51 (its stages before the ECO ran at 475fbb7 in run17, which differs from
07b9e51 only in the ECO stage, the records and the documents). Its project checks (`make -k clock-figures
vt-share unclocked scan-shift four-state ir-chip-feed` on the final SPEF) ran beside `signoff run`, in place of
`make signoff`'s serial order, which ran them again afterwards. Figures of other runs name their run; the records
are in `runs/`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup and hold in both modes at SS, hold at FF (sign-off `slack`) | met | met: setup +1.4 ps, hold +5.9 ps | run19 | 07b9e51 |
| core_clk insertion delay | at most 350 ps | not met: 646.6 ps SS, 428.1 ps FF (routed, SPEF) | run19 | 07b9e51 |
| core_clk skew | at most 80 ps | not met: 137.8 ps SS, 95.1 ps FF (routed, SPEF) | run19 | 07b9e51 |
| regional gate clock pins | within 25 ps at SS and FF | not met at SS: 41.8 ps SS, 21.8 ps FF | run19 | 07b9e51 |
| SRAM clock lead (design review B4) | 30 +- 10 ps | not met: 10 of 16 staging macros in range at SS, 7 of 16 at FF | run19 | 07b9e51 |
| port register skew, clock slew (sign-off `clocks`) | 47.05 ps; 60 ps | met: every `clocks` item passes | run19 | 07b9e51 |
| slew, capacitance, port buffers (sign-off `electrical`) | at most 320 ps | met: every `electrical` item passes | run19 | 07b9e51 |
| DRC, LVS, equivalence, routing (sign-off) | pass | `drc`, `lvs`, `equiv` and `routing` pass | run19 | 07b9e51 |
| gating coverage | at least 60% of core_clk flops, all 16 staging macros | 61.3% (15,820 of 25,810), 16 of 16 | CI synthesis | 80fccb2 |
| SLVT share | at most 25% of cells | 12.5% of 130,070 cells (routed) | run19 | 07b9e51 |
| static IR drop | at most 3% per rail | sign-off's `ir` group passes; 1.18% VDD and 1.14% VSS at 154.3 mW with sources at the chip's M8 crossings (`make ir-chip-feed`) | run19 | 07b9e51 |
| die area (outline fixed at RTL freeze) | at most 79,908 um2 | 79,908 um2 (224.208 x 356.400 um), 57.8% of the core used | run19 | 07b9e51 |
| line and branch coverage | at least 90% each | 99.6% lines, 99.6% branches (sign-off's `coverage` group) | run19 | 07b9e51 |
| input and output throughput (`bench_in_beats_per_cycle`, `bench_out_beats_per_cycle`) | at least 0.75 | 0.9851 and 0.931 | run19 | 07b9e51 |
| placement latency (`bench_latency_cycles`) | at most 15 cycles | 14 | run19 | 07b9e51 |
| mutants (all, control) | 85% and 70% (the sign-off's bars) | 96.7% and 85.0%, with the four survivors listed under Open | run19 | 07b9e51 |
| planned size | about 50,000 cells (the specification now plans about 109,000) | 107,655 cells at sign-off's synthesis, 130,070 placed | run19 | 07b9e51 |

## Closed and open

Closed:
- Specification, interface, design review (with the reviews of the port change and of the egress select change),
  integration notes with the pin table, in `doc/`.
- Full-size RTL, frozen at commit af345eb, with five changes since, each for a report line: go-back-N (b4c37fd),
  the port change (d02c878: two W output registers used in turn and an ingress queue behind plain port registers),
  the egress select copies (78a5bcf), the access engine's DMA errors during register writes (d0edd6e,
  a899c28) and the write response ready formed without the count's adder (96245ab, same function, proved by
  `make proofs`). The proofs run in CI.
- The flow from synthesis to GDS in the fixed outline, with the project's trunk, regional trees and SLVT clock
  cells, repair after global routing, shift sessions that time the registers behind clock gates, and the ECO
  stage, which repairs in `func` with a setup margin and in `shift` away from the `func` critical nets, moves far
  clock sinks to a nearer leaf buffer, routes the design again, and swaps threshold voltages for setup and slew
  after the reroute without touching a wire; the hand-off views (`make views`) and the check of the Liberty views
  against flat timing.
- Sign-off at `hyrax_rxdp` on run19's layout: `SIGNOFF PASS`, all 28 groups that apply, with setup +1.4 ps and
  hold +5.9 ps. The classes that failed before it: setup (-29.3 ps in run16) meets through the ECO's 50 ps margin
  and its touch-up; clock slew (76.6 ps at TT in run16) through the far-sink moves; the 93 opens and the hold
  miss at FF of run17 through swaps written with OpenDB alone (`flow/scripts/eco_swap.py`, which fails on any
  net without a wire); run17's 6 slew pins through one driver swapped to SLVT after the reroute.
- The project's checks on run19's layout: scan shift through all 16 chains, the four-state simulation and the
  unclocked check in both modes pass, the SLVT share is 12.5%, and the drop with the chip's feed points is 1.18%.
  `make signoff` wrote run19's hand-off views, and their Liberty check passed at SS, TT and FF (4,262 arcs within
  2 ps); it ended with status 2 on the clock figures alone.

Open (listed in `signoff/pending`, with figures, causes and attempts in the run records):
- The testbench passes ten of its twelve runs. `error_response` fails because a DMA error reaches the error map
  only through the context write path, so responses and beats of the queue pair in between are treated as those
  of a queue pair not in error, and `outstanding` fails because write-out allows 8 outstanding bursts where the
  interface gives 16. Coverage, mutants and the gate-level bench wait for every run to pass.
- The rate of 0.75 beats a cycle holds for in-order traffic only while the queue pairs in mid-message about fit
  the 64 parking places. With the bench's go-back-N sender and messages of up to 40 intervals, W beats a cycle
  are 0.89 to 0.94 at 96 queue pairs, 0.75 to 0.78 at 112, 0.64 to 0.67 at 128 and 0.29 to 0.33 at 256 (three
  seeds each). The bench checks 0.75 at 96 queue pairs (`rate_96`) and prints the rates at 128 and 256, so no
  pending row stands for it.
- Every project clock target except the gate spread at FF (run19, final SPEF): insertion 646.6 ps at SS and
  428.1 ps at FF against 350 ps, skew 137.8 and 95.1 ps against 80 ps, gate spread 41.8 ps at SS against 25, SRAM
  leads 10 of 16 in range at SS and 7 of 16 at FF. Four tree attempts have missed insertion and skew; the last, a
  clock gate copy for each cluster of a gate's flops (run15's trial), raised the balanced tree means by about 40
  ps. The specification's stage budget, read on run15's tree (`make clock-stages`), shows where: the trunk takes
  253 ps to the gates against 130, and the leaf trees below the register-enable gates about 155 ps against 105,
  since each bank's write queue entry gate clocks 529 flops spread over up to 110 x 330 um (design review B5).
- A `make signoff` from a fresh clone of one commit through the changed ECO stage has not been run: run19 took
  run17's clean-clone stages before the ECO, which match run15's figures, and ran the ECO and later stages at
  07b9e51.
- The RTL cause of the setup paths that the ECO closes, one `head_select` register per bank driving 529 mux bits
  to the macros' write data, remains: the registered select copy per macro was not made. Setup meets by 1.4 ps.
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
floorplan check. From a fresh clone of commit 6469eae with an empty HOME, `.ci/run` passed in 19 minutes on an
otherwise idle 15-core machine (and from b5d6996 in 19 minutes while run19's ECO ran beside it).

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
