Run run21: the head's RTL from an empty build folder, with the ECO's SDC order and far-sink rule
==================================================================================================

Run21 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 6fc4b7f with an
empty build folder, started at 16:12. Commit 6fc4b7f carries run20's RTL and
constraints with the change that run20 showed (9ad6d3a: ``cpl_ready`` no longer
feeds the control unit) and the ECO touch-up that puts back a swap beyond a
threshold-voltage twin (5e688bd). Two ECO commits were pulled into the clone
before its ECO stage began at 18:02; the stages before it ran at 6fc4b7f, whose
synthesis, floorplan, placement, tree and routing scripts are the head's:

- d261264 (pulled at 17:00): each ECO session sources its SDC between two loads of
  its parasitics (section The port budgets' reference register).
- fd80e79 (pulled at 18:27, during the repair session): a far clock sink on a
  branch net with no leaf buffer of that net near goes to a leaf buffer of the
  branch's tree within 30 um (section Far clock sinks).

After the touch-up the finish had begun when the ECO's last measurements showed
slew and hold misses that threshold-voltage swaps cannot mend, and ``make signoff``
was stopped at 19:51 in the finish's report step. Commits 3d90fb6, ff8548b and
d95ab8e add the fix sessions (section The fix session), whose lines of the ECO
recipe were run by hand on the touch-up's database, with the recipe's commands.
The finish, ``signoff run`` and the project's checks on the final layout did not
run in this session.

Stages
------

=====================================  ==============  ==========
stage                                  time            minutes
=====================================  ==============  ==========
synthesis, floorplan and placement     16:12 to 16:24  12
clock tree and its shift session       16:24 to 16:53  29
global routing with repair             16:53 to 17:20  27
detailed routing and fill              17:20 to 18:02  42
ECO measurement, both modes            18:02 to 18:13  11
ECO repair session                     18:13 to 18:50  37
ECO shift session with the reroute     18:50 to 19:33  43
ECO touch-up and measurements          19:33 to 19:48  15
ECO fix, first try (RSZ-0074)          19:53 to 19:58  5
ECO fix, second try (109 markers)      20:00 to 21:00  60
ECO fix and its route sessions         21:02 to 21:32  30
ECO touch-up and measurements          21:32 to 21:44  12
=====================================  ==============  ==========

Synthesis gave 113,166 cells. Placement ended at +1.3 ps (setup, SS, placement
estimate). The tree's repair left setup at -68.2 ps on two endpoints (the clock
gate enable ``clone_1__190773_/ENA``) and placed 6,395 hold buffers; the shift
session and global routing's repair then met setup (+0.04 ps) and hold (+8.0 ps)
on global-route estimates, with no overflow. The detailed router left no marker.

The port budgets' reference register
------------------------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), which is chosen when the SDC is sourced. Up to run20 the
ECO's sessions sourced the SDC before any parasitics, so the choice rested on cell
delays alone. Two sessions on run20's rerouted database and the ECO's extraction,
one with the shift SDC sourced before the extraction was read and one after it,
gave:

=============================================  ================================  ================================
                                               SDC before the extraction         SDC after the extraction
=============================================  ================================  ================================
reference register                             g_bank[2] capture_data[389]       u_integrity stg_wr_data[339]
its clock arrival, SS / FF (mean 727.2/465.7)  790.7 / 516.9 ps                  727.3 / 465.7 ps
shift hold at FF, outputs                      -14.8 ps (cpl_data[25])           +32.7 ps (cpl_data[25])
shift hold at FF, all endpoints                -14.8 ps                          -3.8 ps on 3 endpoints
=============================================  ================================  ================================

So run20's loss of ``shift`` hold on 84 outputs after its reroute came from the
reference register, which the extraction put 51 ps after the mean at FF, not from
the outputs' paths. Commit d261264 loads each ECO session's parasitics, sources
the SDC over them and loads them again (a load that the SDC sets after the
parasitics is timed wrongly until they are read again). On run20's routed
database the func measurement then read setup -49.4 ps on 282 endpoints and hold at
FF -24.8 ps on 165, against -53.6 ps on 343 and -24.8 ps on 217 with the old
order.

The tree stage (``clock_finish.tcl``), its shift session (``shift_hold.tcl``) and
global routing still source their SDC before their placement or global-route
estimate, so their repairs count the port budgets from a register chosen on cell
delays alone; the ECO measures and repairs on the extraction. That change to the
earlier stages waits for a later layout.

