Bench and mutants
=================

Run ``mutants-land`` (``signoff run signoff/hyrax_rxdp.toml -j 4 --only
lock,design,bench,mutants`` on the landed RTL, 24 tracker entries). Design 14 of
14, bench 16 of 16 (all 11 runs), mutants 2 of 2 items:

=======  =====  ======  ========  ==========  =====
draw     drawn  caught  survived  equivalent  bar
=======  =====  ======  ========  ==========  =====
all      33     26      4         3           26/30
control  22     17      3         2           14/20
=======  =====  ======  ========  ==========  =====

Bench figures: ``in_beats_per_cycle`` 0.9851, ``out_beats_per_cycle`` 0.931,
``latency_cycles`` 13, workload 9,389 cycles. The eleven runs took 8 to 14 s of
simulation together.

Earlier rounds: the first draw (RTL of the first complete working copy) caught
25 of 30, one short. The window, registers and stalls cases were then extended
(more than 22 tracker entries busy with blocks of different word counts, purge
and refill of half the tracker, a register write held behind a queue pair's
packets, ingress pauses inside IPv6 packets), which caught the tracker's word
count and dead-slot mutants, the realigner's ``first_pending`` and the context's
``query_in_flight``. The window case now takes every count from the model's
``TRACKER_ENTRIES``.

Survivors, none of them answered with a test yet. Mutant 102 was traced with a probe on the RTL over the eleven
cases, two sweeps of short LAST packets and twelve random stress cases (about 16,000 packets): the cycle that it
changes was never reached, and the timing argument in its row says why.

===================================================  =========================================================
mutant                                               why no test of the specification catches it
===================================================  =========================================================
0: slot pool ``taken`` stuck at 0 in the free count  the count reads one slot high for one cycle; admission
                                                     keeps at least five slots free in every run
1: admission reserve 13 read as 12                   a short packet not yet seen can use at most 11 of the 13
                                                     reserved slots, so the pool never runs dry
21: bank 3 gate's test enable inverted               the gate stays open; every register behind it has its own
                                                     enable, so only power changes
30: a cancelled context write passes one cycle       it only delays the return to idle by a cycle
in the data step
92, 99: ``entry_merge`` never loaded (banks 0, 3)    mutant runs start with all ones, so every queued write is
                                                     merged, which gives the same data
102: entry 1 ``reload_state`` changes only on a pop  a packet's parked state lands at the earliest three
                                                     cycles after its first-beat context read, and the packet
                                                     ahead leaves for control by that cycle, so entry 1 of the
                                                     first-beat queue never takes a state in place. A park
                                                     write handed over a cycle sooner meets the packet's own
                                                     reload read, which wins the block tracker port
===================================================  =========================================================

Protocol model cases
--------------------

