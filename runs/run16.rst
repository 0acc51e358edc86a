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
