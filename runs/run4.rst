Run run4: the frozen RTL from synthesis to global route
=======================================================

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

Clock tree
----------

The tree stage took 1 hour 48 minutes at 12 threads, 88 minutes of it in repair,
and the shift hold session 8 minutes more (``4_1_cts.log``,
``4_2_shift_hold.log``). The project's scripts built the trunk (21 repeaters, 126
nets for the tree builder), padded the gates and balanced the 123 ``core_clk``
trees; the ``mgmt_clk`` gate's tree was left out (``FLW-0938``)::

   gate integrity: clock pin at 346.5 ps after balance
   gate bank0: clock pin at 347.7 ps after balance
   gate bank2: clock pin at 386.6 ps after balance
   123 core_clk trees to balance, 2 others left out
   123 trees: flop means 682.1 to 735.2 ps after balance, 839 delay repeaters
   SRAM clock u_gate_bank1.gated_clk: lead 30.3 ps with 3 delay stages
   SRAM clock u_gate_bank3.gated_clk: lead 33.6 ps with 7 delay stages

Repair in ``func`` found 1,638 setup endpoints (-125.0 ps) and left 2 at -69.6 ps
(``_167116_/ENA``), then fixed all 2,354 hold endpoints with 5,976 buffers. The
shift session moved the ``mgmt_clk`` flops from 709.7 ps ahead of the
``core_clk`` flops' mean to 28.3 ps behind it with 31 delay stages, and fixed
hold in ``shift``::

   shift before slow: hold WNS -181.1 ps, TNS -1479.5 ps, setup WNS 4661.3 ps
   shift before fast: hold WNS -84.6 ps, TNS -746.4 ps, setup WNS 5694.1 ps
   shift after slow: hold WNS 17.9 ps, TNS 0.0 ps, setup WNS 4520.1 ps
   shift after fast: hold WNS 8.0 ps, TNS 0.0 ps, setup WNS 5633.5 ps

Run3's tree left 11,791 hold endpoints after its repair and -514.8 ps in
``shift``. On a copy of ``4_cts.odb`` (both corners, placement parasitics, clock
wires on M5, ``func``) setup is -99.6 ps at the slow corner (TNS -0.91 ns), +115.8
ps at the fast corner, and hold is met at both (+18.8 and +4.6 ps). The worst
paths::

   _167116_/ENA (ICGx4_ASAP7_75t_L)                  1282.64 1382.20  -99.56 (VIOLATED)
   u_integrity.ingress.ing_tready$_SDFF_PP0_/D        1487.81 1570.55  -82.75 (VIOLATED)
   u_writeout.u_egress.dma_bready$_SDFF_PP0_/D        1478.25 1526.78  -48.53 (VIOLATED)
   u_integrity.ingress.beat_words[0]$_DFFE_PP_/D      1492.86 1540.52  -47.66 (VIOLATED)

All four start at input ports, whose budgets count from the mean register
arrival (696.9 ps). ``_167116_`` gates the 513 flops of the W output register,
and its enable (``u_writeout.u_egress.send``) follows ``dma_wready`` through six
cells. Its clock pin arrives at 423.4 ps, since six levels of tree lie below it,
so the enable has 274 ps less than a flop's input. The three flops capture at
606 to 610 ps, some 90 ps ahead of the mean, and hold buffers on their port
paths (``hold37277``, ``hold31111``, ``hold31364``) add 100 ps to
``ing_tready``. The port registers themselves sit near the mean: a scratch session
on the same database (slow corner, late arrivals) found 1,463 of 1,465 port
registers within 40 ps of the ``core_clk`` mean of 710.9 ps, the other two
(``u_writeout.u_egress.dma_wdata[60]`` and ``[181]``) 64 and 53 ps early. What
the port paths lose is the 5% derate on the launch and capture trees, some 70 ps
at this insertion.

The project's clock script on a copy of ``4_cts.odb`` (``make clock-figures``,
placement parasitics, the platform's clock wire estimate):

=============================================  =========  =========  ==========
figure                                         slow       fast       target
=============================================  =========  =========  ==========
insertion from ``core_clk``, max               984.5 ps   711.8 ps   350 ps
skew over 23,360 ``core_clk`` flops            436.1 ps   322.8 ps   80 ps
spread of the regional gate clock pins         104.8 ps   110.0 ps   25 ps
staging SRAM leads within 20 to 40 ps          6 of 16    6 of 16    16 of 16
=============================================  =========  =========  ==========

The tree builder cloned the bank 2 gate (``clone_1_u_gate_bank2.u_icg``, 486.8 ps
at the slow corner against 471.1 ps for the gate itself), which the script counts
as a sixth gate. At the slow corner the staging SRAMs of rows 0 and 1 of banks 0
to 2 lag their bank flops by 20 to 25 ps, those of rows 2 and 3 lead by 32 to 37
ps, and bank 3's lead by 50 to 66 ps; the lead loop set one delay chain per bank
on the flow's estimate, and the two macro pairs of a bank sit far apart. ``make
vt-share`` gave 9.0% SLVT of 117,865 cells, and ``make unclocked`` passed in both
modes.

Global route
------------

The stage took 65 minutes at 12 threads (``5_1_grt.log``). The scan enable tree
(469 leaf and 24 branch buffers and a root for 23,578 pins) came first, then
electrical repair with ``scan_en`` and ``scan_mode`` free::

   [INFO RSZ-0034] Found 279 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 609 buffers in 269 nets.