The twelfth bench run, ``models``, drives the counterexamples of the protocol
models (design review, rows M1 to M5) against the rules that fixed them, one
after another with a core reset between them and row M2 last. Its case file is
written by ``tests/cases/generate_models.py`` from the reference model, except
where the model lacked a fixed rule (the ``QP_PSN`` write that waits for the queue
pair's blocks, and at first go-back-N after a drop), whose expectations the
generator wrote itself. ``signoff run --only lock,design,bench`` with it::

   FAIL  bench        16 of 17 items passed, 90 s
           fail run/test=models: BENCH FAIL (8 errors), after: ERROR cycle 55588: unexpected resend record 944000a000000000 (qp 51 cause 0 psn 00a000)

The run stops at its eighth error, inside row M2's part. A copy of the case cut
before that part passed (40,631 cycles, 920 bursts and 923 records checked), so
rows M1, M3, M4 and M5 hold on the RTL. Row M2 fails because the RTL keeps the
old drop rule: a ``QP_PSN`` write leaves the pending resend record of queue pair
0x51, and packets that go-back-N discards are still placed or failed. Run alone,
an old-rule variant of the case also reproduced the review's full-size
counterexample: seven parked in-order queue pairs (0x03, 0x06 and every third to 0x15) failed with window
overflow. Note that the ``errors`` case, the specification's row for cause 4 and
the reference model still expect cause PSN for a duplicate PSN and a set bitmap
bit, which row M2's rule discards without an error, so they must change with the
RTL.

Go-back-N
---------

The specification, the reference model and the RTL then took go-back-N after a
drop (commits 3c6bceb, 4f0122e and b4c37fd). The errors case now expects the
duplicates (a set bitmap bit, d = 2^24 - 1 and d = 2^24 - 8) to be discarded
without a record and their queue pairs to go on in order, and cause PSN at d = 8
across the wrap and at d = 2^24 - 9. The window case purges with d = 8. With the
model's rule the generator writes the same ``models.txt`` as before. On the RTL
before the change, the new errors case failed exactly on its three discard rows
(unexpected error records for queue pairs 0x15, 0x16 and 0x1B) and the models case
on row M2. After it, all twelve runs pass, with the same figures (0.9851 and
0.931 beats a cycle, 13 cycles of latency).

Coverage then gave 99.2% of lines (1,530 of 1,542) and 99.1% of branches (640 of
646). The first mutation draw on b4c37fd caught 25 of 30 (one short) and 17 of 20
control mutants. The new survivor, 32, keeps the link's record lookup alive when
a ``QP_PSN`` write clears its queue pair's record in the cycle that the lookup
starts. The registers case now sweeps such writes across the lookup: two queue
pairs' error records wait on a stalled link, a third queue pair's record follows,
and ``cpl_ready`` rises 12 to 35 cycles before its ``QP_PSN`` write, twice. On
the mutant the record escapes with the new context and the bench reports it::

   ERROR cycle 112691: unexpected error record 748000e014000000 (qp d2 cause 0 psn 00e014)

Run ``mutants-m2`` (the same draw with the extended registers case):

=======  =====  ======  ========  ==========  =====
draw     drawn  caught  survived  equivalent  bar
=======  =====  ======  ========  ==========  =====
all      33     26      4         3           26/30
control  22     17      3         2           14/20
=======  =====  ======  ========  ==========  =====

The test depends on cycle timing: each sweep catches mutant 32 at one delay (20
cycles). A change of more than about 8 cycles in the link's lookup or in the
register write path would need a wider sweep.

The survivors of this draw are 0, 1, 21, 30, 92 and 99, with the reasons in the
table above, and 103, which replaces 102:

===================================================  =========================================================
mutant                                               why no test of the specification catches it
===================================================  =========================================================
103: the last first-beat entry's ``reload_state``    it changes only as that entry empties, in the cycle that
inverted on a pop                                    clears its valid flag; every path that sets the flag
                                                     again loads a new state, and the state is read only while
                                                     the flag is set
===================================================  =========================================================

Port patterns and mid-traffic resets
------------------------------------

With the ingress queue behind the port registers and the two W output registers
in place, the ``stalls``, ``core_reset`` and ``mgmt_reset`` runs were extended
with port patterns and resets at chosen points. The bench keeps its twelve runs.
The testbench gained these case commands:

==========================  ===============================================================
command                     effect
==========================  ===============================================================
``IG period low chance``    ``ing_tvalid`` low for ``low`` cycles of each period, or at
                            random, also inside packets
``WG period low``           ``dma_wready`` low for ``low`` cycles of each period
``WD count position n``     ``dma_wready`` cut for ``n`` cycles on a shown beat at one burst
                            position (8 takes each position in turn), once a burst
``WQ count beat``           wait for ``count`` more bursts, then for that beat to be shown
``IO``, ``WO``              hold the next beat until ``ing_tready`` is high and raise it in
                            that cycle, and wait for it
``WM 1``                    wait for W beat 1 to 4 shown with ingress inside a packet
``M 2 k``, ``M 3 k``        print the rates of phase k, and with 3 fail below 0.75
==========================  ===============================================================

Four checks are new. A burst whose strobes return after a beat without them
fails, because a queue pair leaves error only by a ``QP_PSN`` write, which waits
for the burst to leave. A full-rate phase below 0.75 beats a cycle in or out
fails, as does a rate window with no beats and a ``WD`` whose cuts were not all
made before the next quiet point. Each was seen to fail once: the rate check on a
case with ``M 3`` under a ``dma_wready`` pattern, the cut check on a case asking
for more cuts than bursts, and the strobe check on a copy of
``rxdp_egress_axi`` outside the repository that kept the strobes of beat 7. Two more
such copies showed what the new phases reach. A shown register that follows the
error bit fails the ``w_stable`` property in the release sweep below and in the
long cuts, and a waiting register that keeps its strobes fails the check on
strobes after an error record in the long cuts.

Rates of the stalls run
~~~~~~~~~~~~~~~~~~~~~~~

Phase 1 offers 96 blocks at a beat a cycle to eight queue pairs in order, with
every channel ready. The other phases offer 32 blocks under one pattern each. Only
phase 1 is held to the specification's rate, since no rate is given under port
patterns.

=====  ==========================================  ========  ========  =================
phase  pattern                                     in        out       ``dma_wready``
=====  ==========================================  ========  ========  =================
1      none, checked against 0.75                  0.9901    0.9046    996 of 996
2      ``dma_wready`` low 1 cycle in 9             0.9609    0.8449    400 of 450
3      ``dma_wready`` low 1 cycle in 8             0.9609    0.8421    395 of 451
4      ``dma_wready`` low 150 cycles in 200        0.9609    0.2545    300 of 1,200
5      ``dma_wready`` low at random, 25%           0.9609    0.7420    372 of 493
6      ``dma_wready`` low at random, 50%           0.9609    0.4876    327 of 673
7      ``dma_wready`` low at random, 75%           0.9609    0.2618    287 of 1,128
8      ``ing_tvalid`` low 1 cycle in 4             0.7397    0.7273    520 of 521
9      ``ing_tvalid`` low at random, 30%           0.6959    0.6809    546 of 546
10     32 one-beat LAST packets back to back       0.3368    1.0000    338 of 338
=====  ==========================================  ========  ========  =================

Rates are beats a cycle from the first to the last beat of the window. The
one-beat packets of phase 10 run at a third of a beat a cycle, since each needs a
context read and a commit write (specification, section Stalls).

Cuts and errors
~~~~~~~~~~~~~~~

After the rate phases the stalls run cuts ``dma_wready`` for one cycle at each
beat position in turn (32 cuts, four at each position). It then holds the error
response of a queue pair's second burst and releases it at each beat of the third
burst, with a one-cycle cut at each position in the bursts around it, 64 trials in
all. Across the trials the first beat without strobes falls at every position 0
to 7 (at 0 a whole burst goes without), and a cut between the release and that
beat moves it by one, including a cut on the beat itself, which then keeps its
strobes because it is already shown. Last,
for each position, the beat shown there is held for 300 cycles while a packet
with a bad ICRC puts its queue pair in error. In every case the held beat leaves
with its strobes, and every later beat of the queue pair with none, as the trace
shows for position 2::

   trace 37292: burst to 000000128502ae00 with strobes on beats 00000111 (7 to 0)
   trace 37300: burst to 000000128502b000 with strobes on beats 00000000 (7 to 0)

Resets
~~~~~~

The core reset and mgmt reset runs already reset in mid-traffic. Each gained one
more point, at which the run prints the state of the ports:

=====  ================================================================  ====================================
reset  state at assertion                                                after release
=====  ================================================================  ====================================
core   ingress at beat 55 of a packet with ``ing_tvalid`` high, W at     a beat raised in the first cycle of
       beat 3                                                            ``ing_tready`` (261 cycles after
                                                                         release), a ``STATUS`` read in the
                                                                         next ``mgmt_clk`` cycle
mgmt   ingress paused at beat 20 of a packet, W at beat 7 under          ingress resumed in the first
       random ``dma_wready``                                             ``core_clk`` cycle, an ``ID`` read in
                                                                         the first ``mgmt_clk`` cycle
=====  ================================================================  ====================================

Results
~~~~~~~

``make bench NUM_CORES=4``: design 14 of 14, bench 17 of 17, every run passes,
and the figures are unchanged (0.9851 and 0.931 beats a cycle, 14 cycles of
latency, workload 9,389 cycles). The stalls run grew from 18,986 to 54,182
cycles, core_reset from 6,616 to 8,869 and mgmt_reset from 4,969 to 5,808, and
``rtl_simulation_s`` from 6.68 to 7.82 s.

``make coverage NUM_CORES=4`` gives 99.245% of lines (1,577 of 1,589) and
99.098% of branches (659 of 665), the same points as the earlier cases on this
RTL. The new phases reach timing corners that line and branch counts do not
see. The three job cancels of ``rxdp_qp_access``, a register request withdrawn in
``rxdp_reg_file`` and two unpark branches of the reorder tracker stay unreached.

The cycle in which a queue pair's error bit is set is not visible at the ports,
so a beat first shown within 16 cycles of the queue pair's error record is
judged only by the rule that strobes never return within a burst. The mutants
were not run again.

Admission reserve
-----------------

The RTL then changed in ``rxdp_egress_axi.sv`` and ``rxdp_ingress_reg.sv``. Run
``mutants-adm`` (``signoff run signoff/hyrax_rxdp.toml -j 4 --only
lock,design,bench,mutants``) drew the same 33 and 22 mutants under the same
numbers, and the same seven survived. Each survivor was also replayed over the
twelve runs from the all-ones start that the mutant runs use, and every run
ended in the same cycle as on the unmutated RTL.

Mutants 0 and 1 let a first beat in with one slot fewer free than the
specification asks for (section Stalls). Mutant 1 wants 12 slots beyond those
kept for packets in flight instead of 13, and mutant 0 reads the free count one
high in the cycle after a slot is taken. No run had brought the free count to
that margin. The stalls run now ends with three phases that hold
``dma_awready`` low, so that every block that passes keeps its slot and the free
count is known exactly. In the first, 115 blocks of whole messages leave 13
slots free, a packet of one block is taken, and the next one, which would leave
12, must wait until ``dma_awready`` rises. In the other two, 107 blocks leave 21
free, and an out-of-order MIDDLE packet that touches nine blocks (MTU 4096,
then 3904) takes the last of its nine slots in its closing beats. The packet
right behind it must wait. A first beat that waits at the head of the ingress queue lets only
that beat and one more in at the port, since the queue holds two beats. The new
``HB`` command of the bench fails a run that has taken more. All three limits
are exact, as a copy of the case with each limit one lower fails on the
unmutated RTL.

Mutant 1 fails all three phases, the first of them with::

   ERROR cycle 21533: 6494 ingress beats accepted while a first beat had to wait, at most 6486 expected

Mutant 0 fails the two with the nine-block packet, the first of them with::

   ERROR cycle 24427: 7457 ingress beats accepted while a first beat had to wait, at most 7449 expected

=======  =======  =====  ======  ========  ==========  =====
run      draw     drawn  caught  survived  equivalent  bar
=======  =======  =====  ======  ========  ==========  =====
before   all      33     26      4         3           26/30
before   control  22     17      3         2           14/20
after    all      33     28      2         3           26/30
after    control  22     17      3         2           14/20
=======  =======  =====  ======  ========  ==========  =====

The stalls run grew from 18,986 to 29,687 cycles, and the twelve runs took 8.5 s
of simulation together. The bench figures are unchanged (0.9851 and 0.931 beats
a cycle, 14 cycles of latency). Coverage gave 99.2% of lines (1,577 of 1,589)
and 99.1% of branches (659 of 665).

The five survivors left were answered at this point by the reasons below. They
are arguments from the RTL and the mutant runs' start. The sign-off's own proof
did not decide any of them. Section Survivors gives the answers that replace
them.

===================================================  =========================================================
mutant                                               why no test of the specification catches it
===================================================  =========================================================
21: bank 3 gate's test enable inverted               With ``scan_en`` low the gate's test pin is high, so bank
                                                     3's clock runs in every cycle. Its queue, entry and
                                                     capture registers load only on an enqueue, a release or a
                                                     capture, each of which opens the gate anyway. The macros
                                                     keep their words while ``ce`` is low, and the read data
                                                     that then turns unknown is used only in the cycle after
                                                     a read. Only power changes. With ``scan_en`` high the
                                                     gate follows its enable, which matters only to the
                                                     stitched chains of the netlist.
30: a cancelled context write passes one cycle       A register write cancelled by a mgmt reset in its write
in the data step                                     step spends one cycle in the data step before idle. That
                                                     cycle loads the job's word, which every later job loads
                                                     again before its write, and keeps ``dma_err_ready`` low,
                                                     so a DMA error pending then is taken a cycle later. The
                                                     specification fixes no cycle for that. ``ctx_req`` cannot
                                                     rise within the cycle, as a new request needs the
                                                     synchronizer. No run reaches the cancel in the write step
                                                     (``rxdp_qp_access.sv`` line 178 is uncovered).
92, 99: ``entry_merge`` never loaded (banks 0, 3)    The flag keeps its start value, and the mutant runs start
                                                     every flop at one, so each queued write of the bank is
                                                     made as a read-merge-write. A plain write differs from
                                                     the merge only in the lanes outside its item's mask,
                                                     which it writes as zero. The other part of the split beat
                                                     fills exactly those lanes before the block can pass, so
                                                     every W beat carries the same data. The merge costs the
                                                     bank a cycle and changed the length of no run. The
                                                     admission counts queue entries rather than cycles, so a
                                                     slower queue cannot overflow.
103: the last first-beat entry's ``reload_state``    A pop empties the entry in the cycle that inverts its
inverted on a pop                                    state and clears its valid flag. The state is moved and
                                                     held with its flag and is read only as entry 0's
                                                     ``head_reload_state`` while ``head_reload_valid`` is set.
                                                     The flag is set only by a reload return or a park bypass,
                                                     which load a new state in the same cycle, so the
                                                     inverted value is never read.
===================================================  =========================================================

The new phases take the reserve of 13, the nine slots of a worst packet and the
128 slots from the specification. A change to any of them needs the same change
in the generator's constants. The phases use queue pairs 0xE0 to 0xE9.

Survivors
---------

The five survivors of run ``mutants-adm`` were taken up again against the
specification. None of them can be caught by a test of it, for the reasons
below. Mutant 30 is now reached by the ``mgmt_reset`` run, mutants 21 and 103 are
proved harmless by ``make proofs`` (files in ``tests/formal``), and mutants 92 and
99 rest on a reason from the RTL and the mutant runs' start.

======  ===============================================  ==========================================
mutant  change                                           answer
======  ===============================================  ==========================================
21      bank 3 gate's test pin inverted                  proof ``bank_gate``, power alone changes
30      a write cancelled in its write step passes one   reached by ``mgmt_reset``, changes only the
        cycle through the data step                      cycle in which a waiting DMA error is taken
92, 99  ``entry_merge`` never loaded (banks 0 and 3)     flag read by no run, and from the all-ones
                                                         start the stored words stay the same
103     entry 3's ``reload_state`` inverted on a pop     proof ``reload_state``
======  ===============================================  ==========================================

Bank 3's clock gate
~~~~~~~~~~~~~~~~~~~

With ``scan_en`` low, mutant 21 holds bank 3's gate open, so the bank's registers
and macros see every edge. The sign-off does not let a bench reach inside the
design, so the gated clock cannot be watched, and the change shows only in
power. The proof ``bank_gate`` takes ``rxdp_bank_arbiter`` with every input free,
from the first edge of a core reset on, and shows for each bank that:

* an enqueue, a release, a capture or a macro access comes only in a cycle in
  which the bank's clock enable is high,
* the enable is high in each cycle after a cycle of core reset,
* a capture or a merged write comes only in the cycle after a macro access.

The bank's registers load only on an enqueue, a release, a capture or a reset,
and its macros write only with ``ce`` high. An edge that the gate would have
blocked therefore changes nothing in the bank but the macros' read data, which
the kit's model makes unknown, and by the third property the next access replaces
that data before it is used. The first edge of a core reset may reach the
mutant's bank alone. By the second property both banks are reset from the next
edge on, while the arbiter is itself held in reset. With ``scan_en`` high the two
gates change roles and the same argument holds. The bank side of the argument is
read from ``rxdp_staging_bank.sv`` and is not proved. On a copy of the arbiter
whose enable lacks the term that holds the gate for the read capture, the proof
fails::

   summary:   failed assertion bank_gate_check._witness_.assert_431 at bank_gate_check.sv:83.9-83.42 step 3

Cancel in the write step
~~~~~~~~~~~~~~~~~~~~~~~~

The ``mgmt_reset`` run now ends with 24 trials. In each, a ``QP_PSN`` write to
queue pair 0x58 waits for the held error response of a fresh queue pair (0x80 to
0x97). A mgmt reset starts on the next ``mgmt_clk`` edge through the new bench
command ``RN``, which lets the following lines go on during the reset, and the
response is released 8 to 31 cycles later. The write may have been cancelled or
made, so the ``QP_PSN`` of 0x58 is read with either value accepted, the other queue
pair's ``QP_PSN`` is read, and the write is made again. The other queue pair's
error record, both contexts and the error map are checked at the end of the sweep.
A probe on a copy of ``rxdp_qp_access`` outside the repository saw the cancel fall
as follows on the RTL in which the engine takes DMA errors while a write waits
(section A QP_PSN write that never completes):

==========  =======================================================================
release     cancel of the write
==========  =======================================================================
8 to 14     none, the DMA error was taken in the wait for the snapshot and the
            write was made before the cancel
15          in the write step, after the error job
16          in the data step, after the error job
17          in the read step, after the error job
18          in the wait for the snapshot, after the error job
19          in the settle step, after the error job
20          in the error job's write step, and the write is not resumed
21          in the error job's data step, and the write is not resumed
22          in the error job's read step, and the write is not resumed
23          in the wait for the snapshot, in the cycle in which the DMA error is
            taken, and the write is not resumed
24 to 31    in the wait for the snapshot, before the response is released
==========  =======================================================================

The cancel in the write step (line 195 of ``rxdp_qp_access.sv``) is therefore
still reached, and the sweep now also meets each step of the error job. On the
RTL before that change the probe saw the write made up to a release of 18, the
cancel in the write step at 19 with the DMA error waiting, in the data step at 20,
in the read step at 21, and in the wait for the snapshot from 22 on, with the
error waiting at 22 and 23.

On that RTL mutant 30 passed the run. In the trial at 19 its only change at the
ports was that the waiting DMA error was taken one cycle later, so ``dma_bready``
rose a cycle later. The specification fixes neither cycle. ``dma_bready`` is low
while the error that a response would raise cannot be taken (interface
specification, section Write responses), and a mutant's engine in its extra data
step could not take it. No later access sees the word that the data step loads,
because every job loads its word again before its write. A copy of
``rxdp_qp_access`` outside the repository in which a cancel in the write step
keeps the engine in that step failed the run::

   ERROR cycle 15570: no progress on any port for 3002 cycles (ingress idle, DMA idle), outputs missing
   ERROR cycle 15570: missing error record of qp 8b cause 6 psn 000041

On the current RTL the same change passed the run while each trial ended with the
repeated write alone. The DMA error has already been taken when the cancel meets
the write step (release 15), and the engine, held in that step, made the write
once the sweep requested it again. Since that request carried the same queue pair
and value, the result was the same. The copy still passes that case (26,690
cycles, ``BENCH PASS``).

The reads after the reset now catch the held step. The held engine takes the read
of 0x58 as its write, with the read's zero data, and acknowledges it with the data
of the previous context read. Each trial reads the other queue pair's error context
last, so that data matches neither legal value of 0x58, and the run fails in the
trial at 15::

   ERROR cycle 11560: register 12c0 read 1a000041, expected 01000507 (or 01000506) under mask ffffffff

A read of 0x58 alone is not enough. The previous trial's read leaves its old value
on the read data, which the read accepts, and the repeated write then replaces the
zero context. A probe of the extended run on the current RTL saw the cancel fall at
the same releases as in the table above. ``make bench NUM_CORES=4`` passes 17 of 17
with the figures unchanged.

The ``mgmt_reset`` run grew from 5,808 to 26,690 cycles (0.14 to 0.69 s), and with
the reads to 30,760 cycles (1.1 s, on a machine shared with two layout runs, where
the previous case took 0.9 s). The sweep depends on cycle timing. A change of more
than about ten cycles in the register port or in the access engine's steps moves
the write step out of it.

The merge flag of a queued write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``entry_merge`` is read only as ``candidate_merge``, for a write that waits in the
bank's queue behind another one. A probe on the twelve runs found no such wait,
since every write that enters a queue is served in the next cycle from the input
register, which carries its own merge flag. The mutants' flag keeps its power-on
value and no run reads it. From the mutant runs' all-ones start a waiting plain
write would be made as a read-merge-write, which stores the same word. A full
write takes every lane from the queue, and the first part of a split beat, whose
other lanes the merge keeps instead of writing zero, is completed by the second
part before its block can pass. Only the bank's timing would change, and the
admission counts queue entries, so a slower queue cannot overflow.

Both mutants also pass all twelve runs from a zero start
(``+verilator+rand+reset+0``). The runs do bring two writes to one bank in
consecutive cycles, and writes that arrive during a merge. A probe on a copy of
``rxdp_bank_arbiter`` outside the repository counted 224 such pairs over the
twelve runs (131 in bank 3 of ``models``), 9 writes that arrived during a merge's
read and 119 merges that waited a cycle in a queue. Each of them was still served
from the input register in the cycle after it arrived, and none from a queue
entry.

The case ``merge_queue`` brings the wait about on purpose, and follows
``ordering`` in its run (``+test=ordering,merge_queue``). For each of the eight
split beats, one queue pair receives its LAST packet first, so that the last item
of its FIRST packet merges the beat's low lanes. The LAST packet of a second queue
pair follows at once, and its first beat merges the high lanes of a beat in the
same bank. That merge reaches the bank during the first one's read-merge-write
and waits in the queue. The 16 pairs run with every channel ready and again with
``dma_wready`` low at random, and six short LAST packets then merge into bank 3
two cycles apart behind an out-of-order merge. The bench checks the stored data
of every block as in the other runs. The probe on ``merge_queue`` alone:

====  ===========  ============  ===========  =================  ==========
bank  writes       writes        writes that  merges served      writes
      after a      during a      entered the  from the input     served from
      write        merge read    queue        register after     an entry
                                              a wait
====  ===========  ============  ===========  =================  ==========
0     6            4             39           4                  0
1     6            4             40           4                  0
2     6            4             38           4                  0
3     6            7             44           7                  0
====  ===========  ============  ===========  =================  ==========

A write is served from a queue entry only when the bank is still busy in the
cycle after the entry was loaded. A merge holds the bank for two cycles, and a
read goes ahead of a plain write at most once, so this needs more writes close
together, such as merges arriving at t, t+1, t+3 and t+4. A search of every
state of one bank's choice logic (a model of the per-bank block of
``rxdp_bank_arbiter``, with reads free) finds such a write only if an item can
follow the single data item of another packet in the next cycle. The ingress
never allows that. A one-beat packet with data takes the idle cycle that the
ingress gives short packets, in a two-beat packet the beat after its item holds
only the PI or the ICRC, and the items of longer packets go to the banks in turn.
With that cycle kept, 254 states (666 with reads) are reachable and none serves a
write from an entry. ``entry_merge`` is therefore never read under traffic of the
specification, and the answer to mutants 92 and 99 in section Survivors stands.
It rests on the search and on the ingress rule above, not on a proof of the RTL.

