Hyrax-RXDP specification
========================

Hyrax-RXDP places the payload of RDMA WRITE messages that carry T10 protection
information into host memory. One instance serves one 400 GbE port, and the chip
carries two. It takes RoCEv2 packets from the transport engine, checks the
invariant CRC (ICRC) of each packet and the guard and tags of each 512-byte
protection block, holds the data in a 64 KiB staging buffer until its block has
passed, and writes each passed block to the DMA engine as one AXI4 burst of eight
64-byte beats. Written blocks, queue pairs that fail and packets to be resent are
reported on a 64-bit completion link.

The design is one flat level, ``hyrax_rxdp``, in ASAP7 with a 941 ps core clock
(1.0625 GHz). It is planned at about 101,000 cells (section Floorplan, Cell count)
and holds 19 SRAM macros. The ports, the packet, sideband and record formats, the
registers, and what is seen at the ports when requests meet or a domain is reset
are given in the interface specification (Hyrax-RXDP interface). This document
gives the function behind them, the pipeline, the memories, the clock plan, the
floorplan and the power grid.


Function
--------

Data flow
~~~~~~~~~

Packets arrive on the ingress stream at up to one 64-byte beat per cycle, with a
sideband on the first beat that names the packet's queue pair, PSN, opcode and
offset (interface specification, section Sideband). The integrity pipeline
registers each beat, runs the ICRC over the whole packet and, beside it, strips
the headers and realigns the payload onto block-aligned data beats. Beat m (0 to
7) of block k holds data bytes 64m to 64m+63 of that block, with a mask of its
valid 8-byte lanes. The guard checker then forms each beat's guard contribution
and separates the protection information (PI). Each block-aligned item leaves the
integrity pipeline carrying at most one data beat and one PI word of the same
block, and the items of one block come in stream order.

Control matches each item against the blocks in flight, takes a staging slot for a
block it has not seen, writes the data into the staging buffer, and at the end of
each packet commits it or puts its queue pair in error. A block that passes is
handed to write-out, which reads its eight beats from the four staging banks and
sends the burst on the DMA write channel. The DMA engine's write response ends the
block's life in the staging buffer and earns its block record.

The block sustains 0.75 beats per cycle in and out (408 Gb/s) while disorder stays
within the reorder tracker and the queue pairs in mid-message fit the 64 parking
places. The ICRC, the realigner and the guard checker are built for one beat per
cycle, which leaves 25% margin. ``TRACKER_ENTRIES`` sets the disorder window, not
the rate, and is 24. The parking places bound the rate once more queue pairs are
in mid-message than there are places, because each such queue pair holds one
between its packets and the others' FIRST and MIDDLE packets are dropped and sent
again. The rows in order give the worst of three seeds, each case written by
``tests/cases/generate.py`` with 60 blocks a queue pair (bench record, section
Rate with many queue pairs in order).

=====================================  ========  =====================================
figure (W beats per cycle unless in)   measured  run
=====================================  ========  =====================================
``in_beats_per_cycle``                 0.985     bench run ``test=workload``
``out_beats_per_cycle``                0.931     bench run ``test=workload``
in order, 96 queue pairs               0.908     ``case_rate(96, 3, 2, 60)``
in order, 128 queue pairs              0.636     ``case_rate(128, 1, 2, 60)``
in order, 256 queue pairs              0.317     ``case_rate(256, 1, 2, 60)``
=====================================  ========  =====================================

The figures are defined in the interface specification, section Performance.

Protected stream and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each queue pair has a protected receive stream made of 520-byte intervals, each
512 data bytes followed by 8 bytes of PI. A message is a whole number of
intervals. The sideband offset of a packet names the interval (block number) and
the 8-byte word inside it (0 to 64) where the packet's first payload byte falls.
Payload byte j of the packet is stream byte::

    s = (520 * block + 8 * word + j) mod (520 * 128)

Stream byte s lies in interval k = s div 520 at position p = s mod 520. For p <
512 it is data byte p of block k, otherwise PI byte p - 512. The block number
wraps at 128, a whole number of intervals, so each queue pair places into a ring
of 128 blocks (64 KiB of data) in host memory. Block k of queue pair q is written
to::

    addr = {WINDOW[63:30], ((base_page(q) << 12) + (k << 9)) mod 2^30}

where WINDOW is the 1 GiB window held in two registers and ``base_page`` is the
queue pair's ring base in 4 KiB pages. The PI is checked and never written. The
RETH fields and the PSN and opcode inside the BTH are not used for placement.

Because a packet that does not end its message carries at least 1,024 payload
bytes, a protection block straddles at most one packet boundary and has at most
one beat that a boundary splits. PI never straddles a packet. A packet carries at
most 4,096 payload bytes and the PSN window spans eight packets. Two staged blocks
of one queue pair never share a block number, because the sender reaches a block
number again only after the block record of its earlier copy (interface
specification, section Rules for the sender).

Block checks
~~~~~~~~~~~~

The guard is the T10-DIF CRC-16 over the 512 data bytes. With a zero seed and no
final inversion the CRC is linear. The guard checker therefore computes the CRC of
each data beat (missing lanes as zero), multiplies it by the constant for the
beat's position in the block, and the block's syndrome is the XOR of these terms
and of the received guard. The syndrome does not depend on the order in which
beats arrive, and it is zero exactly when the guard matches.

The expected reference tag of a block is addr[40:9] of its destination, which the
initiator knows because it addresses the ring. The expected application tag is the
``APP_TAG`` register. A received application tag of 0xFFFF disables both tag
checks. The guard is always checked.

A block passes when its syndrome is zero, all 512 data bytes and its PI have
arrived, its tags compare (or are disabled), and all packets that touched it
passed its ICRC. The last condition is known only at the last item of a packet, so
blocks pass only when a packet commits.

Packet sequence and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue-pair context holds the expected PSN E, a bitmap B of the next PSNs
already received (bit d stands for PSN E + d, d = 1 to 7), the state (idle, active
or error), the error cause, the parked slot and the ring base page.

At a packet's first item control reads the context, taking the newest value of any
write still on its way to the RAM, and judges the packet in this order:

1. A packet for a queue pair in error is dropped without a record.
2. A packet for an idle queue pair puts it in error with cause PSN.
3. While the queue pair's resend record is on its way, the packet is discarded
   without error or record.
4. With d = (psn - E) mod 2^24, a duplicate is discarded without error or
   record: B[d] set (d = 1 to 7), or a PSN among the eight before E (d from
   2^24 - 8 to 2^24 - 1).
5. While the queue pair's resend-outstanding bit R is set, a packet with d other
   than 0 is discarded without error and makes the queue pair's resend record
   pending.
6. Any other d of 8 or more is a PSN error.
7. Otherwise the packet is accepted, subject to a parking place (section
   Parking). An accepted packet with d = 0 clears R.

With the difference taken modulo 2^24, the window works across the wrap (with E =
0xFFFFFE, PSN 0x000001 gives d = 3). The sender goes back to E after a resend
record (go-back-N), so the packets that follow a drop are discarded until E comes
again, and those it sends again that were received before the drop are duplicates.
This rule answers the protocol models' counterexample of the design review,
section Found by the protocol models, row M2.

A queue pair has one pending bit for its resend record, so any number of drops
and discards before the completion link takes the record give one record. The
record is on its way from the cycle in which the link takes it from the pending
map for its context lookup until the cycle after the one in which ``cpl_valid``
and ``cpl_ready`` transfer it, and its PSN is the E of that lookup. A packet
frozen in that last cycle was sent before the record left, so the sender sends it
again. Control judges one
packet at a time, so at most one packet judged before the record was taken can
commit after the lookup, and E moves by at most eight (one plus the run of set
bits in B) before the record leaves. The record's PSN is therefore at most eight
behind E when it is accepted, where the packets sent again up to E are
duplicates. A record that was presented when a ``QP_PSN`` write of its queue pair
executed belongs to the old stream, and rule 3 does not hold the new stream's
packets for it.

The packets that the sender sends again may arrive in any order within the
window. E+1 arriving ahead of E is discarded under rule 5 and makes a new record,
so it is asked for again. A sender can therefore receive more than one record for
the same PSN, one for each run of rule-5 discards after the previous record left.

