Gate-level simulations
======================

Two simulations run the flow's netlist in Icarus Verilog 13 with the kit's
standard-cell models: a scan shift through all 16 chains and a four-state reset
check in functional mode. They are run by ``make scan-shift`` and
``make four-state`` (``tests/gate_sims.mk``), which write under
``$(WORK)/sims``. Both read the database named by ``SIM_ODB``, by default
``6_final.odb`` in the flow results, and write a netlist from it without taps,
fill and decaps (``tests/scan/netlist.tcl``). The four-state run takes
``SIM_NETLIST`` instead when it is given, for example the synthesized netlist.

============  =======================================================  ===================================
variable      default                                                  use
============  =======================================================  ===================================
WORK          ``build/orfs``                                           outputs go to ``$(WORK)/sims``
SIM_ODB       ``$(WORK)/results/asap7/hyrax_rxdp/base/6_final.odb``    database of both runs
SIM_NETLIST   empty                                                    netlist of the four-state run
SIM_KIT       ``$(FLOW_HOME)/platforms/asap7/verilog``                 kit models
SIM_TIMEOUT   1800                                                     seconds allowed for each simulation
============  =======================================================  ===================================

Every step ends the target with a line starting ``scan shift FAIL`` or
``four-state FAIL`` and a non-zero status when it cannot run: a missing
database or netlist, a chain that cannot be traced, a cell without a model, a
compile error, a crash or a time-out. A pass needs both the simulator's zero
status and its PASS line.

Cell models
-----------

``tests/scan/sim_library.py`` finds a model for every cell of the netlist and
fails on any cell left without one. The kit's models cover RVT only, so each
LVT and SLVT cell gets a wrapper around its RVT twin. ``fakeram7_128x64`` is the
project's own model. ICGx1 and DLLx1 are in the kit, so the project needs no
cell model of its own. Two changes are made in copies written into the run
folder, never in the kit:

- The SRAM models store the written word, where the kit's models OR it into the
  stored word. Their zero-delay specify block is left out because Icarus rejects
  its edge path.
- Every flop and latch output changes 10 ps after its clock. The clock nets are
  zero-delay, and with the kit's models unchanged, Icarus let a flop take its
  neighbour's new value at the same edge as soon as one buffer lay between the
  two clocks (a two-flop testbench, wrong with 1 to 20 buffers, right with
  none). With the delay the same case shifts correctly at every depth. On the whole placed
  netlist, with a copy in which each scan flop's clock passes 0 to 6 added
  buffers, the scan shift failed on all 16 chains with the kit's models (48 to
  108 mismatches of 128) and passed with the delay.

Verilator 5.046 was tried first on the placed netlist. It took 932 s to build
(745 s of C++ compilation on 4 threads) and then shifted wrong data on all 16
chains, 51 to 73 of 128 bits per chain. The small testbench showed the cause:
the kit's sequential primitives passed data through on the same edge. Icarus is
used for both simulations.

Scan shift
----------

``tests/scan/chains.tcl`` traces each chain in the database from ``scan_out[i]``
back to ``scan_in[i]``. The trace passes the ``scan_tail`` AND gate (its other
input must come from ``scan_en`` through buffers alone), buffers, inverters, the
lockup latch from D to Q, and each SDFH flop from QN to SI. The chain length is
the number of flops. The output is inverted when the flops and inverters add up
to an odd number. The trace fails on any other cell, on an open pin, on a
flop found on two chains and on a scan flop found on none. The chain list is
written only when all chains are traced.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``scan_mode`` and
``scan_en`` high, ``core_clk`` and ``mgmt_clk`` low and both resets released,
and toggles ``scan_clk`` at 10 ns. It shifts the longest chain's length plus
128 bits into all 16 chains at once. Each chain gets its own sequence of runs
of 1 to 32 equal bits from a fixed seed. A bit driven before edge t must appear
on ``scan_out[i]`` before edge t + L, inverted when the chain inverts, where L is
that chain's length from the list. The run fails on any mismatch, X or Z, on
fewer than 128 compared bits or on fewer than two bit changes among them.

Runs of equal bits rather than a random word each cycle keep the run short,
because far fewer flops and far less logic toggle. With a random word the same
netlist took 9 min 45 s to simulate, with runs 3 min 25 s, both before the
storage delay was added.

