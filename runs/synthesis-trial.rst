Trial synthesis and tracker size
================================

Runs ``trial-synth`` (flow synthesis of the first complete RTL, before the first
commit), ``sweep-24``, ``sweep-32`` and ``sweep-40`` (the RTL of commit 4b797a6 with
``VERILOG_TOP_PARAMS`` setting ``TRACKER_ENTRIES``), and ``gates-32`` (the same RTL
at 32 entries with the clock-gating synthesis script).

Cell count
----------

The first synthesis gave 135,895 cells, 23,453 flops and 40,937 um2 with the
macros, against the plan's 50,000 cells, about 13,700 flops and 8,000 um2 of
cells. The flow's report, ``synth_stat.txt``::

   135895 4.09E+04 cells
    23453 6.84E+03   DFFHQNx1_ASAP7_75t_R
    21441 1.88E+03   AO21x1_ASAP7_75t_R
    19846 1.74E+03   NOR2x1_ASAP7_75t_R

The flops divide as follows (``flow/scripts/gating_coverage.tcl`` on run
``gates-32``):

==================  =====  =======
region              flops  planned
==================  =====  =======
bank 0 to 3 (each)  3,172  1,040
integrity pipeline  3,132  4,500
ungated core_clk    7,825  5,100
==================  =====  =======

Each bank holds a five-entry write queue (512 data bits, lane mask, address and
merge flag an entry) and its 512-bit read capture register. The queue depth
follows from the first-beat stall of the split-beat merge (design review, case
S1): up to eight beats can be accepted after the stall condition is seen, each
possibly a merge into one bank. The plan counted one write data register a
bank, so the bank regions hold three times the planned flops.

ASAP7 has no flop with an enable, so every held bit costs a feedback mux, which
is most of the 41,000 AO21 and NOR2 cells above.

Tracker size
------------

===============  =======  ========
TRACKER_ENTRIES  cells    area um2
===============  =======  ========
24               133,028  40,757
32               137,458  41,297
40               142,645  41,865
===============  =======  ========

Each entry costs about 550 cells. 24 entries come nearest the planned 50,000
cells, so the design uses 24. No value in the allowed range comes near the
plan, so the specification now states the measured size.

Clock gates for register enables
--------------------------------

``flow/scripts/synth.tcl`` runs Yosys's ``clockgate`` ahead of flop mapping, so
that each group of at least eight flops with one enable gets an ``ICGx1`` in
place of its feedback muxes. At 32 entries this took the design from 137,458 to
99,968 cells (38,000 um2 with the macros) and added 139 gates. Gating coverage
is unchanged at 66.9% (15,820 of 23,645 core_clk flops behind a regional gate,
16 of 16 staging macros behind a bank gate), since the new gates sit below the
regional ones.

The gates also take the load enable of the 512-bit W output register off a
576-load mux select (see the placement trial record).

Coverage check seen to fail
---------------------------

``gating_coverage.tcl`` was run on a copy of the synthesized database in which
bank 3's gate was bypassed (its loads moved to its input clock)::

   core_clk flops 23522, behind a regional gate 12648 (53.8%); staging macros 12 of 16 behind a bank gate
   FAIL gating: coverage below 60%
   FAIL gating: every one of the 16 staging macros must be clocked behind its bank gate

and on a missing database (``FAIL gating: ... does not exist``). Both exit 1.
