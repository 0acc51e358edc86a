Run run25: the head's RTL from an empty build folder, with the ECO's neighbour nets and skew trim
================================================================================================

Run25 is ``make route NUM_CORES=14`` in a fresh clone of commit 66f9821 with an
empty build folder, started at 22:11, followed by ``make signoff NUM_CORES=14``
in the same clone once the clone had been brought forward to the ECO commits
(a script in the build folder waits for the route to end, pulls and starts the
sign-off). Commit 66f9821 carries the RTL of ed0178e and the tree stage of
635ae2e, as run24 did, and the settings rule that leaves out a section's closing
blank line; every stage up to the route is therefore run24's, at 14 threads in
place of 12. The commits pulled before the ECO stage:

- e56fee6: the fix route removes the wires of the neighbour nets of the fix's
  cells, and runs again while each DRT-1231 stop names a new net (up to six
  sessions).
- be3b570 and d5ed1c7: the flop skew trim in the first touch-up.

Stages
------

=====================================  ==============  ==========
stage                                  time            minutes
=====================================  ==============  ==========
synthesis, floorplan and placement     22:11 to 22:28  17
clock tree and its shift session       22:28 to 23:20  52
global routing with repair             23:20 to 23:59  39
=====================================  ==============  ==========

Synthesis gave 111,842 cells, as in run24. The tree stage's messages equal
run24's: one gate copy added to the balance (FLW-0926), 137 tree means of 572.5
to 626.2 ps after the balance with 735 delay repeaters, 5,141 hold buffers, and
``shift`` hold +8.3 ps at SS and +8.0 ps at FF after the shift session.

The tree database's skew
------------------------