At the packet's last item the packet commits, if its ICRC is good, none of its
checks failed and its queue pair is not in error. d is judged at the first item
against the newest E, which includes the commits of all packets ahead, and holds
until the commit. For d = 0, E advances by one plus the
number of consecutive set bits B[1], B[2] and so on, and B shifts down by the same
count. For d > 0, B[d] is set. The commit writes E, B and the parked slot into the
newest copy of the word. A packet that fails makes no commit, and neither does a
packet whose queue pair entered error while it was in flight. An error set
meanwhile therefore stays, and the error record carries the E from before the
failing packet.

Parking
~~~~~~~

A queue pair that receives in order holds no reorder tracker entry between
packets. When an in-order packet commits and its last block is incomplete, with
the rest in the next PSN, that block is parked. Its partial state (syndrome, words
received, split beat) is written into its block tracker word and its slot into the
context's parked slot. The next in-order packet finds the parked slot at its first
item, reloads the word into a tracker entry and continues the block. Only disorder
therefore holds entries across packets, and the tracker size bounds the disorder
window rather than the number of active queue pairs. Out-of-order packets keep
their incomplete blocks in the tracker until the missing packet arrives. How many
blocks may be held out of order without a window overflow is given in the
interface specification, section Parameters.

At most 64 blocks are parked or have a place reserved. A packet reserves a parking
place at its first item when d = 0, its opcode is FIRST or MIDDLE, and its queue
pair holds no parked block. A packet that reloads a parked block takes over that
block's place. If no place is free, the packet is dropped at its first item and
not committed, E, B and the state stay as they are, no error is raised, R is set,
and the queue pair's resend record is made pending (section Packet sequence and
commit). At the commit the packet's last block
(that of its last item with data or PI) is parked if the packet holds a place and
the block is incomplete, and a place not used is released.

A parked block stays in its tracker entry until its block tracker write is done. A
packet of the same queue pair that follows closely may therefore find the block
still in the entry, and then continues it there instead of reloading it.

Staging slots
~~~~~~~~~~~~~

The staging buffer holds 128 block slots. A slot is held by exactly one owner at a
time.

========  =======================  ====================  ==============================
state     owner                    entered by            left by
========  =======================  ====================  ==============================
free      slot pool                reset, purge,         allocation by an item that
                                   discard, response     matches no tracker entry
filling   tracker entry            allocation, reload    park, pass at commit, purge
parked    context and block        park at commit        reload, purge
          tracker word
verified  write-out's verified     pass at commit        AW issue, discard
          map
issued    record of issued writes  AW issue              acceptance of its write
                                                         response
========  =======================  ====================  ==============================

A purge frees the filling and parked slots of a queue pair at once. A verified
block of a queue pair in error is discarded when the scheduler reaches it (slot
freed, no AW). An issued block keeps its slot until its write response has been
accepted, whether or not its queue pair is in error, and the response is charged
to the owner kept in the record of issued writes, not to the block tracker word. W
beats of an issued block whose queue pair is in error carry zero strobes, and its
response earns no block record.

At most ``TRACKER_ENTRIES`` + 64 slots are filling or parked (93 at the largest
allowed tracker). At least 35 slots therefore hold verified or issued blocks or
are free, and those drain through the DMA port.

Errors
~~~~~~

=====  ===============  ================================================================
cause  name             found
=====  ===============  ================================================================
1      ICRC             at the last item of a packet whose ICRC fails
2      guard            at the last item, for a block completed by the packet with a
                        nonzero syndrome
3      tag              at the last item, for a block completed by the packet whose tags
                        differ
4      PSN              at the first item: idle queue pair, or d from 8 to 2^24 - 9
                        while R is clear (section Packet sequence and commit)
5      window overflow  at an item whose block needs a tracker entry when none is free
6      DMA error        at the acceptance of a write response with ``dma_bresp`` not
                        zero
=====  ===============  ================================================================

The first failure found decides the cause. PSN is judged at a packet's first item
and window overflow at once, at the item concerned. At the last item the order is
ICRC, then guard, then tag, each over all the blocks that the packet completed
(all 64 data words and the PI). The tag result of a block is kept in its entry
from the arrival of its PI.

A failure sets the queue pair's state to error with its cause, sets its bit in the
256-bit error map, sets its pending error record, and purges the queue pair. Any
packet of that queue pair still in flight loses its remaining items and makes no
commit. Later packets of the queue pair are dropped at their first item without a
record. A queue pair already in error takes no second cause and sends no second
record. Only a ``QP_PSN`` register write takes it out of error.

Stalls
~~~~~~

The block holds a packet's first beat back only for conditions that clear
without further ingress:

* too few free staging slots: a packet can touch 9 blocks (4,096 payload bytes
  starting anywhere cross at most 9 intervals), so control keeps 9 slots for each
  packet admitted and not ended, less the slots those already hold, plus 13 for
  the next packet and two short packets that may be accepted before control sees
  them,
* a staging bank's write queue lacks room for the items that packets already
  admitted can still send to it,
* the context RAM cannot take the new packet's read, because context writes are
  still queued or an earlier first-beat read is still waiting (as after a run of
  one-beat packets, each of which needs a read and a commit write),
* eight or more blocks wait for their block tracker write.

Each bank's write queue is sized for all items that can reach it after the last
admission check, and a packet once admitted never finds a full queue. The check
counts, for each bank, its queued writes, a write in the input register on its way
to the queue, the staging write of the cycle unless it goes straight to the SRAM,
and the write that the item in the match stage can issue in the next cycle,
whatever its verdict, and admits a first beat only while no bank counts more than
one. Up to eight items behind the match stage are not counted, and five entries
hold them even when each is a split-beat merge into one bank, because a merge
takes two SRAM cycles (design review, section Second review, row S1). Within a
packet the beats are taken one per cycle, except that the realigner may wait one
cycle after a last beat to flush its residue.

These decisions are made on the beat at the head of the ingress queue, not at the
port. The ingress inputs land in port registers with no logic ahead of them, and
the queue behind them holds two beats. A beat in the port registers goes on in
the next cycle, to the realigner and header strip when the queue is empty and the
beat is taken, and into the queue otherwise. ``ing_tready`` is a register whose
input depends on no port: it is set for the next cycle only if the beats held in
the queue and the port registers, plus the one that may be accepted in this cycle
and the one that a high ``ing_tready`` may accept in the next, less the beat taken
now, fit in the queue. At a beat per cycle with no hold the queue stays empty and
``ing_tready`` stays high. Once the block holds a first beat back, or waits for a
flush, the queue fills and ``ing_tready`` falls two cycles later, which can be
inside a packet. The queue costs one cycle of latency and 1,875 ungated flops
(port registers and queue). It replaced a ready register whose input was decided
from the beat at the port, which missed setup by 123.7 ps from ``ing_tkeep[43]``
and the ingress registers that missed by 66.3 ps from ``ing_tuser[33]`` on the
routed layout of run ``run6``.

Conditions that would not clear become errors or drops instead of stalls. A block
that needs a tracker entry when none is free puts its queue pair in error (window
overflow), and a packet that finds no free parking place is dropped with a resend
record.

Register writes to a queue pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write to a queue pair waits until the queue pair is settled, with no
packet of it in flight and no verified block of it left in the tracker. A
``QP_PSN`` write then takes the set of blocks queued or issued in write-out and
waits until all of them have left. Either write is made only if the queue pair is
still settled in that cycle, and otherwise the wait starts again. The protocol
models found a counterexample to waiting only for the blocks queued or issued at
the write's arrival, which gave the rule above (design review, section Found by the
protocol models, row M1). Ingress is not stalled for it, and a register write to a
queue pair that receives without pause can wait long. The ``QP_PSN`` write sets E
and the state, clears B, the cause and R, purges the queue pair without a record, and
clears its error map bit and its pending error and resend records. A packet is in flight from
its first beat until its last item has been processed by control. DMA error
responses are taken while a register write waits, since the blocks it waits for
may need them to leave. Each such error is applied to its queue pair at once, ahead
of the write, and the write then starts its wait again: it waits for its queue pair
to settle and takes a new set of blocks, since a packet of the queue pair can arrive
and have its block issued while errors are taken back to back. An error response
accepted after the wait has ended is applied after the write.


Pipeline
--------

Placement latency is counted from the cycle in which the last beat of the packet
that completes a block is accepted at the ingress port to the cycle in which the
block's first W beat is presented (``dma_wvalid`` high), with no other traffic and
the DMA engine always ready. The limit is 15 cycles. For a packet that completes
several blocks, the limit applies to the first of them written, and the others
follow at the DMA port's rate. The table follows that beat and the block through
the pipeline.

