Run run10: release 1.0, egress select copies, control macro gap, scan enable repair
===================================================================================

``make signoff NUM_CORES=10`` in a fresh clone of commit 3400bd5 with an empty
build folder, started at 00:32. During global routing the clone was brought to
commit 35581fe, whose changes touch only the ECO stage (``eco.tcl`` and the
``eco`` section of the configuration, which turns the ECO's repair off again)
and documents; the stages before the ECO stage read neither. The figures below
therefore stand for commit 35581fe. Against run9 the run carries:

=================================================  ==========================================  =========
change                                             run9's report line                          commit
=================================================  ==========================================  =========
one-hot bank select copies, one per 64-bit slice,  setup ``beat_count[0]`` to ``w_data[59]``   78a5bcf
and a W register that loads while empty            -52.7 ps
a halo's height between the stacked control        M4 spacing at the identity macro's          c95e604
macros                                             ``rd_out[0]``
scan enable slew repair after global routing       126 SE pins over 320 ps on global routes    3e3589a
=================================================  ==========================================  =========

Synthesis to global routing
---------------------------

Synthesis gave 109,263 cells (run9 108,969), among them the 32 ``bank_select``
flops. The floorplan check reads 53.9% utilization of the fixed outline (CI's
build of commit 35581fe, whose synthesis is the same).

==========================================  ==============  ==============
stage (slow corner, ``func``)               run9            run10
==========================================  ==============  ==============
placement, setup WNS                        -8.0 ps         +1.9 ps
tree, setup WNS after repair                -0.2 ps         -27.6 ps
tree, setup repair time                     44 min          86 min
tree, hold buffers ``func`` / ``shift``     4,698 / 1,736   4,930 / 2,275
tree, flop means (flow's M5 estimate)       570.0-618.5 ps  574.7-630.6 ps
tree, gate clock pins (same estimate)       253.9-294.8 ps  253.7-294.2 ps
global routes, setup / hold WNS             +0.2 / +8.2 ps  +0.2 / +8.0 ps
==========================================  ==============  ==============

The tree's setup repair started from 1,142 endpoints (run9 736) and ended at
-27.6 ps on ``dma_bready``; the repair after global routing met setup again
(68 endpoints) and inserted 103 hold buffers. The post-global-route hook then
inserted 139 buffers in 75 scan enable nets.

Routing and finish
------------------

Detailed routing took 44 minutes and ended with no marker: the gap between the
stacked control macros removed the M4 marker of run3, run6 and run9. The ECO
stage measured the routed database without repairing it (``ECO_REPAIR`` 0):

.. code-block:: text

   before slow: setup WNS -56.9 ps, TNS -4770.8 ps, 297 endpoints; hold WNS -44.3 ps, TNS -91.2 ps, 4 endpoints
   before fast: setup WNS 201.5 ps, TNS 0.0 ps, 0 endpoints; hold WNS -31.9 ps, TNS -2173.6 ps, 223 endpoints
   before: 88 pins over their slew limit, 0 over their capacitance limit

The worst setup path has moved from the egress to bank 3's write data. The head
pointer of bank 3's write queue (``head_select[3]``) drives the five-way head
mux of all 512 write data bits through five buffer levels (370 ps at SS), and the
macro's clock arrives 113 ps before the pointer's flop, against a planned lead of
30 ps (design review, row B4):

.. code-block:: text

   head_select[3]/CLK                                 560.8 ps
   flop, clock to QN                                 +102.3 ps
   place27886 .. place27866 (5 buffers)              +369.8 ps
   head mux (OA21, OA211), OAI22, 3 buffers          +262.1 ps
   wire to g_macro[0]/wd_in[99] (slew 240.7 ps)      +106.7 ps  = 1401.8 ps
   macro clock 447.7 + CRPR 34.2 - uncertainty 28 - setup 50 = 1344.9 ps required

The finish gave 129,134 cells without taps and fill, 44,341 um2 with the macros
(run9 128,497 cells, 44,229 um2).

Sign-off
--------

``signoff run signoff/hyrax_rxdp.toml -j 10 --record`` took 69 minutes and
wrote ``runs/signoff.csv``. Its last line:

.. code-block:: text

   SIGNOFF FAIL hyrax_rxdp (not signed off): 24 passed; failed: routing, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` fails only because nothing fails under its pending row any more (no
router marker), and the row is now removed. ``electrical`` fails on an item that
had no pending row: ``scan_in[8]`` meets its chain's first flop with no buffer.
The ports get their buffers before the scan chains are stitched after global
placement, so every scan input met a flop directly after stitching, and in run9
the tree stage's hold repair had put a buffer at all 16 by chance; in run10 it
left ``scan_in[8]``. With the pending list updated to this run,
``signoff run --only electrical`` on the same layout reads ``OPEN electrical 6
of 13 items passed``. The open items:

.. code-block:: text

   fail setup/func/SS: -0.056925 ns, u_writeout.g_bank[3].u_bank.head_select[3]$_SDFF_PP0_/QN to u_writeout.g_bank[3].u_bank.g_macro[0].u_sram.u_macro/wd_in[99]; 302 of 54282 endpoints miss, by 4.838 ns in all
   fail hold/func/SS: -0.02466 ns, scan_in[8] to u_writeout.g_bank[0].u_bank.entry_data[1698]$_DFFE_PP_/SI; 2 of 54228 endpoints miss
   fail hold/func/TT: -0.00948 ns, u_writeout.u_arbiter.input_data[254]$_DFF_P_/QN to u_writeout.g_bank[0].u_bank.g_macro[1].u_sram.u_macro/wd_in[126]; 15 of 54228 endpoints miss
   fail hold/func/FF: -0.029659 ns, u_writeout.u_arbiter.input_data[333]$_DFF_P_/QN to u_writeout.g_bank[0].u_bank.entry_data[333]$_DFFE_PP_/D; 153 of 54228 endpoints miss
   fail hold/shift/SS: -0.099584 ns, reg_wdata[29] to u_reg_port.held_wdata[29]$_DFFE_PP_/D; 54 of 54280 endpoints miss
   fail hold/shift/FF: -0.03087 ns, scan_in[9] to u_writeout.g_bank[1].u_bank.entry_data[1584]$_DFFE_PP_/SI; 244 of 54280 endpoints miss
   fail slew/func/SS: 88 pins over; worst u_writeout.g_bank[3].u_bank.entry_data[1110]$_DFFE_PP_/SI 0.4454 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.061077 ns (at most 0.04705), u_writeout.g_bank[0].u_bank.entry_data[2263]$_DFFE_PP_/CLK at 0.5897, mean 0.5286; 2 of 1886 port registers over
   fail slew/func/TT (clocks): 90.843 ps (at most 60), u_writeout.g_bank[3].u_bank.entry_data[1227]$_DFFE_PP_/CLK; 3 of 25899 pins over
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]

==============================================  ===============  ===============
sign-off figure (routed, extracted)             run9             run10
==============================================  ===============  ===============
setup, ``func``/SS                              -52.7 ps (207)   -56.9 ps (302)
hold, ``func`` SS / TT / FF                     met / -1.3 /     -24.7 / -9.5 /
                                                -17.5 ps         -29.7 ps
hold, ``shift`` SS / FF                         -114.6 / -36.1   -99.6 / -30.9
slew pins over, SS / TT / FF                    136 / 3 / 1      88 / 20 / 37
port skew, SS                                   passes           61.1 ps (2)
clock slew pins over 60 ps at TT                1                3
port buffers                                    pass             ``scan_in[8]``
DRC markers (166 of 828 windows)                0                0
router markers                                  1                0
power at the workload                           154.4 mW         154.5 mW
sign-off IR drop, VDD / VSS                     0.78 / 0.74%     0.77 / 0.86%
==============================================  ===============  ===============

The egress miss of run9 shrank: timed on the ECO stage's extraction at the slow
corner, the worst W register input is ``w_data[1000]`` at -19.5 ps (run9 -52.7 ps).
The worst setup miss is now bank 3's write data, whose head pointer has the same
fan-out (section Routing and finish). The port skew miss is new and comes from scan: a
chain's first flop is a port register of its ``scan_in`` port, and chain 12's
first flop is a bank 0 write queue flop 61 ps after the port registers' mean.
The ``func`` hold misses at SS come from the same chain heads, and at FF from
the arbiter's input data into bank 0, as in run9. The ``shift`` hold on the
register port's inputs is the miss that the ECO's shift margin was written for
(the ECO's repair is off).

Project checks on the routed layout
-----------------------------------

``make signoff`` then ran the project's checks with the finish's SPEF:

===============================================  ==============  ==============  ==========
figure                                           run9 SS / FF    run10 SS / FF   target
===============================================  ==============  ==============  ==========
insertion from ``core_clk``, max                 653.9 / 433.7   661.2 / 439.8   350
skew over the ``core_clk`` flops                 139.6 / 96.6    151.8 / 104.0   80
spread of the five gate clock pins               45.3 / 24.6     38.8 / 20.4     25
staging SRAM leads within 20 to 40 ps            6 / 8 of 16     4 / 10 of 16    16
SLVT share of the cells                          10.6%           12.5%           25%
===============================================  ==============  ==============  ==========

The scan shift simulation passes through all 16 chains (1,618 flops at most,
1,746 shift cycles), the four-state simulation passes (8 control outputs known
from 40 ns into reset), and the unclocked check passes in both modes. The
sign-off's own IR analysis passes both rails (0.77% on VDD, 0.86% on VSS) at
154.5 mW on the workload. Fed only at the chip's M8 crossings (``make
ir-chip-feed``), the drop is 1.18% (8.29 mV) on VDD and 1.14% (7.95 mV) on VSS,
worst at the block tracker macros (run9: 1.24% and 1.18% at 154.4 mW).

The tree met no budget stage it had missed in run9. The group means spread from
548.3 ps (ungated) to 601.5 ps (bank 1) at SS, and the stages below the regional
gates take about 395 ps against 180 in the stage budget (specification, section
Stage budget). The SLVT share rose by 1.9 points, and which stage added the
SLVT cells was not traced.

Hand-off views
--------------

``make signoff`` went on to ``make views liberty-check`` on the final database
and wrote every view. Each Liberty view matched flat timing of the routed netlist
and SPEF within 2 ps on 4,262 arcs at SS, TT and FF. The latency report gives the
gate clock pins at 210.7 to 247.6 ps at SS and the port registers' means at 504.9
to 511.8 ps (integration notes, section Clock root pin and trunk latency).
``make signoff`` took 4 hours 58 minutes in all and ended with status 2, from the
sign-off's FAIL and the clock figures.

Trials after the run
--------------------

Two trials ran beside this run, on their own copies, and neither is in it.

* The ECO stage with ``ECO_REPAIR=1`` on run9's routed database: the repair met
  hold (+8.0 ps with 704 buffers, the register inputs' shift margin included),
  took setup from -52.7 to -6.6 ps by threshold voltage swaps alone, and removed
  the slew violators (58 buffers in 40 nets). The reroute stopped at DRT-1231 on
  ``u_writeout.g_bank[1].u_bank.entry_data[1063]/D``, an untouched net, about 20
  minutes in. The restart without that net's wires (commit b95128a) stopped at
  another pin (``entry_data[1655]/SE``, a scan enable leaf), and the trial was
  stopped when this run's detailed routing needed the memory. ``ECO_REPAIR`` is 0
  in the release.
* Copies of the write queue head pointer, one per 64-bit lane, as for the egress
  select, in a copy of the head: the bench passes, and at placement (ideal clocks)
  the head pointer paths left the worst list, but the placement's worst fell from
  +1.9 to -30.4 ps, on ``write_merged`` into bank 2's merge select. Not committed.
* Buffers at the ``scan_in`` pins at stitching: on a global placement all 16 scan
  inputs meet a buffer (run10's own global placement: none of the 16).

Not run or not checked
----------------------

The ECO stage's repair did not run on this layout. The head pointer copies were
judged at placement only. The chain heads' port skew has no fix yet.
