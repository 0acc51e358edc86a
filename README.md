# Hyrax-RXDP

Hyrax-RXDP is the NVMe-oF RDMA receive data-placement block of a storage NIC, one per 400 GbE port. It takes RoCEv2
RDMA WRITE packets from the transport engine, checks each packet's invariant CRC and the T10 guard and tags of each
512-byte protection block, stages the data in a 64 KiB buffer of 16 SRAM macros until its block has passed, and writes
each passed block to the DMA engine as one AXI4 burst of eight 64-byte beats. Failures and written blocks are reported
on a completion link. The block is one flat level, `hyrax_rxdp`, in ASAP7 at 1.0625 GHz (941 ps), with 19 SRAM
macros, taken from SystemVerilog to layout with OpenROAD-flow-scripts and the project's own Tcl and Python hooks.

<img src="runs/pictures/run22_final_small.png" alt="final layout of run run22: staging macros east, control and integrity logic west" width="180">

Final layout of run `run22` (cells coloured by unit: integrity orange, control green, banks 0 to 3 blue, violet,
cyan and pink, egress brown; clock repeaters and gates black; macros dark grey). The larger picture is
`runs/pictures/run22_final.png`.

**The head is not signed off.** The last layout signed off is run19's, of the RTL before the repairs (commit
07b9e51): `SIGNOFF PASS hyrax_rxdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
It lacks every repair listed under Closed from the receive path repairs on (22c3167 to ed0178e), among them the two
serious reset faults (a short reset pulse that loses an accepted AXI4 write address or acknowledges a register
write never made, and a mgmt reset near a `mgmt_clk` edge that hands the core an access made of two accesses'
fields), and its timing was judged without the SRAM setup and hold derate. Run `run25` lays out the head's RTL
(commit ed0178e): `make route NUM_CORES=14` and then `make signoff NUM_CORES=14` from a fresh clone with an empty
build folder, the ECO commits e56fee6, be3b570 and d5ed1c7 pulled in before its ECO stage (record
`runs/run25.rst`). Its stages up to the route equal run24's (no global-route
overflow, no routing marker, setup -81.5 ps at SS on the routed layout before the ECO, whose repair session met its
estimates at +9.9 ps), and so do its reroute (setup -74.8 ps at SS, shift hold -35.2 ps at SS), its clock
figures on the rerouted database and its first touch-up (setup -8.6 ps at SS on two endpoints). Its skew trim made
no swap: its first round, above the regional gates, widened their spread and was put back, and the trim of
d5ed1c7 stopped there (the head's trim leaves those cells alone and goes on). At this commit (05:38) its fix route is in its fourth session (the first three stopped with
DRT-1231 on scan enable pins, each net then added), and no ECO result, shift fix, finish or sign-off of it is in.
The head's trim, run on a copy of run25's rerouted database, took skew from 123.2 to 116.9 ps at SS and from
99.8 to 96.8 ps at FF (early arrivals scaled; the figures read FF 3.4 ps higher) in two kept rounds; its later rounds
were running. Run24, of the same RTL, lost its ECO database to a
settings copy that a later config section had changed (mended in 66f9821), and run22 (RTL of a078cd9) failed
`crossings` and `clocks` (mended in 54fcd86 and 635ae2e). Release 1.0 (tag `v1.0`) is the routed layout of run
`run10`. What is open is listed under Open and in `signoff/pending`.

## Targets

Figures name their run and the commit of the RTL and flow that made them; the records are in `runs/`. Run22's
figures are of the RTL of commit a078cd9, whose port gate 54fcd86 rebuilt, with the flow of 2da7e79 and the ECO of
f15a73f. Run24's clock figures are the project's clock figures on its rerouted database and the ECO's extraction,
before the touch-up (commit 635ae2e's tree stage), not on a final layout. Run19's figures are of the RTL before the
repairs and stand for commit 07b9e51. Figures that rest on the macros' typical-only Liberty view (setup and hold,
the SRAM clock lead, the static IR drop) are estimates. The head's constraints derate the macros' setup and hold
checks by 10% like their delays (55 ps each); run19's figures were made without that derate.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup and hold in both modes at SS, hold at FF (sign-off `slack`) | met | estimate; head not signed off: run22's sign-off, with the SRAM check derate, `slack` passes: func setup +1.4 ps, hold +29.9 ps at SS and +2.4 ps at FF, shift hold +2.4 ps at FF; run19's sign-off, of the RTL before the repairs and without the derate: setup +1.4 ps, hold +5.9 ps | run22; run19 | 2da7e79; 07b9e51 |
| core_clk insertion delay | at most 350 ps | not met: 621.0 ps SS, 431.5 ps FF (run24, rerouted, before the touch-up); 649.3 ps SS, 430.7 ps FF (run22); 646.6 ps SS, 428.1 ps FF (run19) (SPEF) | run24; run22; run19 | 635ae2e; 2da7e79; 07b9e51 |
| core_clk skew | at most 80 ps | not met: 123.2 ps SS, 103.2 ps FF (run24, rerouted, before the touch-up); 221.6 ps SS, 143.5 ps FF (run22, with a gate copy's tree left out of the balance); 137.8 ps SS, 95.1 ps FF (run19) (SPEF) | run24; run22; run19 | 635ae2e; 2da7e79; 07b9e51 |
| regional gate clock pins | within 25 ps at SS and FF | not met at SS: 42.6 ps SS, 22.7 ps FF (run24, rerouted, before the touch-up); 41.6 ps SS, 21.3 ps FF (run22); 41.8 ps SS, 21.8 ps FF (run19) | run24; run22; run19 | 635ae2e; 2da7e79; 07b9e51 |
| SRAM clock lead (design review B4) | 30 +- 10 ps | estimate, not met: 10 of 16 staging macros in range at SS and 7 of 16 at FF (run24, rerouted, before the lead trim); 7 and 7 (run22); 10 and 7 (run19) | run24; run22; run19 | 635ae2e; 2da7e79; 07b9e51 |
| port register skew, clock slew (sign-off `clocks`) | 47.05 ps; 60 ps | run22: port register skew not met, 130.7 ps at SS, 95.5 ps at TT and 75.6 ps at FF (54 of 1,891 port registers), clock slew met; run19: every `clocks` item passes | run22; run19 | 2da7e79; 07b9e51 |
| slew, capacitance, port buffers (sign-off `electrical`) | at most 320 ps | met in run22 and run19: every `electrical` item passes | run22; run19 | 2da7e79; 07b9e51 |
| DRC, LVS, equivalence, routing (sign-off) | pass | run22 and run19: `drc`, `lvs`, `equiv` and `routing` pass | run22; run19 | 2da7e79; 07b9e51 |
| gating coverage | at least 60% of core_clk flops, all 16 staging macros | 61.0% (16,332 of 26,781), 16 of 16 (`make gating` in `.ci/run`) | CI | 635ae2e |
| SLVT share | at most 25% of cells | 13.5% of 132,498 cells (final layout) | run22 | 2da7e79 |
| static IR drop | at most 3% per rail, shared: 2% for the block, 1% for the chip's grid | estimate: sign-off's `ir` group passes; with sources at the chip's M8 crossings (`make ir-chip-feed`) 1.18% VDD and 1.25% VSS at 155.9 mW (run22), 1.18% and 1.14% at 154.3 mW (run19), within the block's 2% | run22; run19 | 2da7e79; 07b9e51 |
| die area (outline fixed at RTL freeze) | at most 79,908 um2 | 79,908 um2 (224.208 x 356.400 um), 57.8% of the core used | run19 | 07b9e51 |
| line and branch coverage | at least 90% each | 99.6% lines, 99.6% branches (sign-off's `coverage` group in `.ci/run`) | CI | 635ae2e |
| input and output throughput (`bench_in_beats_per_cycle`, `bench_out_beats_per_cycle`) | at least 0.75 | 0.9851 and 0.9308 (`workload`) | CI | 635ae2e |
| throughput with 256 queue pairs, every packet in order | at least 0.75 out | not met: 0.64 to 0.67 W beats a cycle at 128 queue pairs in mid-message, 0.32 to 0.33 at 256; 0.75 holds up to 96 (0.91 to 0.94) | bench record | 9f8a9ec |
| placement latency (`bench_latency_cycles`) | at most 15 cycles | 14 | CI | 635ae2e |
| mutants (all, control) | 85% and 70% (the sign-off's bars) | 96.7% and 85.0% (29 of 30, 17 of 20), with the four survivors listed under Open | CI | 635ae2e |
| planned size | about 50,000 cells (the specification now plans about 112,000) | 111,842 cells at the flow's synthesis (run24), 107,655 at run19's sign-off synthesis of the RTL before the repairs | run24; run19 | ed0178e; 07b9e51 |

## Closed and open

Closed:
- Specification, interface, design review (with the reviews of the port change and of the egress select change),
  integration notes with the pin table, in `doc/`.
- Full-size RTL, frozen at commit af345eb, with changes since, each for a report line or a failing test (table of
  the specification, section RTL freeze). The latest repairs: a staging write leaves only for a live packet and a
  first item continues only a block that was allocated (22c3167, d22a895, 672df74; bench cases
  `duplicate_close`, `duplicate_parking`), one resend record per run of drops and discards, with a queue pair
  frozen while its record is on its way (e1c440b, 9ad6d3a; `resend_once`, `resend_go_back`, `resend_disorder`), a DMA
  error held at the DMA port from the cycle after its response (e7c583f; `error_response`, `error_pair`), 16
  outstanding bursts (25aa266, ef261f8; `outstanding`), reset synchronizers that register the assertion
  (2c35e19, 4bae8b3; the proof `reg_port_reset` of `make proofs`) and a port gate per domain that holds every
  handshake low from the reset pin's fall until the registers leave reset (a078cd9, 54fcd86; `short_core_reset`,
  `short_mgmt_reset`, and the reset synchronizer proof with its port gate variant), with the register port's
  request closed by a register that changes only just after a `mgmt_clk` edge, so that a reset near an edge
  cannot split an access (ed0178e; the register port proof with the top level's request gate, whose variant with
  the gate of 54fcd86 fails). Each case failed on the RTL before its repair (`runs/bench.rst`). The testbench passes all twelve runs; coverage, mutants and the proofs run
  in CI.
- The SRAM macros' setup and hold checks carry the 10% derate of their delays in both modes (`set_timing_derate
  -cell_check`), so the SS and FF sign-off judge the macro inputs against 55 ps.
- The flow from synthesis to GDS in the fixed outline, with the project's trunk, regional trees and SLVT clock
  cells, repair after global routing, shift sessions that time the registers behind clock gates, and the ECO
  stage, which repairs in `func` with a setup margin and in `shift` away from the `func` critical nets, moves far
  clock sinks to a nearer leaf buffer, routes the design again, swaps threshold voltages for setup and slew
  after the reroute without touching a wire, and repairs what the swaps leave with new cells on the changed nets
  alone, splitting off the far loads of a slew net that `repair_design` leaves as it was (e9d39a7); each ECO
  session, and the tree's shift session (2da7e79), sources its SDC over its parasitics, so that the port budgets count from the register
  nearest the mean clock arrival on them (d261264: run20's 84 output hold misses in `shift` came from a reference
  register 51 ps after the mean); the tree stage's balance takes in the trees of clock gate copies that the tree
  builder makes (635ae2e); the ECO's first touch-up trims the staging SRAMs' clock leads on the extraction with
  threshold-voltage twins of their pin repeaters (a27126d, 564102a) and then trims the flop skew with
  threshold-voltage twins of clock cells (be3b570, d5ed1c7), the fix route also routes again the nets on the cells
  beside the fix's cells and is tried again while each DRT-1231 stop names a new net (e56fee6), a stage after the
  ECO repairs shift hold on its last extraction (564102a), and a config section's settings copy leaves out its
  closing blank line, so that appending a section changes no stage's inputs (66f9821); the hand-off views (`make
  views`) and the check of the Liberty views against flat timing. The lead trim and the shift fix have run on
  run22's database and in run24, the skew trim on run25's tree database with placement estimates and the neighbour
  nets on run25's routed database with two cells changed (records), none yet to a signed-off layout.
- Sign-off at `hyrax_rxdp` on run19's layout of the RTL before the repairs: `SIGNOFF PASS`, all 28 groups that
  apply, with setup +1.4 ps and hold +5.9 ps, and its project checks (scan shift through all 16 chains,
  four-state, unclocked, SLVT share 12.5%, chip-feed drop 1.18%, hand-off views and their Liberty check).

Open (targets that stay missed are also rows of `signoff/pending`; figures, causes and attempts are in the run
records):
- Sign-off of the head: run25 (status above, `runs/run25.rst`) has not reached it. Its routed layout missed setup
  by 81.5 ps at SS before the ECO, as run24's did (run22: 49.3 ps).
- The rate with many queue pairs in order: each queue pair in mid-message holds one of the 64 parking places
  between its packets, so above about 100 such queue pairs FIRST and MIDDLE packets are dropped and sent again.
  The rate out is 0.64 to 0.67 W beats a cycle at 128 queue pairs and 0.32 to 0.33 at 256, against 0.75; it holds
  up to 96 (bench record, section Rate with many queue pairs in order). The bench run `rate_96` checks 0.75 there.
- Every project clock target except the gate spread at FF (run19, final SPEF): insertion 646.6 ps at SS and
  428.1 ps at FF against 350 ps, skew 137.8 and 95.1 ps against 80 ps, gate spread 41.8 ps at SS against 25, SRAM
  leads 10 of 16 in range at SS and 7 of 16 at FF. The rerouted databases of run24 and run25 (the head's RTL) read
  insertion 621.0 ps at SS and 431.5 ps at FF, skew 123.2 and 103.2 ps, gate spread 42.6 ps at SS and 22.7 ps at
  FF and 10 and 7 leads in range: better than run19 at SS in insertion and skew, worse at FF in insertion (by 3.4
  ps) and skew (by 8.1 ps) and at SS in gate spread (by 0.8 ps), which would be regressions in a final layout. On
  run25's tree database both ends of the FF arrivals sat in single regions (bank 0's capture gate early, a bank 3
  write queue entry gate late), and single gate trees spread by up to 84 ps; the ECO's skew trim answers the skew
  with threshold-voltage swaps of clock cells below the gates and has not yet reached a final layout. The gate
  spread at SS has no trim. Run22's skew of 221.6 ps came from a gate copy's tree that the balance
  left out (mended in 635ae2e). Four tree attempts have missed insertion and skew; the last, a
  clock gate copy for each cluster of a gate's flops (run15's trial), raised the balanced tree means by about 40
  ps. The specification's stage budget, read on run15's tree (`make clock-stages`), shows where: the trunk takes
  253 ps to the gates against 130, and the leaf trees below the register-enable gates about 155 ps against 105,
  since each bank's write queue entry gate clocks 529 flops spread over up to 110 x 330 um (design review B5).
- The RTL cause of the setup paths that the ECO closes, one `head_select` register per bank driving 529 mux bits
  to the macros' write data, remains: the registered select copy per macro was not made.
- The cell count is about twice the plan's 50,000, and the locked limits name 100,000 cells.
- Four mutants survive (23, 92, 99, 104 in run `mutants-repairs` and in CI at 635ae2e). No test of the specification catches them: 23
  and 104 are proved harmless (`make proofs`); 92 and 99 change a queued write's stored merge flag, which a search
  of the bank's choice logic finds never read under traffic of the specification (`runs/bench.rst`).
- The weaknesses found while the receive path was repaired and not answered by a change are listed in the design
  review, section Known weaknesses of the control unit (among them: no traffic fills a staging bank's write queue
  above one entry, the reference model has no resend freeze, and a block verified between a DMA error response and
  its context write still gets a burst with zero strobes).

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
floorplan check. From a fresh clone of commit d5ed1c7 with an empty HOME and environment, `.ci/run` passed in 31
minutes on the 15-core machine while run25's ECO repair session ran beside it (at 567961c in 20 minutes).

`make signoff` builds every stage that is out of date, runs the whole `signoff run` with `--record` and beside it
the project's own checks (`make clock-figures vt-share unclocked scan-shift four-state ir-chip-feed`, output in
`build/orfs/signoff/project_checks.log`), then the hand-off views
(`make views`, into `build/orfs/views`) and the check of the Liberty views against flat timing (`make
liberty-check`), each even when another fails. Single stages: `make synth`, `floorplan`, `global-place`, `place`,
`cts`, `global-route`, `route`, `eco`, `final`. The ECO stage measures the routed layout in both modes and, with
`ECO_REPAIR=1` (the setting), repairs it with a setup margin for the reroute, moves flops whose clock pins are far
from their leaf buffer to a nearer one of their tree, routes the design again, and then swaps cells on paths that
still miss setup, and the drivers of nets over their slew limit, to a faster threshold voltage of the same
footprint, which changes no wire; `flow/scripts/eco_swap.py` writes the swaps with OpenDB alone and fails if
any signal net is left without a wire. A fix session then repairs remaining slew and hold misses with new cells,
with every other net dont_touch, and routes the changed nets in sessions of their own, with the nets on the cells
beside each changed cell routed again too (up to six sessions, while each stop is a DRT-1231 on a net not yet
routed again), and the touch-up runs once more. The first touch-up ends with the staging SRAMs' clock lead trim
and the flop skew trim, threshold-voltage swaps of clock cells checked against the project's clock figures on the
rerouted database. A stage of its own after the ECO
(`flow/scripts/eco_shift_fix.tcl`) repairs shift hold on the ECO's last extraction, routes the changed nets and
measures both modes again; `make final` runs it ahead of the finish. Other targets: `make clock-stages` (each tree stage's arrival by region, a report), `make bench`, `mutants`, `coverage`, `gating`, `early`, `check-floorplan`,
`check-pins`, `pin-table` (the integration notes' pin table, from a placed database), `model` and `proofs` (the
SymbiYosys proofs behind two surviving mutants, of the write response ready's form, of the reset synchronizer's timing
and of the register port under a reset that reaches its registers at different edges, in `tests/formal`). Builds go to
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
