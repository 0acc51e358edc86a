Run run22: the head's RTL with the reset port gates, from an empty build folder
===============================================================================

Run22 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 2da7e79 with an
empty build folder, started at 23:25. Commit 2da7e79 carries run21's RTL with the
reset port gates (a078cd9) and the shift hold session that sources its SDC over
the placement estimate (2da7e79). Later commits were pulled into the clone while
it ran, each before the first stage that reads what it changed:

- e9d39a7 (pulled at 00:19, during global routing): the bench's short reset cases,
  the floorplan check's rule for the port gates, the documents, and the ECO fix
  session's split of a slew net that ``repair_design`` leaves alone.
- f15a73f (pulled at 01:23, at the start of the ECO repair session): far clock
  sinks may take a leaf buffer that the tree builder names after a branch level,
  within 45 um (section Far clock sinks). ``build/orfs/settings/eco.mk`` was made
  again at once, so that its copy matches the commit.

The stages from synthesis to detailed routing ran at 2da7e79, whose scripts for
them are the head's.

Stages
------

=====================================  ==============  ==========
stage                                  time            minutes
=====================================  ==============  ==========
synthesis, floorplan and placement     23:25 to 23:36  11
clock tree and its shift session       23:36 to 00:02  26
global routing with repair             00:02 to 00:27  25
detailed routing and fill              00:27 to 01:10  43
ECO measurement, both modes            01:10 to 01:18  8
ECO repair session                     01:18 to 01:44  26
ECO shift session with the reroute     01:44 to 02:29  45
ECO touch-up                           02:29 to 02:38  9
ECO fix and its route sessions         02:38 to 03:08  30
ECO touch-up and measurements          03:08 to 03:20  12
finish                                 03:20 to 03:28  8
sign-off and the project's checks      03:28 to 04:35  67
views and their Liberty check          04:35 to 04:45  10
=====================================  ==============  ==========

Synthesis gave 111,454 cells (run21: 113,166, from the RTL without the port
gates; the six asynchronously cleared flops of the two synchronizers are
``DFFASRHQNx1``). The tree's repair left setup at -61.5 ps on the clock gate enable
``clone_1__187346_/ENA`` and placed 5,753 hold buffers; the shift session met
``shift`` hold (+8.0 ps at SS, +7.9 ps at FF). Global routing ended without
overflow at +0.3 ps of setup and +8.1 ps of hold on its estimates, with 130,725
cells. The detailed router left no marker.

The ECO stage
-------------

.. code-block:: text

   before slow: setup WNS -49.3 ps, TNS -3977.2 ps, 299 endpoints; hold WNS -7.4 ps, TNS -22.0 ps, 7 endpoints
   before fast: setup WNS 179.5 ps, TNS 0.0 ps, 0 endpoints; hold WNS -17.6 ps, TNS -912.7 ps, 161 endpoints
   before: 125 pins over their slew limit, 0 over their capacitance limit
   repair func, on global-route estimates for changed nets slow: setup WNS 22.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 27.0 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets fast: setup WNS 185.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   far clock sinks: 2 moved ahead of the shift session's estimate
   shift repaired, on global-route estimates fast: hold WNS 12.1 ps, TNS 0.0 ps, 0 endpoints
   reroute: the whole design routed again from the guides
   after: 0 routing markers, against 0 on the routed database
   after shift fast: hold WNS -0.6 ps, TNS -0.6 ps, 1 endpoints
   before touch-up slow: setup WNS -22.5 ps, TNS -330.9 ps, 44 endpoints
   touch-up: 76 cells swapped to another threshold voltage
   before the fix fast: setup WNS 161.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -0.6 ps, TNS -0.6 ps, 1 endpoints
   before the fix: 0 pins over their slew limit, 0 over their capacitance limit
   fix: 3 nets open to the repair: net39199 net39356 {u_writeout.g_bank\[1\].u_bank.g_macro\[1\].u_sram.wdata\[121\]}
   fix: far loads split off by hand on 0 nets:
   fix: 2 nets with a new, moved or resized cell routed again
   fix route: the wires of 1 nets removed after a stop with DRT-1231: scan_enable_leaf_241_net
   fix: 0 routing markers
   touch-up: 0 cells swapped to another threshold voltage
   after slow: setup WNS 1.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS 29.9 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 161.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 2.4 ps, TNS 0.0 ps, 0 endpoints
   after: 0 pins over their slew limit, 0 over their capacitance limit
   after, shift slow: hold WNS 9.9 ps, TNS 0.0 ps, 0 endpoints
   after, shift fast: hold WNS 3.0 ps, TNS 0.0 ps, 0 endpoints