A timing session of the fast corner alone on the tree database
(``4_1_cts.odb``, placement estimate with the tree's M5 wire setting) read the
core_clk flop arrivals from 338.9 to 473.6 ps. Both ends sat in single
regions: the 19 earliest flops (338.9 to 339.7 ps) on two BUFx8 SLVT leaves of
bank 0's capture gate, the latest (465.6 to 473.6 ps) on leaves of one bank 3
write queue entry gate. Within single register-enable gate trees the arrivals
spread by up to 84 ps (bank 0's capture gate, 512 flops, 338.9 to 422.4 ps),
so the balance of tree means alone cannot bring the skew to its target. Every
clock cell from bank 0's trunk branch down to its earliest leaves had flops
near the earliest arrival and none near the latest, and the reverse held on
bank 3's branch.

The ECO's skew trim (be3b570, d5ed1c7) was run on a copy of this database with
placement estimates in place of the extraction (two threads): six rounds swapped
28 clock cells to their slower or faster twins and took the skew from 141.6 to
127.3 ps at SS and from 129.5 to 115.1 ps at FF (early arrivals scaled), with
the gate spread at 40.2 ps at SS and 29.4 ps at FF on those estimates; the
seventh round was put back.

Route and ECO
-------------

=====================================  ==============  ==========
stage                                  time            minutes
=====================================  ==============  ==========
detailed routing and fill              23:59 to 01:00  61
ECO measurement, both modes            01:00 to 01:13  13
ECO repair session                     01:13 to 02:44  91
ECO shift session and reroute          02:44 to 03:53  69
clock figures for the trims            03:53 to 03:58  5
first touch-up with the trims          03:58 to 04:44  46
=====================================  ==============  ==========

Global routing ended without overflow and the detailed router without a marker.
The ECO's measurement of the routed layout and its repair session read the same
figures as run24's, though the repair took 91 minutes (run24: 62, at 12
threads):

.. code-block:: text

   before slow: setup WNS -81.5 ps, TNS -5938.3 ps, 278 endpoints; hold WNS 10.1 ps, TNS 0.0 ps, 0 endpoints
   before fast: setup WNS 175.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS -24.1 ps, TNS -729.1 ps, 91 endpoints
   before: 155 pins over their slew limit, 0 over their capacitance limit
   before shift slow: hold WNS -68.3 ps, TNS -3308.1 ps, 79 endpoints
   before shift fast: hold WNS -24.1 ps, TNS -1193.3 ps, 153 endpoints
   repair func, on global-route estimates for changed nets slow: setup WNS 9.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 34.7 ps, TNS 0.0 ps, 0 endpoints
   repair func, on global-route estimates for changed nets fast: setup WNS 185.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints
   shift repaired, on global-route estimates slow: hold WNS 12.2 ps, TNS 0.0 ps, 0 endpoints
   shift repaired, on global-route estimates fast: hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints

The neighbour nets of e56fee6 were tried on a copy of the routed database
(``5_3_fillcell.odb``, two threads) with two hold buffers swapped to their LVT
twins: 4 changed nets and 42 neighbour nets, found in 9.7 s.

The reroute again equalled run24's: shift hold -35.2 ps at SS on 20 endpoints
and -1.1 ps at FF after it, and setup -74.8 ps at SS before the touch-up. The
project's clock figures on the rerouted database and the ECO's extraction
(``5_4_eco_leads``) equal run24's as well:

==============================  ================  ================  ==========
figure                          SS                FF                target
==============================  ================  ================  ==========
core_clk insertion, max         621.0 ps          431.5 ps          350 ps
core_clk insertion, min         497.8 ps          324.1 ps
skew over 26,781 flops          123.2 ps          103.2 ps          80 ps
regional gate clock pins        42.6 ps           22.7 ps           25 ps
==============================  ================  ================  ==========

The first touch-up's five setup rounds and two slew rounds left setup at -8.6
ps at SS on two endpoints, as in run24, and the lead trim made run24's two
swaps. The skew trim's check read 123.2 ps at SS (the figures' value) and 99.8
ps at FF from the scaled early arrivals (figures: 103.2 ps). Its first round
swapped four cells, which took the skew to 119.3 ps at SS and 98.1 ps at FF but
the regional gates' spread from 42.6 to 49.7 ps at SS (the cells stood above
gates), so the round was put back; the trim of d5ed1c7 then ended with no
swap. The head's trim leaves the cells above the regional gates' clock pins to
the gate balance, and holds a put-back round's cells and goes on with the
cells below them (section The head's skew trim on the rerouted database).

The fix session (04:44 to 04:53) repaired slew and hold with new cells on 12
nets and listed 116 neighbour nets. Its first route session stopped with
DRT-1231 at 05:04 on ``u_control.u_tracker.last_entry[6]/SE``, a scan enable pin whose
net was not among the neighbour nets; the second session, with that net added,
then started. So the neighbour nets did not prevent that stop: the pin lies
outside the 1 um and one-row halo of every changed cell, and the cause of such
stops remains untraced. The route's retries are what carry the stage past them.

The head's skew trim on the rerouted database
---------------------------------------------

The trim of f154c42 was run in a session of its own (two threads) on a copy of
run25's rerouted database with the first touch-up's 122 swaps written by
``eco_swap.py`` and the ECO's extraction of the rerouted database, beside the
run's fix route. Its check read the same figures as the touch-up's (123.2 ps
at SS, 99.8 ps at FF from the scaled early arrivals). Its rounds, up to the end
of the session:

.. code-block:: text

   skew trim round 1: 2 clock cells swapped, 2 put back for slack; 119.2 ps at SS, 98.0 ps at FF
   skew trim round 2: 4 clock cells swapped, 0 put back for slack; 116.9 ps at SS, 96.8 ps at FF
   skew trim round 3: 2 clock cells swapped, 0 put back for slack; 116.9 ps at SS, 96.8 ps at FF
   skew trim round 3 put back (116.9 ps at SS, 96.8 ps at FF, gate spread 42.6 and 22.6 ps): no gain over both corners, ...; its cells held
   skew trim round 4: 2 clock cells swapped, 0 put back for slack; 116.9 ps at SS, 96.8 ps at FF
   skew trim round 4 put back (116.9 ps at SS, 96.8 ps at FF, gate spread 42.6 and 22.6 ps): no gain over both corners, ...; its cells held

The FF values are early arrivals scaled by the derates, which read 3.4 ps
below the clock figures' late FF skew on this database before the trim; so
after two kept rounds the FF skew would read about 100 ps in the figures,
still above run19's listed 95.1 ps. Rounds 3 and 4 gained nothing (which
cells they swapped and why the ends did not move was not read); the last four
rounds had not ended when this record was written.

Where run25 stood at the end of the session
-------------------------------------------

The fix route's first three sessions each stopped with DRT-1231 on a scan
enable pin of a net outside the neighbour halo (117, 118 and 119 nets listed
after them), and the fourth session was running at 05:38. No ECO result, shift
fix, finish, project check or sign-off of run25 is in this record. The build
folder holds the routed database (``5_3_fillcell.odb``), the rerouted database
(``5_4_eco_rerouted.odb``), the repair session's database and, once the ECO
ends, ``5_route.odb``. A later session that finds the folder can go on from the
rerouted database with the head's trim (the touch-up onwards, as run24's
record describes for a by-hand continuation), or from ``5_route.odb`` into the
shift fix stage; a fresh clone gives every input a new date, so make would
take every stage as out of date unless the clone's files get a date before the
databases'.

Not run or not read
-------------------

- No final layout, so no final clock figures, no sign-off, no project checks
  and no views for run25.
- The cause of the DRT-1231 stops on scan enable pins was not traced.
- The gate spread at SS (42.6 ps against run19's 41.8 ps) has no trim.
