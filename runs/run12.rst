Run run12: shift sessions that time the gated registers, the ECO stage with a setup margin and a shift session
==============================================================================================================

``make signoff NUM_CORES=10`` in a fresh clone of commit e1fc316 with an empty
build folder, started at 12:59. It carries the access engine's changes (d0edd6e,
a899c28), which run11 did not. The clone was brought forward three times while
the run went on, each time before the stage that the new commits change:

=========  ==================================================  ======================================
commit     change                                              brought in
=========  ==================================================  ======================================
4468c9a    shift sessions read the SEQ libraries without the   during placement, before the tree's
           clock gates' arc condition (``shift_liberty.tcl``)  shift hold session
6cfbd8d    the ECO stage: setup margin, five sessions with a   the running ECO repair session of the
           hold repair in ``shift``                            old stage was stopped, and the stage
                                                               started again from its measurement
2543b9c    the ECO's shift session keeps its buffers at the    before the ECO's shift session
           buffer limit
80fccb2    bench case ``merge_queue``, records                 before the sign-off
=========  ==================================================  ======================================

No stage before the tree reads any of these files, the ECO's measure and repair
sessions are the same in 6cfbd8d and 2543b9c, and 80fccb2 changes only the bench
and documents. The figures below therefore stand for commit 80fccb2.

Shift timing behind the clock gates
-----------------------------------

Run11's sign-off read shift hold -23.5 ps at FF into ``u_reg_file.access_addr``,
while the ECO stage had seen nothing there. The kit's ICG cells carry their CLK
to GCLK arc under ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 in
shift, OpenSTA drops the conditional arc, so every register behind a clock gate
was left without a clock in the flow's shift sessions. A session on run11's routed
layout with copies of the SEQ libraries without the condition read the sign-off's
figure exactly:

.. code-block:: text

   shift fast hold -23.5 tns -516.3      (copies without the condition, run11's SPEF)
   shift fast hold 6.5 tns 0.0           (the kit's libraries, same SPEF)

The tree stage's shift session (``shift_hold.tcl``) and the ECO stage's shift
sessions now read such copies, as the hand-off views already did. In this run the
tree's shift session balanced the ``mgmt_clk`` tree against all 25,811
``core_clk`` flops with 23 delay stages and repaired 801 endpoints with 1,473
buffers (run11: 660 endpoints, 1,333 buffers, gated flops unclocked).

Synthesis to routing
--------------------

Synthesis gave 109,296 cells (run11 109,263). The tree stage took 34 minutes.

==========================================  ==============  ==============
stage (slow corner, ``func``)               run11           run12
==========================================  ==============  ==============
placement, setup WNS                        +1.9 ps         +0.4 ps
tree, setup repair                          854 endpoints   1,063 endpoints
tree, setup WNS after repair                -1.7 ps         -27.3 ps
                                                            (``dma_bready``)
tree, hold buffers ``func`` / ``shift``     5,214 / 1,333   4,681 / 1,473
global routing, extra iterations            11              10
global routes, setup / hold WNS             +0.05 / +8.0    +0.12 / +8.0 ps
detailed routing                            42 min          45 min, 0 markers
==========================================  ==============  ==============

Global routing ended with no overflow, at 37.5% on M3 and 24.5% over all layers.

The ECO stage
-------------

Run11's repair met setup at +0.2 ps on its own parasitics, and the full reroute
took 50 endpoints back below zero. The stage now repairs setup with a margin of
20 ps over the reroute's change, and repairs hold in ``shift`` in a session of its
own on global-route estimates, 4 ps over the flow's 8 ps margin, before the
reroute. Its report (``5_4_eco.rpt``):

.. code-block:: text

   before slow: setup WNS -49.1 ps, TNS -2695.3 ps, 193 endpoints; hold WNS -5.6 ps, TNS -15.2 ps, 4 endpoints
   before fast: setup WNS 135.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS -26.2 ps, TNS -765.1 ps, 98 endpoints
   before: 105 pins over their slew limit, 0 over their capacitance limit
   before shift fast: hold WNS -26.2 ps, TNS -765.1 ps, 98 endpoints
   repair func, on global-route estimates for changed nets slow: setup WNS -6.4 ps, TNS -6.4 ps, 1 endpoints; hold WNS 25.9 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets: 0 pins over their slew limit, 0 over their capacitance limit
   shift repaired, on global-route estimates fast: hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   after: 0 routing markers, against 0 on the routed database
   after shift fast: hold WNS -0.0 ps, TNS -0.0 ps, 1 endpoints
   after slow: setup WNS -32.5 ps, TNS -38.6 ps, 7 endpoints; hold WNS 29.7 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 124.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS -0.0 ps, TNS -0.0 ps, 1 endpoints
   after: 0 pins over their slew limit, 0 over their capacitance limit

The repair session took 10 minutes. It fixed 18 slew nets with 25 buffers, took
setup to -6.4 ps on one endpoint (181 resized cells, 36 buffers) and hold to
+8.0 ps with 171 buffers. The shift session added 268 hold buffers and routed the
whole design again in 52 minutes. The stage took 71 minutes.

The new worst setup path starts at ``dma_bvalid`` and ends at the ``dma_bready``
register, whose path the tree stage had already left at -27.3 ps. Its first cell
after the port is a hold buffer (``hold40142``, 32 ps) that the shift session
placed on the input: in ``shift`` the input's minimum delay is counted from
``scan_clk``'s mean, and that session sees only the 10 ns setup of ``shift``. A
shift hold repair that leaves alone the nets of paths with little ``func`` setup
slack is the next step. It was not run.

Trials on run11's database
--------------------------

Before this run reached its ECO stage, the stage was tried at 4 threads on copies
of run11's routed database. Three forms stopped the repair session, and none is in
the stage:

* A split of clock leaf nets (a buffer among the far sinks of each leaf net with a
  flop clock pin over 50 ps at SS), for the clock slew miss. Made with odb after
  the SPEF was read, it stopped the next timing update with EST-0104; made in a
  session of its own, the next session's estimate stopped with EST-0005, because
  the new nets had no global route; ``insert_buffer`` stopped with a floating point
  exception; split first and routed globally, then estimated, the repair stopped
  with RSZ-0074 on an untouched net.
* A slew and capacitance margin of 20% for ``repair_design``: RSZ-0074 on a net
  that it had just buffered.
* A shift hold margin of 10 ps: 2,924 endpoints inside it against 72 below zero,
  and RSZ-0060 at the buffer limit after 1,405 buffers.

Sign-off
--------

The finish gave 128,110 cells without taps and fill (run11 129,595).
``signoff run signoff/hyrax_rxdp.toml -j 10 --record`` wrote ``runs/signoff.csv``.
Its last line:

.. code-block:: text

   SIGNOFF FAIL hyrax_rxdp (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` failed only because nothing fails under the pending row of the slew
pins any more, and the row is now removed. The open items:

.. code-block:: text

   fail setup/func/SS: -0.042569 ns (at least 0), dma_bvalid to u_writeout.u_egress.dma_bready$_SDFF_PP0_/D; 6 of 54284 endpoints miss, by 0.0821 ns in all
   fail hold/func/FF: -2.3e-05 ns (at least 0), u_writeout.u_arbiter.input_data[253]$_DFF_P_/QN to u_writeout.g_bank[1].u_bank.g_macro[1].u_sram.u_macro/wd_in[125]; 1 of 54230 endpoints miss, by 2.3e-05 ns in all
   fail hold/shift/FF: -2.3e-05 ns (at least 0), u_writeout.u_arbiter.input_data[253]$_DFF_P_/QN to u_writeout.g_bank[1].u_bank.g_macro[1].u_sram.u_macro/wd_in[125]; 1 of 54282 endpoints miss, by 2.3e-05 ns in all
   fail slew/func/TT: 116.01 ps (at most 60), u_writeout.g_bank[2].u_bank.entry_merge[3]$_DFFE_PP_/CLK; 3 of 25900 pins over

==============================================  ===============  ===============
sign-off figure (routed, extracted)             run11            run12
==============================================  ===============  ===============
setup, ``func``/SS                              -18.5 ps (50)    -42.6 ps (6),
                                                                 TNS -0.08 ns
hold, ``func`` SS / TT / FF                     met / met / met  met / met /
                                                                 -0.02 ps (1)
hold, ``shift`` SS / FF                         met / -23.5 ps   met / -0.02 ps
                                                (31)             (1)
slew pins over, SS / TT / FF                    28 / 17 / 31     0 / 0 / 0
port skew                                       passes           passes
clock slew pins over 60 ps at TT                3 (100.1 ps)     3 (116.0 ps)
port buffers                                    pass             pass
DRC markers (166 of 828 windows)                0                0
router markers                                  0                0
power at the workload                           154.3 mW         153.9 mW
sign-off IR drop, VDD / VSS                     0.77 / 0.80%     0.76 / 1.13%
==============================================  ===============  ===============

The shift sessions that time the gated registers cleared run11's shift miss, the
ECO's repair cleared every slew pin, and its setup margin held bank 3's head
pointer paths through the reroute. The setup miss left is the one port path that
the shift session lengthened (section The ECO stage). The hold misses are one
endpoint by 0.02 ps, which the reroute moved after the repair at an 8 ps margin.
The bench, mutants, coverage, equivalence and gate-level simulation ran on the RTL
with the access engine's changes and passed.

Project checks on the routed layout
-----------------------------------

===============================================  ==============  ==============  ==========
figure                                           run11 SS / FF   run12 SS / FF   target
===============================================  ==============  ==============  ==========
insertion from ``core_clk``, max                 651.5 / 440.6   631.9 / 420.2   350
skew over the ``core_clk`` flops                 130.3 / 106.4   134.5 / 94.5    80
spread of the five gate clock pins               41.7 / 22.0     42.0 / 22.3     25
staging SRAM leads within 20 to 40 ps            8 / 10 of 16    6 / 5 of 16     16
SLVT share of the cells                          12.6%           12.2%           25%
===============================================  ==============  ==============  ==========

The scan shift simulation passes through all 16 chains (1,618 flops at most,
1,746 shift cycles), the four-state simulation passes, and the unclocked check
passes in both modes.Fed only at the chip's M8 crossings (``make ir-chip-feed``),
the drop is 1.18% on VDD and 1.25% on VSS at 153.9 mW. The views were written and
each Liberty view matched flat timing within 2 ps on 4,262 arcs at SS, TT and FF.
``make signoff`` ran from 12:59 to 18:24, the ECO's first seven minutes twice, and
ended with status 2, from the sign-off's FAIL and the clock figures.

With the pending list updated to this run, ``signoff run --only
electrical,slack,clocks`` on the same layout reads ``electrical`` PASS and
``slack`` OPEN; its ``clocks`` group had not ended when this record was written.

Not run or not checked
----------------------

A second ECO round and the shift repair that protects ``func`` setup were not run.
The clock leaf split is not in the flow, so the clock slew miss has no fix in this
run. The area with the macros was not read.