The repair session put 80 buffers on 50 nets for slew, 200 buffers and 750 size or
threshold-voltage changes for setup (50 ps margin) and 524 hold buffers. The
shift session moved the two far clock sinks, put 63 hold buffers for ``shift`` and
routed the design again. The touch-up's 76 swaps took setup from -22.5 ps to +1.4 ps on
the extraction, and its slew round swapped two scan flops to LVT. One hold
endpoint at FF was left at -0.6 ps, a write-data input of a staging macro
(g_bank[1], macro 1, ``wdata[121]``) against the derated 55 ps hold check. The
fix session put one hold buffer on it (``repair_timing`` reported RSZ-0064 at its
3 ps margin and reached +2.4 ps). Its first route session stopped with DRT-1231 on
g_bank[3] ``entry_data[912]/SE``, a pin of a net that the fix had not touched, and
the second, with that scan enable leaf net routed again too, ended without a
marker in 9 minutes. No net was over its slew limit after the touch-up, so the
split of commit e9d39a7 had nothing to do here. On a copy of run21's final ECO
database that split took 28 of the 55 loads of ``net25274`` to a new BUFx12f and
read no slew pin over the limit on the fix session's estimates; the route session
on that copy was stopped at 60% of its detailed route, to leave memory for run22's
detailed routing, so its figure on an extraction was not read.

Far clock sinks
---------------

The repair session listed two flop clock pins over 60 ps of slew at SS. g_bank[0]
``entry_data[1010]`` (66.7 ps) moved to a leaf buffer of its tree 0.8 um away. The
arbiter's ``input_data[163]`` (83.4 ps) hung 116.5 um from
``clkbuf_6_63__f_clock_branch_ungated_3_clk_regs``, a buffer of the tree's sixth
level that drives flops on the net ``clknet_6_63__leaf_clock_branch_ungated_3_clk_regs``.
The rule took it for a branch buffer and found no leaf buffer on that net, so it
left the pin, which would have broken the clock slew limit of 60 ps at TT (SS
reads 1.10 to 1.26 times TT). An OpenDB query on ``5_4_eco_measured.odb`` found
757 leaf buffers of that tree, the nearest ``clkbuf_leaf_525_clock_branch_ungated_3_clk_regs``
at 44.4 um. Commit f15a73f takes such buffers as leaf buffers of their tree and
raises ECO_CLOCK_NEAR to 45 um. The repair session had already written its list
with the old rule at 01:21, so the move that f15a73f chooses was added to
``5_4_eco_clock_sinks.txt`` by hand at 01:23, before the shift session read it.
The ECO report's line for that sink still says "left", and the shift session's
line reads "2 moved".

Sign-off
--------

``signoff run`` with ``--record`` ran on the final layout from 03:28, beside the
project's checks. Its slack group passed with the macros' derated checks (55 ps
setup and hold), and its figures equal the flow's last measurement:

==================================  ===========  ====================================================
check                               slack        endpoint
==================================  ===========  ====================================================
func setup, SS                      +1.4 ps      g_bank[3] macro 0 ``wd_in[43]``
func hold, FF                       +2.4 ps      g_bank[1] macro 1 ``wd_in[65]``
func hold, SS                       +29.9 ps     g_bank[0] ``entry_data[793]/SI``
func output setup, SS               +42.5 ps     ``dma_wdata[34]``
func output hold, FF                +12.9 ps     ``cpl_data[37]``
shift hold, FF                      +2.4 ps      g_bank[1] macro 1 ``wd_in[65]``
shift removal, SS                   +27.5 ps     mgmt ``release_sync_stage[1]``
==================================  ===========  ====================================================

