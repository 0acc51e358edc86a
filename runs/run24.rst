Run run24: the head's RTL with the register port's request gate, from an empty build folder
==========================================================================================

Run24 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 9b52227 with an
empty build folder, started at 05:46. Commit 9b52227 carries the RTL of ed0178e
(the register port's request gated by ``requests_open``, a register that changes
only just after a ``mgmt_clk`` edge) and a tree stage that kept every
register-enable gate firm through the tree builder. The clone was brought
forward twice:

- 635ae2e (pulled at 06:18): the first tree stage was stopped in its repair (see
  The first tree stage), and ``make signoff`` was started again at 06:18. It took
  synthesis and placement from the first start and built the tree again.
- a27126d (pulled at 07:38, during detailed routing): the ECO's lead trim (section
  SRAM clock leads). Since a running make keeps the recipes that it read at its
  start, that make was stopped at 08:03, when the ECO's first session had begun,
  and ``make signoff NUM_CORES=12`` was started a third time; it took the routed
  database and ran the ECO stage from its start.

The later commits change the documents and the records only.

The first tree stage
--------------------

Run22's port register skew (130.7 ps at SS, 54 ``cpl_data`` registers) came from a
copy of the completion's register-enable gate that the tree builder made
(``clone_1__187346_``, output ``clonenet_1__102794_``). ``clock_trunk.tcl`` lists
the trees to balance before the builder runs, so the copy's tree was never
balanced. Runs 20 to 23 each had one such copy; run23's (``clone_1__188690_``)
hung on the same leaf net with the same 54 registers.

Commit 9b52227 kept every register-enable gate firm through the builder, as the
regional gates are, so that it made no copy. In run24's first tree stage that
left no copy (FLW-0925: 131 gates firm), but the bank write-queue entry gates'
trees reached a mean sink wire of about 300 um against about 165 um in run23, and
the balance ended with tree means of 632.7 to 675.7 ps and 966 delay repeaters
(run22: 575.7 to 628.3 ps, 662 repeaters). The cause of the longer trees was not
traced. The stage was stopped, and 635ae2e frees the gates again and adds the
output net of every clock gate not yet listed to the balance (FLW-0926). The
guard of 9b52227 that stopped the stage on any gate copy (FLW-0926 as an error)
was seen to fail on run23's tree database (``1 clock gates copied by the tree
builder``) and was removed with it.

Stages
------

=====================================  ==============  ==========
stage                                  time            minutes
=====================================  ==============  ==========
synthesis, floorplan and placement     05:46 to 05:58  12
first tree stage (stopped)             05:59 to 06:17  18
clock tree and its shift session       06:18 to 06:55  37
global routing with repair             06:55 to 07:19  24
detailed routing and fill              07:19 to 08:03  44
ECO measurement, both modes            08:04 to 08:12  8
ECO repair session                     08:12 to 09:14  62
=====================================  ==============  ==========

Synthesis gave 111,842 cells (run23, RTL of 54fcd86: 112,126). The tree stage
added the builder's one gate copy (``clonenet_1__103182_``, 54 sinks) to the
balance, which ended with 137 tree means of 572.5 to 626.2 ps and 735 delay
repeaters. Its repair ended at +0.3 ps of setup on the placement estimate and put
5,141 hold buffers; the shift session met ``shift`` hold (+8.3 ps at SS, +8.0 ps at
FF). Global routing ended without overflow at +1.3 ps of setup and +8.1 ps of hold
on its estimates. The detailed router left no marker.

The ECO stage
-------------

.. code-block:: text

   before slow: setup WNS -81.5 ps, TNS -5938.3 ps, 278 endpoints; hold WNS 10.1 ps, TNS 0.0 ps, 0 endpoints
   before fast: setup WNS 175.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS -24.1 ps, TNS -729.1 ps, 91 endpoints
   before: 155 pins over their slew limit, 0 over their capacitance limit
   before shift slow: hold WNS -68.3 ps, TNS -3308.1 ps, 79 endpoints
   before shift fast: hold WNS -24.1 ps, TNS -1193.3 ps, 153 endpoints
   far clock sinks: 2 of 2 to move
   repair func, on global-route estimates for changed nets slow: setup WNS 9.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 34.7 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets fast: setup WNS 185.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets: 2 pins over their slew limit, 0 over their capacitance limit
   func setup guard: 757 nets on the paths to 96 endpoints with slack below 50 ps at the slow corner
   far clock sinks: 2 moved ahead of the shift session's estimate
   shift repaired, on global-route estimates slow: hold WNS 12.2 ps, TNS 0.0 ps, 0 endpoints
   shift repaired, on global-route estimates fast: hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   reroute: the whole design routed again from the guides
   after: 0 routing markers, against 0 on the routed database
   after shift slow: hold WNS -35.2 ps, TNS -197.7 ps, 20 endpoints
   after shift fast: hold WNS -1.1 ps, TNS -1.1 ps, 1 endpoints
   before touch-up slow: setup WNS -74.8 ps, TNS -1076.9 ps, 58 endpoints

