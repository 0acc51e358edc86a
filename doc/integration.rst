Integration notes
=================

The chip carries two Hyrax-RXDP instances, one beside each 400 GbE port's
transport and DMA engines. Each instance is a hard block, ``hyrax_rxdp``, with its
two 512-bit interfaces and ``core_clk`` on its west edge and the completion link,
register port, scan and the slow clocks on its north edge. Its ports and their
timing budgets are given in the interface specification (Hyrax-RXDP interface),
and its floorplan and clock plan in the specification (Hyrax-RXDP specification).


Clocks
------

``core_clk`` (941 ps) comes from the chip PLL through the chip's trunk. The
block's insertion delay, from its ``core_clk`` pin to each flop and SRAM clock pin,
is at most 350 ps, and the chip's trunk balances the port's blocks (transport
engine, DMA engine and this block) to that figure. Inside the block, ``core_clk``
passes the scan clock mux and a planned trunk to five taps, each driving one
regional clock gate. The chip's clock owner receives the latency from the
``core_clk`` pin to each tap and to each group of port registers, per corner, and
sets the chip trunk from them. The figures below are entered from the block's
first routed run.

=========================================  ===========  ===========
from the ``core_clk`` pin to               SS (ps)      FF (ps)
=========================================  ===========  ===========
integrity gate clock pin                   not yet run  not yet run
bank 0 gate clock pin                      not yet run  not yet run
bank 1 gate clock pin                      not yet run  not yet run
bank 2 gate clock pin                      not yet run  not yet run
bank 3 gate clock pin                      not yet run  not yet run
ingress port registers (mean)              not yet run  not yet run
DMA port registers (mean)                  not yet run  not yet run
completion link port registers (mean)      not yet run  not yet run
latest flop or SRAM clock pin              not yet run  not yet run
=========================================  ===========  ===========

``mgmt_clk`` (10 ns) is asynchronous to ``core_clk`` and is used only by the
register port. ``scan_clk`` (10 ns) is used only in scan shift, where
``scan_mode`` selects it for both domains at their roots inside the block. No port
of the block is on a divided clock.


Resets
------

``core_rst_n`` is asserted and released together with the port resets of the same
port's transport and DMA engines, with ``core_clk`` running, because neither side
of an AXI interface can resume a transfer that the other has forgotten. The block
needs no minimum pulse width. It holds its core reset for four ``core_clk`` edges
after release and then initializes its queue-pair context for 256 cycles, during
which its ingress, DMA and completion handshakes stay low. The two instances have
separate core resets.

``mgmt_rst_n`` is applied with the reset of the register requester and is
independent of ``core_rst_n``. What a reset of either domain alone does is given
in the interface specification, section Resets.

To leave scan shift, the chip's test control stops ``scan_clk``, lowers
``scan_en``, asserts both ``core_rst_n`` and ``mgmt_rst_n``, then lowers
``scan_mode``, and releases the resets after the functional clocks have run for at
least four cycles.


Pins
----

The west edge carries about 1,290 pins, one every 0.27 um, alternating on M4 and
M6. The north edge carries about 190 pins on M5. The order is kept in one
committed pin-order file (``flow/pin_order.txt``, written by
``flow/scripts/pin_order.py``) that the block's floorplan script reads, and it is
part of the hand-off.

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

Static drop adds across the levels, and the limit is shared between them. The
block keeps its own drop within 3% of the supply on each rail, measured from the
M7 by M8 crossings to all cell and macro pins, at the typical corner with the
workload's cell power and 4 mW for each 256x128 macro and 1.5 mW for each smaller
one. The chip's grid, from the bumps to those crossings, gets the chip's budget
less the block's 3%, which is 2% for a total of 5%.


Timing at the boundary
----------------------

The port budgets count from the mean clock arrival at the block's port registers,
and the port registers of each interface are kept within 5% of the period of their
mean. The block is timed alone with its inputs driven by a ``BUFx4_ASAP7_75t_R``
and its outputs loaded with 5 fF. The chip's flat timing can read hold inside the
block a few picoseconds worse than the block alone does, so the chip's flat run,
with the block's netlist and parasitics, is the one that decides the block's port
paths.

The macros inside the block have a typical view only and carry a 10% derate at all
corners. The block's figures that rest on them are estimates.


Hand-off views
--------------

The Makefile builds all views from a clean checkout and the installed tools.

=============  =========================================================================
view           content
=============  =========================================================================
GDS            the routed block with its SRAM macros
LEF            the abstract: outline, signal pins (M4 and M6 on the west edge, M5 on the
               north edge), the M7 supply pins, and obstructions on M1 to M7
Liberty        one file for each corner (SS, TT, FF), each written in a session that
               loads only that corner, from an SDC without a driving cell on the clock
               port, so that the clock-to-output and hold arcs of one corner do not take
               another's values
netlist        the final Verilog netlist with scan
SPEF           one file for each corner's extraction
SDC            one for each mode: ``func`` (``core_clk``, ``mgmt_clk``, port budgets)
               and ``shift`` (``scan_clk`` through both domains' clock muxes)
pin order      the committed pin-order file
clock figures  the per-tap and per-branch latencies of section Clocks, at SS and FF
=============  =========================================================================
