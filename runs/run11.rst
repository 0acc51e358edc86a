Run run11: scan chain heads on the ungated trunk, the ECO stage's repair and full reroute
========================================================================================

``make signoff NUM_CORES=10`` in a fresh clone of commit b549fd1 with an empty
build folder, started at 06:29. While synthesis and placement ran, the clone was
brought to commit 21f2c90. The commits between touch only the ECO stage
(``eco.tcl`` and the ``eco`` section of the configuration), the specification,
the bench and the run records, and no stage before the ECO stage reads any of
them; the sign-off's bench ran the bench of 21f2c90. The figures below therefore
stand for commit 21f2c90. The access engine's changes (d0edd6e, a899c28) came
later and are not in this layout. Against run10 the run carries:

=================================================  ==========================================  =========
change                                             run10's report line                         commit
=================================================  ==========================================  =========
a buffer at each ``scan_in`` pin                   ``port_buffers``: ``scan_in[8]``            7313c3b
each chain starts at the ungated ``core_clk``      port skew 61.1 ps at SS on chain 12's head  fdd47fe
flop nearest its ``scan_in`` pin                   (``g_bank[0]`` ``entry_data[2263]``)
the ECO stage repairs (``ECO_REPAIR`` 1), reads    the routed layout unrepaired: setup         22a742d
the SPEF once per corner, repairs setup on every   -56.9 ps, hold -29.7 ps, 88 slew pins
endpoint and routes the whole design again from
the guides
=================================================  ==========================================  =========

Synthesis to global routing
---------------------------

Synthesis gave 109,263 cells, as in run10. The stitching started each chain at an
arbiter ``input_data`` flop on the trunk's free branches, 35 to 60 um from its
``scan_in`` pin.

==========================================  ==============  ==============
stage (slow corner, ``func``)               run10           run11
==========================================  ==============  ==============
placement, setup WNS                        +1.9 ps         +1.9 ps
tree, setup repair                          1,142 endpoints 854 endpoints
                                            in 86 min       in 44 min
tree, setup WNS after repair                -27.6 ps        -1.7 ps
tree, hold buffers ``func`` / ``shift``     4,930 / 2,275   5,214 / 1,333
global routing, extra iterations            10              11
global routes, setup / hold WNS             +0.2 / +8.0 ps  +0.05 / +8.0 ps
==========================================  ==============  ==============

The tree stage took 61 minutes (run10 1 hour 42). Global routing ended with no
overflow, at 37.8% usage on M3 and 25.1% over all layers. The repair after it
met setup (90 endpoints), inserted 237 hold buffers, and the scan enable repair
inserted 131 buffers in 71 nets.

Routing and the ECO stage
-------------------------

Detailed routing took 42 minutes and left no marker. The ECO stage then measured
the routed database, repaired it and routed the whole design again from the
guides, in 56 minutes:

.. code-block:: text

   before slow: setup WNS -66.4 ps, TNS -6830.4 ps, 373 endpoints; hold WNS 22.4 ps, TNS 0.0 ps, 0 endpoints
   before fast: setup WNS 186.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS -16.2 ps, TNS -59.0 ps, 12 endpoints
   before: 64 pins over their slew limit, 0 over their capacitance limit
   reroute: 1710 nets changed by the ECO, the whole design routed again from the guides
   after: 0 routing markers, against 0 on the routed database
   after slow: setup WNS -18.5 ps, TNS -257.2 ps, 50 endpoints; hold WNS 29.6 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 187.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS -3.0 ps, TNS -6.6 ps, 3 endpoints
   after: 33 pins over their slew limit, 0 over their capacitance limit

The repair fixed 20 slew nets with 24 buffers, met setup on its parasitics (+0.2 ps
from -66.4, by 110 threshold voltage swaps, 10 upsizes and 8 buffers) and hold with
571 buffers, the register inputs' shift margin included. The reroute of the
whole design took 38 minutes at 10 threads and 30 GB. Its wires differ from those
the repair was timed on (global routes for the changed nets, the first routing's
SPEF for the rest), so 50 setup endpoints and 3 fast-corner hold endpoints miss
again after it, by much less than before. A second round would repair on the new
extraction; the stage runs one.

Trial on run10's database
-------------------------

Before this run reached its ECO stage, the stage with ``ECO_REPAIR`` 1 and the
incremental reroute of commit 1e766bf ran at 4 threads on a copy of run10's
routed database. Its repair took setup from -56.9 to -6.7 ps (by then on 10% of
the endpoints, 638 threshold voltage swaps), met hold with 711 buffers and fixed
23 slew nets. The incremental reroute stopped at DRT-1231 at 90% of its first
iteration, 14 minutes in, on ``u_writeout.g_bank[2].u_bank.capture_data[473]/SE``,
a net that the ECO had not touched (run9's database had stopped twice in the same
way). The reroute from the guides that followed passed its first iteration (31
minutes, 51,512 violations) and was stopped in its second to leave the memory to
this run's detailed routing. The stage now goes straight to the reroute from the
guides, and repairs setup on every violating endpoint.

Clock pin slew
--------------