The routed layout missed setup by 81.5 ps at SS (run22: 49.3 ps). The repair
session (62 minutes, run22: 26) met its estimates at +9.9 ps against its 50 ps
margin, and the reroute left setup at -74.8 ps on 58 endpoints at SS for the
touch-up. Which paths these are was not read.

Shift hold after the reroute read -35.2 ps at SS on 20 endpoints. A timing
session on the rerouted database with the shift SDC and the ECO's extraction
(``report_checks -path_delay min -corner slow``) gave the worst path:
``u_reg_file.core_rdata[4]`` (clock at 640.8 ps through the ungated tree and a
register-enable gate) into ``u_reg_port.reg_rdata[4]`` (clock at 865.3 ps
through 26 ``shift_clock_delay`` stages and the mgmt clock mux), a data path of
192.5 ps, slack -35.16 ps. The ECO repairs shift hold only in its shift
session, ahead of the reroute, and its fix session after the reroute repairs
``func`` alone, so nothing would have repaired it. Commit 564102a adds the
shift fix stage after the ECO.

SRAM clock leads
----------------

The project's clock figures on the rerouted database and the ECO's extraction
(``5_4_eco_leads``, written for the lead trim) read:

==============================  ================  ================  ==========
figure                          SS                FF                target
==============================  ================  ================  ==========
core_clk insertion, max         621.0 ps          431.5 ps          350 ps
core_clk insertion, min         497.8 ps          324.1 ps
skew over 26,781 flops          123.2 ps          103.2 ps          80 ps
regional gate clock pins        42.6 ps           22.7 ps           25 ps
staging SRAM leads in range     10 of 16          7 of 16           16
==============================  ================  ================  ==========

Against run19's listed figures (646.6 / 428.1, 137.8 / 95.1, 41.8 / 21.8, 10 /
7) insertion and skew are better at SS and worse at FF, by 3.4 ps and 8.1 ps,
and the gate spread is worse at SS by 0.8 ps. These are not final figures: the
touch-up, the fix sessions and the shift fix change cells but no clock net
other than the trimmed SRAM repeaters.

The first touch-up's lead trim chose two swaps on these figures,
``sram_clock_104834`` and ``sram_clock_104835`` (g_bank[2] macros 0 and 1, SS
46.9 and 47.3 ps, FF 44.7 and 45.0 ps) to LVT, and predicted 12 of 16 leads in
range at SS and 8 at FF. The touch-up's first ``repair_timing`` after them then
stopped with EST-0104 (inconsistent parasitics state), and the stage's failure
handler removed ``5_route.odb``, the rerouted database. On run22's database the
same stop came with the trim ahead of a forced setup repair, and none with the
trim after it; commit 564102a therefore runs the trim after the touch-up's
setup and slew swaps, and the ECO recipe now keeps the rerouted database as
``5_4_eco_rerouted.odb`` before the touch-up.

The ECO sessions again
----------------------

The rerouted database was made again by the shift session alone, started by
hand at 10:19 from ``5_4_eco_repair.odb`` and the ECO's list of far clock sinks
with the recipe's command (``ECO_STEP=shift``, 12 threads). A script in the
build folder then runs the rest of the ECO recipe of 564102a in its order (clock
figures for the trim, the touch-up with the trim, the swaps, the fix and its
route sessions, the second touch-up, the two measurements), and then ``make
signoff NUM_CORES=12``, which takes the ECO database as built and runs the
shift fix stage, the finish and the sign-off. The measure and repair sessions
ran with the ECO of a27126d, whose code for them is the head's.

The repeated shift session ended at 11:10 with the same figures as the first
(shift hold -35.2 ps at SS and -1.1 ps at FF after the reroute). The clock
figures for the trim read the same as above. The touch-up (11:11 to 11:42)
then read:

.. code-block:: text

   before touch-up slow: setup WNS -74.8 ps, TNS -1076.9 ps, 58 endpoints
   touch-up round 1, on the extraction slow: setup WNS -15.2 ps, TNS -80.3 ps, 14 endpoints
   touch-up round 2, on the extraction slow: setup WNS -9.4 ps, TNS -35.9 ps, 6 endpoints
   touch-up round 3, on the extraction slow: setup WNS -9.3 ps, TNS -26.6 ps, 4 endpoints
   touch-up round 4, on the extraction slow: setup WNS -8.8 ps, TNS -17.6 ps, 3 endpoints
   touch-up round 5, on the extraction slow: setup WNS -8.6 ps, TNS -8.9 ps, 2 endpoints
   lead trim: 2 repeaters swapped; 12 of 16 leads within 20 to 40 ps at SS and 8 at FF (FF from the clock figures and the scaled early delays added)
   after the lead trim, on the extraction slow: setup WNS -8.6 ps, TNS -8.9 ps, 2 endpoints; hold WNS 32.2 ps, TNS 0.0 ps, 0 endpoints
   after the lead trim, on the extraction fast: setup WNS 179.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 2.7 ps, TNS 0.0 ps, 0 endpoints
   after the lead trim, on the extraction: 40 pins over their slew limit, 0 over their capacitance limit
   touch-up: 122 cells swapped to another threshold voltage