Global routing needed 21 extra iterations (48.5 minutes) and ended with no
overflow: 28.9% of the derated resources, M3 the fullest at 40.4%, 1,778,459 um
of wire. Antenna repair found no violation. The stage repairs nothing after
global routing (run3 found hold repair there too slow), so the figures below are
the tree's repaired netlist on global-route parasitics, measured on a copy of
``5_1_grt.odb`` (both corners, ``func``)::

   slow: setup WNS -595.5 TNS -177386.2 hold WNS -363.2 TNS -56625.7
   fast: setup WNS -272.0 TNS -1995.1 hold WNS -349.6 TNS -78889.6

Against -99.6 ps and met hold on placement parasitics, the routes cost 500 ps.
The worst setup paths run from ``u_writeout.u_arbiter.input_data`` (about 260 um
north) to the write data pins of bank 3's macros (about 80 um) and to bank 3's
``entry_data`` registers::

   u_writeout.u_arbiter.input_data[185]$_DFF_P_/QN     807.9
   place28591/Y (BUFx5_ASAP7_75t_L)                    858.2   net of 133 um
   _097383_/Y (INVx3_ASAP7_75t_R)                     1276.4   net of 104 um, 13 pins
   place26990/Y (BUFx6f_ASAP7_75t_L)                  1403.4   net of 145 um, 7 pins
   _119407_/Y (AO21x1_ASAP7_75t_R)                    2089.2
   u_writeout.g_bank[3].u_bank.g_macro[1].u_sram.u_macro/wd_in[57]   -595.5 ps

(half-perimeter lengths). Placement buffered these nets for the average wire of
the platform's estimate, while the routes run on M2 to M4, whose resistance in
this kit is 20 to 46 ohm a micron, and 686 ps of the last stage is wire. The
worst hold paths capture at bank 1 registers whose clock arrives at 1,149 ps on
global-route parasitics, against 621 ps at their launch, so the bank trees'
routed wire adds up to 500 ps as well. Detailed routing was not started: timing
is far from met, and a routed database would only repeat these misses.

Run4's layout picture (``runs/pictures/run4_tree.png``, the global-route
database, cells by unit and clock cells black) shows why: each bank's
registers spread along the channels between all the macro columns rather than
in their own bank's channel, and bank 3's registers (pink) reach from the
north-east corner to the south edge.

What the next pass will change
------------------------------

================  ===============================================================
class             change
================  ===============================================================
setup             each bank's registers placed in a region next to its own
                  macros (design review B5); setup repair on global-route
                  parasitics before detailed routing, with hold left to the
                  tree's repair; gate splitting or a later gate clock pin for the
                  W output register's gate, whose enable follows ``dma_wready``
hold              the same regions, so that bank trees are short and their
                  routed delay follows the estimate
insertion         shorter bank trees from the same regions, and trees balanced
                  to a common target rather than to the latest tree, since the
                  5% derate on some 700 ps of insertion costs about 70 ps on
                  every path
clock figures     one delay chain for each SRAM macro pair; the regional gates
                  now stay firm through the tree builder, which clones only a
                  gate that is not fixed (a scratch tree stage on this placed
                  database made no clone)
================  ===============================================================

Trials on run4's placed database
--------------------------------

Two changes to the tree scripts were tried on copies of ``3_place.odb`` with the
tree stage alone (``do-cts`` at 4 threads, repair replaced by a stub, 26 and 34
minutes), then measured with ``make clock-figures``:

- With the regional gates firm through the tree builder (commit 99cd0e7), the
  builder made no clone of a gate.
- With each bank's SRAM delay set by its latest macro and the early macros
  trimmed alone (commit 9d6aadd), the flow placed every staging macro within 16
  to 35 ps of its bank flops in its own estimate (``FLW-0931``, ``FLW-0939``).

================================  ==================  ==================
figure, slow / fast corner        flow of d4333eb     flow of 9d6aadd
================================  ==================  ==================
skew over the ``core_clk`` flops  272.2 / 269.3 ps    272.4 / 269.3 ps
spread of the five gate pins      84.3 / 73.9 ps      84.3 / 73.9 ps
bank 0 leads, rows 0-1 / 2-3      -31 / 25 ps         0 / 15 ps
bank 1 leads, rows 0-1 / 2-3      -9 / 48 ps          13 / 29 ps
bank 2 leads, rows 0-1 / 2-3      -9 / 48 ps          -5 / 12 ps
bank 3 leads                      56 to 69 ps         56 to 69 ps
staging leads within 20 to 40     2 / 0 of 16         2 / 4 of 16
================================  ==================  ==================

The spread inside a bank fell from about 57 ps to 15 ps, but the check differs
from the flow's figures by 15 to 45 ps, lower for banks 0 to 2 and higher for
bank 3, since it keeps the platform's clock wire estimate where the flow
estimates clock wires on M5. Bank 3 got no trim, because none of its macros led by
more than 40 ps in the flow's estimate (the latest by 21.6 ps). Without
repair these trees' skew is 272 ps at the slow corner, against 436 ps on run4's
repaired tree database; whether the repair, the legalization or the gate clone
made the difference was not traced.
