Design review
=============

The architecture plan was reviewed before any design work, apart from its writing
and against the requirements and the plan alone. Each of three parts of the review
looked for one kind of fault across the whole design: ordinary operation (O),
limits, errors and mode changes (L), and budgets (B). A finding was kept only with
a concrete case worked through the plan step by step. The plan was then changed,
and no requirement was eased. A second review of the changed plan, made the same
way, gave six more cases (S), and a review of the port change after the first
routed layout five (P). A fault that the bench found in the RTL (T) and a
counterexample of the protocol models to a rule of the specification (M) are kept
in the same form. The tables keep the failing case, its severity, the fix as it
now stands, and the test or run that covers it. Bench runs are named by their
plusarg (``+test=NAME``), with what they do in parentheses.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A one-block ONLY message at offset 0 is followed by a second message, which
       starts at stream byte 520. An offset of 12 bits in 64-byte units cannot
       name that byte. Sent as offset 8, the first 8 bytes of block 1 are taken as
       block 0's PI and the queue pair fails its guard.
     - serious
     - The sideband offset is a 7-bit block number and a 7-bit 8-byte word within
       the 520-byte interval, and the opcode has 2 bits.
     - ``+test=ordering`` (messages of 1, 3, 7 and 9 blocks back to back on one
       queue pair). The message model has no ONLY packets and one message for each
       stream, so it does not reach this case.
   * - O2
     - The 12-bit beat offset wraps after 4,096 beats, which is 63 phase periods
       of 65 beats and one beat more. The wrap lands 64 bytes into block 504.
       Entries and slots are stranded and all later blocks are misplaced.
     - serious
     - Block numbers wrap at 128, a whole number of intervals, so each queue pair
       places into a 64 KiB ring of its own.
     - ``+test=workload`` (streams across the ring wrap at the sustained rate)
   * - O3
     - 25 queue pairs receive 64 KiB writes in order, round robin. Each keeps its
       open front block in a tracker entry between packets, and the 33rd
       allocation fails with no disorder at all.
     - serious
     - The open front block is parked in its block tracker word, with its slot in
       the context. Tracker entries serve only disorder and packets in flight. At
       most 64 blocks are parked (see S3).
     - ``+test=parking`` (64 queue pairs interleaved in order) and
       ``+test=window`` (the disorder window full)
   * - O4
     - Packet a (PSN P) ends, a packet of another queue pair follows, and a's PSN
       P+1 starts before a's context write has reached the RAM. It reads the old
       expected PSN, its commit undoes the advance, and a later PSN fails.
     - serious
     - All context writes go through one write path, and a first-item read takes
       the newest pending value for its queue pair.
     - pipeline model with the a, b, a sequence, and ``+test=ordering``
       (alternating queue pairs with short packets). The pipeline model shows
       this fix incomplete (M3).
   * - O5
     - An error frees the slot of a block whose AW is out and whose W beats 4 to 7
       are still unread. Another queue pair takes the slot, and its data goes out
       in the first queue pair's burst.
     - serious
     - An error frees at once only the slots of filling and parked blocks. A
       verified block's slot is freed when the scheduler discards it, and an
       issued block's slot when its write response is accepted (S2 moved this from
       the last W beat).
     - message model (slot ownership), and ``+test=purge`` (an error during a W
       stall)
   * - L1
     - The slot reuse of O5, and a queued block that issues after its queue pair
       has left error sends another queue pair's data.
     - serious
     - As O5. W beats of a queue pair in error carry zero strobes and earn no
       block record. A ``QP_PSN`` write takes effect only after all blocks queued
       or issued at its arrival has left.
     - as O5, and ``+test=purge`` (an error cleared while writes of its queue pair
       are queued). The message model shows the ``QP_PSN`` rule wrong (M1).
   * - L2
     - About 1.3 us of DMA or completion backpressure fills all 128 slots. Each
       active queue pair is then put in error in turn, and up to 256 error records
       meet a stalled link with nowhere to wait.
     - serious
     - Ingress stalls before a first beat when fewer than 9 slots are free, which
       always clears, since at most ``TRACKER_ENTRIES`` + 64 slots are filling or
       parked. Window overflow is left only for disorder beyond the tracker. Error
       records wait in a 256-bit pending map. S1 and S3 extend this.
     - ``+test=stalls`` (long ``dma_awready``, ``dma_wready`` and ``cpl_ready``
       stalls in mid-traffic, checking that no error appears and no record is
       lost)
   * - L3
     - O2 seen from the limits: a queue pair fails once its stream passes 256 KiB.
     - serious
     - As O1 and O2.
     - as O1 and O2. No bench run carries one queue pair's stream past 256 KiB
       without an error. The longest such stream is 192 blocks (about 98 KiB), and
       ``+test=stalls`` passes 256 KiB on one queue pair only across 64 error
       responses and ``QP_PSN`` writes.
   * - L4
     - A register write moves a queue pair's base page at t+30 while a packet of
       that queue pair read the context at t. The packet's commit at t+70 writes
       the old page back. An error from ``dma_bresp`` set at t+30 is undone in the
       same way.
     - serious
     - A commit writes only the fields the packet owns and keeps an error set
       meanwhile. A register write to a queue pair waits until none of its packets
       is in flight.
     - pipeline model, ``+test=purge`` (a ring write and a DMA error each during a
       packet of the same queue pair) and ``+test=registers`` (context writes
       during traffic of the same queue pair)
   * - L5
     - A ``core_clk`` reset alone in mid-burst clears the W beat count while the
       DMA engine waits for five more beats. All later bursts are misaligned and
       responses are charged to the wrong blocks.
     - serious
     - ``core_rst_n`` is applied only together with the transport and DMA engines'
       port resets. The ports stay idle through the reset and the 256-cycle
       context initialization.
     - ``+test=core_reset`` (the core domain and the bench's engine models reset
       together in mid-traffic, with an access in the first cycle after release)
   * - B1
     - Supply pins on M6 run parallel to the chip's M8, and the chip reaches them
       only at via stacks. A mesh model of the planned M5 and M6 grid over the 19
       macros drops 4% with feeds every 25 um and 10% every 50 um, while the
       default feed over all M6 pins reads 0.2% and hides it.
     - serious
     - The supply pins are wide M7 straps, which the chip's M8 crosses and lands
       on at every crossing. M5 is denser over the staging array. The drop is also
       analysed with sources only at the M7 by M8 crossings at the chip's pitch.
     - the sign-off IR check and ``make ir-chip-feed`` on the routed layout of run
       ``run9`` at 154.4 mW. The drop is 0.78% on VDD and 0.74% on VSS with the
       sign-off's feed, and 1.24% and 1.18% with sources only at the chip's M8
       crossings.
   * - B2
     - ``dma_wready`` falls during a read burst. Stopping grants in the same cycle
       misses timing by 30 to 60 ps over 380 um, and a skid buffer of three or
       four beats adds about 2,000 ungated flops and breaks the gating budget.
     - serious
     - A registered copy of ``dma_wready`` stops the grants one cycle later, and
       beats already read wait in their banks' capture registers, one beat a bank.
       S4 adds the unregistered input's control of the W registers' flags.
     - ``+test=stalls`` (random ``dma_wready``). The sign-off of run ``run9`` timed
       the routed layout and missed setup by 52.7 ps from the bank select into the W
       registers. Its record does not give the slack of the grant and gate-enable
       paths.
   * - B3
     - The ungated flop count left out the 513-flop read-return register. Coverage
       is then 60.8% at 32 entries and under 60% from 35 entries.
     - moderate
     - The read-return register is gone, the mux feeding the W output register
       directly. Coverage is tracked at each synthesis against
       ``TRACKER_ENTRIES``.
     - gating coverage script at each synthesis, 68.7% at 24 entries (run
       ``run1``)
   * - B4
     - SRAM clocks taken from the first level below a bank gate arrive about
       105 ps ahead of the bank's flops, against the 80 ps skew limit.
     - moderate
     - SRAM clocks come from the level above the bank's leaf buffers, 30 +- 10 ps
       ahead, inside the skew budget.
     - ``make clock-figures`` on the routed layout of run ``run9``. Only 6 of the 16
       staging SRAM leads at SS and 8 at FF fall within 20 to 40 ps, so the fix is
       not yet met.
   * - B5
     - Bank 3's gate was placed between pairs B and C, which abut back to back
       with no room between them.
     - moderate
     - Bank 3's gate sits in the south end of channel C, and its gated clock
       crosses to channel B over the macros on M5 to M7.
     - No test or check. The clock tree script puts bank 3's gate on its tap at the
       south end of channel C, but no check reads a gate's place on the layout. Run
       ``run5`` found the five gates 24 to 169 um from their taps.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One-beat LAST packets arrive back to back, and each brings a
       read-merge-write to the same bank faster than the bank's merge path can
       take them. No ingress stall covers this. The merge path overruns and an
       item is lost.
     - serious
     - A first beat is admitted only while each bank's write queue has room and
       the context and block tracker RAMs can take the packet's accesses. The
       queues are sized for all items of the packets already accepted.
     - ``+test=ordering`` (32 queue pairs whose one-beat LAST packets follow back
       to back, each merging into a split beat of bank 3). Every bench run checks
       the data. Since the ingress queue (row P4) the holds are made on the queue's
       head, and the bench counts the cycles in which ``ing_tready`` is low inside a
       packet instead of failing on them. Pipeline
       model: a bank queue overruns when room is counted in the queue only, and
       none does when admission also counts items in the integrity pipeline
       (packets of 1 and 2 beats).
   * - S2
     - An issued block's slot is freed after its last W beat and taken by another
       queue pair before the block's write response returns. The response, and an
       error in it, is charged to the new owner.
     - serious
     - An issued block's slot is freed only when its write response is accepted,
       and the response's owner is kept in the in-order record of issued writes.
     - ``+test=purge`` (an error response held back while other queue pairs reuse
       slots, checking records and causes). Message model: freeing at the last W
       beat charges the response to another queue pair's block, and the fix
       passes.
   * - S3
     - 65 queue pairs each end a packet with an open block while all traffic is in
       order. The 65th finds no parking place and is put in error, though nothing
       is out of order.
     - serious
     - A packet that may park reserves a place at its first beat. If none is free,
       the packet is dropped without commit, its queue pair's PSN and state stay,
       and a resend record is sent.
     - ``+test=parking`` (65 queue pairs interleaved in order, checking the resend
       record, that no error appears, and the refused packet sent again). Message
       model: parking at commit fails an in-order queue pair, and the reservation
       at the first item passes only with the resend rule of M2.
   * - S4
     - With ``dma_wready`` registered, the W output register loads the next beat
       in the cycle in which ``dma_wready`` falls and overwrites a beat that was
       not accepted, which breaks the AXI rule.
     - serious
     - Two W output registers are used in turn, and the unregistered
       ``dma_wready`` reaches only their full flags, the show pointer and
       ``dma_wvalid``. A register is loaded only when empty, and the registered
       stall flag stops grants. The path is budgeted from the 470 ps input delay.
     - ``+test=stalls`` (``dma_wready`` falling in mid-burst, for single cycles and
       long runs, with each beat checked to leave once and in order). The sign-off
       of run ``run9`` records only the worst setup path (-52.7 ps, from the bank
       select into the W registers), so this path's slack is not known.
   * - S5
     - The synchronous reset does not reach the integrity pipeline, whose gate is
       closed during reset because its enable comes from registers that are being
       reset. Its registers keep unknown or stale values.
     - serious
     - The synchronized reset is ORed into each regional gate enable, and it lasts
       at least 4 cycles.
     - ``+test=core_reset`` (a reset in mid-traffic), and the four-state simulation
       (``make four-state``) on the routed layout of run ``run9``, in which all
       eight control outputs are known from 40 ns into reset. It checks the outputs,
       not the integrity pipeline's registers.
   * - S6
     - A ``mgmt_clk`` reset during a register write changes the held address and
       data while the core side copies them, or restarts the handshake while the
       core still holds its acknowledge. The write lands on the wrong register or
       with the wrong data.
     - moderate
     - Held address and data are not reset. ``core_clk`` cancels a waiting access
       when its request drops. After a mgmt reset no new access starts until the
       synchronized acknowledge is low.
     - ``+test=mgmt_reset`` (a mgmt reset during an access and one while a ring
       write waits, each followed by an access). Pipeline model: clearing the held
       address and data makes an access with cleared values, and the fix passes
       with ``mgmt_clk`` at least 3 ``core_clk`` cycles long. The wait for a low
       acknowledge could not be shown necessary there.

