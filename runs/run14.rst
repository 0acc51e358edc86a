Run run14: the write response path and the tree's far sinks (to global routing)
===============================================================================

Run14 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 79f857a with an
empty build folder, started at 19:42. It carries the RTL change of the
``dma_bready`` path (96245ab), the ECO's guard of the ``func`` critical nets
(72a5c47) and the tree stage's far-sink move (79f857a). The session ended during
its detailed routing, so this record covers the stages up to global routing.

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

Not run
-------

Detailed routing, the ECO stage and the sign-off had not finished when the session
ended, and the run was stopped. Its stages up to global routing are kept in its
build folder.