Far clock sinks
---------------

The repair session listed eight flop clock pins over 60 ps of slew at SS and
chose a nearer leaf buffer for seven. The eighth, g_bank[3] ``entry_data[164]``
(98.9 ps at SS), hung on the branch net ``clknet_3_4_0__104521_``, 126 um from its
branch buffer; the six leaf buffers on that net stand 97 to 124 um from it, so the
rule of the time left it, and it would have broken the clock slew limit of 60 ps at
TT. The nearest leaf buffer of the same tree, ``clkbuf_leaf_3__104521_``, stands
25.5 um away (an OpenDB query on the routed database). Commit fd80e79 lets such a
sink take a leaf buffer of its branch's tree and raises the bound to 30 um. The
repair session had already written its list, so the eighth move, the one that
fd80e79 chooses, was added to ``5_4_eco_clock_sinks.txt`` by hand at 18:27, before
the shift session read it; the other seven are unchanged under fd80e79, since each
found its leaf buffer within 25 um. The ECO report's line for that sink still says
"left", and the shift session's line reads "8 moved".

The ECO stage
-------------

.. code-block:: text

   before slow: setup WNS -69.6 ps, TNS -4280.5 ps, 297 endpoints; hold WNS 15.6 ps, TNS 0.0 ps, 0 endpoints
   before fast: setup WNS 181.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS -16.1 ps, TNS -503.5 ps, 82 endpoints
   before: 165 pins over their slew limit, 0 over their capacitance limit
   before shift fast: hold WNS -16.1 ps, TNS -503.5 ps, 82 endpoints
   repair func, on global-route estimates for changed nets slow: setup WNS 24.5 ps, TNS 0.0 ps, 0 endpoints; hold WNS 30.1 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets fast: setup WNS 206.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   shift, on global-route estimates fast: hold WNS -5.8 ps, TNS -5.8 ps, 1 endpoints
   shift repaired, on global-route estimates fast: hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints

The repair session put 82 buffers on 48 nets for slew, 278 buffers and 1,302 size
or threshold-voltage changes for setup (50 ps margin, 1,000 iterations) and 389
hold buffers. The shift session moved the eight far clock sinks, repaired ``shift``
hold and routed the whole design again from the guides (31 minutes, no marker).
Its own measurement, with the SDC sourced over the global-route estimate, read:

.. code-block:: text

   after shift slow: hold WNS -2.8 ps, TNS -5.6 ps, 2 endpoints
   after shift fast: hold WNS -0.4 ps, TNS -0.4 ps, 1 endpoints

The touch-up then swapped 35 cells to a faster threshold voltage (31 for setup,
4 drivers of nets over their slew limit), and the last measurements, each with its
SDC sourced over the new extraction, read:

.. code-block:: text

   before touch-up slow: setup WNS -11.7 ps, TNS -50.8 ps, 9 endpoints
   touch-up round 1, on the extraction slow: setup WNS 1.2 ps, TNS 0.0 ps, 0 endpoints
   after slow: setup WNS 1.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS 30.1 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 183.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS -0.4 ps, TNS -0.4 ps, 1 endpoints
   after: 33 pins over their slew limit, 0 over their capacitance limit
   after, shift slow: hold WNS 0.1 ps, TNS 0.0 ps, 0 endpoints
   after, shift fast: hold WNS 7.2 ps, TNS 0.0 ps, 0 endpoints

The hold miss is ``u_writeout.u_arbiter.input_data[273]`` into g_bank[1]
``entry_data[273]`` (FF, -0.39 ps): the capture flop's leaf buffer
``clkbuf_leaf_69__104547_`` (BUFx8, SLVT) takes 64.9 ps at FF, and the data path is
one RVT inverter. The 33 slew pins lie on five nets whose drivers were already
SLVT after the slew touch-up, so no swap was left.

The fix session
---------------

Commit 3d90fb6 adds a session after the touch-up that repairs slew and hold with
new cells on the extraction (hold margin 3 ps), legalizes them with every other
cell locked, routes the changed nets globally, removes the wires of each net with
a new, moved or resized cell and routes in detail, keeping every other wire; when
it has changed the database the touch-up runs once more. Its first try stopped in
``repair_design`` with RSZ-0074 on ``net22916``, whose global route reached 37 of
its 38 pins and which had no violation. Commit ff8548b opens only the nets of the
slew violators and of the hold endpoints below the margin to the repair (six nets;
135,536 others dont_touch). The second try:

.. code-block:: text

   before the fix fast: setup WNS 183.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS -0.4 ps, TNS -0.4 ps, 1 endpoints
   before the fix: 33 pins over their slew limit, 0 over their capacitance limit
   fix, on the extraction and global-route estimates for changed nets fast: setup WNS 183.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 3.0 ps, TNS 0.0 ps, 0 endpoints
   fix, on the extraction and global-route estimates for changed nets: 16 pins over their slew limit, 0 over their capacitance limit
   fix: 11 nets with a new, moved or resized cell routed again

``repair_design`` put 3 buffers on the 4 nets it found over the limit, and hold
repair 3 buffers. The detailed route of the 11 nets, with every other wire kept,
worked over the whole design for 4 minutes and stopped with DRT-1231 (``g_bank[1]
entry_data[2302]/SE`` has no access point), a net that the fix had not touched, as
such routes did on run9's and run10's databases; the session then removed every
signal wire and routed the whole design again from the guides.

The 109 markers came with a route in the same session after a stopped one, so
commit d95ab8e routes the fix in sessions of its own (``fix_route``): the fix
session writes its database with the changed nets' wires removed, and after a stop
with DRT-1231 the next route session (up to three) also removes the wires of the
named pin's net. The third try, from the touch-up's database again:

.. code-block:: text

   fix: 6 nets open to the repair: net25260 net25274 net26362 net26811 net30282 {u_writeout.g_bank\[0\].u_bank.input_data\[273\]}
   fix, on the extraction and global-route estimates for changed nets fast: ... hold WNS 3.0 ps, TNS 0.0 ps, 0 endpoints
   fix, on the extraction and global-route estimates for changed nets: 16 pins over their slew limit, 0 over their capacitance limit
   fix: 11 nets with a new, moved or resized cell routed again
   (first fix_route session: DRT-1231 on g_bank[1] entry_data[2302]/SE, 21:11 to 21:17)
   fix route: the wires of 1 nets removed after a stop with DRT-1231: net40806
   fix: 0 routing markers
   touch-up: 0 cells swapped to another threshold voltage
   after slow: setup WNS 1.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS 30.1 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 183.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 3.0 ps, TNS 0.0 ps, 0 endpoints
   after: 16 pins over their slew limit, 0 over their capacitance limit
   after, shift slow: hold WNS 0.1 ps, TNS 0.0 ps, 0 endpoints
   after, shift fast: hold WNS 7.2 ps, TNS 0.0 ps, 0 endpoints

The second route session, with the scan enable net ``net40806`` routed again too,
ended without a marker in 13 minutes, and setup and every other net's timing kept
their figures to the tenth. The hold miss is mended (+3.0 ps at FF), but 16 load
pins stay over the 320 ps slew limit at SS, 320.2 to 331.3 ps (``_117394_/C`` the
worst; C and A2 inputs of cells on the repaired nets), on the fix's own estimate as
on the extraction after the route: ``repair_design``, with only those nets open,
put 3 buffers on the 4 nets it found over the limit and left these pins. All 16
lie on ``net25274``, which ``place25337`` (BUFx24, SLVT) drives to 55 loads (an
OpenDB query on the final database); the repair left that net without a buffer,
and why was not found in this session. The extraction's SPEF was
read in a session of its own for the pin list (``report_check_types -max_slew
-violators``).

The ECO's database after the fix is pictured in ``runs/pictures/run21_eco.png``
(made by ``flow/scripts/layout_picture.py``).

State at the end of the session
-------------------------------

Run21's ECO stage ended at 21:44 with every setup and hold figure of the flow's
extraction met in both modes (func setup +1.2 ps at SS, hold +30.1 ps at SS and
+3.0 ps at FF; shift hold +0.1 ps at SS and +7.2 ps at FF) and 16 pins over the
slew limit by up to 11.3 ps. The finish, ``signoff run`` and the project's checks
did not run, so run21 has no sign-off result. The clock slew of the moved far sink
at TT was not measured.

Not run
-------

- The finish, ``signoff run``, the project's checks, the hand-off views and the
  Liberty check on run21's layout.
- The change of the tree stage, its shift session and global routing to source
  their SDC over their parasitics (section The port budgets' reference register).