========  ==================  ==========================================================
cycle     region              work
========  ==================  ==========================================================
c         ingress port        last beat accepted at the ingress port
c+1       port registers      ingress port registers, beat taken from them (queue empty)
c+2       ingress registers   beat registers of the realigner and header strip
c+3, c+4  integrity, gated    ICRC, two stages, beside header strip and realigner
c+5, c+6  integrity, gated    guard checker (beat CRC, position weighting, PI), item on
                              ``pl_*`` in c+6
c+6       control             match cycle: item compared with all entries, staging slot
                              chosen
c+7       control             update cycle: entry updated, commit decided, staging write
                              issued unless the packet is discarded or dropped, its data
                              from a register behind the integrity gate
c+8       control, write-out  ``vfy_valid``, block tracker word written as verified,
                              scheduler takes the arriving slot
c+9       write-out           block tracker read granted, read of beat 0 granted at its
                              bank
c+10      write-out, bank     block tracker RAM read, SRAM read of beat 0
c+11      write-out, bank     ``bt_rd_valid``, error map check, AW fields loaded, beat 0
                              into its bank's capture register
c+12      write-out           AW issued, block decided, four-way read mux into a W
                              output register
c+13      DMA port            ``dma_awvalid``, and ``dma_wvalid`` with beat 0
========  ==================  ==========================================================

The first bank reads of a block are granted beside its block tracker read instead
of after it. This gains two cycles, at the cost of reading blocks that are then
discarded. Beat 0 waits in its capture register until the block tracker word has
decided the block, and its strobes are set as it enters a W output register. The AW
is issued a cycle after the word arrives, which keeps the error map lookup off the
AW and outstanding-write enables.

The budget is therefore 13 cycles, and 14 when the realigner needs its flush cycle
after the last beat, which delays the packet's last item and its commit by one
cycle. A split beat's read-merge-write does not lengthen it. The merge of beat m is
issued no later than the block's last item, while the read of beat m is granted m
cycles after that of beat 0, and a read waits only for writes of its block in the
same bank. The protocol models found a counterexample to that wait for a merge in
progress, which gave the wait for a merge in progress (design review, section
Found by the protocol models, row M4).

An error found at a packet's last item is in ``ERROR_MAP`` from c+8. Write
responses of its queue pair accepted from c+8 earn no record, and its beats first
shown from c+9 carry zero strobes. A DMA error response accepted in cycle t takes
effect at the DMA port at once: responses of its queue pair accepted after t earn
no record, and its beats first shown from t+2 carry zero strobes. ``ERROR_MAP``
shows that error from the cycle after its context write, t+5 at the earliest,
since the write waits for a gap in the packet pipeline's context writes.

The bench's latency run (``test=latency``) measures 13 cycles for the packets that
need no flush and 14 for a full-size packet whose last beat leaves a residue, so
``FIGURE latency_cycles`` is 14 against the limit of 15 (run record Placement
latency). It was 13 before the ingress queue of section Stalls added the port
register cycle. Packets ahead of the probed one in the ingress queue lengthen it:
with one-beat packets of other queue pairs ahead, a probe measured 15 cycles for
two of them and 19 for three, because their flush and hold cycles now fall after
acceptance (design review, row P2). Such traffic is contention and lies outside
the limit's definition. The figure was 19 while the block tracker's
first macro gave the commit's verify writes priority over write-out's lookup, so
a packet that completed seven blocks held the lookup of its first block for six
cycles. The lookup now wins that port (section Block tracker).

Verified blocks are kept in a 128-bit map, and the order in which the scheduler
takes them is free. Between a packet's commit and its blocks' writes nothing
depends on that order, since each block has a destination of its own.


Memories
--------

====================================  ===================  =====  ============  =====================
use                                   macro                count  size (um)     wrapper
====================================  ===================  =====  ============  =====================
staging, banks 0 to 3, slices 0 to 3  ``fakeram_256x128``  16     16.72 x 84.0  ``rxdp_sram_256x128``
block tracker, first and second word  ``fakeram7_128x64``  2      16.72 x 21.6  ``rxdp_sram_128x64``
queue-pair context                    ``fakeram_256x64``   1      16.72 x 42.0  ``rxdp_sram_256x64``
====================================  ===================  =====  ============  =====================

The macros are single ported, with all signal pins on M4 along one edge (the west
edge when not mirrored). A read returns data only in the cycle after it, and the
kit's model drives X after a cycle with the chip enable low. ``fakeram7_128x64``
ships no model, and the project keeps one of its own.

The macros' Liberty is typical only (read 218 ps after the clock, 50 ps setup and
50 ps hold on each input). Their delays carry a 10% derate at all corners, and so
do their setup and hold checks (55 ps each), both made longer. Every timing figure
that rests on a macro arc is an estimate, among them the SRAM read path, the setup
and hold at the macro inputs, the SRAM clock lead and the static IR drop.

Staging buffer
~~~~~~~~~~~~~~

Beat m (0 to 7) of the block in slot s (0 to 127) is held in bank m mod 4 at word
address 2s + m div 4. A bank is four macros side by side forming one 512-bit word,
with slice j holding bytes 16j to 16j+15 of the beat (bits 128j+127 to 128j). The
four banks hold 128 blocks of 512 bytes. PI is not staged.

====  ===================================  ===================================
bank  slices 0 and 1                       slices 2 and 3
====  ===================================  ===================================
0     pair A, row 0, west and east column  pair A, row 1, west and east column
1     pair B, row 0, west and east column  pair B, row 1, west and east column
2     pair C, row 0, west and east column  pair C, row 1, west and east column
3     pair B, row 2, west and east column  pair C, row 2, west and east column
====  ===================================  ===================================

The macros have no write mask. A beat that a packet boundary splits is therefore
written twice. The part that arrives first is written with its missing lanes zero,
and the part that arrives second by a read-merge-write in the bank's write path,
in which lanes outside the item's mask keep their stored value. Writes to one bank
are served in order, and a read of a block's beat is granted only after all writes
of that block in the same bank have left the bank's write queue. The protocol
models found a counterexample to this rule for a read against a merge in progress,
so a read also waits for a merge in progress on its block (design review, section
Found by the protocol models, row M4).

Block tracker
~~~~~~~~~~~~~

The block tracker is two ``fakeram7_128x64``, one 64-bit word in each per staging
slot. The first holds what write-out needs to issue a verified block, and the
second the partial state of a parked block.

======  =========  ============================
macro   bits       field
======  =========  ============================
first   7:0        queue pair
first   14:8       block number
first   35:15      destination addr[29:9]
first   38:36      state, 3 for verified
second  15:0       partial guard syndrome
second  22:16      data words received, 0 to 64
second  23         PI received
second  24         tag compare failed
second  25, 28:26  split beat valid, split beat
second  35:29      block number
======  =========  ============================