Review of the port change
-------------------------

The ingress queue and the pair of W output registers (specification, sections
Stalls and The DMA write-ready path) changed the architecture after the first
routed layout, so the changed part was reviewed again in the same way, against the
requirements and the changed sections alone. It found no lost, repeated or
reordered beat and no deadlock, and gave five cases (P).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The show pointer selects the two-way mux in front of ``dma_wdata``,
       ``dma_wstrb`` and ``dma_wlast``, 514 selects along the write-data pins, on
       the 470 ps output budget. One flop with that fan-out can miss the budget as
       the gate enable of run ``run6`` did.
     - serious
     - The flow buffers the select. On the routed layout of run ``run9`` the worst
       write data output, ``dma_wdata[43]`` from the show pointer, has 33.0 ps of
       slack at SS, so the pointer is not copied.
     - sign-off ``slack`` on run ``run9``, which gives 33.0 ps at ``dma_wdata[43]``.
       The slack of ``dma_wstrb`` and ``dma_wlast`` is not recorded.
   * - P2
     - Packets ahead of the probed one in the ingress queue now wait inside the
       latency window: one-beat packets of other queue pairs, then the probed
       packet, gave 13, 14, 15, 19 and 19 cycles with 0, 1, 2, 3 and 5 packets ahead.
       Before the queue, their flush and hold cycles fell before acceptance.
     - moderate
     - The specification counts latency with no other traffic (section Pipeline),
       and packets ahead in the queue are other traffic, so the limit holds. The
       limit is not met under such traffic, and the specification says so.
     - ``+test=latency`` (no other traffic). No bench run places packets ahead of
       the probe in the ingress queue. The figures with packets ahead come from one
       probe outside the bench, and no run record holds them.
   * - P3
     - The port registers and the queue add about 1,875 ungated flops. Coverage is
       61.0% at 24 entries (``make gating`` on the RTL of commit 9f8a9ec) and, at 78
       ungated flops an entry, falls under 60% from 30 entries.
     - moderate
     - The design uses 24 entries, and the interface allows 24 to 29. The queue
       entries could move behind the integrity gate if the tracker grows.
     - ``make gating`` at each synthesis
   * - P4
     - Rows S1, S4 and B2 and a comment on the write queue depth described the
       single W register and the port stall rule.
     - moderate
     - Updated.
     - not applicable
   * - P5
     - A waiting beat's strobes follow the error map of the cycle before it is
       shown, so a queue pair that enters error in the cycle of the show pointer's
       move still gets one beat with strobes.
     - minor
     - The interface states the cycle before the first show as the sampling point.
     - No test checks the sampling point. ``+test=stalls`` releases an error
       response at each beat of a burst with a ``dma_wready`` cut at each position,
       but the bench judges a beat shown within 16 cycles of the error record only
       by the rule that strobes do not return within a burst.

