Clock and threshold checks
==========================

Three OpenROAD scripts measure the clock tree, the threshold-voltage mix and the
reach of the clocks on a layout database. Each prints a short report, writes it
to a file and exits non-zero when a target is missed or when it cannot run (a
missing or unreadable file, a variable not set, no clock tree, an arrival that
does not parse). The targets come from the specification, sections Clocks and
modes and Trunk and taps, and from the design review, case B4.

Scripts
-------

``flow/scripts/clock_figures.tcl`` runs once for each corner, in a session that
loads only that corner's Liberty files as the flow lists them
(``SLOW_LIB_FILES`` or ``FAST_LIB_FILES``), so that a latency never mixes the
corners. It reads the database and the platform's layer RC, sets
``::clock_tree_built``, reads the SDC and propagates every clock. It then reads
the SPEF if one is given or estimates placement parasitics, and the report says
which. Every figure is the late arrival of the rising edge, with the SDC's
derates, counted from the ``core_clk`` port. The sinks are the edge-triggered
registers on ``core_clk``, that is the flops and the 19 SRAMs. The tree is
walked from ``core_root_clk`` through buffers, inverters and clock gates, and
each sink is labelled with the regional gate above it (``ungated`` for none). A
copy of a regional gate made by clock tree synthesis counts as its original,
and its clock pin joins the gate spread.

======================================  =========  ==================================================
figure                                  target     definition
======================================  =========  ==================================================
clock pins without a rising arrival     0          ``core_clk`` sinks that the rising edge misses
insertion from ``core_clk``             350 ps     latest arrival over flops and SRAMs
insertion from ``core_root_clk``        reported   the same, less the arrival at the clock mux output
skew                                    80 ps      latest less earliest arrival over the flops
spread of the regional gate clock pins  25 ps      latest less earliest arrival at ``u_icg/CLK``
lead of each staging SRAM               20..40 ps  mean of its bank's flops less its clock pin
lead of the three control SRAMs         reported   mean of the ungated flops less its clock pin
======================================  =========  ==================================================

A bank's flops are those clocked through ``u_gate_bankN``, and a staging SRAM's
bank is the index in ``u_writeout.g_bank[N]``. The script stops if a staging
SRAM is clocked through another gate, if one of the five gates is not below
``core_root_clk`` or if a ``core_clk`` sink is reached other than through
buffers, inverters and clock gates.

``flow/scripts/vt_share.tcl`` counts standard cells by the suffix of the master
name (``_R``, ``_L``, ``_SL``). Every instance of a core class counts, tie cells
and clock tree buffers included. Fill and decap cells (class CORE SPACER), tap
cells (CORE WELLTAP), antenna and end cap cells and the macros are left out and
listed. A counted master without one of the three suffixes stops the script.
The target is an SLVT share of at most 25%.

``flow/scripts/unclocked_trunk.tcl`` runs once for each mode, with
``flow/constraints/func.sdc`` and ``shift.sdc`` in sessions of their own and the
slow corner's libraries. It takes every register clock pin (``all_registers
-clock_pins``), every SRAM clock pin and every ICG clock pin, and it fails on a
pin without a clock, on a pin with two or more clocks and on a pin that only one
clock edge reaches. No pin is meant to carry two clocks in either mode, because
``scan_mode`` holds both clock muxes. OpenSTA's ``check_setup -no_clock
-multiple_clock`` runs beside it and must be clean. The script also stops if an
SRAM has no register clock pin in the timing graph.

Commands
--------

``flow/checks.mk`` holds the targets. Each takes the database in ``CHECK_ODB``
and writes its reports to ``$(WORK)/checks``.

=================  ============================================  ======================================================
target             variables                                     reports
=================  ============================================  ======================================================
``clock-figures``  ``CHECK_ODB``, ``CHECK_SDC``, ``CHECK_SPEF``  ``clock_figures_slow.rpt``, ``clock_figures_fast.rpt``
``vt-share``       ``CHECK_ODB``                                 ``vt_share.rpt``
``unclocked``      ``CHECK_ODB``                                 ``unclocked_func.rpt``, ``unclocked_shift.rpt``
=================  ============================================  ======================================================