Results on ``3_place.odb`` (copy of the flow's database, MD5 2a34e770),
``make scan-shift SIM_ODB=...``, PASS in 3 min 36 s (3 min 0 s in an earlier
run of the same netlist, about 25 s of it compilation)::

   scan: 23437 flops on 16 chains, 0 scan flops on none
   scan shift PASS: 16 chains of 1465 flops at most, 1593 shift cycles

=======  ======  ========  =======  ==============  =============  ==========
chains   flops   inverted  latches  bits compared   bit changes    mismatches
=======  ======  ========  =======  ==============  =============  ==========
0        1,465   yes       1        128             9              0
1 to 12  1,465   yes       0        128             5 to 9         0
13, 14   1,464   no        0        129             4, 7           0
15       1,464   no        0        129             5              0
=======  ======  ========  =======  ==============  =============  ==========

Failures on bad inputs:

==================  ==================================================================
bad input           how it was made and what the run gave
==================  ==================================================================
SI left open        Flop 701 of chain 9 (``u_writeout.u_egress.dma_wdata[312]``) with
                    its SI open in a copy of the netlist. FAIL, chain 9 read X on all
                    128 compared bits, the other chains had no mismatch.
length one long     Chain 9 listed as 1,466 flops in a copy of the chain list. FAIL,
                    7 mismatches on chain 9, one at each bit change.
SI cut in database  One flop's SI disconnected in a copy of ``3_place.odb``, run with
                    ``make scan-shift SIM_ODB=...``. FAIL at the trace after 6 s,
                    ``chain 6 not traced: ... pin SI is unconnected``.
no database         ``SIM_ODB`` naming a missing file. FAIL,
                    ``scan shift FAIL: no database ...``.
no chain list       Simulation started without ``+chains=``, and with a missing file.
                    FAIL at time 0, ``scan shift FAIL: cannot open ...``.
==================  ==================================================================

Four-state reset
----------------

The testbench (``tests/reset/four_state_tb.sv``) starts with both resets
asserted, ``scan_mode`` and ``scan_en`` low, ``core_clk`` at 941 ps,
``mgmt_clk`` at 10 ns and ``scan_clk`` running, which functional mode must
ignore. All other inputs are held at 0. Every flop starts at X and the SRAMs
start with X words. The resets are released at 80.3 ns (8 ``mgmt_clk`` and 85
``core_clk`` cycles) and the block then idles for 400 ns. From 40 ns on, every
falling ``core_clk`` edge samples the control outputs, and any X or Z among them
fails the run:

===============  =================================================================
output           why it is checked
===============  =================================================================
ing_tready       AXI-Stream ready toward the transport engine
dma_awvalid      AXI valid, must be low and known after reset
dma_wvalid       AXI valid, must be low and known after reset
dma_wlast        AXI beat framing, checked with the valids
dma_bready       AXI ready on the response channel
cpl_valid        completion link valid
reg_ack          register port handshake (``mgmt_clk`` domain)
scan_out         must stay low in functional mode
===============  =================================================================

The data outputs are reported at the end and are not checked.

Results, ``make four-state`` on the netlist written from ``3_place.odb``
(49 s) and with ``SIM_NETLIST`` set to the synthesized netlist ``1_2_yosys.v``
(22 s). Both give the same figures and both FAIL::

   dma_wlast is X or Z at 40.035 ns
   dma_wlast    X or Z on 468 of 468 checked samples, last X before the check at 39.093 ns
   four-state FAIL: 1 of 8 control outputs X or Z after reset

===========  ==============================================  ================
output       during the check                                value at the end
===========  ==============================================  ================
ing_tready   known                                           1
dma_awvalid  known                                           0
dma_wvalid   known                                           0
dma_wlast    X on all 468 samples                            X
dma_bready   known                                           0
cpl_valid    known                                           0
reg_ack      known, X before the first ``mgmt_clk`` edge     0
scan_out     known                                           0
===========  ==============================================  ================

``dma_wlast`` is the W output register's last-beat bit in ``rxdp_egress_axi``.
It is loaded only when a beat is sent and has no reset, so it holds X until the
first W beat. AXI ignores WLAST while WVALID is low, but the check requires it
known and is left that way, so the four-state run fails on this RTL until the
register is reset or the check is changed. A copy of the testbench without
``dma_wlast`` passed on the same netlist, with status 0.

Data outputs X or Z at the end of the run:

==============  ==========  ===========================================
output          X or Z      note
==============  ==========  ===========================================
dma_awaddr      55 of 64    the low 9 bits (512-byte blocks) are 0
dma_awlen       0 of 8      constant
dma_awsize      0 of 3      constant
dma_awburst     0 of 2      constant
dma_wdata       512 of 512  W output register, loaded with a beat
dma_wstrb       64 of 64    W output register, loaded with a beat
cpl_data        64 of 64    no record sent
reg_rdata       0 of 32
==============  ==========  ===========================================

Failures on bad inputs, each on the netlist from ``3_place.odb`` with a copy of
the testbench:

=============================  ====================================================================
bad input                      result
=============================  ====================================================================
``core_rst_n`` never asserted  FAIL, 6 of 8, every output except ``reg_ack`` and ``scan_out`` X
                               throughout the check
``mgmt_rst_n`` never asserted  FAIL, 4 of 8, ``ing_tready``, ``cpl_valid`` and ``reg_ack`` X from
                               333, 335 and 349 ns on, ``dma_wlast`` as above
missing netlist                ``SIM_NETLIST`` or ``SIM_ODB`` naming a missing file. FAIL,
                               ``four-state FAIL: no netlist or database ...``
=============================  ====================================================================

Clock-tree database
-------------------

On ``4_cts.odb`` (copy, MD5 f0b96bb7, 122,767 instances without taps) both
targets FAIL at compilation. The chain trace passed with the same lengths and
inversions as on the placed database. Icarus then rejects the netlist::

   netlist.v:376728: error: 'clock_delay_bank0_20' has already been declared in this scope.
   netlist.v:107941:      : It was declared here as a net.
   scan shift FAIL: compile

In 84 cases an instance and a net have the same name, which Verilog does not
allow within one module. ``clock_repeater`` in ``flow/scripts/clock_finish.tcl``
creates each repeater and its output net under one name (``clock_delay_*``,
``sram_clock_*``). The final netlist will carry the same names unless they are
changed there.

To see what lies behind the error, the 84 instances were renamed (suffix
``_cell``) in a scratch copy of the netlist and both testbenches were run on it
by hand. The scan shift passed on all 16 chains with no mismatch (3 min 32 s of
simulation). The four-state run gave the same figures as on the placed
netlist, with ``dma_wlast`` the only control output at X (42 s). Neither run
is a result of the targets themselves.

Not yet run
-----------

Neither target has run on the final database.