Review of the egress select change
----------------------------------

The one-hot select copies and the W register that loads while empty (specification,
section The DMA write-ready path) came after run ``run9``'s routed layout, so the
changed module was reviewed again against the requirements and that section alone.
A k-induction model set the changed module against the earlier data registers and
proved, for every input sequence with resets in any cycle, that a full W register
holds the earlier design's beat, that the W outputs hold while stalled, and that
every select copy equals the bank number. Thirty simulations of 20,000 cycles ran
both modules side by side with back-pressure, discards and resets. No beat was
lost, repeated, reordered or changed, and four minor cases remain (E).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``dma_wstrb`` is unknown after reset until the first beat enters W register
       0, since ``w_strobe`` and ``w_qp`` have no reset. This predates the change.
     - minor
     - Resetting ``w_strobe`` with ``w_last`` would fix it. It is not made in
       release 1.0, and ``dma_wstrb`` is qualified by ``dma_wvalid``.
     - No test. The four-state simulation treats ``dma_wstrb`` as data.
   * - E2
     - Synthesis keeps the 32 copy flops apart only because each copy rotates its
       own value. A shared next state (a decode of the bank number) lets it merge
       them to 4, ``keep`` on the wire notwithstanding, and the timing fix would be
       lost without a warning.
     - minor
     - The specification states the rule and the flop count.
     - The synthesized netlist of run ``run10`` holds 32 ``bank_select`` flops,
       counted once. No check in ``make`` counts them.
   * - E3
     - A copy upset to zero or several hot bits corrupts one 64-bit slice of every
       later beat until the next core reset. The binary select could not leave its
       range.
     - minor
     - None in the RTL. Leaving scan asserts both resets (specification, section
       Scan), which clears the copies after scan test.
     - No test.
   * - E4
     - Two terms are invisible at the ports: ``w_fill`` in the load enable, and
       ``drop`` in the copies' advance, since a discarded block drops 8 beats, a
       multiple of the 4 banks. Their mutants survive every top-level test.
     - minor
     - Both stay. The first saves data toggles, and the second keeps the copies
       equal to the beat count, which an assertion checks.
     - The review's k-induction model showed both equivalent at the ports. The
       model is not in the repository.

