Run run5: go-back-N RTL and resistance-aware global routing
===========================================================

The RTL with go-back-N (commit b4c37fd) taken from synthesis towards routing in a
clean clone, with the build folder empty at the start (``make synth floorplan
place``, then ``make cts`` and ``make global-route``, each at 10 threads). The
flow of commit 3b02dd5 differs from run4's in one setting: global routing assigns
layers with the nets' resistance in view (``ENABLE_RESISTANCE_AWARE``). The trials
below on run4's databases decided it. Bank regions for global placement were
tried as well and withdrawn.

Synthesis and placement
-----------------------

Synthesis gave 100,743 cells (run4: 98,703), and the gating check 67.7% of the
``core_clk`` flops (15,820 of 23,362) and 16 of 16 staging macros behind a
regional gate. Global placement took 9.9 minutes. Placement repair found 1,137
failing endpoints and left::

   slow: setup WNS -27.9 ps, TNS -2264.8 ps
   fast: setup WNS 195.4 ps, TNS 0.0 ps

with 105,479 cells (run4: -47.1 ps, 103,048 cells). The four-state simulation
(8 control outputs known from 40 ns into reset) and the scan shift (16 chains of
at most 1,465 flops, 1,593 shift cycles) pass on the placed netlist.

Clock tree
----------

The tree stage took 89 minutes and the ``shift`` hold session about 7 more. The
regional gates stayed firm, and the tree builder made no clone of them. Setup
repair left 190 of 1,661 failing endpoints at -112.2 ps, hold repair then
inserted 5,247 buffers, and the
``shift`` session 1,878 more with ``scan_clk`` delayed 23 stages into the mgmt
clock mux (``shift`` hold -146.2 to +21.6 ps at the slow corner, -93.0 to +8.0
ps at the fast one). On placement parasitics (both corners, ``func``)::

   slow: setup WNS -183.4 TNS -3529.6 hold WNS 16.6 TNS 0.0
   fast: setup WNS  75.6 TNS    0.0 hold WNS -2.1 TNS -11.2

The worst setup endpoint is again the ``ENA`` pin of the W output register's
gate (``_171182_``): ``dma_wready`` arrives 470 ps after the port registers'
mean clock (640.3 ps), while the gate's own clock pin sits at 328.0 ps, at the
top of its tree. Two hold buffers on the input take 75 ps of it. The next
misses are ``ing_tready`` from ``ing_tkeep`` (-112.6 ps, five hold buffers on
the input) and two arbiter and egress flops (-72.8 ps).

=========================================  ===================  ===================
clock figure (``make clock-figures``)      run4                 run5
=========================================  ===================  ===================
insertion, slow / fast                     984.5 / 711.8 ps     950.7 / 709.6 ps
skew, slow / fast                          436.1 / 322.8 ps     281.8 / 285.8 ps
gate clock pin spread, slow / fast         104.8 / 110.0 ps     80.9 / 70.7 ps
staging SRAM leads in 20 to 40 ps          6 / 6 of 16          2 / 3 of 16
=========================================  ===================  ===================

Bank 3's macros lead their flops by 59 to 71 ps and banks 0 and 2 by -4 to 15
ps at the slow corner. ``make vt-share`` gave 8.5% SLVT of 119,654 cells, and
``make unclocked`` passed in both modes.

Trials on run4's databases
--------------------------

Run4's global-route database missed setup by 595.5 ps and hold by 363.2 ps at the
slow corner (run4 record). Two paths were traced on it, each with placement and
global-route parasitics in one session (``estimate_parasitics``, scratch script,
4 threads).

The worst hold path captures at ``u_writeout.g_bank[1].u_bank.entry_data[2446]``.
Its clock arrives at 718.1 ps with placement parasitics and at 1,149.1 ps with
global-route parasitics. All but one stage of its clock path agree within 16 ps.
The exception is the last net before the leaf buffer::

   stage                                   placement   global route
   wire29762/Y (BUFx16f), load             33.5 fF     87.7 fF
   clkbuf_leaf_53__091876_/Y (BUFx8)       76.7 ps     463.4 ps

``wire29762`` is a buffer that the tree's repair put on a long clock net, and the
12 leaf buffers behind it spread over the channels with the flops of their
register-enable gate, so the routed net is two and a half times its estimate.