The five rounds of threshold-voltage swaps left setup at -8.6 ps at SS on two
endpoints; the last round's repair named
``u_writeout.g_bank[3].u_bank.g_macro[3].u_sram.u_macro/wd_in[26]``, a
staging macro's write data, at +25.4 ps on its estimates. The lead trim made
the same two swaps as in the first touch-up and changed no setup or hold
figure. The fix session, which repairs slew and hold, started at 11:43.

The shift fix was tried on a copy of the rerouted database and its extraction
in a scratch build folder (two threads): it opened 24 nets, read shift hold
+3.5 ps at SS and +3.2 ps at FF on the extraction with global-route estimates
for the changed nets, and removed the wires of 50 nets for the route session,
which was not run there.

The fix session (11:43 to 11:53) opened 6 nets, split the far loads of 5 slew
nets and left no pin over its slew limit and hold at +3.2 ps at FF on its
estimates, with setup unchanged at -8.6 ps. Its route session stopped three
times with DRT-1231 on scan enable pins of nets that the fix had not touched:
first on a net it added ``scan_enable_leaf_55_net`` for, then on one it added
``scan_enable_leaf_134_net`` for, then on
``u_writeout.g_bank[2].u_bank.entry_data[1493]/SE``. The recipe allows three
attempts, so the ECO stage failed at 12:19 (the script removed ``5_route.odb``
as the recipe does; ``5_4_eco_rerouted.odb`` and ``5_4_eco_fix.odb`` remain).
A second script in the build folder (``continue2.sh``) was started at 12:19:
a fourth route attempt with that pin's net added, then the rest of the recipe
and ``make signoff NUM_CORES=12``. Each retry adds only the net of the last
stop, so a recipe that routes a scan enable net again after each stop needs as
many attempts as stops. The fourth attempt (12:19 to 12:40) routed the fix's
nets with those three nets and left no marker. The rest of the recipe then ran
(from the session logs ``5_4_eco_touchup.log``, ``5_4_eco_after.log`` and
``5_4_eco_after_shift.log``):

.. code-block:: text

   before touch-up slow: setup WNS -8.5 ps, TNS -8.6 ps, 2 endpoints
   touch-up round 1, on the extraction slow: setup WNS -0.2 ps, TNS -0.2 ps, 1 endpoints
   touch-up round 2, on the extraction slow: setup WNS 3.1 ps, TNS 0.0 ps, 0 endpoints
   touch-up: 2 cells swapped to another threshold voltage
   after slow: setup WNS 3.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS 32.2 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 178.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 3.2 ps, TNS 0.0 ps, 0 endpoints
   after: 0 pins over their slew limit, 0 over their capacitance limit
   after, shift slow: hold WNS -11.4 ps, TNS -22.7 ps, 2 endpoints
   after, shift fast: hold WNS 4.0 ps, TNS 0.0 ps, 0 endpoints

So the ECO ended at 12:56 with func setup +3.1 ps at SS, hold +3.2 ps at FF, no
slew pin over its limit, and shift hold -11.4 ps at SS on two endpoints, which
the shift fix stage was to repair next.

The ECO database lost
---------------------

The script then started ``make signoff NUM_CORES=12``, which did not take the
ECO database as built: it made ``settings/eco.mk`` again from ``flow/config.mk``,
and that copy had changed. Commit 564102a appended a section after the ECO's,
so the ECO section, the file's last until then, now ends in a blank line that
the settings rule copies (``sed -n '/^# eco$/,/^$/p'``). Make took the ECO stage
as out of date, and its recipe removed ``5_route.odb``, ``5_4_eco_measured.odb``
and ``5_4_eco_repair.odb`` and started the measure session. It was stopped at
13:03. The rerouted database from before the touch-up
(``5_4_eco_rerouted.odb``) and the fix session's database
(``5_4_eco_fix.odb``) remain in the build folder. The ECO report was started
again by that measure session, so the figures above come from the logs. No
shift fix, finish or sign-off ran.

Not run or not read
-------------------

- When this record was written run24 was in its second touch-up. The figures after it, the shift fix stage, the final layout's project
  checks and the sign-off are not in this record.
- Setup at SS stood at -8.6 ps after the touch-up; nothing after it repairs
  setup, so the sign-off's ``slack`` group is expected to fail unless the fix
  session's changes move those paths.
- The setup paths behind the -81.5 ps before the ECO and the -74.8 ps after the
  reroute were not read.