``CHECK_ODB`` defaults to ``$(RESULTS)/6_final.odb``, ``CHECK_SDC`` to
``$(RESULTS)/6_final.sdc``, and ``CHECK_SPEF`` is empty. For the clock tree
database::

   make clock-figures vt-share unclocked \
     CHECK_ODB=build/orfs/results/asap7/hyrax_rxdp/base/4_cts.odb \
     CHECK_SDC=build/orfs/results/asap7/hyrax_rxdp/base/4_cts.sdc

Both corners and both modes always run, and the target fails if any of them
does. With 4 threads a corner takes one to two minutes and a mode about 35 s.

Results
-------

The checks ran on the flow's clock tree database (``4_cts.odb`` with
``4_cts.sdc``, placement estimate) and on a stock tree built for development on
a copy of ``3_place.odb`` (``build/checks/4_cts.odb``). The stock tree came from
``repair_clock_inverters`` and ``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets`` with ``BUFx4f`` to ``BUFx12f``, the slow corner's
libraries and the project's ``DONT_USE`` list, then detailed placement. It has
none of the planned trunk.

=====================================  =============  =============  ==============  ==============
figure                                 flow, slow     flow, fast     stock, slow     stock, fast
=====================================  =============  =============  ==============  ==============
sinks without a rising arrival         0              0              186             186
insertion from ``core_clk``, max       858.1 ps       645.5 ps       1295.8 ps       731.5 ps
insertion from ``core_clk``, min       488.7 ps       338.6 ps       826.6 ps        458.9 ps
insertion from ``core_root_clk``, max  830.2 ps       628.7 ps       1186.2 ps       673.3 ps
skew over the flops                    369.4 ps       306.9 ps       469.2 ps        272.7 ps
spread of the gate clock pins          179.7 ps (5)   157.3 ps (5)   573.2 ps (7)    299.7 ps (7)
staging SRAM leads, min                -70.3 ps       -74.8 ps       -140.3 ps       -61.8 ps
staging SRAM leads, max                +68.0 ps       +70.7 ps       +12.3 ps        +40.3 ps
staging SRAM leads in 20..40 ps        4 of 16        0 of 16        0 of 16         3 of 16
control SRAM leads                     29.4..33.6 ps  35.8..40.0 ps  -62.5..26.6 ps  -31.0..18.9 ps
targets met                            5 of 20        1 of 20        0 of 20         3 of 20
=====================================  =============  =============  ==============  ==============

On the flow's tree every ``core_clk`` sink sees the rising edge, but insertion,
skew and the gate spread are far over their targets at both corners. The bank 3
gate's clock pin arrives last (418.7 ps at the slow corner, against 239.0 ps at
bank 0), and the mean arrival of bank 3's flops is the latest of the regions
(786.9 ps, against 697.4 ps for the ungated flops)::

   gate u_gate_bank0.u_icg/CLK                                   239.0 ps
   gate u_gate_bank3.u_icg/CLK                                   418.7 ps
   spread of the 5 regional gate clock pins                      179.7 ps   <= 25    FAIL

In banks 0 and 1 the SRAMs ``g_macro[2]`` and ``g_macro[3]`` lead by 26 to 29
ps at the slow corner, while ``g_macro[0]`` and ``g_macro[1]`` arrive 28 to 29
ps after the bank's flops. Bank 2's four SRAMs all arrive late (-14.5 to -70.3
ps) and bank 3's lead by 52.7 to 68.0 ps. These means are 28 to 113 ps later
than the region means in the clock tree stage's log (``FLW-0935``, 648.1 to
674.4 ps), which were taken in the same session as the tree, before timing
repair and detailed placement, with both corners' libraries loaded.

Clock tree synthesis cloned the bank 1 and bank 2 gates of the stock tree
(``clone_1_u_gate_bank1.u_icg``, ``clone_1_u_gate_bank2.u_icg``), and their
clock pins arrive about 500 ps after the originals at the slow corner. There the
placement estimate was also written as a SPEF and read back through
``CHECK_SPEF``, which gave the same figures.

====================  =======  ======  ======  =====  ==========
database              cells    RVT     LVT     SLVT   SLVT share
====================  =======  ======  ======  =====  ==========
flow ``3_place.odb``  102,683  83,590  12,186  6,907  6.7%
stock tree            106,462  86,614  12,461  7,387  6.9%
flow ``4_cts.odb``    122,748  97,619  17,575  7,554  6.2%
====================  =======  ======  ======  =====  ==========

