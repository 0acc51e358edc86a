Run run15: the head's RTL and flow from an empty build folder, to sign-off
=========================================================================

Run15 is ``make signoff NUM_CORES=12`` in a fresh clone of commit b8322e3 with an
empty build folder, started at 00:28 on a new machine (15 cores, 48 GB). Commit
b8322e3 carries the same RTL and flow as run14's 79f857a; the commits between them
change the bench's ``mgmt_reset`` case and the records only. Run14's build folder
was lost with its machine, so run14 never reached its sign-off.

Every stage that run14 finished gave the same figures here at 12 threads as there
at 8: 107,674 cells from synthesis, placement WNS -2.2 ps, the tree's repair with
751 endpoints to +0.12 ps, 4,700 ``func`` and 2,248 ``shift`` hold buffers, global
routing with 12 extra iterations and no overflow (+0.151 / +8.07 ps), detailed
routing with no marker, and the ECO's measurement and repair below.

=====================================  ==========
stage                                  time
=====================================  ==========
synthesis and floorplan                5 min
placement                              10 min
clock tree (48 min), shift session     62 min
global routing with repair             61 min
detailed routing                       41 min (peak 25.7 GB)
=====================================  ==========

The clock tree stage by stage
-----------------------------

``make clock-stages`` (commit 9e7a151, on a copy of this run's ``4_cts.odb``, SS,
the flow's placement estimate with clock wires on M5) traces each flop's clock
back to ``core_root_clk``:

.. code-block:: text

   trunk clock_trunk_root                 at (   5.3,  183.3) um  output    66.7 ps
   trunk clock_trunk_1                    at (  72.8,  183.1) um  output    99.3 ps
   trunk clock_trunk_2                    at ( 113.5,  127.2) um  output   147.0 ps
   trunk clock_branch_bank3_1             at ( 175.1,  127.4) um  output   195.3 ps
   trunk clock_branch_bank3_2             at ( 200.9,   90.7) um  output   225.7 ps
   trunk clock_branch_bank3_3             at ( 200.3,   28.9) um  output   252.9 ps
   region/flops        count flop_min flop_mean flop_max gate_clk gate_out   en_clk   en_out levels
   bank0/enable         3157    561.8    596.0    665.0    257.9    299.8    422.0    441.7    4.9
   bank1/enable         3157    582.4    615.5    671.3    271.1    318.2    441.7    461.6    5.0
   bank2/enable         3157    528.1    589.4    651.3    285.1    334.8    416.8    436.5    5.0
   bank3/enable         3157    538.6    591.0    654.1    253.3    283.2    414.3    433.8    5.0
   integrity/direct     2577    576.4    584.8    613.1    293.4    324.2        -        -   10.0
   ungated/direct       5867    563.6    575.0    595.9        -        -        -        -   19.0
   ungated/enable       4123    563.4    585.9    601.6        -        -    497.3    517.1    2.7

The trunk alone brings the clock to bank 3's gate at 252.9 ps, through the root
mux (``AO22x2``, RVT, 43.7 ps) and six SLVT ``BUFx12f`` at 23 to 48 ps each over
60 to 96 um of estimated M5. Below each bank gate the regional tree takes 82 to
131 ps to the register-enable gates, with two to four delay repeaters on the way
from the tree balance, and the leaf trees below those gates take 153 to 157 ps in
five levels. The placement spreads each bank's write queue entry gate's 529 flops
over 58 to 110 um by 250 to 330 um (``3_place.odb``), so each leaf tree is long
and its flops differ by up to 123 ps. Against the specification's stage budget
(section Stage budget) the trunk takes twice its 130 ps and the leaf trees one and
a half times their 105 ps.

Trial: a clock gate copy for each cluster of its flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To shorten the leaf trees, a trial copied this run's ``3_place.odb`` and ran the
tree stage (3 threads) with a change to ``clock_trunk.tcl`` that is not committed:
every register-enable gate whose flops spread over more than 60 um (width plus
height) was copied once for each cluster of its flops, halving the longer side at
the median, with each copy on the same clock, enable and scan enable at its
cluster's centre. It made 565 copies of 68 gates, and the tree builder then had
694 nets:

.. code-block:: text

   [INFO FLW-0925] 565 copies of 68 register-enable clock gates whose flops spread over 60 um
   [INFO FLW-0937] 692 trees: flop means 615.8 to 665.9 ps after balance, 2789 delay repeaters

against ``127 trees: flop means 569.9 to 626.1 ps after balance, 649 delay
repeaters`` in this run. The regional trees now reach 692 gates across each bank's
spread and their latest tree rose by 40 ps, so the balance raised every other
tree with it. The tree's repair then held at -128.9 ps on a clock gate enable
(``_181323_/ENA``, an eight-flop gate on the ungated branch whose enable is
launched by the later trees) after 720 iterations, and the trial was stopped. The
copies count as a fourth tree attempt against insertion and skew: they do not
shorten the path to the latest flop while every tree is raised to the latest.

The ECO stage
-------------

The measurement on the extracted layout (``5_4_eco.rpt``) equals run14's:

.. code-block:: text

   before slow: setup WNS -94.9 ps, TNS -4224.2 ps, 280 endpoints; hold WNS 13.1 ps, TNS 0.0 ps, 0 endpoints
   before fast: setup WNS 182.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS -13.9 ps, TNS -133.8 ps, 42 endpoints
   before: 127 pins over their slew limit, 0 over their capacitance limit
   before shift slow: hold WNS 6.2 ps, TNS 0.0 ps, 0 endpoints
   before shift fast: hold WNS -13.9 ps, TNS -133.8 ps, 42 endpoints

The worst path, read on the measured database and its SPEF at SS in a session of
its own, starts at ``u_writeout.g_bank[2].u_bank.head_select[4]`` (clock at 556.0
ps) and reaches ``g_macro[0]``'s ``wd_in[58]`` at 1443.8 ps: six placement
buffers (fanouts 3 to 38) take 537 ps to the write data mux, while that
macro's clock arrives at 446.3 ps, 110 ps ahead of the select's flop: the select
flop hangs directly below the bank 2 gate (``clkbuf_regs_4_`` and six delay
repeaters of the tree balance), and the macro's clock leads the bank's mean, as
design review B4 asks. The repair session took setup to its 20 ps margin:

.. code-block:: text

   repair func, on global-route estimates for changed nets slow: setup WNS 20.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 30.6 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets fast: setup WNS 182.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 8.0 ps, TNS 0.0 ps, 0 endpoints
   func setup guard: 5505 nets on the paths to 1050 endpoints with slack below 50 ps at the slow corner
   shift, on global-route estimates fast: hold WNS 8.1 ps, TNS 0.0 ps, 0 endpoints
   shift repaired, on global-route estimates fast: hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints

The reroute took 48 minutes at 12 threads and left no marker, but moved the
layout away from what the repair had judged on global-route estimates:

.. code-block:: text

   after: 0 routing markers, against 0 on the routed database
   after shift slow: hold WNS 18.4 ps, TNS 0.0 ps, 0 endpoints
   after shift fast: hold WNS -0.3 ps, TNS -0.3 ps, 1 endpoints
   after slow: setup WNS -27.9 ps, TNS -530.2 ps, 42 endpoints; hold WNS 30.7 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 171.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS -0.3 ps, TNS -0.3 ps, 1 endpoints
   after: 111 pins over their slew limit, 0 over their capacitance limit

Read on the new database and its SPEF at SS: 41 of the 42 setup misses are staging
macro write data inputs (17 on bank 0's ``g_macro[1]``, 17 on bank 2's
``g_macro[2]``, 7 in bank 1), and one is ``u_reg_file.core_rdata[10]``. Of the slew
pins, 68 hang on one net, ``net29033`` (``place29096``, ``BUFx5``, 78 loads over
17 x 23 um, up to 519 ps against 320), and 16 on ``net25962`` (``place26025``, 78
loads, 331 ps); the rest are single pins. On the measured database ``net29033``
had 51 loads and a ``BUFx2`` (``place29095``) drove 27 more; the setup repair
removed that buffer (``RSZ-0059 Removed 1 buffers``) and put its loads on the
``BUFx5``. The merged net had no global route of its own, so the repair judged
it on an estimate that met the limit. ``net25962`` was left as it was, and came
back 11 ps over the limit after the reroute. Commit 2f41c23 therefore keeps every
buffer in the setup repair (``-skip_buffer_removal``), repairs slew 10% under the
limit in the ECO (``ECO_SLEW_MARGIN``, with the limit as a fallback), and repairs
``func`` hold to 12 ps (``ECO_HOLD_MARGIN``). Run ``run16`` takes this run's
routed database through the changed ECO stage.

Sign-off
--------

The finish wrote the GDS, and ``signoff run`` (``-j 12``) began at 04:51. It was
stopped at 05:55, 20 groups in, because the machine's memory was needed by run16's
reroute beside it (25.9 GB) and the sign-off's own sessions held another 16 GB.
The groups it finished:

.. code-block:: text

   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  bench        17 of 17 items passed, 102 s
   PASS  coverage     5 of 5 items passed, 182 s
   PASS  crossings    8 of 8 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  grid         7 of 7 items passed, 494 s
   PASS  gatesim      24 of 24 items passed, 528 s
   PASS  lvs          7 of 7 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 629 s
   PASS  macros       15 of 15 items passed, 930 s
   PASS  power        5 of 5 items passed, 944 s
   PASS  parasitics   3 of 3 items passed, 1014 s
   FAIL  electrical   7 of 13 items passed, 1014 s
           fail slew/func/SS: 99 pins over; worst _115900_/B1 0.5194 ns (at most 0.32), _114941_/A1 0.5191 ns (at most 0.32)
   PASS  corners      11 of 11 items passed, 1022 s
   FAIL  slack        42 of 45 items passed, 1024 s
           fail hold/func/FF: -0.000285 ns (at least 0), u_writeout.u_arbiter.input_data[47]$_DFF_P_/QN to u_writeout.g_bank[2].u_bank.entry_data[1071]$_DFFE_PP_/D; 1 of 54230 endpoints miss, by 0.000285 ns in all
           fail hold/shift/FF: -0.000285 ns (at least 0), (the same endpoint); 1 of 54282 endpoints miss
           fail setup/func/SS: -0.027856 ns (at least 0), u_writeout.g_bank[2].u_bank.head_select[2]$_SDFF_PP0_/QN to u_writeout.g_bank[2].u_bank.g_macro[2].u_sram.u_macro/wd_in[71]; 42 of 54284 endpoints miss, by 0.5302 ns in all
   PASS  drc          3 of 3 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  rtl          7 of 7 items passed, 1925 s

The slew lines at TT and FF and in ``shift`` name the same pins (75 at TT, 87 at
FF). The ``mutants`` group's survivors are 22 (all), 92, 99 and 103 (control), as
in ``make mutants`` on this RTL. The ``clocks``, ``routing``, ``sdc`` and other
groups did not finish, the project's checks (clock figures, SLVT share, unclocked,
scan shift, four-state, chip-feed drop) and the views were not run, and the run has
no verdict line. Run16 carries the same layout to its own sign-off.

The layout picture of the tree database is ``runs/pictures/run15_tree.png``.

After the sign-off was stopped, ``make -k clock-figures vt-share NUM_CORES=2
CHECK_SPEF=.../6_final.spef`` ran on this run's final database and SPEF:

==============================================  ===============  ===============  ======
clock figure (routed, SPEF), SS / FF            run13            run15            target
==============================================  ===============  ===============  ======
insertion from ``core_clk``, max                 632.0 / 418.3    643.5 / 426.2    350
skew over the ``core_clk`` flops                 134.6 / 92.6     134.5 / 93.8     80
spread of the five gate clock pins               42.0 / 22.3      40.4 / 20.6      25
staging SRAM leads within 20 to 40 ps            6 / 5 of 16      10 / 8 of 16     16
==============================================  ===============  ===============  ======

The leads outside the range are 44.9 to 57.6 ps at SS (``g_macro[0]`` and
``g_macro[1]`` of banks 0 to 2) and 40.4 to 53.2 ps at FF. The SLVT share is 11.6%
of 129,433 standard cells (``PASS vt share``). The unclocked check, the scan shift
and four-state simulations and the chip-feed drop were not run on this layout.