Copies of the bank modules outside the repository, run from a zero start and from
all ones:

=========================================================  =======================================
change                                                     result
=========================================================  =======================================
``entry_merge`` loaded as zero (``rxdp_staging_bank``)     ``merge_queue`` and all twelve runs pass
``candidate_merge`` tied to zero (``rxdp_bank_arbiter``)   ``merge_queue`` and ``ordering`` pass
merge flag of a queued write taken from the input          ``merge_queue`` fails, and so do
register tied to zero (``rxdp_bank_arbiter``)              ``errors``, ``models``, ``ordering``,
                                                           ``parking``, ``window`` and ``workload``
=========================================================  =======================================

The last copy fails ``merge_queue`` on the first pair, from either start::

   ERROR cycle 3441: burst to 0000001280300c00 matches none of 1 expected writes: beat 4 data differs from qp 21 block 6 address 0000001280300c00 key 0c40a05e: lanes 7..0 0000000000000000, expected 17b9f6b09357145b

The ``ordering`` run grew from 16,637 to 33,066 cycles. ``make bench
NUM_CORES=4`` gives design 14 of 14 and bench 17 of 17 with the figures unchanged
(0.9851 and 0.931 beats a cycle, 14 cycles of latency, workload 9,389 cycles),
and the twelve runs took 10.2 s of simulation together.