The worst setup path on global-route parasitics runs from
``u_writeout.u_arbiter.input_data[185]`` to the write data of a bank 3 macro
(``wd_in[57]``) and arrives at 2,090.9 ps, where the worst path to that pin with
placement parasitics arrives at 1,418.5 ps and meets setup. Two nets of the path
carry 58.0 and 78.2 fF on global-route parasitics, about 330 and 450 um of wire,
and the stages that they feed take 418.2 and 685.8 ps. They run from the arbiter's
registers, west of the macro array at about y = 236 um, to bank 3's registers and
macros south of y = 134 um, and to the other banks' write queues on the way.

Over all clock nets, global routing put 96 of 178 mm of clock guides on M2 and
M3, where the flow estimates clock wire on M5. For 120 flops of banks 1 and 3 and
the arbiter, the mean clock arrival was 707 ps with the M5 estimate, 762 ps with
an M3 estimate and 734 ps on global-route parasitics, so the clock layer alone
does not explain the misses. The long signal and clock nets do.

Resistance-aware global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing was run again on copies of run4's tree database (``do-5_1_grt``,
scratch folders, 5 threads each, side by side), once with resistance-aware layer
assignment and once with that and a clock layer range of M4 to M7
(``set_routing_layers -clock``) in the stage's first hook. Both took 55 minutes
and 21 extra iterations and ended with no overflow and 1,731,137 um of wire. The
two databases were identical to the byte, so the clock range had no effect; why
was not traced. The resistance-aware routes moved wire from M2 to M5 up to M7:

=====  ================  ================
layer  run4 usage        resistance-aware
=====  ================  ================
M2     28.5%             27.1%
M3     40.4%             38.1%
M4     23.6%             22.2%
M5     33.7%             30.3%
M6     22.2%             22.9%
M7     19.3%             24.2%
=====  ================  ================