(from ``timing/MODE/CORNER/sta.tsv`` in the sign-off's folder). The figures at the
macro inputs rest on the macros' typical view and are estimates.

``crossings`` failed on one item:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 173 s
           fail reset/core_rst_n: core_rst_n to u_core_reset_sync.ports_open: stage 1 of 2
           (u_core_reset_sync.ports_open) must feed one flip-flop of its own clock and nothing else,
           and feeds cpl_valid, dma_awvalid, dma_bready and 2 more, mgmt_rst_n to
           u_mgmt_reset_sync.ports_open: stage 1 of 2 (u_mgmt_ ...

In a078cd9 the port gate ``ports_open`` was a register that the reset pin cleared
and whose D was the release chain's last stage ANDed with the reset release. The
sign-off's reset scheme lets the raw reset reach only synchronizer chains in which
every stage but the last feeds the next flop alone, and takes each register that
the pin clears for the first stage of such a chain. A crossing entry of one stage
for the two gates, tried with ``--only crossings`` on run22's final layout, was
refused (``stages is 2 or more``). Commit 54fcd86 makes ``ports_open`` the release
chain's last stage, which the pin also clears and which may feed logic, ANDed with
a plain register that rises at the edge where reset is released; the handshakes
fall and rise at the same instants as in a078cd9 (bench and proofs in
``runs/bench.rst`` and ``make proofs``). That is an RTL change, so it is laid out
as run23.

``clocks`` failed on port register skew at every corner:

.. code-block:: text

   FAIL  clocks       10 of 13 items passed, 3646 s
           fail port_skew/func/SS/core_clk: 0.13073 ns (at most 0.04705), u_writeout.u_completion.cpl_data[43]$_DFFE_PP_/CLK
           at 0.399, mean 0.5297; 54 of 1891 port registers over

An OpenDB query on the final database traced ``cpl_data[43]`` and ``cpl_data[0]``
to ``clone_1__187346_`` (ICGx4), a copy of the completion's register-enable gate
that placement's repair made and whose enable was the tree stage's worst setup
path. The gate hangs on ``clknet_leaf_10_clock_branch_ungated_3_clk``, a leaf net
of the ungated tree, and its own tree (``clonenet_1__102794_``, 55 sinks) adds two
buffer levels, so its registers see the clock about 130 ps before the mean of the
port registers. The tree stage lists that net for the tree builder and for its
balance, which reported flop means of 575.7 to 628.3 ps for its 136 trees; why
this tree ends 130 ps early on the final layout was not found. Run23's tree stage
also has a gate copy with the worst enable path (``clone_1__188690_/ENA``,
-51.0 ps), so it may show the same.

The project's checks on the final SPEF (``make clock-figures vt-share unclocked``,
read from ``project_checks.log``):

==============================  ================  ================  ==========
figure                          SS                FF                target
==============================  ================  ================  ==========
core_clk insertion, max         649.3 ps          430.7 ps          350 ps
core_clk insertion, min         427.7 ps          287.2 ps
skew over 26,781 flops          221.6 ps          143.5 ps          80 ps
regional gate clock pins        41.6 ps           21.3 ps           25 ps
staging SRAM leads in range     7 of 16           7 of 16           16
SLVT share                      13.5% of 132,498 cells              25%
unclocked, func and shift       pass
==============================  ================  ================  ==========

The skew's earliest flop at SS is 427.7 ps, near the completion registers'
0.399 ns in sign-off's port skew report.

The sign-off's last line:

.. code-block:: text

   SIGNOFF FAIL hyrax_rxdp (not signed off): 26 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Beside it the scan shift simulation passed through all 16 chains (1,807 shift
cycles), the four-state simulation passed, and the chip-feed drop read 1.18% VDD
and 1.25% VSS at 155.9 mW. The hand-off views were written, and their Liberty
check passed at SS, TT and FF (4,262 arcs within 2 ps). ``--record`` rewrote
``runs/signoff.csv`` in the clone; it is not committed, since the layout is not
signed off, and the file keeps run19's figures.

Not run
-------

- The ECO fix session's route on the copy of run21's database, stopped at 60% to
  leave memory for run22's detailed routing.
