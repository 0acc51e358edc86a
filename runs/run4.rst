Run run4: the frozen RTL from synthesis to GDS
==============================================

The frozen RTL (commit af345eb) taken from synthesis through placement, the
clock tree and global routing with the flow of commit 4123bda (``make synth
floorplan place`` at 8 threads, then ``make cts`` and ``make global-route`` at 12
threads, one after another, from an empty build folder).

Changes since run3
------------------

=====================================  =============================================================
change                                 reason (run3 figure)
=====================================  =============================================================
RTL of af345eb (``dma_wlast`` reset)   the four-state simulation failed on ``dma_wlast``
scan chains walked one pre-tree clock  11,791 hold endpoints after the tree, most of them shift
net at a time in each half strip       paths between flops of different trees; on run3's
(``scan_stitch.tcl``)                  placement the chains crossed between clock nets 15,479
                                       times, walked so they cross 639 times (110 mm of scan
                                       wire against 48 mm)
a ``BUFx2`` at each ``scan_out`` pin   ``electrical port_buffers`` failed on all 16 ports
electrical repair before global        2.7 ns slew on the scan enable branches and 164.5 fF on a
routing with ``scan_en`` and           ``scan_mode`` reset select, both nets constant in the
``scan_mode`` free                     flow's SDC; on run3's tree: 198 slew and 1 capacitance
(``global_route_prepare.tcl``)         violations fixed with 432 buffers in 95 s
hold repair in ``shift`` after the     ``shift`` hold -514.8 ps, ``reg_rdata`` output hold -378
tree (``shift_hold.tcl``)              ps, reset removal -93 ps, never timed by the flow; on
                                       run3's tree database TNS went from -47.6 to -4.7 ns
next tree: gate padding by measured    gate spread 128/108 ps, skew 410/326 ps (routed)
arrival, every tree balanced, trunk
rule on M6 and M7 only
register-enable gate trees padded      first tree of this pass (tree padding after each gate):
ahead of the gate                      1,115 setup misses up to -240 ps, most at the gates'
                                       ``ENA`` pins; repair stood at -152.8 ps for 100
                                       iterations and the stage was stopped after 87 minutes
detailed routing bounded at 30         50 of run3's 135 minutes went to markers that its rules
iterations                             could not clear
``make unclocked`` lifts ``scan_en``   OpenSTA's disabled ICG arc (19,218 pins with one edge)
in ``shift``
only ``core_clk`` trees balanced       a trial of this pass padded an ``mgmt_clk`` gate's tree to
                                       730 ps, the ``core_clk`` trees' arrival, and left 2,649
                                       hold endpoints
``scan_clk`` balanced between the      ``clocks`` skew in ``shift`` 528.7 ps (limit 500): the
domains in ``shift`` before hold       ``mgmt_clk`` flops at 237 ps against the core mean of 766
repair (``shift_hold.tcl``)            ps; on a trial tree the gap fell from 832.9 to 40.0 ps
                                       with 31 delay stages
arrays mapped without widening at      ``rtl`` could not pair 6,455 registers by name; synthesis
synthesis (``memory -nowiden``)        now gives 98,703 cells (run2: 98,289)
=====================================  =============================================================

The ECO stage still only measures (``ECO_REPAIR`` 0). Its repair session was run
once on run3's routed database (scratch folder, 4 threads): hold repair went
through all 8,811 endpoints in about 50 minutes and inserted 34 buffers (worst
hold from -291.9 to -188.1 ps at the slow corner), and setup repair then stopped
with ``RSZ-0074`` (no global route tree for a net of the routed database).

Synthesis and placement
-----------------------

Synthesis gave 98,703 cells (``synth_stat.txt``), and the gating script
(``gating_coverage.tcl`` on ``1_synth.odb``) printed::

   core_clk flops 23360, behind a regional gate 15820 (67.7%); staging macros 16 of 16 behind a bank gate
   PASS gating

``signoff run --only rtl -j 3`` with this synthesized netlist standing in for the
final one (a folder holding ``1_2_yosys.v`` and ``1_synth.odb`` as
``6_final.odb``) passed 7 of 8 items in 2,102 s; the eighth was the pending row
for run3's ``rtl`` miss, under which nothing failed any more. Its notes::

   note: compared only with scan_en = 0, scan_mode = 0
   note: not a full proof: 1 of 73794 compare points rest on 20000 random cycles (u_integrity.ingress.next_mask[0])

Placement (20 minutes from an empty build folder to ``3_place.odb``) stitched
23,354 ``core_clk`` and 83 ``mgmt_clk`` flops into 16 chains, and repair left
setup at -47.1 ps (TNS -5.29 ns, 273 endpoints, worst
``u_writeout.u_scheduler.outstanding_slots[28]``) at the slow corner and +176.6
ps at the fast corner. On a copy of ``3_place.odb``, ``make four-state`` passed
(8 control outputs known from 40 ns into reset to 400 ns after release) and
``make scan-shift`` passed (16 chains of 1,465 flops at most, 1,593 shift cycles).