On global-route parasitics (both corners, ``func``, the same script as run4's)::

   run4:              slow: setup WNS -595.5 TNS -177386.2 hold WNS -363.2 TNS -56625.7
   resistance-aware:  slow: setup WNS  -75.6 TNS   -5031.5 hold WNS  -30.0 TNS    -42.7
                      fast: setup WNS  141.2 TNS       0.0 hold WNS  -39.1 TNS   -195.4

The routes now keep close to the placement estimate (-99.6 ps and met hold after
the tree's repair), and the flow takes the setting.

Bank regions
~~~~~~~~~~~~

Global placement was also tried with each staging bank's flops, its clock gates
and every cell whose fanout ends only in that bank held to a rectangle around the
bank's own macros (a region and group for each bank, released before the scan
chains, with the bank's macros in its group because a region's placer sees only
its own cells). Each rectangle took about 7,050 cells. Every trial started from a
floorplan database at 4 to 10 threads:

==========================  ==============  ===========================================  ==================
global placement            floorplan       placer                                       after placement
==========================  ==============  ===========================================  ==================
timing-driven               run4            reverted to overflow 0.19 after a            +0.2 ps, 291
                                            divergence                                   endpoints to repair
timing-driven               run5            wirelength 1.29 to 3.09 m in the 40          5,902 slew misses,
                                            iterations after the banks converged         legalization failed
rough (overflow 0.2), then  run5            converged; the incremental pass found        -712.3 ps,
incremental                                 every cell placed and did nothing            legalization failed
not timing-driven           run5            reverted to overflow 0.13                    -138.7 ps,
                                                                                         legalization failed
timing-driven, virtual      run5            converged (1.10 m)                           -1,023.6 ps,
resizer                                                                                  legalization failed
timing-driven, one          run5            reverted to overflow 0.23                    repair at -112.6 ps
reweighting                                                                              on 4,493 endpoints,
                                                                                         stopped
==========================  ==============  ===========================================  ==================

Run4 without regions stood at -55.7 ps on 787 endpoints at the same point of its
repair. Legalization failed on 4 to 37 cells, bank flops and repair buffers in
the pin channels. By the placer's source a region's placer treats every site in
its rectangle as usable, the macro keep-outs included, and two of the failing
buffers sat at x = 161.2 and 161.3 um, inside the keep-out of channel B. In the
first trial (run4's floorplan) each bank's write queue did move into its own
rectangle:

================================  =======================  =======================
bank 3 ``entry_data`` (2,560)     run4                     first trial
================================  =======================  =======================
x (um)                            138.5 to 201.4           145.8 to 201.6
y (um)                            54.1 to 320.1            79.2 to 130.8
================================  =======================  =======================

With this placer's region support the result depended on where the divergence
check happened to revert, so the regions were withdrawn (commit 3b02dd5) and
global placement is run4's again.

Clock budget on run4's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run4's tree database was timed one corner a session, with the flow's M5 clock
wire estimate and with the platform's clock wire estimate that the clock check
uses (scratch scripts, 3 threads). The platform estimate reproduced run4's clock
figures (984.5 / 711.8 ps insertion, 436.1 / 322.8 ps skew). The latest sink of
each group splits as follows at the slow corner with the M5 estimate (ps):

====================  ====  =====  ======  =========  ====  ===========  ====  =====  ====  =====
sink                  root  trunk  branch  pad, gate  gate  tree, pad    en.   tree   leaf  total
====================  ====  =====  ======  =========  ====  ===========  ====  =====  ====  =====
bank 0 write queue    43    124    68      111        55    60 + 83      24    93     62    722
bank 3 write queue    43    124    128+74  0          68    67 + 56      24    119    91    793
arbiter               43    124    118     n/a        n/a   206 + 183    n/a   n/a    77    750
integrity pipeline    43    124    113     62         47    146 + 132    n/a   n/a    68    735
port register         43    124    118     n/a        n/a   124 + 82     24    127    108   749
====================  ====  =====  ======  =========  ====  ===========  ====  =====  ====  =====

(root: port to the clock mux output; branch: the branch's repeaters, with a
repair buffer for bank 3; pad: delay stages; en.: the register-enable gate.)

- The tree holds 868 delay stages of about 27 ps: 11 ahead of the regional gates,
  828 in the trees and 29 on the SRAM clocks. Every flop path has at least two,
  153 ps on average, most where no enable gate and its tree add depth (ungated
  191 ps, integrity 196 ps).
- The tree builder's clone of the bank 2 gate drives 15 flops without a tree,
  whose clocks arrive at 548 ps (platform estimate), hundreds of ps ahead of the
  rest. Without those 15 flops the skew is 275 ps at the slow corner. The gates now stay firm
  through the tree builder.
- The five gates sit 24 to 169 um from the taps that the script set, further than
  legalization moved any cell (18.1 um); what moved them was not traced.
- The two estimates differ by 169 ps on the latest sink and by 49 ps on the gate
  spread.

From buffered chains timed in the same session (best 0.42 to 0.51 ps/um on M5 to
M7 at the slow corner, BUFx24 no better), the root mux, about 345 um to the
farthest leaf, two gates and one tree level give an estimated floor of 300 to 330
ps at the slow corner. The 350 ps target therefore leaves little room for delay
stages: the next tree has to balance by building the gated and ungated branches
to equal depth, with taps at their flops' centres and shallow trees under the
enable gates, instead of padding the early ones.

Global route
------------

Global routing started from the tree database at 20:08 (``make global-route``,
10 threads). Pin access took 619 seconds. The scan enable tree (477 leaf and 24
branch buffers and a root for 23,579 pins) and the electrical repair with the
mode pins free (257 slew and 1 capacitance violations, 536 buffers) came first.
Global routing needed more than run4's 21 extra iterations to clear its
overflow. At the 29th it disabled the trunk's wide rule on one net::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_2_clk

and began a second round of extra iterations. The stage was stopped in the third
iteration of that round, after 94 minutes, because the working session ended;
the tree database stays, and the next session starts with ``make
global-route``.

The overflow sits in one place in both runs. At the fifth extra iteration, 800
gcells overflowed in run5 against 326 in run4, nearly all of them in the
horizontal direction and between x = 120 and 180 um, over channel B (151.9 to
161.9 um) and the macro column west of it, over the whole height of the macro
array (``congestion-5.rpt``). Channel B holds the pins of bank 1's macros and,
in the south, those of bank 3's west pair. The placer put 53% of bank 1's
3,172 flops and 39% of bank 3's between x = 140 and 160 um (run4: 57% and 33%),
so the nets between these registers and the macros of the other channels cross
the macro columns on the few horizontal tracks above them. This is the design
review's finding B5, which the withdrawn region trials were meant to cure
(flops counted by x on the placed databases of both runs).

The layout picture of the tree database (``runs/pictures/run5_tree.png``, cells
by unit, clock cells black) shows the banks' registers again along all the
channels, as in run4.
