Integration notes
=================

The chip carries two Hyrax-RXDP instances, one beside each 400 GbE port's
transport and DMA engines. Each instance is a hard block, ``hyrax_rxdp``, with its
two 512-bit interfaces and ``core_clk`` on its west edge and the completion link,
register port, scan and the slow clocks on its north edge. Its ports and their
timing budgets are given in the interface specification (Hyrax-RXDP interface),
and its floorplan and clock plan in the specification (Hyrax-RXDP specification).

Every figure below names the run that made it. Run ``run10`` is the block's latest
routed layout and release 1.0 (record Run run10: release 1.0, egress select
copies, control macro gap, scan enable repair), and run ``run9`` the one before
it. The block is not signed off (section Not signed off).


Clocks
------

``core_clk`` (941 ps) comes from the chip PLL through the chip's trunk. The
block's insertion delay, from its ``core_clk`` pin to each flop and SRAM clock pin,
is at most 350 ps, and the chip's trunk balances the port's blocks (transport
engine, DMA engine and this block) to that figure. Inside the block, ``core_clk``
passes the scan clock mux and a planned trunk to five taps, each driving one
regional clock gate. The chip's clock owner receives the latency from the
``core_clk`` pin to each tap and to each group of port registers, per corner, and
sets the chip trunk from them.

Clock root pin and trunk latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root is the ``core_clk`` pin on the west edge, at y = 183.12 um (its row in
section Pin table), between the ingress and the write-data pins. The scan clock
mux sits at the pin (specification, section Trunk and taps). The figures below
are run10's, from the latency report that ``make views`` writes beside the Liberty
views: an ideal edge at the ``core_clk`` pin with no driving cell, the routed
layout's extracted parasitics, late arrivals without derates or uncertainty, each
corner in a session of its own, which are the conditions of the Liberty views.

=========================================  =======  =======  =======
from the ``core_clk`` pin to (ps)          SS       TT       FF
=========================================  =======  =======  =======
integrity gate clock pin                   247.6    191.8    161.8
bank 0 gate clock pin                      225.9    171.8    142.4
bank 1 gate clock pin                      234.2    180.4    151.3
bank 2 gate clock pin                      243.6    188.5    158.9
bank 3 gate clock pin                      210.7    166.4    143.3
ingress port registers, mean of 627        506.8    391.0    328.0
DMA port registers, mean of 1,110          504.9    389.4    326.3
completion link port registers, mean       511.8    394.9    330.6
of 136
mean of 25,828 flop and SRAM clock pins    533.1    412.4    347.3
latest flop or SRAM clock pin              624.3    489.6    416.8
=========================================  =======  =======  =======

The project's clock figures check, which adds the input buffer at the pin and the
5% derate, gives the insertion and skew of section Insertion and skew. The port
registers of each interface spread by 10.9 ps (ingress), 26.2 ps (DMA) and 45.7
ps (completion link) at SS in run9, each within 5% of the period of its mean. The
views' report of run10 gives spreads of 17.5, 21.8 and 21.2 ps at SS without
derates.

``mgmt_clk`` (10 ns) is asynchronous to ``core_clk`` and is used only by the
register port. ``scan_clk`` (10 ns) is used only in scan shift, where
``scan_mode`` selects it for both domains at their roots inside the block. No port
of the block is on a divided clock.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The chip's trunk balances the port's blocks to the block's planned insertion
delay of 350 ps. Inside the block the plan brings the trunk to the gate clock pins
within 130 ps, and holds the skew over all ``core_clk`` flops within 80 ps and the
five gate clock pins within 25 ps of each other
(specification, section Trunk and taps), and the port registers of each interface
within 5% of the period, 47.05 ps, of their mean (section Timing at the boundary).
The port budgets count from that mean.

Run10 misses these targets:

============================================  ========  ========  ========
figure (run10, routed, extracted parasitics)  SS        FF        target
============================================  ========  ========  ========
gate clock pins, latest                       265.6 ps  172.1 ps  130 ps
insertion from ``core_clk``, max              661.2 ps  439.8 ps  350 ps
skew over 25,809 ``core_clk`` flops           151.8 ps  104.0 ps  80 ps
spread of the five gate clock pins            38.8 ps   20.4 ps   25 ps
============================================  ========  ========  ========

These are the project's clock figures check, with the input buffer at the pin and
the 5% derate. The sign-off's port register skew fails in run10 at SS (61.1 ps)
and TT (51.0 ps) on two port registers, both the first flop of a scan chain, whose
``scan_in`` port makes it a port register; the functional port registers meet it
(run9 passed at every corner). The block of run10 therefore does not match a chip
trunk balanced to 350 ps: its clock arrives about 300 ps later at SS, and the
figures of the tables above, not the plan's, describe it.