Entry 3's reload state
~~~~~~~~~~~~~~~~~~~~~~

The proof ``reload_state`` binds a checker into ``rxdp_qp_context`` that keeps the
mutant's copy of ``reload_state`` beside the RTL's, with any value in entry 3
after a pop. With every input free (the context RAM's read data as well) and from
any state in which the two copies agree, it proves that each entry whose
``reload_valid`` is set holds the same state in both, so ``head_reload_state``
agrees whenever ``head_reload_valid`` is set. The reorder tracker reads
``head_reload_state`` only under ``reload_now``, which requires
``head_reload_valid``. The module's own assertions are left out of the proof, so
it assumes nothing of its surroundings. On a copy of the module in which a pop
keeps entry 3's valid flag, the proof fails::

   summary:   failed assertion rxdp_qp_context._witness_.assert_832 at reload_state_check.sv:56.9-56.55 step 1

A QP_PSN write that never completes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case ``register_wait_error`` hung on the RTL before the change below. Queue
pair 0x71 writes one block whose write response is held back and is an error, and
queue pair 0x70 writes two blocks behind it. A ``QP_PSN`` write to 0x70 then waits
for all three to leave (case commands ``BE`` and ``BH`` on the block of 0x71, the
two messages, ``RA`` of the write, ``C 100``, ``BR`` and ``RJ``). The released
response was accepted, but the access engine, still waiting, could not take the
error, so ``dma_bready`` stayed low and the responses of 0x70 were never
accepted::

   trace 1193: response 2 accepted
   ERROR cycle 61199: register access to 1380 not acknowledged after 60005 cycles

The specification requires that DMA error responses are taken while a register
write waits, since the blocks it waits for may need them to leave (section
Register writes to a queue pair), and error records are never lost (interface
specification, section Completion link). The engine took a DMA error only in its
idle step (``dma_err_ready`` in ``rxdp_qp_access.sv``), and its wait for the
snapshot had no way out for one.

The same fault applied a DMA error of the written queue pair's own block after the
write, where the specification lets the write clear it (interface specification,
section Requests that meet). In the case ``register_own_error``, queue pair 0x70
writes one block whose response is held back and is an error, and a ``QP_PSN``
write to 0x70 (PSN 0x000300) waits for it. The released response was accepted
while the write waited, and after the write the queue pair was put in error
again, where the reference model expects no record::

   trace 963: response 2 accepted
   ERROR cycle 989: unexpected error record 5c06000300000000 (qp 70 cause 6 psn 000300)

The engine now also takes a DMA error in its settle and drain steps, where a
register write waits. The error runs as a job of its own through the read, data
and write steps, and the write then returns to the step it left with its snapshot
kept, so it still waits for the same blocks. A write that a mgmt reset withdraws
meanwhile is not resumed. ``dma_err_ready`` is still a decode of the step register
and ``init_done``. Synthesized alone, the module keeps the step as a one-hot state
machine, and ``dma_err_ready`` is the OR of three state flops ANDed with
``init_done`` in three gate levels, where it was one AND before. ``dma_bready`` is
still a register, so no port path is added. The specification's
section Register writes to a queue pair now gives the order. The bench allows
twelve runs, so the two cases follow the registers case in one run, each after a
core reset (``+test=registers,register_wait_error,register_own_error``). The wait
case also releases another queue pair's error response while a ``QP_PSN`` write
and then a ``QP_RING`` write wait for a paused packet of their own queue pair. On
the old RTL the ``QP_PSN`` part alone hung as well (``register access to 1390 not
acknowledged``), and the ``QP_RING`` part passed, since a ring write waits for no
block. It is there for the resume of a ring write. Run ``mutants-fix`` (``make
mutants NUM_CORES=4`` on the changed RTL):

==============  =======  =====  ======  ========  ==========  =====
run             draw     drawn  caught  survived  equivalent  bar
==============  =======  =====  ======  ========  ==========  =====
mutants-ws      all      33     28      2         3           26/30
mutants-ws      control  22     17      3         2           14/20
mutants-fix     all      33     29      1         3           26/30
mutants-fix     control  22     17      3         2           14/20
==============  =======  =====  ======  ========  ==========  =====

Survivors 21, 92, 99 and 103 remain. Mutant 30 of the earlier draws is no longer
drawn. The edit moved that draw from the cancel in the write step to the cancel in
the data step (now mutant 31), which ``mgmt_reset`` catches. The old mutant was not
run on the changed RTL. ``make bench NUM_CORES=4`` gives design 14 of 14 and bench
17 of 17 with the figures unchanged (0.9851 and 0.931 beats a cycle, 14 cycles of
latency, workload 9,389 cycles). The registers run grew from 132,641 to 142,089
cycles. ``make coverage NUM_CORES=4`` gives 99.630% of lines (1,614 of 1,620) and
99.558% of branches (675 of 678), with the same three points unreached, and
``make proofs`` passes. ``make model`` did not run, because rumur is not installed.
The pipeline model applies a DMA error apart from any waiting register write, so
it does not reach the engine's steps in any case. The release sweep of
``mgmt_reset`` was probed again on the changed RTL, and section Cancel in the
write step gives its table.

A review of the change found that a write which returned to its drain step kept
its old set of blocks while nothing watched its own queue pair. In the cases
``register_error_run_0`` to ``register_error_run_12``, eight queue pairs' error
responses are taken back to back while a ``QP_PSN`` write to 0x30 drains, and a
packet of 0x30 arrives 0, 4, 8 or 12 cycles after their release with its own
response held. The write must still wait then, but on the RTL of commit d0edd6e
it was made while the block was issued, in all four cases::

   ERROR cycle 144726: register write to 1180 completed while it had to wait

A write that took an error now returns to its settle step and takes a new set of
blocks (design review, row T4), and the flag that chose the drain step is gone.
The four cases follow the other two in the registers run. Run ``mutants-t4``
(``make mutants NUM_CORES=4`` on that RTL) caught 29 of 30 and 17 of 20, with the
same survivors 21, 92, 99 and 103. ``make bench NUM_CORES=4`` passes 17 of 17 with
the figures unchanged, ``make coverage NUM_CORES=4`` gives 99.629% of lines (1,612
of 1,618) and 99.556% of branches (673 of 676), with the same points unreached,
and ``make proofs`` passes.

Results
~~~~~~~

Run ``mutants-ws`` (``signoff run signoff/hyrax_rxdp.toml -j 4 --only
lock,design,bench,mutants``, with the extended ``mgmt_reset`` run) drew the same
33 and 22 mutants under the same numbers, and the same five survived:

==============  =======  =====  ======  ========  ==========  =====
run             draw     drawn  caught  survived  equivalent  bar
==============  =======  =====  ======  ========  ==========  =====
mutants-adm     all      33     28      2         3           26/30
mutants-adm     control  22     17      3         2           14/20
mutants-ws      all      33     28      2         3           26/30
mutants-ws      control  22     17      3         2           14/20
==============  =======  =====  ======  ========  ==========  =====

``make bench NUM_CORES=4`` gives design 14 of 14 and bench 17 of 17, and every
run passes. The figures are unchanged (0.9851 and 0.931 beats a cycle, 14 cycles
of latency, workload 9,389 cycles), and the twelve runs took 9.7 s of simulation
together. ``make coverage NUM_CORES=4`` gives 99.626% of lines (1,597 of 1,603,
before 1,591) and 99.552% of branches (667 of 670, before 664). The cancels of
``rxdp_qp_access`` in its read, data and write steps are now reached. A register
request withdrawn in ``rxdp_reg_file`` (line 113) and two branches of the reorder
tracker (lines 643 and 649) are still not reached. ``make proofs`` passes both
proofs and sees both variants fail, in about 10 s.

Not checked: the bank side of the argument for mutant 21.

Receive path repairs
--------------------

Seven bench cases were added for faults found with legal input, each written
from the specification and run on the RTL before its repair, where it failed:

=====================  ==================================================================
case                   first failing line before the repair
=====================  ==================================================================
``duplicate_close``    ``ERROR cycle 1027: burst to 0000001280a00600 matches none of 1
                       expected writes: beat 7 data differs from qp 26 block 3``
``duplicate_parking``  ``ERROR cycle 7235: 1349 ingress beats accepted, 1357 expected
                       with the reserve of staging slots free``
``resend_once``        ``ERROR cycle 7884: unexpected resend record 9800000000000000
                       (qp 60 cause 0 psn 000000)``
``resend_go_back``     ``ERROR cycle 7746: unexpected burst to 0000001287005000`` (a
                       packet sent while the second record was held was accepted)
``error_response``     ``ERROR cycle 1176: unexpected block record 09b700000940386e (qp 26
                       block 110 reference tag 0940386e)``
``outstanding``        ``ERROR cycle 1733: 8 bursts outstanding while their responses
                       are held, 16 expected``
``resend_disorder``    round 2: ``ERROR cycle 52363: no progress on any port for 3001
                       cycles``, a parked block lost behind a discarded copy
=====================  ==================================================================

``resend_disorder`` sends the packets that follow a resend record with E+1 ahead
of E. Its first round passes on the RTL before the repair, whose old resend rule
also recovered. A rule that pended no record for a packet discarded under R fails
it (``missing resend record of qp 74 cause 0 psn fffffe``, on a copy of the RTL
with that rule).

On the RTL of commit 9f8a9ec ``make bench NUM_CORES=4`` passes 12 of 12 runs with
the figures unchanged: 0.9851 and 0.9308 beats a cycle, 14 cycles of latency. The
register port's fault under a mgmt reset near an edge cannot be simulated at zero
delay; the proof ``reg_port_reset`` of ``make proofs`` finds it on the old
synchronizer (``held_addr`` keeps 0x0000 while 0x4000 is presented) and passes on
the new one.

Rate with many queue pairs in order
-----------------------------------

The rate cases send messages of 1 to 40 intervals in 4,096-byte packets to N queue
pairs, every packet in PSN order, the queue pairs interleaved at random packet by
packet, with every channel ready. The testbench's go-back-N sender goes back to
the PSN of each resend record. W beats a cycle, measured over the middle 60% of the
beats, with ``case_rate(N, seed, 2, 60)`` of ``tests/cases/generate.py`` (60
blocks a queue pair), on the RTL of commit cdf7399 before the repairs above and
again on that of commit 9f8a9ec, which gave the same figures for 96, 128 and 256
queue pairs. The committed runs are shorter (30, 20 and 8 blocks a queue pair) to
keep the bench under 40 s, so their prints differ:

=====  ====================  ======================  =================
N      seeds 1, 2, 3 out     resend records          committed run
=====  ====================  ======================  =================
48     0.958, 0.956, 0.956   0, 0, 0
64     0.959, 0.955, 0.957   0, 0, 0
80     0.957, 0.950, 0.956   0, 3, 0
96     0.935, 0.909, 0.908   12, 26, 26              0.944 (``rate_96``)
104    0.869, 0.877, 0.803   52, 47, 92
112    0.778, 0.752, 0.751   114, 131, 133
120    0.738, 0.748, 0.730   150, 144, 157
128    0.636, 0.669, 0.637   237, 211, 240           0.797 (``rate_128``)
192    0.438, 0.420, 0.423   579, 596, 603
256    0.317, 0.327, 0.319   958, 943, 954           0.374 (``rate_256``)
=====  ====================  ======================  =================

The input side stays at 0.986 to 0.988 beats a cycle, since dropped packets are
accepted before they are discarded. The rate holds 0.75 for every seed up to 96
queue pairs in mid-message. The sender reacts to a record without a round trip,
so the figures are optimistic. ``rate_96`` fails below 0.75, and ``rate_128`` and
``rate_256`` print their rates.
