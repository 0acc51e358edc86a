Run run16: run15's routed layout through the changed ECO stage
==============================================================

Run16 is run15's clone and build folder copied with their timestamps, brought to
commit 2f41c23, whose only flow change is the ECO stage (``eco.tcl`` and the ECO
section of the configuration): the setup repair keeps every buffer, slew is
repaired 10% under the limit and ``func`` hold to 12 ps (record of run ``run15``,
section The ECO stage). ``make signoff NUM_CORES=8`` started at 04:51 and began at
the ECO stage from run15's routed database, so every stage before it is run15's,
from commit b8322e3.

The ECO stage
-------------

The measurement equals run15's. The repair session (``5_4_eco.rpt``):

.. code-block:: text

   repair func, on global-route estimates for changed nets slow: setup WNS 20.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 32.7 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets fast: setup WNS 182.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets: 0 pins over their slew limit, 0 over their capacitance limit
   func setup guard: 5813 nets on the paths to 1119 endpoints with slack below 50 ps at the slow corner
   shift repaired, on global-route estimates fast: hold WNS 12.1 ps, TNS 0.0 ps, 0 endpoints

With the 10% margin ``repair_design`` found 84 nets (run15: 32 at the limit) and
placed 125 buffers without stopping; the setup repair resized 279 cells, placed 76
buffers and removed none; the hold repair at 12 ps found 964 endpoints and placed 332
buffers (run15: 324 endpoints and 163 buffers at 8 ps).

The reroute (8 threads) left no marker. After it:

.. code-block:: text

   after: 0 routing markers, against 0 on the routed database
   after shift slow: hold WNS 19.4 ps, TNS 0.0 ps, 0 endpoints
   after shift fast: hold WNS 7.7 ps, TNS 0.0 ps, 0 endpoints
   after slow: setup WNS -29.3 ps, TNS -343.3 ps, 30 endpoints; hold WNS 32.6 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 189.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 7.7 ps, TNS 0.0 ps, 0 endpoints
   after: 0 pins over their slew limit, 0 over their capacitance limit

Against run15 (``after``: -27.9 ps on 42 endpoints, TNS -530.2 ps, hold -0.3 ps,
111 slew pins) the changes cleared hold and every slew pin. Setup still misses on
30 endpoints: 28 staging macro write data inputs (17 on bank 2's ``g_macro[2]``,
7 on its ``g_macro[0]``, 4 on bank 0's ``g_macro[1]``) and two bits of
``u_control.u_context.prefetch_word[1]``. The worst path, read on the ECO's
database and SPEF at SS in a session of its own, starts at bank 2's
``head_select[4]`` and passes six buffers of the placement's fanout tree and one
of the ECO's (fanouts 2 to 37) before the write data mux; two of them take 83.9 and
142.5 ps on their wires. The select's fanout tree runs along the bank's macro
channel, so the full reroute moves these paths by up to 50 ps against the 20 ps
margin on estimates. The cause lies in the RTL's one select register per bank for
529 mux bits spread over the bank's channel; a registered select copy per macro, as
the egress has, would end each tree beside its macro. That change was not made.

The layout picture is ``runs/pictures/run16_routed.png``.

Sign-off and the project's checks
---------------------------------

``make signoff`` was stopped once the finish had written the GDS (06:59), and its
two parts were started side by side to save time: ``signoff run
signoff/hyrax_rxdp.toml -j 14 -D flow=build/orfs/results/asap7/hyrax_rxdp/base
--record --out build/orfs/signoff/full``, and ``make -k clock-figures vt-share
unclocked scan-shift four-state ir-chip-feed NUM_CORES=2 CHECK_SPEF=...6_final.spef``.
The views and their Liberty check were not made. The sign-off's groups, as they
ended:

.. code-block:: text

   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  coverage     5 of 5 items passed, 175 s
   PASS  grid         7 of 7 items passed, 189 s
   PASS  crossings    8 of 8 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 443 s
   PASS  power        5 of 5 items passed, 770 s
   PASS  lvs          7 of 7 items passed, 865 s
   PASS  macros       15 of 15 items passed, 875 s
   PASS  electrical   13 of 13 items passed, 947 s
   PASS  parasitics   3 of 3 items passed, 952 s
   PASS  corners      11 of 11 items passed, 961 s
   OPEN  slack        44 of 45 items passed, 961 s
           fail setup/func/SS: -0.029254 ns (at least 0), u_writeout.g_bank[2].u_bank.head_select[4]$_SDFF_PP0_/QN to u_writeout.g_bank[2].u_bank.g_macro[0].u_sram.u_macro/wd_in[59]; 30 of 54284 endpoints miss, by 0.3433 ns in all
   PASS  drc          3 of 3 items passed, 1000 s
   PASS  ir           2 of 2 items passed, 1075 s

``slack`` is open rather than failed because run16's clone carried the pending
list of commit 2f41c23, whose setup row named run13's miss; its hold rows all
pass. The project's checks on the final SPEF:

==============================================  ===============  ===============  ======
clock figure (routed, SPEF), SS / FF            run15            run16            target
==============================================  ===============  ===============  ======
insertion from ``core_clk``, max                 643.5 / 426.2    645.7 / 427.3    350
skew over the ``core_clk`` flops                 134.5 / 93.8     137.3 / 95.6     80
spread of the five gate clock pins               40.4 / 20.6      41.6 / 21.7      25
staging SRAM leads within 20 to 40 ps            10 / 8 of 16     10 / 5 of 16     16
==============================================  ===============  ===============  ======

The leads outside the range are 46.6 to 54.8 ps at SS and 40.4 to 50.6 ps at FF.
``PASS vt share: SLVT 11.6% of 129930 standard cells``; the unclocked check passes
in both modes; ``scan shift PASS: 16 chains of 1618 flops at most, 1746 shift
cycles``; ``four-state PASS: 8 control outputs known from 40 ns into reset to 400
ns after release``. Fed only at the chip's M8 crossings (``make ir-chip-feed``),
the drop is 1.18% (8.29 mV) on VDD and 1.14% (8.00 mV) on VSS at 154.2 mW, worst at
the block tracker macros.

The ``clocks``, ``routing``, ``sdc``, ``constrained``, ``exceptions`` and later
groups had not ended at 07:50: the constraint audit at SS in each mode had run for
35 minutes. The run therefore has no verdict line in this record.

The sign-off then ended (``signoff run`` at 4,335 s): ``constrained``, ``sdc``,
``routing`` and ``goals`` pass; ``clocks`` is open on clock slew, 76.6 ps against
60 ps at TT on 5 of 25,900 clock pins (worst
``u_writeout.g_bank[0].u_bank.entry_data[1170]/CLK``), in both modes. Last line::

   SIGNOFF OPEN hyrax_rxdp (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
