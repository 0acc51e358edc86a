Run run3: the first full pass
=============================

The placed database of run ``run2`` (RTL of commit 8f4562a) taken through the
clock tree, global and detailed routing, the ECO stage, fill and GDS with the
flow of commits 4331a11 to bd4c9e3 (``make cts``, ``global-route``, ``route``,
``eco`` and ``final``, 10 to 14 threads), then ``signoff run`` in full and the
project's own checks. The RTL change that this pass called for (``dma_wlast``
reset, commit af345eb) came after the layout had been started, so the layout and
every figure below are of the RTL before it.

Stages
------

=====================  ========  =================  =====================  ======
stage                  cells     setup WNS / TNS    hold WNS / TNS         time
=====================  ========  =================  =====================  ======
placed (run2)          102,683   +2.0 ps / 0        not timed              
clock tree, repaired   122,748   -10.4 ps / -0.03   -207.7 ps / -69.1 ns   81 min
                                 ns (5 endpoints)   (13,741 hold buffers)
global route           123,259   -250.1 ps / -7.40  -336.3 ps / -161.0 ns  30 min
                                 ns (1,215)         (7,028 endpoints)
detailed route,        123,259   -186.6 ps / -18.7  -291.9 ps at SS,       135 min
extracted                        ns                 -238.8 ps at FF
=====================  ========  =================  =====================  ======

Timing is at the slow corner for setup and over both corners for hold, in mode
``func``, as the flow reports it: placement parasitics up to the tree, global
routing parasitics at global route, and extracted parasitics after detailed
routing (the ECO stage's report). The global route figures are from a first
global route of the same tree database without the scan enable tree, stopped in
its hold repair.

Clock tree
----------

``flow/scripts/clock_trunk.tcl`` removed one register-enable clock gate whose
enable synthesis had tied high (186 flops of ``u_control.u_context`` were untimed
behind it), sized the gates up, placed the five regional gates and built the
trunk (21 repeaters) and the tree builder's 125 nets. ``clock_finish.tcl`` then
balanced the regions' mean flop arrivals and hung the SRAM clocks (log lines
``FLW-0933`` to ``FLW-0935`` and ``FLW-0931``)::

   region ungated: mean flop arrival 533.9 ps before balance
   region integrity: mean flop arrival 512.6 ps before balance
   region bank3: mean flop arrival 674.4 ps before balance
   region ungated: mean flop arrival 648.1 ps after balance
   region bank3: mean flop arrival 674.4 ps after balance
   SRAM clock u_gate_bank0.gated_clk: lead 28.9 ps with 10 delay stages
   SRAM clock u_gate_bank2.gated_clk: lead 17.2 ps with 7 delay stages

The project's clock script on the repaired tree database
(``make clock-figures CHECK_ODB=.../4_cts.odb CHECK_SDC=.../4_cts.sdc``,
placement parasitics):

=============================================  =========  =========  ==========
figure                                         slow       fast       target
=============================================  =========  =========  ==========
insertion from ``core_clk``, max               858.1 ps   645.5 ps   350 ps
skew over 23,360 ``core_clk`` flops            369.4 ps   306.9 ps   80 ps
spread of the five gate clock pins             179.7 ps   157.3 ps   25 ps
staging SRAM leads within 20 to 40 ps          4 of 16    0 of 16    16 of 16
=============================================  =========  =========  ==========

The gate clock pins arrive at 239 ps (bank 0) to 419 ps (bank 3) at the slow
corner. The region means, balanced to within 26 ps in the flow's session, are 697
to 787 ps in the script's single-corner session after repair and legalization.
The tree misses every clock target, for four causes:

- The trunk repeaters drive about 90 um of estimated M5 each, and equal stage
  counts leave the branches 180 um of wire apart (bank 3's branch is the longest).
- The trees below the 123 register-enable gates come a gate and a tree level after
  the flops that their region's tree clocks directly, and only the regions' means
  are balanced. Inside each region the flops spread by up to 370 ps.
- The bank registers were placed by global placement in the read-mux area, 100 to
  180 um from their gates in the pin channels, so the bank trees are long.
- The SRAM lead loop took its delay per stage from two stages and rounded once,
  and two macros of a bank 110 um apart share one head repeater, so the leads of
  one bank differ by up to 56 ps.

A scratch run of the same trunk with SLVT repeaters at 130 um and SLVT gates gave
region means of 432 to 588 ps and gate clock pins of 201 to 313 ps before any
balance, so a faster trunk alone does not reach the budget.

The skew shows up as hold: scan shift paths between neighbouring flops of
different trees (``SI`` pins, chains stitched by location before the tree) and
paths into the late bank and W registers. Repair after the tree inserted 13,741
hold buffers and left 11,791 endpoints short at first, -207.7 ps at worst.

Global route
------------

Global routing first reported ``scan_en`` as one net of 23,577 pins, since repair
leaves a net that every mode holds constant. ``global_route_prepare.tcl`` now
builds a scan enable tree (486 leaf and 24 branch buffers and a root). With it,
global routing needed 12 extra iterations and ended with no overflow (26.6% of
the derated resources, M3 the fullest at 37.6%), and antenna repair found no
violation. Repair on global-route parasitics fixed about 25 of 7,028 hold
endpoints a minute, so the stage now skips repair and leaves it to the ECO. Detailed
routing was started with timing not met, because this pass is meant to measure
every stage once.

Detailed routing
----------------

Detailed routing (14 threads) ran its 64 iterations in 2 hours 15 minutes (peak
24 GB). The violations fell from 50,489 after the first iteration to 8,676,
7,089, 298, 39 and 16 by the twelfth, and 10 stay at the end: 9 ``Rect Only``
markers on M5 of three trunk nets (``clock_trunk_2_clk``,
``clock_branch_bank1_3_clk``, ``clock_branch_bank2_3_clk``) and one metal
spacing marker on M4 at a pin of ``u_control.u_block_tracker.u_parked.u_macro``
(``5_route_drc.rpt``)::

   violation type: Rect Only
           srcs: net:clock_branch_bank1_3_clk
           bbox = (117.6480, 139.8930) - (117.6720, 139.9200) on Layer M5

The trunk's rule of double width and spacing covered M5 to M7, and M5 takes only
wires of its own width, so the trunk's wide M5 jogs cannot be legal. The router
kept working on them to its last iteration, about 50 minutes of the 135. The
wire is 1,388,552 um long with 1,436,062 vias, and antenna checks found nothing.

The ECO stage's first session renamed the 84 nets that the clock scripts had
named after their repeaters, wrote the database and measured on extracted
parasitics (``5_4_eco.rpt``, both corners loaded in one session)::

   before slow: setup WNS -186.6 ps, TNS -18699.2 ps, hold WNS -291.9 ps
   before fast: setup WNS 154.2 ps, TNS 0.0 ps, hold WNS -238.8 ps

With ``ECO_REPAIR`` 0 the repair session stopped there, so the routed layout
carries the tree's hold misses and the setup misses of global route unrepaired.

Finish
------

``make final`` filled, reported and streamed the GDS (``6_final.gds``, 196 MB) in
17 minutes. The final report's static drop, on the flow's default activity (105
mW at the slow corner) with the grid fed over its M7 pins, is 3.18% on VDD and
3.05% on VSS (``6_report.log``), over the 3% of the specification; sign-off's own
figure with the workload's activity is not recorded yet. Pictures:
``runs/pictures/routed.png`` (cells by unit, clock cells black) and
``runs/pictures/routed_gds.png`` (the GDS with the kit's layer colours).

The project's checks on the final layout (``make vt-share`` and ``make
clock-figures`` with ``CHECK_SPEF=6_final.spef``):

=============================================  =========  =========  ==========
figure                                         slow       fast       target
=============================================  =========  =========  ==========
insertion from ``core_clk``, max               862.6 ps   613.6 ps   350 ps
skew over 23,360 ``core_clk`` flops            409.8 ps   326.0 ps   80 ps
spread of the five gate clock pins             127.8 ps   107.6 ps   25 ps
staging SRAM leads within 20 to 40 ps          0 of 16    4 of 16    16 of 16
SLVT share of 123,259 standard cells           6.1%                  25%
=============================================  =========  =========  ==========

The staging SRAM leads at the slow corner run from 12 ps (bank 0's row-0 macros)
to 125 ps (bank 2's row-1 macros): the lead was set on placement estimates in the
flow's two-corner session, and routing moved it.

The other checks on the final layout:

==============================  ============================================================================
check                           result
==============================  ============================================================================
``make unclocked``              ``func`` passes; ``shift`` fails: 19,218 clock pins behind clock gates get one
                                edge, since OpenSTA disables an ICG's rising arc once ``scan_en`` = 1 fixes
                                its conditions (the design clocks them)
``make scan-shift``             passes: all 16 chains (1,464 and 1,465 flops) shift 1,593 cycles of runs
``make four-state``             fails: ``dma_wlast`` unknown after reset, as on this layout's RTL; the other
                                seven control outputs are known (the frozen RTL resets ``dma_wlast``)
``make ir-chip-feed``           passes: 1.62% drop (11.3 mV) at 143.7 mW, sources at the chip's M8 crossings
==============================  ============================================================================

Sign-off
--------

``signoff run signoff/hyrax_rxdp.toml -j 11`` was started on the final layout at
06:32 from a checkout of commit 345862a (the layout's RTL) with the configuration
of commit bd4c9e3, and had not ended at the time of this record (07:15). The
groups that had ended (``lock`` also reported N/A, since that checkout had no
lock folder beside it to compare with)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 91 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  placement    4 of 4 items passed, 141 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  coverage     5 of 5 items passed, 256 s
   PASS  crossings    8 of 8 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 632 s
   PASS  gatesim      22 of 22 items passed, 729 s
   PASS  grid         7 of 7 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 839 s
   PASS  lvs          7 of 7 items passed, 1009 s
   PASS  parasitics   3 of 3 items passed, 1054 s
   FAIL  electrical   3 of 13 items passed, 1057 s
   FAIL  slack        32 of 45 items passed, 1065 s
   PASS  corners      11 of 11 items passed, 1065 s
   PASS  macros       15 of 15 items passed, 1245 s
   PASS  power        5 of 5 items passed, 1656 s
   FAIL  drc          3 of 4 items passed, 2515 s
   PASS  ir           2 of 2 items passed, 2561 s

The failing items of these groups, as the run printed them (shortened)::

   fail slew/func/SS: 14606 pins over; worst _134537_/A1 3.136 ns (at most 0.32), _134565_/A1 3.136 ns (at most 0.32)
   fail slew/func/TT: 6416 pins over; worst scan_enable_branch_9/A 2.693 ns (at most 0.32), scan_enable_branch_21/A 2.679 ns (at most 0.32)
   fail slew/func/FF: 1392 pins over; worst scan_enable_branch_9/A 2.736 ns (at most 0.32), scan_enable_branch_21/A 2.721 ns (at most 0.32)
   fail slew/shift/SS: 14606 pins over; worst _134537_/A1 3.136 ns (at most 0.32), _134565_/A1 3.136 ns (at most 0.32)
   fail capacitance/shift/SS: 1 pins over; worst _133306_/Y 164.5 fF (at most 46.08)
   fail slew/shift/TT: 6416 pins over; worst scan_enable_branch_9/A 2.693 ns (at most 0.32), scan_enable_branch_21/A 2.679 ns (at most 0.32)
   fail capacitance/shift/TT: 1 pins over; worst _133306_/Y 169.7 fF (at most 46.08)
   fail slew/shift/FF: 1392 pins over; worst scan_enable_branch_9/A 2.736 ns (at most 0.32), scan_enable_branch_21/A 2.721 ns (at most 0.32)
   fail capacitance/shift/FF: 1 pins over; worst _133306_/Y 177.7 fF (at most 46.08)
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   fail setup/func/SS: -0.18661 ns (at least 0), u_writeout.u_egress.beat_count[0]$_SDFFE_PP0P_/QN to u_writeout.u_egress.dma_wdata[109]$_DFFE_PP_/D; 805
   fail hold/func/SS: -0.29191 ns (at least 0), u_writeout.g_bank[1].u_bank.head_select[0]$_SDFF_PP1_/QN to u_writeout.g_bank[2].u_bank.entry_addr[25]$_D
   fail hold/func/TT: -0.26134 ns (at least 0), u_writeout.g_bank[1].u_bank.head_select[0]$_SDFF_PP1_/QN to u_writeout.g_bank[2].u_bank.entry_addr[25]$_D
   fail hold/func/FF: -0.24493 ns (at least 0), u_writeout.g_bank[1].u_bank.head_select[0]$_SDFF_PP1_/QN to u_writeout.g_bank[2].u_bank.entry_addr[25]$_D

The DRC item that fails is ``rule/M5.W.3`` (an M5 wire of twice the minimum
width at (157.40, 158.10), on the trunk net ``clock_branch_bank2_3_clk``); the deck
ran on 166 of the die's 828 windows. IR over the M7 pins passes. ``make
ir-chip-feed`` (power and IR with sources at the chip's M8 crossings only, 315
VDD and 294 VSS points) passed: 143.7 mW on the workload (98.2 mW of it the
macros' Liberty power) and a drop of 1.62% (11.3 mV).

The groups that had not ended by 07:15 were run again on the same final layout
with ``--only``, each set with its own ``--out``: ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``goals`` and ``record`` (``-j 11``, from the main checkout, whose sign-off configuration has not changed
since bd4c9e3), and
``routing``, ``rtl``, ``levels`` and ``faults`` (from the checkout of 345862a)::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed, 10486 s
   FAIL  clocks       7 of 13 items passed
   ERROR goals        the bench figures are measured only in a run that has the bench group
   ERROR record       runs/signoff.csv has no row
   FAIL  routing      4 of 6 items passed, 2236 s
   FAIL  rtl          4 of 6 items passed, 3641 s
   N/A   levels
   N/A   faults

The failing items (shortened)::

   fail port_skew/func/SS: 72.8 ps (at most 47.05); 176 of 1,396 port registers
   fail port_skew/func/TT: 64.8 ps
   fail port_skew/func/FF: 62.0 ps; 49 of 1,396 port registers
   fail skew/shift/SS: 528.7 ps (at most 500); reg_rdata flops at 237 ps against a mean of 766 ps, 38 of 6,429
   fail slew/func/TT, slew/shift/TT: 186 ps (at most 60) on 18 clock pins, worst u_writeout.u_arbiter.input_data[372]/CLK
   fail rules/Metal_Spacing/M4: 1 marker at a pin of u_control.u_block_tracker.u_parked.u_macro
   fail rules/Rect_Only/M5: 9 markers on clock_branch_bank1_3_clk and two other trunk nets
   fail registers: 6,455 RTL registers without a netlist register of the same name, 1 differs
        (u_control.u_tracker.entry_state[0]), 4 undecided
   fail macros: 47 macro inputs unmatched

The timed figures of the constraint audit: 100,260 timed endpoints, 10
exceptions, 188 excepted endpoints; the routed wire is 1,388,600 um. The constraint
audit (``sdc``, ``constrained``, ``exceptions``) alone took 2.9 hours, so a full
``signoff run`` of this size needs about 3.5 hours at 11 threads.

The causes: the port skew is the spread of the port registers' clock arrival on
the run3 tree (410 ps of core skew); the shift skew is the mgmt_clk tree some 530
ps ahead of the core_clk trees when scan_clk drives both; the 18 slow clock pins
sit on one trunk-fed net of ``u_arbiter`` with a weak driver. The ``rtl`` misses
come from synthesis, not the RTL: the generic synthesis widened each unpacked
array into one register per bit column (``entry_dest[0][0..167]``), so the
registers could not be paired by name, and the one that differs and the four
undecided follow from the unpaired ones around them. Synthesis now maps the
arrays without widening (``memory -nowiden`` before the generic synthesis), which
keeps one register per element, named as in the RTL; that is measured on run
``run4``. ``levels`` and ``faults`` reported N/A (nothing configured for them).

The ECO stage's repair session was run once by hand on this routed database
(``ECO_REPAIR=1`` on make's command line, scratch folder, 4 threads): hold repair
went through all 8,811 endpoints in about 50 minutes and inserted 34 buffers (worst
hold from -291.9 to -188.1 ps at the slow corner), and setup repair then stopped
with ``RSZ-0074`` (no global route tree for a net of the routed database); reading
the route guides back did not help, since the ECO stage renames nets. The flow
keeps ``ECO_REPAIR`` at 0.

Next tree, before repair
------------------------

``clock_finish.tcl`` now pads the early gate branches to the latest gate by
measured arrival, and balances every tree below a gate or a tap (the tree
builder's register net of a tree root that also clocks gates, and each
register-enable gate's tree) instead of the six regions' means, and the trunk's
wide rule covers M6 and M7 only. A scratch run of it (commit of this record) on
run ``run2``'s placed database, without repair, gave these figures with
``make clock-figures`` (placement parasitics):

====================================  ==================  ==================
figure                                run3 tree, SS / FF  next tree, SS / FF
====================================  ==================  ==================
insertion from ``core_clk``, max      858 / 646 ps        945 / 683 ps
skew over the ``core_clk`` flops      369 / 307 ps        227 / 235 ps
spread of the five gate clock pins    180 / 157 ps        71 / 92 ps
====================================  ==================  ==================

In the flow's own session the five gate clock pins came within 11 ps (343.7 to
354.5 ps) and the 124 trees' flop means within 55 ps (685 to 740 ps, 805 delay
repeaters). The flow estimates clock wires on M5 (``set_wire_rc -clock``), while
``clock_figures.tcl`` keeps the platform's clock wire estimate, so the two differ
by up to 60 ps before routing. The run3 column was measured after repair and
legalization, the other before. Skew and insertion stay over their limits: the
trees themselves spread by about 100 ps, the bank trees run 100 to 180 um from
their gates, and balancing to the latest tree adds to the insertion.

What closure will do
--------------------

============================  ==========================================================================
class                         next step
============================  ==========================================================================
setup                         re-measure on the routed layout of the next pass; after the tree, 5
                              endpoints failed by up to 10.4 ps, and after global route 1,215 by up to
                              250 ps, most of them the regional gate enables and the bank 3 SRAM inputs,
                              both set by the clock's skew
hold                          balance every tree, not only each region's mean: the tree builder's
                              register net of each tree root (``NAME_regs``) and each register-enable
                              gate's tree get delay repeaters at their root; then restitch the scan
                              chains within one tree after the tree is built, since most hold misses
                              are shift paths between flops of different trees
slew and capacitance          the scan enable tree is built before global routing; the rest waits for
                              the routed electrical check
clock figures                 pad the early gate branches to the latest gate by measured arrival; keep
                              the trunk's wide rule to M6 and M7; place the bank registers in their pin
                              channels (design review B5) so that the bank trees are short; give each
                              SRAM its own delay chain and measure the lead at both corners
gating                        unchanged: 67.7% at synthesis (run2); the flow removes one gate that
                              synthesis left with a tied-high enable
Vt                            6.1% SLVT on the routed layout (limit 25%); nothing to do
IR                            1.62% with the chip-feed sources (make ir-chip-feed); the flow's own drop
                              with default activity is 3.18% (VDD) and 3.05% (VSS); sign-off's own
                              figure comes next
DRC, LVS, antenna             LVS passes; the router's 10 markers come from the trunk's rule on M5 and one macro
                              pin; the kit has no antenna rules
============================  ==========================================================================