Found by the bench
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A 4,096-byte packet completes seven blocks, and the commit verifies them
       with one block tracker write a cycle. The block tracker gave these writes
       priority over write-out's lookup of the first verified block, which waited
       six cycles. The first W beat came 19 cycles after the last ingress beat,
       against the limit of 15.
     - moderate
     - Write-out's lookup wins the block tracker's first macro, and a verified
       block waits in its tracker entry until its write is made. Write-out looks
       up one block at a time, at most once in six cycles, so the writes are not
       starved. The figure was 13 cycles from commit 4b797a6 on, and is 14 since
       the ingress queue added a port register cycle.
     - ``+test=latency`` (seven probes, among them a full-size packet)
   * - T2
     - Queue pair 0x71's block gets an error response, held back, and queue pair
       0x70's two blocks are issued behind it. A ``QP_PSN`` write to 0x70 waits for
       all three. The error response is accepted, but the register access engine
       took a DMA error only while idle, so ``dma_bready`` stayed low, the
       responses of 0x70 were never accepted and the write never completed. A
       ``QP_PSN`` write that waits for a packet of its own queue pair hangs in the
       same way once the packet's blocks are issued.
     - serious
     - The engine also takes a DMA error while a register write waits (for its
       queue pair to settle or for its set of blocks). The error runs as a job of
       its own, and the write then starts its wait again (row T4). A write
       withdrawn by a mgmt reset meanwhile is not resumed.
       ``dma_err_ready`` is still a decode of the engine's step register and
       ``init_done``, which no port reaches, and ``dma_bready`` stays a register.
     - ``+test=registers,register_wait_error,register_own_error``, case
       ``register_wait_error`` (the write behind another queue pair's error
       response, and a ``QP_PSN`` and a ``QP_RING`` write that each wait for a
       paused packet of their queue pair while such a response is released)
   * - T3
     - Queue pair 0x70's own block gets an error response while a ``QP_PSN`` write
       to 0x70 waits for it. The error waited until the write was made, and then
       put the queue pair back in error with a new record, although the write may
       clear it (interface specification, section Requests that meet).
     - moderate
     - As T2. The error is applied before the write, which clears it and its
       record unless the record is already presented.
     - ``+test=registers,register_wait_error,register_own_error``, case
       ``register_own_error`` (the context, the error map and later traffic of
       0x70 after the write)
   * - T4
     - With the fix of row T2 as first made, a write went back to its drain step
       with its old set of blocks after each error. Eight error responses taken
       back to back while a ``QP_PSN`` write to 0x30 drains left the settle check
       unread, and a packet of 0x30 arrived and had its block issued meanwhile.
       The write was then made, and acknowledged, while that block was issued,
       which is the hazard of row M1.
     - serious
     - A write that took an error always returns to its settle step and takes a
       new set of blocks. The flag that chose the drain step, the only control
       register of the engine without a reset, is removed.
     - ``+test=registers,...``, cases ``register_error_run_0`` to
       ``register_error_run_12`` (the packet released 0, 4, 8 and 12 cycles after
       the errors; the write must still wait while the block's response is held)
   * - T5
     - The set of blocks was narrowed only in the drain step, so a slot freed and
       reused during a long error job stayed in it, and the write waited for an
       unrelated block.
     - minor
     - Removed with row T4, since the write takes a new set after every error.
     - not reached by the bench; a formal cover on the engine alone, run
       outside the repository, reaches it

Found by the protocol models
----------------------------

Each row is a counterexample of the protocol models (specification, section
Protocol models) to a rule of the specification. Counterexamples to rules that the
specification had already replaced are noted in the rows of the reviews above. The
bench run ``models`` drives each row's case against the fixed rule, rows M1, M3, M4
and M5 first and M2 last.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix checked in the model
     - status
   * - M1
     - Queue pair B parks a block and its next packet starts. A ``QP_PSN`` write
       for B arrives while nothing of B is queued or issued, so the set it waits
       for is empty. The packet completes the block, which is verified and issued,
       and the write executes once the packet has left. B's old-stream block is
       written after ``reg_ack``, and with an error of B before the write executes
       it is written with strobes for a failed queue pair.
     - serious
     - A ``QP_PSN`` write executes only when no packet of the queue pair is in
       flight and no block of it is queued or issued.
     - fix checked in the model; the bench run ``models`` passes on the RTL, which
       takes the set of blocks to wait for once the queue pair has settled
   * - M2
     - B's open block holds the only parking place. A's in-order packet finds no
       place and is dropped with a resend record, but A's next PSN, already sent,
       arrives out of order and takes both tracker entries. B's next in-order
       packet cannot reload its parked block and B fails with window overflow,
       though every sender sent in order. At full size 64 parked queue pairs and
       16 dropped ones fill the 32 entries. After the resend, a PSN received
       before the drop fails with cause PSN because its bitmap bit is set.
     - serious
     - Go-back-N. A drop sets a resend-outstanding bit (the spare bit 63 of the
       context word) and makes the queue pair's resend record pending. While the
       bit is set, every packet of the queue pair except the expected PSN is
       discarded without error and makes the record pending again, and the bit
       clears when the expected PSN is accepted. While the record is on its way
       through the completion link, every packet of the queue pair is discarded
       without error or record, so the record's PSN is at most eight behind E when
       it is accepted. A packet whose bitmap bit is set, or whose PSN lies behind E
       within the window of eight, is discarded without error or record. A
       ``QP_PSN`` write clears both resend bits. The protocol model states this
       rule but has not been run with it.
     - fix checked in the model before the record on its way discarded packets;
       the RTL follows the rule, and the bench run ``models`` passes there
   * - M3
     - A sends PSN 0 (2 beats) and PSN 1 (1 beat) back to back. PSN 1's first beat
       reads the context one cycle after PSN 0's last beat, but PSN 0 commits only
       when its last item reaches control five cycles later. No write is pending
       at the read, PSN 1 sees expected PSN 0, and A fails with cause PSN. No
       other queue pair is needed, and the a, b, a case of O4 is the same hazard.
     - serious
     - Every context write of a queue pair is also applied to the value held for
       each of its packets until that packet's first item.
     - fix checked in the model; the bench run ``models`` passes on the RTL
   * - M4
     - A's one-beat LAST packet merges into bank 1 behind another merge,
       completes its block, and the block is verified and issued. The merge has
       left the write queue for its read-merge-write when the read of beat 1 is
       granted, between the merge's read and its write-back. Beat 1 goes out with
       strobes but without its high lanes.
     - serious
     - A W read also waits for a merge in progress on its block. The bank's write
       queue is served in order including merges, and a read may use the idle
       port cycle of a merge of another block.
     - fix checked in the model. The bench run ``models`` passes on the RTL, but it
       was not shown to grant a read inside a merge, so the RTL's wait for a merge
       in progress is not tested.
   * - M5
     - With 4 slots, 2 tracker entries, 1 parking place and a worst packet of 2
       blocks, B parks a block and A's out-of-order packet holds 2 slots. One slot
       is free against a stall threshold of 2, ingress stalls, and nothing drains.
     - serious
     - Slots must number at least the tracker entries plus the parking places plus
       the blocks of the worst packet.
     - holds at full size (128 >= 29 + 64 + 9 at the largest allowed tracker). The
       bench run ``models`` fills the 64 parking places and holds 18 of the 24
       tracker entries while ``dma_awready`` is low, and the run drains once the DMA
       port resumes.

Known weaknesses of the control unit
------------------------------------

Found by reasoning, by the control unit's own unit bench, by throw-away bench
cases and while the RTL was changed, not yet answered by a change or a bench run:

* Offsets that repeat or skip bytes of a queue pair's stream can corrupt that
  queue pair's own blocks or leave tracker entries until a purge. Only RTL
  assertions flag it.
* Under continuous traffic, ``ctxq`` lookups, register reads and the register and
  DMA-error engine's context writes wait for admission gaps and packet
  boundaries, and a register write to a queue pair whose packets keep arriving
  can keep restarting its wait.
* A released parking place becomes usable one cycle late, so a packet can be
  dropped with a resend record although a place was just freed.
* The control unit has not been timed at 29 tracker entries, the largest
  allowed, with the staging write in the update stage. The match logic ends at the register ``item_merge``,
  from which ``stg_wr_merge`` leaves, and a path runs from the first item's verdict
  (``accept_now``) through ``stg_wr_valid`` into the bank arbiter's grant and room
  check. The design uses 24 entries.
* A go-back-N sender can receive more than one resend record for one PSN, one for
  each run of packets discarded under R after the previous record has left. Each
  record is at most eight behind E when it leaves, so the packets sent again are
  duplicates. While a record waits behind ``cpl_ready`` every packet of its queue
  pair is discarded.
* A resend record that is already presented when a ``QP_PSN`` write executes is
  still sent, with the PSN from before the write.
* The resend-outstanding bit is not readable in any register, so the bench sees it
  only through behaviour.
* No bench run brings a staging bank's write queue above one entry, so the room
  check that counts the match-stage item is not tested by traffic.
* The reference model has no freeze of a queue pair whose resend record is on its
  way, since it has no link timing. Cases that send packets while a record is held
  write those expectations themselves, and no case makes a ``QP_PSN`` write while
  a record is on its way.
* The write scheduler discards blocks by the error map alone. A block of a queue
  pair verified between its DMA error response and the error's context write
  still gets an AW and a burst, with zero strobes and no record.
* A reset pin that falls again within about two cycles of a release can leave the
  registers out of reset for one edge. The domain's ports stay closed through it.
* The reset synchronizers' assertion stages have no reset, so after power-up the
  reset reaches the registers only once the pin has been low for a few edges of a
  running clock.
* The register port's request gate ``requests_open`` is a single register that
  samples the release stage, which the pin clears between edges. If it resolves
  late from a metastable state at the first edge after the fall, the port's
  registers can still see it change near the next edge and split an access as
  the gate of ``ports_open`` could. A ``mgmt_clk`` cycle is left for it to
  settle; no proof or bench run models metastability.

Left to the specification
-------------------------

The first review did not check four items and left them to the specification.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - item
     - settled in the specification
     - covered by
   * - register port under a reset of either domain
     - A core reset leaves the mgmt side's request standing, and the access is
       performed after the context initialization and acknowledged then. A mgmt
       reset follows S6, and ``reg_ack`` is low through it (specification, section
       Resets).
     - ``+test=core_reset`` and ``+test=mgmt_reset`` (each domain reset alone
       during an access, and an access in the first cycle after release)
   * - leaving scan shift
     - ``scan_clk`` stops, ``scan_en`` falls, and both functional resets are
       asserted before ``scan_mode`` falls and held until the functional clocks
       have run four cycles, which makes a clock mux glitch harmless
       (specification, section Scan).
     - No test. The scan shift simulation (``make scan-shift``) passes on run
       ``run9`` but only shifts the chains. It does not leave scan mode and sends no
       packet after it.
   * - chains across the two functional domains
     - The ``mgmt_clk`` flops form the tail of one chain, which crosses once, from
       the late ``core_clk`` tree into the early ``mgmt_clk`` tree behind a
       lockup latch, which holds the last ``core_clk`` bit for half a
       ``scan_clk`` cycle. The synchronizer stages stay out of the chains.
     - the scan shift simulation through all 16 chains (``make scan-shift``), which
       passes on the routed layout of run ``run9``. Shift-mode timing in that sign-
       off misses hold at SS by 114.6 ps, the worst from ``reg_wdata[17]``, and its
       record does not give the slack of the crossing behind the lockup latch.
   * - PSN compare at the 2^24 wrap
     - The distance is (psn - expected) mod 2^24, and the expected PSN advances
       modulo 2^24. The window of eight and the bitmap work across the wrap.
     - ``+test=ordering`` (PSN wrap with disorder) and ``+test=errors`` (a distance
       of 8 across the wrap, and distances of 2^24 - 8 and 2^24 - 9).