Port budgets
------------

The budgets are the delay outside the block, counted from the mean clock arrival
at the block's port registers of that clock, with all minimum delays zero. Inputs
are driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF. In both modes
the setup uncertainty is 28 ps and the hold uncertainty 8 ps, cell and net delays
carry a derate of 5% early and late, and the SRAM macros 10% on their delays and
their setup and hold checks (the block's ``func`` and ``shift`` constraints;
interface specification, section Port timing).

.. list-table::
   :header-rows: 1
   :widths: 8 16 30 30 9 8 8

   * - mode
     - interface
     - inputs
     - outputs
     - clock
     - input (ps)
     - output (ps)
   * - ``func``
     - ingress stream
     - ``ing_tvalid``, ``ing_tdata``, ``ing_tkeep``, ``ing_tlast``, ``ing_tuser``
     - ``ing_tready``
     - ``core_clk``
     - 425
     - 425
   * - ``func``
     - DMA write channel and responses
     - ``dma_awready``, ``dma_wready``, ``dma_bvalid``, ``dma_bresp``
     - ``dma_awvalid``, ``dma_awaddr``, ``dma_awlen``, ``dma_awsize``,
       ``dma_awburst``, ``dma_wvalid``, ``dma_wdata``, ``dma_wstrb``,
       ``dma_wlast``, ``dma_bready``
     - ``core_clk``
     - 470
     - 470
   * - ``func``
     - completion link
     - ``cpl_ready``
     - ``cpl_valid``, ``cpl_data``
     - ``core_clk``
     - 375
     - 375
   * - ``func``
     - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``mgmt_clk``
     - 4,000
     - 4,000
   * - ``func``
     - scan, static (``scan_en`` and ``scan_mode`` held at 0)
     - ``scan_en``, ``scan_mode``, ``scan_in``
     - ``scan_out``
     - ``core_clk``
     - 425
     - 470
   * - ``func``
     - resets
     - ``core_rst_n``, ``mgmt_rst_n``
     -
     - none
     - at most 941 from the pin, clock latency ignored, no hold check
     -
   * - ``shift``
     - every port but the clocks (``scan_mode`` and ``scan_en`` held at 1)
     - all inputs: ``ing_*``, ``dma_*``, ``cpl_*``, ``reg_*``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``core_rst_n``, ``mgmt_rst_n``
     - all outputs
     - ``scan_clk``
     - 3,000
     - 3,000

The clocks are ``core_clk`` at 941 ps and ``mgmt_clk`` at 10 ns in ``func``, and
``scan_clk`` at 10 ns in ``shift``. Inside the block the register port's two
crossings are each bounded to one ``core_clk`` period, 941 ps, with no hold
requirement. ``dma_wready`` leaves 443 ps at SS for its path and the registers'
setup (specification, section The DMA write-ready path).

Run6 misses three of these budgets from inside at SS in ``func``: ``dma_wready`` to
the W output register gate's enable by 147.2 ps, ``ing_tkeep[43]`` to
``ing_tready`` by 123.7 ps and ``ing_tuser[33]`` to the ingress beat words by
66.3 ps; in ``shift`` the ``reg_wdata`` inputs miss hold by up to 77.5 ps (record
of run6, section Sign-off).


Resets
------

``core_rst_n`` is asserted and released together with the port resets of the same
port's transport and DMA engines, with ``core_clk`` running, because neither side
of an AXI interface can resume a transfer that the other has forgotten. The block
needs no minimum pulse width. Its ingress, DMA and completion handshakes fall
with the pin. It holds its core reset for four ``core_clk`` edges after release and
then initializes its queue-pair context for 256 cycles, during which those
handshakes stay low. The two instances have
separate core resets.

``mgmt_rst_n`` is applied with the reset of the register requester and is
independent of ``core_rst_n``. What a reset of either domain alone does is given
in the interface specification, section Resets, and summed up below.

To leave scan shift, the chip's test control stops ``scan_clk``, lowers
``scan_en``, asserts both ``core_rst_n`` and ``mgmt_rst_n``, then lowers
``scan_mode``, and releases the resets after the functional clocks have run for at
least four cycles.

Each reset alone
~~~~~~~~~~~~~~~~

