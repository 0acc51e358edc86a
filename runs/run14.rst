Run run14: the write response path and the tree's far sinks (to the ECO's measurement)
=====================================================================================

Run14 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 79f857a with an
empty build folder, started at 19:42. It carries the RTL change of the
``dma_bready`` path (96245ab), the ECO's guard of the ``func`` critical nets
(72a5c47) and the tree stage's far-sink move (79f857a). The session ended during
its ECO stage, so this record covers the stages up to detailed routing and the
ECO's measurement.

Synthesis to global routing
---------------------------

The flow's synthesis gave 107,674 cells (run12 109,296). The tree stage moved six
flops from branch nets, 60 to 121 um from their drivers, to leaf buffers of the same
branch 4 to 10 um away:

.. code-block:: text

   [INFO FLW-0972] far clock sink u_writeout.g_bank\[2\].u_bank.entry_addr\[15\]$_DFFE_PP_: from clkbuf_3_0_0__099567_ (91.3 um) to clkbuf_leaf_80__099567_ (3.9 um)
   [INFO FLW-0972] far clock sink u_writeout.g_bank\[1\].u_bank.entry_addr\[39\]$_DFFE_PP_: from wire33349 (121.3 um) to clkbuf_leaf_65__099575_ (6.4 um)
   [INFO FLW-0973] 6 far clock sinks moved to a leaf buffer of their branch

==========================================  ==============  ==============
stage (slow corner, ``func``)               run12           run14
==========================================  ==============  ==============
placement, setup WNS                        +0.4 ps         -2.2 ps
tree, setup repair                          1,063 endpoints 751 endpoints
tree, setup WNS after repair                -27.3 ps        +0.12 ps
                                            (``dma_bready``)
tree, hold buffers ``func`` / ``shift``     4,681 / 1,473   4,700 / 2,248
tree stage                                  34 min          66 min
global routing, extra iterations            10              12
global routes, setup / hold WNS             +0.12 / +8.0    +0.15 / +8.1 ps
==========================================  ==============  ==============

``dma_bready`` left the worst paths: the tree's repair ended with every endpoint
met. The stage's setup repair alone took 45 minutes (run12 21). Before the shift
session's repair, hold in ``shift`` read -128.4 ps at SS and -97.7 ps at FF, and
the session needed 2,248 buffers. Why ``shift`` needs 775 more buffers than in run12
was not traced. Global routing ended with no overflow.

Detailed routing took 65 minutes (peak 24.1 GB) and left no marker. The ECO's
measurement on the extracted layout (``5_4_eco.rpt``):

.. code-block:: text

   before slow: setup WNS -94.9 ps, TNS -4224.2 ps, 280 endpoints; hold WNS 13.1 ps, TNS 0.0 ps, 0 endpoints
   before fast: setup WNS 182.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS -13.9 ps, TNS -133.8 ps, 42 endpoints
   before: 127 pins over their slew limit, 0 over their capacitance limit
   before shift fast: hold WNS -13.9 ps, TNS -133.8 ps, 42 endpoints

Run12 measured -49.1 ps on 193 endpoints at this point. The worst endpoint is a
bank 2 macro's write data input (``g_macro[0]`` ``wd_in[58]``). The paths were not
read. The repair session, unlike run12's, met its 20 ps setup margin on every
endpoint (288 cells resized, 78 buffers) and hold at 8 ps with 163 buffers:

.. code-block:: text

   repair func, on global-route estimates for changed nets slow: setup WNS 20.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 30.6 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets fast: setup WNS 182.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 8.0 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets: 0 pins over their slew limit, 0 over their capacitance limit
   func setup guard: 5505 nets on the paths to 1050 endpoints with slack below 50 ps at the slow corner

The shift session and its full reroute were running when the session ended.

Not run
-------

The ECO stage's shift session and reroute and the sign-off had not finished when the
session ended, and the run was stopped. Its stages up to the routed and filled
database are kept in its build folder.
