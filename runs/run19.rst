Run run19: run17's routed database through the head's ECO stage, finish and sign-off
===================================================================================

Run19 is run17's clone and build folder, copied with their timestamps at 16:05
(the sign-off folder left out), brought to the head and taken from the ECO stage at
12 threads. Its stages before the ECO are therefore run17's: ``make signoff
NUM_CORES=12`` from an empty build folder at commit 475fbb7, whose routed database
the ECO measures as run15's and run16's (record of run ``run17``). The ECO stage
ran at commit 07b9e51 (``eco.tcl`` and ``eco_swap.py``); the commits after it change
only the pending list, the records and the documents. A clean-clone run of this
commit was started at 16:09 beside it and stopped during its global routing at
18:05, since it could not reach sign-off within the session; it is not a result.

Two ECO changes since run17
---------------------------

- The touch-up no longer writes its database (b47b4ee). It lists its swaps, and
  ``flow/scripts/eco_swap.py`` writes them into the shift session's database with
  OpenDB alone, failing if any signal net lacks a wire before or after. In run17
  the touch-up's own database lost the wires of the 93 nets on its 27 swapped
  cells, which sign-off's ``lvs``, ``parasitics`` and ``routing`` groups failed.
- The touch-up also swaps the driver of each net over its slew limit to the next
  faster threshold voltage (07b9e51), which keeps its footprint and every wire; a
  round reads the extraction back, and if hold falls below zero at either corner
  every such swap is taken back. In a session on run17's final database and the
  ECO's extraction, one swap (``place30158``, BUFx3 LVT to SLVT) took the 6 slew pins
  (up to 323.3 ps against 320 ps at SS) to 0, with setup (+1.4 ps) and hold
  (+5.9 ps at FF) unchanged.

The first pass, by hand
-----------------------

Run17's repair-session database (``5_4_eco_repair.odb``) had survived, and the
repair session's script is unchanged since run17's ECO. The shift session, the
touch-up, ``eco_swap.py`` and the two measurements were run by hand from it, with
the commands of the Makefile's recipe, from 16:08 to 17:25. The shift session gave
run17's figures line for line (shift hold at FF -8.5 to +12.1 ps on estimates, no
routing marker, +5.9 ps after the reroute), and:

.. code-block:: text

   before touch-up slow: setup WNS -8.8 ps, TNS -18.9 ps, 3 endpoints
   touch-up round 2, on the extraction slow: setup WNS 1.4 ps, TNS 0.0 ps, 0 endpoints
   slew touch-up round 1: place30158 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
   slew touch-up round 1, on the extraction: 0 pins over their slew limit, 0 over their capacitance limit
   touch-up: 28 cells swapped to another threshold voltage
   eco_swap: PASS 28 cells swapped, every signal net keeps its wire
   after slow: setup WNS 1.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS 31.8 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 194.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.9 ps, TNS 0.0 ps, 0 endpoints
   after: 0 pins over their slew limit, 0 over their capacitance limit
   after, shift fast: hold WNS 4.5 ps, TNS 0.0 ps, 0 endpoints

A dry run of ``make signoff`` (``make -n``) at 17:25 started ``signoff run`` on
run17's final files, since the recipe's line also calls make; it was stopped at
18:00 and left no result. ``make signoff`` then found the ECO section of the build folder's settings copy
older than the configuration (run17's copy predates the touch-up margin of
b52cd70), removed the ECO's databases and began the stage again. The whole ECO
stage was therefore run by ``make signoff NUM_CORES=12`` from 18:11, from the
routed, filled database.

Run17's hold miss at FF
-----------------------

Run17's sign-off missed hold at FF by 9.9 ps from ``u_writeout.u_arbiter.input_data[11]``
(QN, net ``_007761_``) through ``_109656_`` (INVx3) into ``g_bank[1]``
``entry_data[523]``, where the ECO's own measurement read +5.9 ps. OpenDB on run17's
final database finds ``_007761_`` without a wire: it also feeds ``_117339_``, one of
the 27 cells that the touch-up swapped. Sign-off timed that net with no wire
parasitics, so the miss is one of the 93 opens' effects.

The ECO stage under make
------------------------

=====================================  ===============
ECO session                            time
=====================================  ===============
measure, measure_shift                 18:11 to 18:18
repair                                 18:18 to 19:12
shift (hold repair, reroute, extract)  19:12 to 20:07
touch-up, ``eco_swap.py``, after       20:07 to 20:25
=====================================  ===============

The repair session took 54 minutes against run17's 41, since ``.ci/run`` ran
beside it. Every line of the ECO report equals the first pass's and, up to the
touch-up, run17's: the same 15 far clock sinks, setup +28.2 ps on estimates after
repair, ``shift`` hold at FF -8.5 to +12.1 ps, a reroute with no marker, then:

.. code-block:: text

   after shift fast: hold WNS 5.9 ps, TNS 0.0 ps, 0 endpoints
   before touch-up slow: setup WNS -8.8 ps, TNS -18.9 ps, 3 endpoints
   touch-up round 1, on the extraction slow: setup WNS -1.8 ps, TNS -1.8 ps, 1 endpoints
   touch-up round 2, on the extraction slow: setup WNS 1.4 ps, TNS 0.0 ps, 0 endpoints
   slew touch-up round 1: place30158 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
   slew touch-up round 1, on the extraction slow: setup WNS 1.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS 31.8 ps, TNS 0.0 ps, 0 endpoints
   slew touch-up round 1, on the extraction fast: setup WNS 194.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.9 ps, TNS 0.0 ps, 0 endpoints
   slew touch-up round 1, on the extraction: 0 pins over their slew limit, 0 over their capacitance limit
   touch-up: 28 cells swapped to another threshold voltage
   eco_swap: PASS 28 cells swapped, every signal net keeps its wire
   after slow: setup WNS 1.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS 31.8 ps, TNS 0.0 ps, 0 endpoints
   after fast: setup WNS 194.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.9 ps, TNS 0.0 ps, 0 endpoints
   after: 0 pins over their slew limit, 0 over their capacitance limit
   after, shift slow: hold WNS 10.4 ps, TNS 0.0 ps, 0 endpoints
   after, shift fast: hold WNS 4.5 ps, TNS 0.0 ps, 0 endpoints

The 28 swaps are run17's 27 and the slew driver. These are the flow's figures on
its own extraction; sign-off's follow below.

Sign-off
--------

``make signoff`` reached ``signoff run`` at 20:35, with the pending list of commit
b5d6996 (the project's rows alone: run17's routing, lvs, parasitics, hold and slew
rows had been taken out on the ECO's own figures). Its lines:

.. code-block:: text

   PASS  lock, size, structure, placement, design, bench, coverage, crossings, equiv, gatesim, lvs,
         mutants, power, grid, macros, electrical, parasitics, slack, corners, ir, drc (1244 s)
   PASS  rtl          7 of 7 items passed, 1977 s
   PASS  exceptions   3 of 3 items passed, 4931 s
   PASS  constrained  19 of 19 items passed, 4932 s
   PASS  clocks       13 of 13 items passed, 4932 s
   PASS  sdc          22 of 22 items passed, 4934 s
   PASS  routing      5 of 5 items passed, 5251 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hyrax_rxdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``runs/signoff.csv``, recorded by this run): setup slack +1.4
ps and hold slack +5.9 ps, the ECO's own figures to the tenth; 130,070 placed
cells, utilisation 57.8% of the core, 1.49 m of wire, 154.3 mW.

The project's checks
--------------------

``make -k clock-figures vt-share unclocked scan-shift four-state ir-chip-feed``
with ``CHECK_SPEF`` the finish's SPEF ran beside ``signoff run`` from 20:35 to
20:59 (``make signoff`` runs the same command after it):

- Clock figures, ``func``, on the final SPEF (``FAIL clock figures slow: 9 of 20
  targets missed``, ``fast: 11 of 20``):

  ==========================================  ===========  ===========  ==========
  figure                                      SS           FF           target
  ==========================================  ===========  ===========  ==========
  insertion, max over flops and SRAMs         646.6 ps     428.1 ps     350 ps
  skew over the core_clk flops                137.8 ps     95.1 ps      80 ps
  spread of the 5 regional gate clock pins    41.8 ps      21.8 ps      25 ps
  staging SRAM leads in 20 to 40 ps           10 of 16     7 of 16      16 of 16
  ==========================================  ===========  ===========  ==========

  The leads outside the range read 45.0 to 57.0 ps at SS and 40.2 to 52.7 ps at FF.
  Run16's figures were 645.7/427.3, 137.3/95.6 and 41.6/21.7 ps, and 10 and 5 of 16.
- ``PASS vt share: SLVT 12.5% of 130070 standard cells, target <= 25%``.
- ``PASS unclocked func``, ``PASS unclocked shift``.
- ``scan shift PASS: 16 chains of 1618 flops at most, 1746 shift cycles``.
- ``four-state PASS: 8 control outputs known from 40 ns into reset to 400 ns after
  release``.
- Chip-feed drop: sign-off's ``power`` and ``ir`` groups pass with the feed at the
  chip's M8 crossings (315 VDD and 294 VSS points); 1.18% of the supply (8.3 mV)
  at 154.3 mW.

``make signoff`` then ran the same checks after ``signoff run`` (22:03 to 22:25) with
the same figures, wrote the hand-off views into ``build/orfs/views`` and ran the
Liberty check: ``liberty check PASS`` at SS, TT and FF, 4262 arcs within 2 ps each.
It ended at 22:37 with status 2, since ``clock-figures`` failed on the targets
above. The views' clock latency report gives the mean of the 25,829 flop and SRAM
clock pins at 409.7 ps at TT and 345.3 ps at FF, and the latest at 476.4 and 405.6 ps.