Both pins are asserted asynchronously and released through a synchronizer of four
stages in their own domain; in the constraints they reach only those
synchronizers, within 941 ps of the pin and with no hold check (specification,
section Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset
     - during
     - after release
     - other ports and state
   * - ``core_rst_n`` alone
     - From the pin's fall, ``ing_tready``, ``dma_awvalid``, ``dma_wvalid``,
       ``dma_bready`` and ``cpl_valid`` are low. Data outputs are not specified
       while their valid is low. The registers see the reset from the third
       ``core_clk`` edge after the fall (the fourth when it falls just ahead of an
       edge).
     - The core reset stays asserted for four ``core_clk`` edges, then the
       context initialization takes 256 cycles, with the same outputs low. A
       beat can be accepted in the first cycle in which ``ing_tready`` is high.
     - The data path is cleared: packets in flight, staged blocks, tracker
       entries, parked blocks, outstanding writes, the error and pending maps and
       ``WINDOW_LOW``, ``WINDOW_HIGH`` and ``APP_TAG`` are lost. A register access
       made during the reset or the initialization waits, and ``reg_ack`` rises
       once it has completed after the initialization, so every read of
       ``STATUS`` returns 1. An access that the core side had not completed when
       the reset came is performed again after the initialization and
       acknowledged then. One that it had completed is acknowledged, possibly
       during the initialization, and its effect is lost with the reset.
   * - ``mgmt_rst_n`` alone
     - From the pin's fall ``reg_ack`` is low. ``reg_req`` is ignored from the
       second ``mgmt_clk`` edge after the fall (the third when it falls just
       ahead of an edge).
       ``reg_rdata`` is cleared from the third ``mgmt_clk`` edge after the fall
       (the fourth when it falls just ahead of an edge).
     - No new access starts until the core side's acknowledge is low, a few
       ``mgmt_clk`` cycles. A requester that holds ``reg_req`` high across the
       reset gets a new access, so a write can take effect twice.
     - An access that ``core_clk`` had taken completes there and takes effect,
       unacknowledged (a queue-pair write still waiting for its queue pair may be
       cancelled instead); one not yet taken is cancelled. The ingress, DMA and
       completion ports are not affected.

With ``scan_mode`` high the functional ports have no meaning, the synchronizers
are bypassed and the tester drives the resets directly in capture; both resets
must be asserted while ``scan_mode`` falls (specification, section Scan).


Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, with every flop
but the reset synchronizer stages a scan flop, stitched by location after global
placement and balanced. Run6's placed database holds 23,439 scan flops in chains
of 1,464 to 1,465 (the project's floorplan check), and the routed netlist shifts
through all 16 chains in 1,593 shift cycles (record of run6, section Clock tree on
the routed layout). Each chain's last flop reaches its ``scan_out`` through an AND
with ``scan_en`` and an output buffer, so ``scan_out`` stays low while ``scan_en``
is low. The ports:

==============  ===========================================================
port            use
==============  ===========================================================
``scan_mode``   static; high selects ``scan_clk`` at both clock roots and
                bypasses the reset synchronizers
``scan_en``     high in shift, low in capture; also holds every clock gate
                open through its test enable
``scan_clk``    10 ns shift clock, north edge
``scan_in``     16 chain inputs
``scan_out``    16 chain outputs
==============  ===========================================================

The ``mgmt_clk`` domain's flops form the tail of one chain (chain 0, as the flow
stitches it), after its ``core_clk`` flops and next to its ``scan_out`` pin. In
shift both domains run on ``scan_clk``, but the ``mgmt_clk`` tree is much shorter
than the ``core_clk`` tree, so the chain crosses once, from the late tree into the
early one. A lockup latch,
``scan_lockup`` (a ``DLLx1`` on the last ``core_clk`` flop's clock), holds the last
``core_clk`` bit for half a ``scan_clk`` cycle ahead of the tail, so that the
crossing does not depend on the skew between the trees; the chains are balanced
with the tail counted (specification, section Scan).

Shift is the state with ``scan_mode`` and ``scan_en`` high: ``scan_clk`` clocks both
domains through the root muxes, and every regional and register-enable clock gate
passes it. In capture ``scan_en`` is low and the gates follow their functional
enables. The documents give no sequence for entering shift beyond these levels;
the clock muxes, AND-OR cells safe only while ``scan_mode`` is static, may glitch
when it changes (specification, section Scan). Shift is left as in section Resets:
``scan_clk`` stopped, ``scan_en`` lowered, both resets asserted before
``scan_mode`` falls and held until the functional clocks have run four cycles.

In shift every port is timed on ``scan_clk`` at 3,000 ps (section Port budgets).
Run6's sign-off gives +4.794 ns of setup slack at SS in ``shift``, worst from
``scan_lockup``, and misses hold on the ``reg_wdata`` inputs (section Not signed
off).


Pins
----

The west edge carries 1,291 pins, one about every 0.27 um, alternating on M4 and
M6. The north edge carries 186 pins on M5, over the west logic and clear of the
staging array. The order is kept in one committed pin-order file
(``flow/pin_order.txt``, written by ``flow/scripts/pin_order.py``) that the
block's floorplan script reads, and it is part of the hand-off. Each pin's place
is given in section Pin table.

=====  ===================================================================================
edge   order
=====  ===================================================================================
west   north to south: ingress byte lanes 0 to 63 (each ``ing_tdata`` byte with its
       ``ing_tkeep`` bit), ``ing_tuser``, ``ing_tvalid``, ``ing_tready``, ``ing_tlast``,
       ``core_clk``, ``core_rst_n``, write-data byte lanes 0 to 63 (each ``dma_wdata`` byte
       with its ``dma_wstrb`` bit), ``dma_wlast``, ``dma_wvalid``, ``dma_wready``, the
       write address channel, the write response
north  west to east: completion link, register port, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_clk``
=====  ===================================================================================

The byte lane order is the transport and DMA engines' own, and the two 512-bit
buses run straight across to them without crossing.

``make check-pins``, run in CI on every floorplan, fails unless the placed pins
are exactly the pins of the order file, on the side it gives, in its order along
each side, on the layer that the floorplan script gives the pin's place in the
order (M4 for the first west pin and every second one after it, M6 for the
others, M5 on the north edge), and unless the committed order file equals its
generator's output. The project's floorplan check applies the same pin rules to
the placed database.


Power
-----

The block's supply pins are M7 straps 0.544 um wide running the full height of the
core, in VDD and VSS pairs 0.544 um apart, each rail at 10.8 um pitch. Inside the
block the grid continues on M6, M5 (denser over the staging macros), the macros'
M4 pins and the M1 and M2 rails.

The chip's M8 straps run horizontally across the block, VDD and VSS alternating,
each rail at 24 um pitch (12 um between neighbouring straps). Each lands by a via
at every crossing with an M7 pin of its own rail. The block's second IR run takes
its sources at exactly those crossings, with the chip's VSS straps at y = 24k um
and its VDD straps at y = 12 + 24k um from the block's lower edge. The chip places
the block at that phase of its M8 grid, or reruns the block's analysis at its own
phase.

Static drop adds across the levels, so the limit of 3% of the supply on each rail
is shared between them. The block's share is 2%, measured from the M7 by M8
crossings to all cell and macro pins, at the typical corner with the workload's
cell power and 4 mW for each 256x128 macro and 1.5 mW for each smaller one. The
chip's grid, from the bumps to those crossings, gets the other 1%.

Static IR drop
~~~~~~~~~~~~~~

Fed only at the chip's M8 crossings, at the phase above, with the workload's
154.5 mW, run10's routed layout drops 1.18% (8.29 mV) of the 0.7 V supply on VDD
and 1.14% (7.95 mV) on VSS, both worst at the block tracker macros near x = 83.4
um, y = 186 to 209 um (record of run10, section Project checks on the routed
layout). The sign-off's own analysis, which feeds the grid over all M7 pins and so
reads less, passes both rails with 0.77% on VDD and 0.86% on VSS (run10). Run9
dropped 1.24% at 154.4 mW.

The block's 1.18% is within its 2% share. The figure rests on the assumed macro
powers above, since the macros have a typical view only, and is an estimate.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Run10's sign-off (its power group) measured 154.5 mW (run9: 154.4 mW) for the
bench's workload run on the routed layout, at the typical corner in ``func`` with ``core_clk`` at
941 ps. The activity comes from a simulation without cell delays, so glitch power
is left out, and the macros' part is only what their views and the assumed figures
above state; the figure is an estimate.


Timing at the boundary
----------------------

The port budgets count from the mean clock arrival at the block's port registers,
and the port registers of each interface are kept within 5% of the period of their
mean. The block is timed alone with its inputs driven by a ``BUFx4_ASAP7_75t_R``
and its outputs loaded with 5 fF. The chip's flat timing can read hold inside the
block a few picoseconds worse than the block alone does, so the chip's flat run,
with the block's netlist and parasitics, is the one that decides the block's port
paths.

The macros inside the block have a typical view only, and their delays and their
setup and hold checks carry a 10% derate at all corners. The block's figures that
rest on them are estimates (setup and hold, the SRAM clock lead and the IR drop).


Hand-off views
--------------

The Makefile builds all views from a clean checkout and the installed tools:
``make views`` writes them from the final layout into ``build/orfs/views``, and
``make signoff`` runs it. In run10 the views of release 1.0 were written so, and
``make liberty-check`` compared each Liberty view with flat timing of the routed
netlist and its SPEF at the same corner: 4,262 arcs a corner (1,398 setup, 1,396
hold, 1,468 clock to output) agree within 2 ps at SS, TT and FF, with outputs
unloaded.

=================  =========================================================================
view               content
=================  =========================================================================
GDS                the routed block with its SRAM macros
LEF                the abstract: outline, signal pins (M4 and M6 on the west edge, M5 on the
                   north edge), the M7 supply pins, and obstructions on M1 to M7
Liberty            one file for each corner (SS, TT, FF), each written in a session that
                   loads only that corner, from an SDC without a driving cell on the clock
                   port, so that the clock-to-output and hold arcs of one corner do not take
                   another's values
netlist            the final Verilog netlist with the scan chains stitched
chain description  the 16 scan chains of that netlist, for the chip's test
SPEF               one file for each corner's extraction
SDC                one for each mode: ``func`` (``core_clk``, ``mgmt_clk``, port budgets)
                   and ``shift`` (``scan_clk`` through both domains' clock muxes)
pin order          the committed pin-order file; the placed pins are in section Pin table
clock figures      the per-tap and per-branch latencies of section Clocks, at SS and FF
=================  =========================================================================

The pin table of these notes is written by ``make pin-table`` from a placed
database (``PIN_TABLE_ODB``, the floorplan's by default; ``PIN_TABLE_RUN`` names
the run).


Not signed off
--------------

The sign-off's last word on run10, release 1.0, is ``SIGNOFF FAIL`` (record of
run10, section Sign-off). The figures in this document describe that release. The
later run13, not a release, is run12's layout with the register access engine that
takes DMA errors while a register write waits (specification, section Register
writes to a queue pair), taken again from the ECO stage, and its sign-off also ends
``SIGNOFF FAIL`` (record of run13, section Sign-off). The open items below are the
rows of the sign-off's pending list and of the project overview (Hyrax-RXDP,
section Closed and open), from run13:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - item
     - figure
     - run
   * - setup
     - -12.4 ps at ``func``/SS on 1 of 54,284 endpoints, ``dma_bvalid`` into
       the ``dma_bready`` register
     - run13
   * - clock insertion
     - 632.0 ps at SS, 418.3 ps at FF, against 350 ps
     - run13
   * - clock skew
     - 134.6 ps at SS, 92.6 ps at FF, against 80 ps
     - run13
   * - gate clock pins
     - spread 42.0 ps at SS against 25 ps (22.3 ps at FF meets it)
     - run13
   * - SRAM clock lead
     - 6 of 16 staging macros within 20 to 40 ps at SS, 5 of 16 at FF
     - run13
   * - clock slew
     - 116.7 ps against 60 ps at TT on 2 clock pins
     - run13
   * - cell count
     - 109,277 cells at the sign-off's synthesis (128,110 routed), about twice
       the plan's 50,000; the locked limits name 100,000
     - run13
   * - mutants
     - four mutants survive within the bars (29 of 30 and 17 of 20 caught),
       each with its reasoning or proof in the bench record
     - run13

Slew, port register skew, port buffers and hold, open on release 1.0, pass on run13.

The later run19, not a release, is the RTL of commit 96245ab with run15's stages (repeated
by run17 from an empty build folder) taken through the changed ECO stage. Its
sign-off ends ``SIGNOFF PASS hyrax_rxdp: 28 passed`` (record of run19, section
Sign-off). Its clock figures still miss the project's targets: insertion 646.6 ps
at SS and 428.1 ps at FF, skew 137.8 and 95.1 ps, gate spread 41.8 ps at SS, and
10 and 7 of 16 staging SRAM leads in range (record of run19, section The project's
checks). A chip that takes run19's layout needs its clock latency from that run's
views (``make views``; their Liberty check passed at SS, TT and FF).

With the kit's libraries the timer passes no clock through a clock gate in shift,
because ``scan_en`` fixes the condition of the gate's clock arc. The flow's shift
sessions (the hold repair after the tree and the ECO stage's shift session) and the
hand-off views therefore read copies of the SEQ libraries without that condition,
as the sign-off's timing does. The project's unclocked check lifts ``scan_en`` and
passes in both modes (run6).


Pin table
---------

.. include:: pin_table.rst
