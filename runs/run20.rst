Run run20: the repaired RTL with the derated SRAM checks, from an empty build folder
===================================================================================

Run20 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 9f8a9ec with an
empty build folder, started at 10:45. Commit 9f8a9ec carries the receive path
repairs (specification, section RTL freeze) and the ``func`` and ``shift``
constraints in which the SRAM macros' setup and hold checks carry the 10% derate
of their delays (55 ps each). The flow's scripts and settings are run19's.

Stages
------

=====================================  ==============  ==========
stage                                  time            minutes
=====================================  ==============  ==========
synthesis, floorplan and placement     10:45 to 10:59  14
clock tree and its shift session       10:59 to 11:40  41
global routing with repair             11:40 to 12:17  37
detailed routing and fill              12:17 to 13:06  49
ECO measurement, both modes            13:06 to 13:12  6
ECO repair session                     13:12 to 13:35  23
ECO shift session with the reroute     13:35 to 14:33  58
ECO touch-up, stopped                  14:33 to 14:47  14
=====================================  ==============  ==========

Synthesis gave 113,300 cells (run19's RTL: 107,655 at sign-off's synthesis). The
mutation and coverage runs of the bench (three threads) shared the machine with
the tree stage, which took 41 minutes against run17's 64.

The clock tree
--------------

The trunk, the gates and the balance gave run15's figures within a few
picoseconds (gate clock pins 252.8 to 293.9 ps, tree means 573.8 to 627.9 ps with
631 delay repeaters). The tree's repair left setup at -63.3 ps on two endpoints
and placed 6,916 hold buffers (run15: 4,700 in ``func``), most of them on the
staging macros' inputs, whose hold check is now 55 ps. On the tree database with
placement estimates the two worst paths were:

.. code-block:: text

   cpl_ready (input) -> clone_1__191041_/ENA (ICGx4)                    -65.5 ps
   u_integrity.ingress.beat_keep[4] -> u_integrity.icrc.fold_crc[27]    -59.5 ps

The first runs from ``cpl_ready``, 375 ps after the mean register clock, to the
clock gate of the completion link's output register, whose clock pin is 243 ps
earlier than that mean. Its first buffer after the port took 84.7 ps, because
``cpl_ready`` also fed the control unit's resend freeze register (commit e1c440b).
The second is the ICRC fold with its launch flop at 764 ps and its capture flop at
585 ps on the integrity gate's tree.

Global and detailed routing
---------------------------

Global routing ended without overflow and its repair met setup (+0.17 ps) and hold
(+8.0 ps). The detailed router left no marker. The ECO's measurement of the routed
layout:

.. code-block:: text

   before slow: setup WNS -53.6 ps, TNS -4387.1 ps, 343 endpoints; hold WNS -0.1 ps, TNS -0.1 ps, 1 endpoints
   before fast: setup WNS 186.3 ps, TNS 0.0 ps, 0 endpoints; hold WNS -24.8 ps, TNS -1617.5 ps, 217 endpoints
   before: 83 pins over their slew limit, 0 over their capacitance limit
   before shift fast: hold WNS -44.4 ps, TNS -3475.6 ps, 269 endpoints

The routed, filled database before the ECO is pictured in
``runs/pictures/run20_routed.png`` (made by ``flow/scripts/layout_picture.py``).

Of the 343 setup endpoints, 179 are staging macro data inputs (``wd_in``) and 46
the ingress port registers. Of the 217 hold endpoints at FF, 126 are ``wd_in``
and 52 the ``cpl_data`` outputs. Run17's routed layout, without the check derate,
read -94.9 ps in setup and -13.9 ps in hold on 42 endpoints.

The ECO stage
-------------

The repair session (50 ps setup margin, 1,000 iterations) met every endpoint but
one, the clock gate enable of the tree stage:

.. code-block:: text

   repair func, on global-route estimates for changed nets slow: setup WNS -9.5 ps, TNS -9.5 ps, 1 endpoints; hold WNS 36.5 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets fast: setup WNS 192.3 ps, TNS 0.0 ps, 0 endpoints; hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints

The shift session repaired ``shift`` hold at FF from +2.8 ps to +12.0 ps on
estimates and routed the design again.

After the reroute (no routing marker) the ECO's measurements read:

.. code-block:: text

   after shift slow: hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   after shift fast: hold WNS -14.8 ps, TNS -433.3 ps, 84 endpoints
   before touch-up slow: setup WNS -15.7 ps, TNS -67.5 ps, 10 endpoints
   touch-up round 1, on the extraction slow: setup WNS -6.7 ps, TNS -6.7 ps, 1 endpoints
   touch-up round 3, on the extraction slow: setup WNS -3.0 ps, TNS -3.0 ps, 1 endpoints
   touch-up round 5, on the extraction slow: setup WNS -3.0 ps, TNS -3.0 ps, 1 endpoints
   [ERROR FLW-0979] touch-up changed _148995_ from NOR2x1_ASAP7_75t_SL to NOR2x2_ASAP7_75t_SL beyond its threshold voltage

The touch-up's ``vt_swap`` move took an SLVT NOR2x1, which has no faster twin, to
an SLVT NOR2x2 of the same footprint class but other pins, and the stage's guard
stopped ``make signoff`` with status 2 at 14:47 (the recipe then removes
``5_route.odb``). The touch-up now puts such a cell back and leaves it alone
(commit 5e688bd, FLW-0985); the guard stays. The shift session and the touch-up
were run again from the repair session's database at 5e688bd, from 14:50, with the
stage's commands by hand. The shift session gave the same figures line for line
(``after shift fast: hold WNS -14.8 ps, TNS -433.3 ps, 84 endpoints``). In the
touch-up FLW-0985 put back ``_148995_`` (NOR2x2 to NOR2x1), ``rebuffer32469``
(BUFx6f to BUFx2) and ``rebuffer32553`` (BUFx12f to BUFx6f), and its first two
rounds read ``setup WNS -10.2 ps, TNS -10.2 ps, 1 endpoints``: the -3.0 ps of the
first touch-up counted size changes that the guard refuses. The rest of that
session was still running when these figures were taken at 15:52 and has no
result here.

The touch-up's last endpoint is the clock gate enable from ``cpl_ready``. The
``shift`` hold misses at FF after the reroute are all on output ports, checked
against the shift SDC's budgets in a separate session on the rerouted database
and the ECO's extraction:

=====================  =========  =================
endpoints              count      worst
=====================  =========  =================
``cpl_data``           54         -14.8 ps
``dma_awaddr``         20
``reg_rdata``          9
a bank's entry_data    1
=====================  =========  =================

On the shift session's global-route estimates the same session had met ``shift``
hold at FF with +12.0 ps, so the reroute moved these ports by up to 27 ps, where
run17's moved its worst by 7.6 ps. Why the outputs moved so far was not found in
this run. A trial on the repair session's database, in a session of its own, gave
the shift repair a further margin on the outputs with a second minimum output
delay (``set_output_delay`` with the shift SDC's reference, ``-min -25 -add_delay``):
the required time at ``cpl_data[25]`` moved 4.1 ps earlier instead of 25 ps later,
so the trial is not in the flow, and how OpenSTA combines the two minimum delays
was not worked out.

Change after this run
---------------------

Commit 9ad6d3a keeps ``cpl_ready`` out of the control unit: a presented resend
record now counts as on its way through the cycle after its acceptance, so the
freeze register no longer reads ``cpl_ready``. This answers the first path above
and changes the RTL, so it waits for the next layout.

Not run
-------

The finish, ``signoff run`` and the project's checks on the final layout did not
run, so run20 has no sign-off result and no layout picture of a final database.
The commits after 9f8a9ec change the RTL (9ad6d3a), the ECO touch-up (5e688bd),
``make signoff`` (785427d, the project's checks beside ``signoff run``), the bench
cases and the documents; the next layout takes them all from an empty build
folder.