Unlisted bits are written zero. The verify write goes to the first macro in the
cycle of ``vfy_valid``, and write-out's issue read reads it back and returns
``bt_rd_addr`` = {WINDOW[63:30], destination, 9'b0}. The park write and the reload
read use the second macro. Each macro's port is arbitrated on its own. On the
first, issue reads go ahead of verify writes, and a verified block stays in its
tracker entry until its write is made. On the second, reload reads go ahead of
park writes. Allocation and freeing of a slot are kept in the slot pool in flops
and do not access the words.

Queue-pair context
~~~~~~~~~~~~~~~~~~

One ``fakeram_256x64`` word per queue pair, at the queue pair's number.

=====  ===============  =======================================================
bits   field            use
=====  ===============  =======================================================
23:0   expected PSN     E
31:24  received bitmap  bit 24+d for PSN E+d (d = 1 to 7), bit 24 always zero
33:32  state            0 idle, 1 active, 2 error
36:34  cause            error cause, 0 while not in error
37     parked valid
44:38  parked slot
62:45  base page        ring base in 4 KiB pages
63     resend           R, set by a drop for want of a parking place, cleared when
                        the expected PSN is accepted or by a ``QP_PSN`` write
=====  ===============  =======================================================

After reset the 256 words are written to zero (idle, PSN 0, base page 0) in
256 cycles. All writes (initialization, commit, error, register write) go through
one write path that takes one write a cycle, and each write is a full word built
from the newest copy of that queue pair. Reads (a packet's first item, the
completion link's cause and PSN read, a register read) take the newest value of
any write not yet in the RAM. The packet pipeline's writes go ahead of those of
the register and DMA error engine, which serves one access at a time.


Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

============  ======  ==================================================================
clock         period  use
============  ======  ==================================================================
``core_clk``  941 ps  everything but the register port's mgmt side, from the chip PLL
                      at the middle of the west edge
``mgmt_clk``  10 ns   mgmt side of the register port, asynchronous to ``core_clk``
``scan_clk``  10 ns   scan shift only
============  ======  ==================================================================

The modes are ``func`` and ``shift``. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both. The only crossings are the register port's request and
acknowledge, each through a two-stage synchronizer with the address, data and read
data held stable around them, and the two reset releases.

Trunk and taps
~~~~~~~~~~~~~~

``core_clk`` passes the scan clock mux at the root and then a planned trunk to
five taps. Each tap drives one regional clock gate (``rxdp_clock_gate``, an ICG
cell), and each gate drives one regional tree. Port registers, the trackers,
control, write-out's scheduler and the read-return path hang off the trunk
ungated, on branches balanced to the gated ones. The port registers of each
interface form one branch along the west edge, so that their arrivals stay within
5% of the period of their mean. The trunk runs on M6 and M7 at double spacing,
with double width on M7. M6 keeps the minimum width, because the kit forbids M6
wires at even multiples of it (rule M6.W.3, six markers on the trunk of run
``run6``), and three times the width would take a third track.

=========  ===========================  ================  =================
tap        gate drives                  place (um, core)  trunk length (um)
=========  ===========================  ================  =================
integrity  integrity pipeline           43.6, 273         137
bank 0     bank 0 registers and macros  110.1, 227.8      158
bank 1     bank 1, as bank 0            153.5, 227.8      201
bank 2     bank 2, as bank 0            196.9, 227.8      245
bank 3     bank 3, as bank 0            196.9, 105.6      271
=========  ===========================  ================  =================

The trunk lengths are Manhattan distances along the planned route from the root at
the ``core_clk`` pin (west edge, y about 180), and the shorter branches are
delayed to match the longest. The bank taps lie in the pin channels, those of
banks 0 to 2 in the upper gap. The bank 3 branch runs through the middle gap. Bank
3's gate sits in the south part of channel C beside its macros, and its gated
clock crosses to channel B over the macros on M5 to M7.

As built by ``flow/scripts/clock_trunk.tcl`` in run ``run3``, the root is the
scan clock mux at the ``core_clk`` pin, and the trunk runs east to a junction
under channel A in the gap between staging rows 1 and 2. A branch leaves the
junction for each tap, every branch with the same number of repeaters (LVT
``BUFx12f``, about one for every 90 um of its route), so that the gates see equal
stage counts. The bank gates sit at the south end of their channels, bank 3's at
the south end of channel C, and the integrity gate at the centre of the flops it
clocks. A sixth branch feeds the ungated registers from the centre of their flops.
Every net below a tap, a regional gate or a register-enable gate gets its own
tree from the tree builder, and ``flow/scripts/clock_finish.tcl`` then raises each
region's mean flop arrival towards the latest by repeaters at the root of its tree
and hangs the SRAM clocks on their region's root through repeaters and delay
stages. The trunk nets carry the rule of double spacing on M6 and M7 and double
width on M7. Each clock gate is sized up (regional gates ``ICGx5``, the others
``ICGx4``, SLVT from run ``run9`` on, LVT before),
since synthesis gives every gate the smallest ICG. A register-enable gate whose
enable synthesis tied high is removed and its flops join its clock, because
OpenSTA passes no rising edge through an ICG with its enable held at 1.

Since run ``run3`` the script also pads the early gate branches with delay
repeaters until the five gate clock pins meet, balances every tree below a gate
or a tap instead of each region's mean, and keeps the trunk's wide rule to M6 and
M7, because M5 takes only wires of its own width. Its figures before repair are
in the record of run ``run3``.

===========================================  ==========  ======================
budget (run ``run3``, clock tree database)   limit (ps)  slow / fast (ps)
===========================================  ==========  ======================
gate clock pins (root to gate)               130         239 to 419 / see run3
insertion delay, flops and SRAM clock pins   350         858 / 646
skew                                         80          369 / 307
spread of the five gate clock pins           25          180 / 157
===========================================  ==========  ======================

The first tree misses every clock budget. The trunk's repeaters drive 90 um of
estimated M5 each, the five branches differ by up to 180 um of wire at equal stage
counts, the trees below the register-enable gates come a gate and a tree level
after the flops clocked straight from their region's tree, and the regions are
balanced only by their means. The figures after routing are in the record of run
``run3``.

Stage budget
~~~~~~~~~~~~

The insertion limit of 350 ps at SS is split over the stages that a bank flop's
clock passes. The budget is set against the slowest stage counts of the routed
tree of run ``run6``, traced on its sign-off path from the ``core_clk`` pin to a
bank 1 write queue flop below a register-enable gate (SS, routed parasitics):

=====================================================  ===========  ===========
stage                                                  budget (ps)  run6 (ps)
=====================================================  ===========  ===========
root clock mux and trunk to the tap                    110          187
delay repeaters that bring the gates together          20           53
regional gate                                          40           52
regional tree to the register-enable gates             50           134
register-enable gate                                   25           24
leaf tree to the flops                                 105          165
flop clock pin, total                                  350          615
SRAM lead ahead of the bank's flops                    30 +- 10     10 of 16
=====================================================  ===========  ===========

Run ``run6``'s regional tree includes 53 ps of delay repeaters that balance the
register-enable gates' trees to the latest, and its leaf tree has five levels,
because each bank's write queue registers lie along all the macro channels
(design review, row B5) and one enable gate's tree spans up to 300 um. The
trunk's three branch repeaters and the gate repeaters were LVT. From run ``run9``
on the clock gates, trunk and tree buffers are SLVT, which the tree builder's
figures put at about 100 ps less on each flop path (flop means 570.0 to 618.5 ps
against 669.3 to 721.9 ps on the same estimate, before routing). The stages that
remain over budget are the regional and leaf trees, whose length follows the
placement of each bank's registers.

``make clock-stages`` (``flow/scripts/clock_stages.tcl``) gives each stage by
region. On the tree database of run ``run15`` (SS, the flow's placement estimate
with clock wires on M5, means over each bank's 3,157 flops below register-enable
gates):

=====================================================  ===========  ================
stage                                                  budget (ps)  run15 tree (ps)
=====================================================  ===========  ================
root clock mux (AO22x2, RVT)                           in trunk     43.7
trunk to the gate clock pins                           130          253.3 to 293.4
regional gate                                          40           30 to 50
regional tree to the register-enable gates             50           82 to 131
register-enable gate                                   25           about 20
leaf tree to the flops (five levels)                   105          153 to 157
latest flop clock pin                                  350          651 to 671
=====================================================  ===========  ================

The trunk alone takes 253 ps to bank 3's gate, which has no delay repeater: seven
stages (the mux, the root repeater, two trunk and three branch repeaters, SLVT
``BUFx12f``) at 23 to 48 ps each over 60 to 96 um of estimated M5. Of the 350 ps,
the trunk leaves about 100 for every stage below the gates, against 180 in the
budget, and the stages below the gates take 330 to 370 ps. The budget stages that
hold insertion are therefore the trunk (twice its budget) and the leaf trees (one
and a half times theirs). A bank's write queue entry gate clocks 529 flops that
the placement spreads over 58 to 110 um by 250 to 330 um, so its leaf tree has five
levels and its flops spread by up to 123 ps, which sets the skew. A trial that
copied each register-enable gate once for each 60 um cluster of its flops (565
copies of 68 gates, on run15's placement, not kept) raised the balanced tree means
from 569.9 to 626.1 ps to 615.8 to 665.9 ps with 2,789 delay repeaters instead of
649, because the regional trees then reach 692 gates, and the tree's repair stopped
at -128.9 ps on a clock gate enable; its record is that of run ``run15``.

The figures are measured by the project's clock script
(``flow/scripts/clock_figures.tcl``) at SS and FF, each corner in a session of its
own. As the reference documents advise, the clock arrivals at the five gates and
at the SRAM clock pins are compared within one corner (PrimeTime static timing
analysis in practice, section 4.4), and the trunk's sinks are checked for
registers or macro pins that no clock reaches (same document, section 5.3, and
Notes on static timing checks, section 2.6).

Regional gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable is formed in the cycle before it is used, from registers. A bank
gate's enable comes from the arbiter's registered grant for that bank, held one
more cycle for the read capture, and from the registered write item addressed to
that bank. The integrity gate's enable comes from the registered ingress valid or
from any valid stage of the pipeline. The synchronized core reset is ORed into
each enable at the gate, so the gated registers see clock edges while their
synchronous reset is asserted.

An enable is launched at the full insertion delay and crosses up to half the block
to a gate whose clock arrives at the trunk's latency, about 190 ps earlier. These
paths, and not the datapath, decide where the taps sit. On the plan's floorplan the
longest ran about 220 um from the arbiter's grant register to bank 2's gate, and
its budget is in the table of long paths in section Floorplan.

Clock gates for register enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis (``flow/scripts/synth.tcl``) runs Yosys's ``clockgate`` ahead of flop
mapping. Every group of at least eight flops with one enable gets an ``ICGx1`` in
place of its feedback muxes, 128 gates at 24 entries besides the five regional
gates. Synthesis ties their SE pins low, and they are joined to ``scan_en`` after
the floorplan, so they pass ``scan_clk`` in shift like the regional gates. They
sit below the regional gates and do not change the coverage. The two W output
registers are left out and keep feedback muxes, because they are port registers
and hang on the ungated branch.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins of a bank are taken from the level above the bank's leaf
buffers, so that they arrive 30 +- 10 ps ahead of the bank's flops and stay inside
the 80 ps skew. The earlier clock adds to the hold margin at the macro inputs,
which need 50 ps of hold at all corners, and costs the same amount of setup on
paths into the macros, where there is margin. Taking the SRAM clocks from the
first level below the gate instead would put them about 105 ps ahead of the flops
(design review, finding B4). The lead is measured at SS and FF by the clock script
and is an estimate while the macros have only a typical view.

Clock slew at the leaves
~~~~~~~~~~~~~~~~~~~~~~~~

The clock slew limit is 60 ps at TT. The tree builder leaves some flops far from
the buffer that clocks them, where the wire alone sets the slew: on run16's routed
layout five pins read up to 76.6 ps at TT, two of them about 85 um on either side
of one leaf buffer, and a BUFx24 in its place still left 64.6 ps. Two rules move
such flops, each to a leaf buffer nearby that stands at the level of their
siblings. The tree stage moves a flop that hangs on a branch net more than 40 um
from the branch's driver to the nearest leaf buffer on that net within 20 um. The
ECO stage, on the first route's extraction, moves each flop whose clock pin exceeds
60 ps at the slow corner (48 to 55 ps at TT by run16's ratios) to the nearest leaf
buffer within 25 um of its own tree, or of its branch net, before its shift hold
repair and the reroute (run ``run18``: 15 flops; no clock pin above 49.4 ps at TT
after the reroute, on the flow's extraction).

Gating coverage
~~~~~~~~~~~~~~~

At least 60% of the ``core_clk`` flops, and all staging macros, must be behind a
regional gate. The coverage is tracked at each synthesis as a function of
``TRACKER_ENTRIES`` by ``flow/scripts/gating_coverage.tcl``, which follows the
``core_clk`` tree from the root mux and counts each flop and macro against the
regional gate it passes. The plan's figures are at 32 entries, and the measured
ones at 24, from ``make gating`` on the RTL of commit 9f8a9ec.

=========================================  ======  ========  ===================
flops                                      plan,   plan,     measured,
                                           gated   ungated   24 entries
=========================================  ======  ========  ===================
integrity pipeline                         4,500             3,644
bank regions (write queues and capture)    4,150             12,688 (3,172 each)
ingress and egress port registers                  1,290
reorder tracker (72 an entry, 32 entries)          2,300
control, write-out and register port               1,500
all ungated                                        5,090     10,448
coverage                                   63.0%             61.0% (16,332 of
                                                             26,780)
=========================================  ======  ========  ===================

All 16 staging macros are behind a bank gate. The ingress port registers and
queue, the second W register and the record of issued writes are ungated. Each
further tracker entry adds about 78 ungated flops (7,825 at 32 entries against
7,205 at 24 in the synthesis runs ``run1`` and ``gates-32``, before those
registers), which lowers the coverage by about 0.18 points. The coverage
therefore stays at 60% or above up to 29 entries (60.1%), and 30 entries would
give 59.9%, so the interface allows 24 to 29 entries.

The DMA write-ready path
~~~~~~~~~~~~~~~~~~~~~~~~

``dma_wready`` arrives 470 ps after the mean clock of the port registers, which
leaves 443 ps at SS for the path and the registers' setup. The W channel
therefore has two output registers of 512 data bits, a strobe and a last flag,
used in turn, and ``dma_wready`` reaches only a few flops: the two full flags, the
register that selects which of the two the port shows, ``dma_wvalid`` and the
registered stall flag. The register at the fill pointer takes the output of the
capture read mux in every cycle while it is empty, and the beat counts once the
send decision marks the register full; a full register is never loaded. Its load
enable therefore comes from the fill pointer and the full flag alone, and the
send decision reaches only the flags, the pointers, the beat count, the select
copies and the few strobe, last and queue pair bits. The read mux selects with
eight one-hot copies of the bank number, one for each 64-bit slice of the beat,
which advance with the beat count. Synthesis keeps the 32 copy flops apart only
because each copy's next state is a rotation of its own value. A shared next
state would let it merge them into one, and the synthesized netlist must hold 32
``bank_select`` flops.
On run ``run9``'s routed layout the binary bank number drove all 512 mux bits
through four buffer levels (270 ps) and missed setup by 52.7 ps at the W
registers; a select copy drives 64 mux bits. The port
shows the register at the show pointer through a two-way mux whose select is a
register, and the pointer moves only when the shown beat is accepted, so a beat
is never changed or overwritten while it waits (second review, case S4). The two
registers sustain a beat per cycle: while one is shown and accepted, the other is
loaded.

A waiting beat's strobes follow its queue pair's error bit until the port shows
it, and are fixed from then on, so a beat shown after its queue pair entered
error carries zero strobes. The registered stall flag stops the bank grants in
the next cycle. Beats already granted then wait in their banks' capture
registers and in the second W register, and consecutive beats rotate over the
four banks.

The egress judges strobes and block records against the error map with the
queue pair of a DMA error added from the cycle after its response is accepted.
The map bit itself is set only by the error's context write, which waits for the
register and DMA error engine and then for a gap in the packet pipeline's writes.
Until the map shows the bit, the queue pair is added from the raised error
(``dma_err_valid`` and its queue pair) and then from a copy taken when the engine
accepts the error. The engine takes the next DMA error only once the map holds
the previous one, so one copy is enough. Both additions are decoded from
registers and ORed into the map ahead of the lookup muxes, so the late selects
(the queue pair at the head of the outstanding writes, and those of the W
registers) pass no added logic.

The W registers are port registers on the ungated branch. The earlier single W
register was loaded under an enable that ``dma_wready`` drove, which synthesis
turned into a clock gate whose clock pin sat at the top of its own 514-flop tree,
and it missed setup by 147.3 ps at that gate's enable and port skew by 101.4 ps
against 47.05 ps on the routed layout of run ``run6``. The read mux select comes
from the select copies, and the mux and the 380 um read-return path start from
registers.

``dma_bvalid`` and ``dma_bresp`` arrive 470 ps after the same mean clock. The
``dma_bready`` register's next value is high when the core is initialised, the
count of outstanding writes after the cycle (count, plus an issue, less an accepted
response) is not zero, no DMA error is raised or waiting, and the completion link
has room for the record that the response makes. Written so, ``dma_bvalid``
passed the count's adder on its way to the register: 12 cells on run ``run12``,
which missed setup there by 27.3 ps after the tree and by 6.4 ps after the ECO's
repair. The next value is now formed from registers for each value of the
acceptance (``dma_bvalid`` and ``dma_bready``), which then picks one of the two
(``rxdp_response_ready``), and ``dma_bresp`` takes one gate more. The form is
proved equal to the definition for every input value (``make proofs``), and the
egress asserts the two equal in every simulated cycle. The count register takes
its next value in the same way, from the two sums with and without an accepted
response, which the acceptance picks by AND-OR. Synthesis folds a plain mux of
the two sums back into one adder behind the acceptance.

Scan
~~~~

``scan_clk`` reaches both clock domains through a clock mux at each domain root
(``rxdp_clock_mux``), selected by ``scan_mode``. The kit has no clock mux cell, so
the wrapper holds an AND-OR cell, which is safe because ``scan_mode`` is static in
each mode. In shift (``scan_mode`` and ``scan_en`` high) all regional gates are
held open through its test enable, which is ``scan_en``. In capture the gates
follow their functional enables.

Flops are replaced by scan flops after the floorplan and stitched into 16 chains
by location after global placement. Each ``scan_in`` pin drives its chain through
a buffer placed at the pin, since the flow buffers the ports before the chains
exist. A chain's first flop captures ``scan_in`` and is therefore held to the port
register rule of section Clocks and modes (within 5% of the period of the mean clock
arrival), so each chain starts at the ungated ``core_clk`` flop nearest its pin,
on the trunk's free branches as the functional port registers are. The reset
synchronizer stages are the only
flops outside the chains. The ``mgmt_clk`` domain's flops form the tail of one
chain, after its ``core_clk`` flops and next to its ``scan_out`` pin. In shift
both domains run on ``scan_clk``, but the ``mgmt_clk`` tree is much shorter than
the ``core_clk`` tree, so a chain crosses once, from the late tree into the early
one. A lockup latch (``scan_lockup``, a ``DLLx1`` on the last ``core_clk`` flop's
clock) holds the last ``core_clk`` bit for half a ``scan_clk`` cycle ahead of the
``mgmt_clk`` tail, so that the crossing does not depend on the skew between the
two trees. The chains are balanced with that tail counted.

To leave shift, ``scan_clk`` is stopped, ``scan_en`` is lowered, and both
``core_rst_n`` and ``mgmt_rst_n`` are asserted before ``scan_mode`` falls and held
until the functional clocks have run for at least four cycles. The clock muxes may
glitch when ``scan_mode`` changes. Such a glitch may disturb registers, because
the synchronizer outputs can stay low until the second functional clock edge after
``scan_mode`` falls, but the asserted pins then reset every register before they
are released.

Resets
~~~~~~

Each reset pin is asynchronous and goes through a synchronizer in its own domain
(``rxdp_reset_sync``). The pin clears the first two stages asynchronously, so that
a pulse of any width is caught, and these stages resolve the release. Two more
stages without reset resolve the assertion, so the output changes only just after
a clock edge, and all other registers, which reset synchronously from it, see the
reset at the same edge. The reset reaches them at the third clock edge after the
pin falls, or at the fourth when the pin falls just ahead of an edge. It stays
asserted up to the fourth edge after the pin is released and in any case for four
edges, so the core reset lasts at least four ``core_clk`` edges whatever the pin's
pulse width, and with the reset ORed into the gate enables the gated registers
see those edges.
``scan_mode`` bypasses the synchronizers, and the tester drives reset directly in
capture.

The port partners follow the pin, not the synchronized reset. Each synchronizer
therefore also drives ``ports_open``, the last release stage, which the pin
clears asynchronously, ANDed with a register that rises at the edge where the
reset is released. ``ports_open`` is ANDed into every handshake output of its
domain (``ing_tready``, ``dma_awvalid``, ``dma_wvalid``, ``dma_bready`` and
``cpl_valid`` in the core domain, ``reg_ack`` in the mgmt domain). From the pin's
fall until the registers leave reset no transfer is shown or taken on those
ports, for a pulse of any width. Handshakes that the units still see in the
edges before the reset reaches them are cleared with everything else by that
reset.

An input that several registers sample together must not change between edges,
so ``reg_req``, which starts an access and loads its held fields, is gated by
that register alone (``requests_open``), which changes only just after a
``mgmt_clk`` edge. It falls at the first edge after the pin falls (the second
when the pin falls just ahead of an edge), so ``reg_req`` is ignored from the
next edge until the reset is released, and an access that starts before then is
taken whole. The core domain's synchronizer has the same output and leaves it
unused.

A ``core_clk`` reset alone clears the whole data path. Packets in flight, staged
blocks, tracker entries, parked blocks, outstanding writes, the error map, the
pending maps and the global registers (``WINDOW_LOW``, ``WINDOW_HIGH``,
``APP_TAG``) are lost, and the context is initialized again. Because an AXI burst
cannot be resumed halfway, ``core_rst_n`` is applied only together with the
transport and DMA engines' port resets. On the register port the mgmt side still
holds its request. An access that the core side had not completed when the core
reset came is performed again after the initialization and acknowledged then. One
that it had completed is acknowledged, possibly during the initialization, and its
effect is lost with the reset like that of any earlier access.

A ``mgmt_clk`` reset alone returns the mgmt side of the register port to idle and
lowers ``reg_ack``. The held address, data and write flag are not reset, because
the core side may still be copying them. An access that the core side has already
taken completes there without an acknowledge, though a queue-pair write still
waiting for its queue pair may be cancelled instead. An access still waiting to be
taken is cancelled when its synchronized request falls. After the reset no new
access starts until the synchronized acknowledge is low. The data path is not
affected.

What each reset shows at the ports is given in the interface specification,
section Resets.


Floorplan
---------

Cell count
~~~~~~~~~~

``TRACKER_ENTRIES`` was chosen by synthesis at three sizes, without clock gates
for register enables:

=================  ========  ==========  ==========
TRACKER_ENTRIES    cells     area um2    run
=================  ========  ==========  ==========
24                 133,028   40,757      sweep-24
32                 137,458   41,297      sweep-32
40                 142,645   41,865      sweep-40
=================  ========  ==========  ==========

Area includes the macros. 24 entries come nearest the architecture plan's 50,000
cells, so the design uses 24, though no allowed value comes near the plan. With
the clock gates of section Clocking the design synthesized to 96,661 cells at 24
entries (run ``run1``). With arrays mapped one register per element (run
``run4``, 98,703 cells), go-back-N (run ``run5``, 100,743 cells) and the ingress
queue with the W register pair (run ``run9``, 108,969 cells) and the egress select
copies (run ``run10``, 109,263 cells) the size was about 109,000 cells. With the
receive path repairs, whose staging write data register and record of 16 issued
writes add about 1,000 flops, synthesis gave 113,300 cells (run ``run20``). With
the reset port gates it gives 111,842 cells (run ``run24``), and the planned size
is about 112,000 cells.

The plan counted about 13,700 ``core_clk`` flops, and synthesis gives 23,025.
Most of the difference lies in the four bank regions, which hold 12,688 flops
against 4,150 planned, because each bank's write queue has five entries, sized for
the split-beat merge stall of case S1 (design review). ASAP7 has no flop with an
enable, so every held bit that no clock gate covers costs a feedback mux (section
Clocking, Clock gates for register enables).

Core size
~~~~~~~~~

The outline was fixed at the RTL freeze, so that later netlist changes move the
utilization and not the die. The core is 219.888 x 352.08 um (4,072 sites by 652
row pairs) and the die, with 2.16 um (eight rows) on each side for pin access,
224.208 x 356.400 um (79,908 um2). These are the figures that run ``run6``'s
floorplan script computed from 52% utilization (standard cells and macros over
the core) at 1.6:1 with the long side west, for 16,322 um2 of cells. The macro
area follows from the Memories table::

    16 x 16.72 x 84.0  = 22,471.7 um2   staging
     2 x 16.72 x 21.6  =    722.3 um2   block tracker
     1 x 16.72 x 42.0  =    702.2 um2   context
                         23,896.2 um2

The floorplan script (``flow/scripts/floorplan_outline.tcl``) sets the fixed
outline and reports the utilization, counting each flop that the scan swap will
replace at the size of its scan flop (``SDFHx1``). The floorplan check fails when
the die exceeds 79,908 um2 or the utilization exceeds 60%. With the ingress queue
and the two W output registers (run ``run9``) the synthesized netlist gives the
utilization that the run record states. The clock tree, timing repair and hold
buffers can add a further 8 to 24% of cell area (the sign-off command's notes on
closing for ASAP7).

Macro array
~~~~~~~~~~~

The 16 staging macros fill the east part of the core in three rows of six columns,
flush with the east core edge. The columns form three face-to-face pairs, A, B and
C from west to east. The west column of each pair is mirrored about the vertical
axis, and both columns face a shared pin channel, while the back of each pair's
east column abuts the back of the next pair's west column. Banks 0, 1 and 2 take
rows 0 and 1 of pairs A, B and C, bank 3 takes row 2 of pairs B and C, and row 2
of pair A is left to the read mux and the egress data path.

Cells keep 1.08 um (four rows, twenty sites) from each macro edge that faces them.
The macro placement script (``flow/scripts/place_macros.tcl``) derives the array
from the core outline. The widths follow::

    pair   = 2 x 16.72 + 10.00 (channel)         = 43.44 um
    array  = 3 x 43.44                           = 130.32 um
    west   = 218.65 - 130.32 - 1.08 (keep-out)   = 87.25 um

The three rows share the height left over equally between four gaps, one above,
one below and two between the rows::

    gap    = (349.92 - 3 x 84.0) / 4             = 24.48 um

Each row is then moved down onto a 2.16 um grid, a whole number of cell rows
(eight) and of M4 tracks (45), so that the macros' M4 pins land on tracks. The
script puts the south edge of row r at the core top less r + 1 gaps and macro
heights, moved down in this way. From the south edge of the core:

=================  =============================
y (um)             use
=================  =============================
0.00 to 23.76      south gap
23.76 to 107.76    row 2
107.76 to 131.76   middle gap, 21.84 um of cells
131.76 to 215.76   row 1
215.76 to 239.76   upper gap, 21.84 um of cells
239.76 to 323.76   row 0
323.76 to 349.92   north gap
=================  =============================

====  ===================  =============================================
pair  pin channel (x, um)  columns (x, um)
====  ===================  =============================================
A     105.05 to 115.05     88.33 to 105.05 (mirrored), 115.05 to 131.77
B     148.49 to 158.49     131.77 to 148.49 (mirrored), 158.49 to 175.21
C     191.93 to 201.93     175.21 to 191.93 (mirrored), 201.93 to 218.65
====  ===================  =============================================

The macros obstruct M1 to M4 only, and the read return, the trunk, the gate
enables and the power straps cross them on M5 to M7. The gaps add M2 and M4 tracks
across the array. The middle gap carries the read return of banks 1 to 3 and the
write data, and holds the bank 3 branch of the trunk. The upper gap lies between
the two rows of banks 0 to 2, beside the row 1 SRAM clock pins, which sit at the
north end of each macro's pin edge, and holds the taps of those banks where it
crosses their channels.

Each pin channel holds its bank's write queue, write data register, merge path and
read capture register, next to the macro pins they serve, together with the bank's
gate at its tap. One channel segment of one row (7.84 x 84 um, 659 um2 of cells)
serves two facing macros. Half a bank's 3,172 flops, as scan flops, take 578 um2,
88% of a segment, so the write queues spread into the gaps beside the channel. In
run ``run1`` about half of each bank's flops lie in the pin channels and most of
the rest in the gaps. As an estimate, up to five hold buffers on each of the 276
inputs of two facing macros (80 um2) have to find room there as well.

Each row segment bounded by macros, in the channels and the gaps, needs a tap cell
of its own, because a well does not continue across a macro and each cell must lie
within 30 um of a tap.

West logic
~~~~~~~~~~

The 87.25 um west part holds the port registers of both 512-bit interfaces along
the west edge, the integrity pipeline in its north half, the reorder tracker,
control and the register file at mid height, and write-out's scheduler and egress
AXI logic in its south half. The completion link's pending maps and output
register sit at its north end, beside their pins. The control macros stand in one
column against the back of pair A (x 71.61 to 88.33), pins facing west toward the
tracker logic, the two block tracker macros above the context, centred on the
core's mid height (y 129.60 to 216.00). In run ``run1`` about 9,500 um2 of cells
are placed in the west part, which offers about 29,000 um2 after the control
macros and their keep-outs, about 33%.

.. code-block:: text

   y (um)   west logic, 0 to 87.25   pair A            pair B            pair C
   349.92  +----------------------+--------------------------------------------------+
           | ingress port regs,   |                   north gap                      |
   323.76  | integrity pipeline,  +----------------+-----------------+---------------+
           | completion link      | W  |ch A|  E   | W  |ch B|  E   | W  |ch C|  E  |  row 0
           |                      | bank 0         | bank 1          | bank 2        |
   239.76  |                      +---- tap 0 -----+----- tap 1 -----+---- tap 2 ----+  upper gap
   215.76  |               [bt]   | W  |ch A|  E   | W  |ch B|  E   | W  |ch C|  E  |  row 1
           | clock root    [bt]   | bank 0         | bank 1          | bank 2        |
   131.76  | trackers, [context]  +----------------+-----------------+---------------+
           | control              | middle gap: read return, write data, trunk       |
   107.76  | egress port regs,    +----------------+-----------------+------ tap 3 -+
           | scheduler, AW, B     | read mux,      | W  |ch B|  E   | W  |ch C|  E  |  row 2
           |                      | egress data    | bank 3          | bank 3        |
    23.76  |                      +----------------+-----------------+---------------+
           |                      |                   south gap                      |
     0.00  +----------------------+--------------------------------------------------+
           west edge, north to south: ingress lanes, sideband, core_clk, W lanes, AW, B

Pins
~~~~

About 1,290 pins share the 354.24 um west edge, one every 0.27 um, alternating on
M4 and M6, in the transport and DMA engines' order (north to south: ingress byte
lanes 0 to 63 with their keep bits, sideband and handshake, ``core_clk`` and
``core_rst_n``, write-data byte lanes 0 to 63 with their strobes and handshake,
the write address channel and the write response). The north edge holds the
completion link, the register port, scan, ``mgmt_clk``, ``mgmt_rst_n`` and
``scan_clk``, from west to east, on M5. The order is kept in one committed
pin-order file that the floorplan script reads. Signal routing uses M1 to M7.

Long paths
~~~~~~~~~~

The lengths below are Manhattan distances on the plan's floorplan (core
195.80 x 313.74 um), which is about 10% smaller each way than the core of section
Core size. The estimates were made before the first placement. They use 1.7 ps per
um of buffered wire at SS, the figure of 300 ps that the architecture plan
(section Data path and pipeline) gives for the 180 um read return with its mux.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - path at SS
     - um
     - available (ps)
     - estimate (ps)
     - slack (ps)
   * - ``dma_wready`` pin to the W full flags, show pointer and ``dma_wvalid``
       (after the 470 ps input delay)
     - 140
     - 443
     - 305
     - 138
   * - capture register of bank 2, row 0, through the read mux to the W register
     - 380
     - 913
     - 716
     - 197
   * - control's write item register to bank 2's write data register
     - 290
     - 913
     - 563
     - 350
   * - arbiter grant (launched at 320 ps) to bank 2's gate enable (clock at
       130 ps)
     - 220
     - 723
     - 494
     - 229

Available time is the period less the 28 ps setup uncertainty, less the input
delay or the difference between late launch and early gate clock where these
apply. The estimates add 65 to 120 ps of register, logic and setup time to the
wire.

Placed timing
~~~~~~~~~~~~~

Run ``run1`` (clock-gating synthesis at 24 entries, timing-driven global
placement, placement repair at both corners) gives the first placed timing. Its
clocks are ideal and its parasitics are estimated from placement, so the figures
are estimates until the clock tree is built.

=========  ==========  ==========
setup      slow        fast
=========  ==========  ==========
WNS        -29.8 ps    +200.2 ps
TNS        -5.55 ns    0
=========  ==========  ==========

The run places 102,761 cells in a design area of 40,786 um2 (53%). The three worst
paths at the slow corner miss by 28 to 30 ps:

* the reorder tracker's queue-pair register to the commit's parking count, through
  the first-item checks,
* the guard checker's block number to the tracker's split flag,
* bank 3's write queue head to its macro pins.

Run ``run1`` ended at placement.

Power grid
----------

======  ==========  ====================================================================
layer   direction   use
======  ==========  ====================================================================
M1, M2  horizontal  follow-pin rails on the cell rows
M4      horizontal  the macros' supply pins
M5      vertical    straps 0.12 um wide, each rail at 5.4 um pitch over cells and
                    2.16 um over the staging macros, joined to their M4 pins
M6      horizontal  straps 0.288 um wide, each rail at 5.4 um pitch, over cells and
                    macros
M7      vertical    supply pins: straps 0.544 um wide across the whole core height, a
                    VDD and a VSS strap 0.544 um apart in each pair, pairs at 10.8 um
                    pitch (20 VDD and 21 VSS straps in run ``run1``)
======  ==========  ====================================================================

Over a macro the cell rows and their M1 and M2 rails are absent and the macro
obstructs M1 to M4. Current reaches the macro's M4 pins only through the M5
straps, which run at 2.16 um there instead of 5.4 um. The M7 straps are the
block's supply pins. The chip's M8 straps run horizontally across them, VDD and
VSS alternating, each rail at 24 um pitch, and land by a via at every crossing
with an M7 pin of the same rail. Supply pins on M6 would run parallel to M8 and be
fed only at via stacks (design review, finding B1). With M7 pins no point of the
core lies more than 5.4 um from a strap of each rail, and each strap is fed at
24 um intervals. The M5 and M6 mesh only spreads current locally.

Static drop is limited to 3% of the supply on each rail at the typical corner
(21 mV of 0.7 V), shared between the block and the chip's grid because their
drops add. The block's share is 2% (14 mV), from the M7 by M8 crossings to the
cell and macro pins, and the chip's grid keeps 1% from the bumps to the
crossings. The analysis takes the cell power of the workload run and adds 4 mW
for each ``fakeram_256x128`` and 1.5 mW for each smaller macro, 68.5 mW for the 19
macros. The sign-off check feeds the grid over all M7 pins and judges the drop
against the whole 3%. A second run of the project feeds it only at the M7 by M8
crossings at the chip's strap pitch given in the integration notes, which is how
the chip supplies it, and its figure is judged against the block's 2%. Both runs
take the routed layout. On run ``run9`` at 154.4 mW the sign-off's feed gives
0.78% on VDD and 0.74% on VSS, and the chip's feed 1.24% and 1.18%.


Protocol models
---------------

The ordering rules are model-checked with rumur in two Murphi models in the
``model`` directory, each at the smallest sizes at which requests collide. The
message model takes a packet in two steps (its first item, then its data and
commit) and a W burst or a write response in one. It has 2 queue pairs with 3 PSNs each, a stream of 2 blocks per queue pair
laid out so that every block is split between two packets, 5 staging slots, 2
tracker entries, 1 parking place, a worst packet of 2 blocks, 2 outstanding AXI
writes and a transport that sends any PSN in any order. The pipeline model is
cycle by cycle. It has 3 queue pairs, each sending in order a 2-beat FIRST packet
that parks its block and a 1-beat LAST packet that merges into it, 4 slots, 5
cycles from the first-beat context read to the first item, a context RAM with one
port and a 4-entry write path, 2 staging banks with a 3-entry write queue and a
3-cycle read-merge-write, write-out of one block at a time, and the register port
with its synchronizers.

The message model checks that every slot has one owner and every block at most
one live slot, that no W beat carries another queue pair's data, that a beat with
strobes carries exactly the good data sent for its block, that no block of a
failed queue pair is written with strobes, and that each write response is charged
to the block that issued it. A block record is sent only for a block fully
written, at most once and never after its queue pair's error record. No queue pair
fails without an injected fault or real disorder to explain it. The pipeline model
checks that every first item sees the expected PSN of its own stream, that the
newest context value keeps every register write and error, that no write path or
bank queue overruns, and that the register port makes each access once, with
valid address and data, and acknowledges only accesses made. In both models a
fault-free schedule leads from every state to the end, in which every queue pair
has finished with its block records or failed with its error record.

=======================  ===========================================  =========  ========
run                      per run                                      states     check
=======================  ===========================================  =========  ========
protocol_faults          one fault: ICRC, guard, duplicate or         2,605,694  59 s
                         ``SLVERR``
protocol_reset           one ``QP_PSN`` write, no injected fault      3,896,446  90 s
pipeline_traffic         one ICRC or DMA error, one ``QP_RING`` or    3,533,703  166 s
                         ``QP_PSN`` write
pipeline_register_port   one mgmt reset, two requests                 247        0 s
=======================  ===========================================  =========  ========

Check times are with 4 threads. Generating and compiling each verifier takes 40 to
50 s more, and ``make model`` took 9 min 22 s.

The models leave out PI, tags and the guard arithmetic (a guard failure is bad
data with a good ICRC), the PSN window of eight and the 2^24 wrap, more than one
message per stream, ONLY packets, blocks inside one packet, the ring wrap and the
idle state. The message model never combines a reset and a fault in one run, has
one packet on the ingress at a time and leaves out ``QP_RING``. The pipeline model
has no disorder and no bitmap, no gaps inside a packet, one outstanding AXI write,
no ``dma_wready`` stalls, read capture registers, realigner flush, register reads
or core reset, and its block tracker word reads back its last write at once. Its
admission rule is checked for packets of 1 and 2 beats only.

``make model`` runs the four configurations, each within 300 s, and fails on an
error, a time-out, a crash or a missing rumur. ``make -C model faults`` rebuilds
each model with one rejected rule and fails unless that rule's counterexample is
found, and each run's log in ``build/model`` holds the trace. With 4 threads the
search order varies, so the first error that a rejected rule reports can differ
between runs. The counterexamples that are faults of this specification are listed
in the design review, section Found by the protocol models.


RTL freeze
----------

The RTL is frozen at commit af345eb. That is the RTL of the first full pass from
synthesis to GDS (run ``run3``, RTL of commit 8f4562a) with the one change that
the pass called for: ``dma_wlast`` is reset, because the four-state simulation
found it unknown after reset. One finding in synthesized logic, a
register-enable clock gate whose enable became a constant, is handled in the flow
(section Trunk and taps).

From the freeze on, an RTL change is made only for a reason from a report, a
review or a failing test, and its commit message gives that reason. The known
items that can give one are the protocol models' counterexamples and the control
unit's known weaknesses in the design review.

Changes after the freeze:

=======  ================================================================  ==================================
commit   change                                                            reason
=======  ================================================================  ==================================
b4c37fd  go-back-N after a drop (section Packet sequence and commit)       the bench run ``models`` failed on
                                                                           the design review's row M2
d02c878  W output register pair, ingress queue behind plain port           run6's setup misses at
         registers (sections Stalls and The DMA write-ready path)          ``dma_wready``, ``ing_tready`` and
                                                                           ``ing_tuser`` (-147.3, -123.7 and
                                                                           -66.3 ps)
78a5bcf  one-hot bank select copies per 64-bit slice, and a W register     run9's setup miss ``beat_count[0]``
         that loads while empty (section The DMA write-ready path)         to ``w_data[59]`` (-52.7 ps)
d0edd6e  the access engine takes DMA errors while a register write waits   bench cases ``register_wait_error``
         (section Register writes to a queue pair)                         (a hang) and
                                                                           ``register_own_error``
a899c28  a register write settles again after each DMA error it takes      bench cases ``register_error_run``
                                                                           (a write made while its queue
                                                                           pair's block was issued)
25aa266  16 outstanding bursts in the record of issued writes              an AW waited for a response with
         (interface specification, section DMA write channel)              8 bursts outstanding, where the
                                                                           interface allows 16
e7c583f  the egress holds a queue pair in error from the cycle after       OKAY responses after a DMA error
         its DMA error response (section The DMA write-ready path)         response of the queue pair earned
                                                                           block records, and its beats kept
                                                                           their strobes
ef261f8  the outstanding-write count picked by the acceptance from two     synthesis slack into the count
         sums (section The DMA write-ready path)                           register fell from 88.8 to 71.5 ps
                                                                           with the 16-deep FIFO
22c3167  the staging write leaves from the update stage, only for a live   bench cases ``duplicate_close`` (a
         packet, and a first item continues only a block that the item     copy right behind its original
         before it allocated (section Pipeline); d22a895 counts the        cleared lanes of the completed
         match-stage item in the room check, 672df74 keeps the data        block) and ``duplicate_parking`` (a
         register behind the integrity gate                                LAST behind a discarded copy lost
                                                                           its parked block)
e1c440b  resend records: a record on its way freezes its queue pair, and   bench cases ``resend_once`` (a
         discards under R pend it again (section Packet sequence and       second record from a drop or
         commit); 9ad6d3a keeps ``cpl_ready`` out of the freeze            discard while the first was on its
                                                                           way) and ``resend_go_back`` (a
                                                                           held record sent the sender 11
                                                                           behind E)
2c35e19  the reset synchronizers register the assertion as well as the     the register port proof
         release, and 4bae8b3 holds it for four edges (section Resets)     (``reg_port_reset``) found an
                                                                           access made of two accesses'
                                                                           fields under a mgmt reset near an
                                                                           edge
=======  ================================================================  ==================================


References
----------

* PrimeTime static timing analysis in practice: from basic commands to advanced
  report analysis (in Chinese: PT静态时序分析实战从基础命令到高级报告解析), sections 4.4 and 5.3.
* Notes on static timing checks (in Chinese: STA静态时序检查笔记整理), section 2.6.