The three clock pins over 60 ps at TT in run10 sit on leaf nets that the tree
builder clustered over about 100 um of a bank (``clknet_3_6_0__101148_``: a
``BUFx12f`` at y = 247 um and a flop at y = 342 um). On run10's final SPEF the
slow corner reads 96.3 and 97.1 ps at the two worst pins. A buffer placed among
the far sinks of each such net, edited into a copy of run10's database, took the
two worst pins off the list on placement estimates. Those estimates read far above
the SPEF (150.9 against 96.3 ps at the worst pin), so the trial is only a sign, and
the edit is not in the flow.

Sign-off
--------

The finish gave 129,595 cells without taps and fill (run10 129,134).
``signoff run signoff/hyrax_rxdp.toml -j 10 --record`` wrote ``runs/signoff.csv``.
Its last line:

.. code-block:: text

   SIGNOFF FAIL hyrax_rxdp (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` failed only because nothing fails under the pending row of the
``scan_in`` port buffers any more, and the row is now removed. The open items:

.. code-block:: text

   fail setup/func/SS: -0.018451 ns, u_writeout.g_bank[3].u_bank.head_select[4]$_SDFF_PP0_/QN to u_writeout.g_bank[3].u_bank.g_macro[1].u_sram.u_macro/wd_in[66]; 50 of 54282 endpoints miss, by 0.2572 ns in all
   fail hold/shift/FF: -0.023546 ns, u_reg_port.held_addr[0]$_DFFE_PP_/QN to u_reg_file.access_addr[0]$_DFFE_PP_/D; 31 of 54280 endpoints miss, by 0.2839 ns in all
   fail slew/func/SS: 28 pins over; worst _131391_/A1 0.3288 ns (at most 0.32), _152330_/B 0.3283 ns (at most 0.32)
   fail slew/func/FF: 31 pins over; worst _152330_/B 0.3336 ns (at most 0.32), _152450_/B 0.3336 ns (at most 0.32)
   fail slew/func/TT (clocks): 100.12 ps (at most 60), u_writeout.g_bank[3].u_bank.entry_data[1759]$_DFFE_PP_/CLK; 3 of 25899 pins over

==============================================  ===============  ===============
sign-off figure (routed, extracted)             run10            run11
==============================================  ===============  ===============
setup, ``func``/SS                              -56.9 ps (302)   -18.5 ps (50)
hold, ``func`` SS / TT / FF                     -24.7 / -9.5 /   met at all three
                                                -29.7 ps
hold, ``shift`` SS / FF                         -99.6 / -30.9    met / -23.5 ps
slew pins over, SS / TT / FF                    88 / 20 / 37     28 / 17 / 31
port skew                                       61.1 ps (2)      passes
clock slew pins over 60 ps at TT                3 (90.8 ps)      3 (100.1 ps)
port buffers                                    ``scan_in[8]``   pass
DRC markers (166 of 828 windows)                0                0
router markers                                  0                0
power at the workload                           154.5 mW         154.3 mW
sign-off IR drop, VDD / VSS                     0.77 / 0.86%     0.77 / 0.80%
==============================================  ===============  ===============

The chain heads on the free branches cleared the port skew and the ``func`` hold
misses at SS, and the ECO stage cleared hold in ``func`` and at SS in ``shift``.
The shift hold left at FF is inside the mgmt domain (register port into register
file), which the ECO's repair does not time in ``shift``. The setup miss is the
same head pointer fan-out as in run10, shrunk by the repair but reopened by the
full reroute. With the pending list updated to this run, ``signoff run --only
electrical,slack`` on the same layout reads ``open: slack, electrical``.

Project checks on the routed layout
-----------------------------------

===============================================  ==============  ==============  ==========
figure                                           run10 SS / FF   run11 SS / FF   target
===============================================  ==============  ==============  ==========
insertion from ``core_clk``, max                 661.2 / 439.8   651.5 / 440.6   350
skew over the ``core_clk`` flops                 151.8 / 104.0   130.3 / 106.4   80
spread of the five gate clock pins               38.8 / 20.4     41.7 / 22.0     25
staging SRAM leads within 20 to 40 ps            4 / 10 of 16    8 / 10 of 16    16
SLVT share of the cells                          12.5%           12.6%           25%
===============================================  ==============  ==============  ==========

The scan shift simulation passes through all 16 chains (1,618 flops at most,
1,746 shift cycles), the four-state simulation passes, and the unclocked check
passes in both modes. Fed only at the chip's M8 crossings (``make ir-chip-feed``),
the drop is 1.19% (8.3 mV) on VDD and 1.14% (7.96 mV) on VSS at 154.3 mW. The
views were written and each Liberty view matched flat timing within 2 ps on 4,262
arcs at SS, TT and FF. ``make signoff`` took 4 hours 58 minutes and ended with
status 2, from the sign-off's FAIL and the clock figures.

Not run or not checked
----------------------

A second ECO round, which would repair on the extraction of the rerouted
layout, was not run. The access engine's changes after this run (d0edd6e and
a899c28) have passed the bench, mutants, coverage and proofs but not synthesis
or layout. The area with the macros was not read for this run.