In every database 10,738 tap cells and the 19 macros were left out, and there
was no fill or decap yet.

No clock pin lacks a clock or has two in either mode, and ``check_setup`` is
clean throughout. The clock reach check still fails, because some clock pins
see only the falling edge:

====================  =================  ================
database              ``func``           ``shift``
====================  =================  ================
flow ``3_place.odb``  186 of 23,593      19,404 of 23,593
stock tree            186 of 23,595      19,404 of 23,595
flow ``4_cts.odb``    0 of 23,592, PASS  19,218 of 23,592
====================  =================  ================

::

   clock pins that only one clock edge reaches   19218  <= 0  FAIL
     SRAM u_writeout.g_bank[0].u_bank.g_macro[0].u_sram.u_macro/clk

The cause is the ICG cell's Liberty model together with constant enables. The
rising arc from ``CLK`` to ``GCLK`` has no condition, while the falling arcs are
conditioned on ``ENA`` and ``SE``. Once a constant decides one of those
conditions, OpenSTA disables the unconditional arc, and ``GCLK`` keeps only its
falling edge (``report_edges`` on ``u_gate_bank0.u_icg`` in ``shift``)::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 39.93:48.71
     v -> v 35.08:42.40
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 34.58:41.84

In ``shift``, ``scan_en`` is 1 on the ``SE`` pin of every gate, so every flop and
SRAM behind a clock gate loses its rising edge, and with it its setup and hold
checks. The gate itself passes every edge with ``SE`` at 1, so the loss is the
timer's and not the design's. ``make unclocked`` therefore lifts the case value
of ``scan_en`` in ``shift`` (``FREE_PORTS=scan_en``, printed in the report);
``scan_en`` reaches only test enables and scan selects, so no clock can reach a
pin through it, and ``scan_mode`` still holds both clock muxes. ``func`` keeps
every case value, so a gate whose enable is tied high still fails there. On
run3's routed ``6_final.odb`` the ``shift`` run with ``scan_en`` free gave::

   case analysis lifted from: scan_en (an ICG passes every edge with its test enable at 1)
   register clock pins                           23450  scan_clk 23450
   SRAM clock pins                                  19  scan_clk 19
   clock gate clock pins                           123  scan_clk 123
   clock pins that only one clock edge reaches       0  <= 0  PASS
   PASS unclocked shift

In ``func`` on ``3_place.odb`` the synthesis gate ``_166206_`` has its
``ENA`` tied high (``TIEHIx1``), so the 186 flops behind it
(``u_control.u_context.prefetch_word`` and ``reload_state``) are untimed, and
``report_checks`` finds no path to or from ``prefetch_word[1][0]``. Clock tree
synthesis warns about the same pins (CTS-0179, no paths found). The flow's
``4_cts.odb`` has 123 clock gates against 124 and no such pin in ``func``.

Failures seen
-------------

=======================  =================================================  ===========================================================
script                   input                                              result
=======================  =================================================  ===========================================================
``clock_figures.tcl``    ``3_place.odb``, no tree                           ``FAIL clock figures: no clock tree below core_root_clk``
``clock_figures.tcl``    an SDC path that does not exist                    ``FAIL clock figures: build/checks/none.sdc can't be read``
``clock_figures.tcl``    stock tree                                         20 of 20 targets missed at the slow corner
``vt_share.tcl``         a copy with every third RVT core cell made SLVT    ``FAIL vt share: SLVT 34.0% of 106462 standard cells``
``vt_share.tcl``         a database path that does not exist                ``FAIL vt share: build/checks/missing.odb can't be read``
``unclocked_trunk.tcl``  an SDC with ``core_clk`` alone                     90 pins without a clock, ``check_setup`` errors
``unclocked_trunk.tcl``  ``core_clk`` and ``scan_clk``, ``scan_mode`` free  23,505 pins with two clocks
``unclocked_trunk.tcl``  ``shift``, ``scan_en`` held, no ``FREE_PORTS``      19,218 pins with one edge (run3, ``6_final.odb``)
``unclocked_trunk.tcl``  ``FREE_PORTS=scan_enx``                            ``FAIL unclocked: FREE_PORTS names scan_enx, which is no port``
=======================  =================================================  ===========================================================

Not checked
-----------

No routed database or extracted SPEF existed, so the routed case was run only
with a SPEF written from the placement estimate.
