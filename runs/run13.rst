Run run13: the ECO's shift hold repair leaves the func-critical nets alone
=========================================================================

Run12's sign-off missed setup by 42.6 ps on ``dma_bvalid`` into the ``dma_bready``
register. The first cell after the port was a 32 ps hold buffer that the ECO's
shift session had placed, because that session times ``shift`` alone, whose setup
has a 10 ns period. Commit 72a5c47 makes the ``func`` repair session list every net
on the worst path to each endpoint with setup slack below ``ECO_SHIFT_GUARD``
(50 ps) at the slow corner, and the shift session marks those nets dont_touch for
its hold repair.

Run13 is ``make signoff NUM_CORES=8`` in a copy of run12's clone and build folder
(timestamps kept), brought to commit 72a5c47 at 19:37. Only the ECO stage's
inputs changed (``eco.tcl`` and the ECO section of the configuration), so make
started at the ECO stage from run12's routed database, and every stage before it
is run12's. The figures stand for commit 72a5c47 on the RTL of run12 (a899c28).

The ECO stage
-------------

The measure and repair sessions are the same as run12's and gave the same figures.
The guard listed 4,769 nets on the paths to 974 endpoints. The shift session found
267 endpoints inside its margin and placed 268 hold buffers, as in run12, but none
on ``dma_bvalid``, which now drives its port buffer directly. From
``5_4_eco.rpt``:

.. code-block:: text

   repair func, on global-route estimates for changed nets slow: setup WNS -6.4 ps, TNS -6.4 ps, 1 endpoints; hold WNS 25.9 ps, TNS 0.0 ps, 0 endpoints
   func setup guard: 4769 nets on the paths to 974 endpoints with slack below 50 ps at the slow corner
   shift repaired, on global-route estimates fast: hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   after: 0 routing markers, against 0 on the routed database
   after shift fast: hold WNS 0.1 ps, TNS 0.0 ps, 0 endpoints
   after slow: setup WNS -7.0 ps, TNS -15.4 ps, 6 endpoints; hold WNS 30.0 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 118.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 0.1 ps, TNS 0.0 ps, 0 endpoints
   after: 0 pins over their slew limit, 0 over their capacitance limit

The stage took 94 minutes, 58 of them in the detailed reroute at 8 threads. The
hold repair in ``shift`` was not short of room: no endpoint was left below its
margin with the guarded nets excluded.

Sign-off
--------

The finish gave 128,110 cells. Its last line:

.. code-block:: text

   SIGNOFF FAIL hyrax_rxdp (not signed off): 26 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``slack`` failed only on run12's hold row, under which nothing fails any more. The
row is removed. What is left:

.. code-block:: text

   fail setup/func/SS: -0.012355 ns (at least 0), dma_bvalid to u_writeout.u_egress.dma_bready$_SDFF_PP0_/D; 1 of 54284 endpoints miss, by 0.01235 ns in all
   fail slew/func/TT: 116.74 ps (at most 60), u_writeout.g_bank[2].u_bank.entry_merge[3]$_DFFE_PP_/CLK; 2 of 25900 pins over

==============================================  ===============  ===============
sign-off figure (routed, extracted)             run12            run13
==============================================  ===============  ===============
setup, ``func``/SS                              -42.6 ps (6)     -12.4 ps (1)
hold, worst over modes and corners              -0.02 ps (1)     +0.14 ps
clock slew pins over 60 ps at TT                3 (116.0 ps)     2 (116.7 ps)
slew, port skew, port buffers                   pass             pass
DRC and router markers                          0                0
power at the workload                           153.9 mW         153.9 mW
sign-off IR drop, VDD / VSS                     0.76 / 1.13%     0.76 / 1.12%
==============================================  ===============  ===============

The remaining setup miss is the ``dma_bready`` path itself. Its 12 cells through
the count's adder are what the ECO's repair could not shorten (-6.4 ps on its
estimates). The RTL now forms the register's next value without the adder
(96245ab), which the layout of run13 does not carry. Hold meets in both modes at
every corner, with 0.14 ps to spare at the worst endpoint. The clock slew pins are
the tree's far sinks, unchanged, since run13 keeps run12's tree.

Project checks on the routed layout
-----------------------------------

===============================================  ==============  ==============  ==========
figure                                           run12 SS / FF   run13 SS / FF   target
===============================================  ==============  ==============  ==========
insertion from ``core_clk``, max                 631.9 / 420.2   632.0 / 418.3   350
skew over the ``core_clk`` flops                 134.5 / 94.5    134.6 / 92.6    80
spread of the five gate clock pins               42.0 / 22.3     42.0 / 22.3     25
staging SRAM leads within 20 to 40 ps            6 / 5 of 16     6 / 5 of 16     16
SLVT share of the cells                          12.2%           12.2%           25%
===============================================  ==============  ==============  ==========

Scan shift passes through all 16 chains (1,618 flops at most, 1,746 shift
cycles), the four-state simulation passes, and the unclocked check passes in both
modes. Fed only at the chip's M8 crossings (``make ir-chip-feed``), the drop is
1.18% on VDD and 1.24% on VSS at 153.9 mW. The mutant draw of this RTL leaves
survivors 21, 92, 99 and 103, as in run12. The views were written, and each
Liberty view matched flat timing within 2 ps on 4,262 arcs at SS, TT and FF.
``make signoff`` ran from 19:37 to 23:21 and ended with status 2, from the
sign-off's FAIL and the clock figures.

With the pending list updated to this run, ``signoff run --only
electrical,slack`` on the same layout reads ``electrical`` PASS and ``slack``
OPEN. The ``clocks`` group was not run again.

Not run or not checked
----------------------

The RTL change of the ``dma_bready`` path and the tree stage's far-sink move
(79f857a) were not on this layout; run14 carries both.
