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
