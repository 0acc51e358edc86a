Hyrax-RXDP interface
====================

``hyrax_rxdp`` has four functional interfaces on ``core_clk`` (the ingress stream
from the transport engine, the DMA write channel, its write responses and the
completion link), a register port on ``mgmt_clk``, and scan. Each output is driven
by a register, and no path runs from an input to an output without one. The
function behind the ports (placement, checks, errors, parking, stalls) is given in
the specification (Hyrax-RXDP specification), which this document cites by
section.


Parameters
----------

===================  =====================  ============================================
parameter            value                  meaning
===================  =====================  ============================================
``TRACKER_ENTRIES``  24 (24 to 29 allowed)  reorder tracker entries, which bound the
                                            disorder window and not the rate
===================  =====================  ============================================

Across all queue pairs at most ``TRACKER_ENTRIES`` - 17 blocks (7 at 24 entries)
may be held out of order without a window overflow. A block needs an entry while
it is held out of order, while its packet is in flight and while it waits for its
block tracker write, and the stall rules let a packet in flight take up to 9
entries and up to 8 blocks wait for their write. This is the tracker's window of
section Performance.


Ports
-----

==============  ===  =====  ============================================================
port            dir  width  meaning
==============  ===  =====  ============================================================
``core_clk``    in   1      core clock, 941 ps
``core_rst_n``  in   1      core reset, active low, asserted asynchronously
``mgmt_clk``    in   1      register port clock, 10 ns, asynchronous to ``core_clk``
``mgmt_rst_n``  in   1      register port reset, active low, asserted asynchronously
``scan_clk``    in   1      scan shift clock, 10 ns
``scan_mode``   in   1      selects ``scan_clk`` for both domains and bypasses the reset
                            synchronizers
``scan_en``     in   1      shift enable, which also holds the regional clock gates open
``scan_in``     in   16     chain inputs
``scan_out``    out  16     chain outputs (connected when the chains are stitched)
==============  ===  =====  ============================================================

==============  ===  =====  ===========================================
port            dir  width  meaning
==============  ===  =====  ===========================================
``ing_tvalid``  in   1      beat valid
``ing_tready``  out  1      beat accepted when high with ``ing_tvalid``
``ing_tdata``   in   512    beat data, byte lane i at bits 8i+7:8i
``ing_tkeep``   in   64     byte lanes present
``ing_tlast``   in   1      last beat of a packet
``ing_tuser``   in   48     sideband, valid on a packet's first beat
==============  ===  =====  ===========================================

===============  ===  =====  =====================================================
port             dir  width  meaning
===============  ===  =====  =====================================================
``dma_awvalid``  out  1      write address valid
``dma_awready``  in   1      write address accepted
``dma_awaddr``   out  64     destination of the block
``dma_awlen``    out  8      always 7 (eight beats)
``dma_awsize``   out  3      always 6 (64 bytes a beat)
``dma_awburst``  out  2      always 1 (INCR)
``dma_wvalid``   out  1      write beat valid
``dma_wready``   in   1      write beat accepted
``dma_wdata``    out  512    beat data, byte lane i at bits 8i+7:8i
``dma_wstrb``    out  64     all ones, or all zero for a queue pair in error
``dma_wlast``    out  1      beat 7 of the burst
``dma_bvalid``   in   1      write response valid
``dma_bready``   out  1      write response accepted when high with ``dma_bvalid``
``dma_bresp``    in   2      0 OKAY, any other value an error
``cpl_valid``    out  1      completion record valid
``cpl_ready``    in   1      completion record accepted
``cpl_data``     out  64     completion record
===============  ===  =====  =====================================================

=============  ===  =====  ==========================================
port           dir  width  meaning
=============  ===  =====  ==========================================
``reg_req``    in   1      access request, level
``reg_write``  in   1      1 write, 0 read
``reg_addr``   in   16     byte address
``reg_wdata``  in   32     write data
``reg_ack``    out  1      access completed, level
``reg_rdata``  out  32     read data, valid while ``reg_ack`` is high
=============  ===  =====  ==========================================

The DMA write channel carries no ID, cache, protection, lock or QoS signals. The
DMA engine treats all writes as one ID and returns their responses in issue order.

Port timing
~~~~~~~~~~~

Budgets are the delay outside the block, counted from the mean clock arrival at
the block's port registers. Minimum delays are zero. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF.

=========================  ==========  ===================  ====================
ports                      clock       input delay (ps)     output delay (ps)
=========================  ==========  ===================  ====================
``ing_*``                  core_clk    425                  425
``dma_*``                  core_clk    470                  470
``cpl_*``                  core_clk    375                  375
``reg_*``                  mgmt_clk    4,000                4,000
scan ports in shift        scan_clk    3,000                3,000
=========================  ==========  ===================  ====================

No port is on a divided clock. The two reset pins are asynchronous and reach only
their synchronizers.


Ingress stream
--------------

Handshake
~~~~~~~~~

A beat is transferred in a cycle in which ``ing_tvalid`` and ``ing_tready`` are
both high. ``ing_tvalid`` may be low between beats of a packet. ``ing_tready``
comes from a register whose input depends on no port. The block takes beats into
a two-beat queue behind its port registers, and ``ing_tready`` falls when that
queue cannot take the beats that may still arrive, which can be inside a packet.
The queue fills while the block holds a packet's first beat back for the
conditions in the specification, section Stalls, or waits one cycle after a last
beat while the realigner flushes its residue. With no hold and no flush the block
takes a beat in every cycle. The transport engine holds a beat and its sideband stable while
``ing_tvalid`` is high and ``ing_tready`` low.

Packet format
~~~~~~~~~~~~~

Byte i of a packet travels in beat i div 64, lane i mod 64, at ``ing_tdata[8*(i
mod 64)+7 : 8*(i mod 64)]``. ``ing_tkeep`` is all ones on every beat but the last,
where it is contiguous from lane 0. A packet is, in order:

================  ==========  =================================================
field             bytes       present
================  ==========  =================================================
IP header         20 or 40    IPv4 without options, or IPv6, told apart by the
                              version in the high nibble of byte 0
UDP header        8           always
BTH               12          always
RETH              16          FIRST and ONLY
payload           8 to 4,096  a multiple of 8 bytes
ICRC              4           always
================  ==========  =================================================

So the headers before the payload take:

=============  ======  ======
opcode         IPv4    IPv6
=============  ======  ======
FIRST, ONLY    56      76
MIDDLE, LAST   40      60
=============  ======  ======

A packet is 52 to 4,176 bytes, one to 66 beats. The header fields other than the
IP version are not checked, and the RETH and BTH contents are not used for
placement. Packets that break these rules are outside the interface, and the
block's behaviour for them is not specified.

Sideband
~~~~~~~~

``ing_tuser`` is sampled on a packet's first beat only.

========  =========  ========================================================
bits      field      meaning
========  =========  ========================================================
7:0       qp         queue pair, 0 to 255
31:8      psn        packet sequence number
33:32     opcode     0 FIRST, 1 MIDDLE, 2 LAST, 3 ONLY
40:34     word       8-byte word of the interval holding the first payload
                     byte, 0 to 64 (offset[6:0])
47:41     block      interval (block number) of that byte, 0 to 127
                     (offset[13:7])
========  =========  ========================================================

How the offset maps payload bytes to blocks and destinations is given in the
specification, section Protected stream and placement.

Rules for the sender
~~~~~~~~~~~~~~~~~~~~

* A message is one ONLY packet, or a FIRST packet, any number of MIDDLE packets
  and a LAST packet, and covers a whole number of 520-byte intervals.
* A FIRST or MIDDLE packet carries at least 1,024 payload bytes.
* The packets of one queue pair carry consecutive PSNs (modulo 2^24), and each
  packet's offset is the previous packet's offset plus its payload length, modulo
  the ring of 128 intervals.
* A queue pair's stream reaches a block number again only after the block record
  of its earlier copy has been sent.
* A packet boundary never falls inside the 8 PI bytes of an interval.
* Packets of one queue pair may arrive in any order within the window of eight
  PSNs.
* After a resend record the sender goes back to the record's PSN and sends every
  packet again from there (go-back-N). Packets sent again that the block had
  already received are discarded without a record.

ICRC
~~~~

The ICRC is the CRC-32 computed as ``zlib.crc32`` over 8 bytes of 0xFF followed by
the packet from the first byte of the IP header to the last payload byte, with the
bytes below taken as 0xFF. It is appended least significant byte first
(``crc.to_bytes(4, 'little')``).

=======  =======================================================================
header   bytes taken as 0xFF
=======  =======================================================================
IPv4     byte 1 (type of service), byte 8 (time to live), bytes 10 and 11
         (header checksum)
IPv6     bytes 0 to 3 except the version nibble (traffic class, flow label),
         byte 7 (hop limit)
UDP      bytes 6 and 7 (checksum)
BTH      byte 4 (resv8a)
=======  =======================================================================

Protection information
~~~~~~~~~~~~~~~~~~~~~~

The PI of a block is stream bytes 512 to 519 of its interval, in T10 order and
big-endian: bytes 0 and 1 the guard, bytes 2 and 3 the application tag, bytes 4 to
7 the reference tag. The guard is the T10-DIF CRC-16 (polynomial 0x8BB7, zero
initial value, no reflection, no final XOR) over the 512 data bytes in order. The
expected tags and the pass rule are given in the specification, section Block
checks.


DMA write channel
-----------------

Bursts
~~~~~~

Each block that passes is written as one AXI4 burst: ``dma_awaddr`` is its
destination, with ``dma_awlen`` 7, ``dma_awsize`` 6 and ``dma_awburst`` 1. W beat
m (0 to 7) carries data bytes 64m to 64m+63 of the block, byte lane i at
``dma_wdata[8i+7:8i]``, and ``dma_wlast`` is high on beat 7. ``dma_wstrb`` is all
ones. A beat's strobes are fixed when the port first shows it (``dma_wvalid``
high with that beat), and they are all zero if the block's queue pair was in error
in the cycle before. A shown beat that waits for ``dma_wready`` keeps its strobes. The PI is not written.

``dma_awvalid`` and ``dma_wvalid`` stay high, with their payload stable, until
accepted. Bursts are issued in one order on both channels. The block does not wait
for an AW to be accepted before presenting that burst's W beats, and an AW runs
at most four bursts ahead of the W channel. At most 16 bursts are outstanding (AW
issued, response not yet accepted), and the AW of a further burst waits for a
response.

Write responses
~~~~~~~~~~~~~~~

Responses come back in issue order, and a response is accepted in a cycle in which
``dma_bvalid`` and ``dma_bready`` are both high. A response ends its block's use
of the staging buffer. An OKAY response for a block whose queue pair is not in
error at its acceptance earns a block record. A response with ``dma_bresp`` other
than 0 puts the block's queue pair in error with cause 6 and earns no record.
``dma_bready`` is low while the completion link cannot take the record that the
next response would earn, while the error it would raise cannot be taken, and
during reset and initialization. A response with no burst outstanding is outside
the interface.


Completion link
---------------

A record is transferred in a cycle in which ``cpl_valid`` and ``cpl_ready`` are
both high. ``cpl_valid`` stays high and ``cpl_data`` stable until then. Bits not
listed are zero.

=======  ==========================  ========================================================
kind     meaning                     fields
=======  ==========================  ========================================================
0        block written               [63:62] 0, [61:54] qp, [53:47] block number,
                                     [31:0] reference tag (``dma_awaddr[40:9]``)
1        queue pair entered error    [63:62] 1, [61:54] qp, [50:48] cause, [47:24] the queue
                                     pair's expected PSN when the record is sent
2        resend request              [63:62] 2, [61:54] qp, [47:24] PSN to resend (the queue
                                     pair's expected PSN when the record's context is read)
=======  ==========================  ========================================================

Error and resend records are never lost. Each kind has a 256-bit pending map with
one bit a queue pair, which holds the record while the link is stalled. The cause
and PSN are read from the context when a record is loaded into the output
register. A drop for want of a parking place, and every packet discarded while
the queue pair's resend is outstanding, make its resend record pending. While the
record is on its way to ``cpl_data``, the queue pair's packets are discarded
without a record, which bounds how far its PSN can lag the expected PSN
(specification, section Packet sequence and commit). A sender can receive more
than one record for the same PSN. A
``QP_PSN`` write clears its queue pair's pending error and resend
records unless a record is already presented, in which case it is sent. Block records leave in
the order of their responses and hold back the responses while they cannot be
sent. The order between block, error and resend records, and between queue pairs
in a pending map, is free.


Registers
---------

Handshake
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - requester
     - block
   * - 1
     - raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
       stable, while ``reg_ack`` is low
     -
   * - 2
     -
     - takes the access into ``core_clk``, performs it there, and raises
       ``reg_ack`` (with ``reg_rdata`` for a read) once it is complete
   * - 3
     - lowers ``reg_req``
     -
   * - 4
     -
     - lowers ``reg_ack``, after which a new access can start

``reg_rdata`` holds the last read's data until the next access completes. An
access takes two synchronizer stages each way plus its core cycles, and longer
when it waits (during initialization, or a queue-pair write waiting as in the
specification, section Register writes to a queue pair).

Register map
~~~~~~~~~~~~

Byte addresses, 32-bit registers. Addresses not listed, including those with bits
1:0 not zero, read 0 and ignore writes.

==================  ===============  ======  ===========  ============================================
address             name             access  reset        fields
==================  ===============  ======  ===========  ============================================
0x0000              ``ID``           RO      0x52584450   identifier
0x0004              ``STATUS``       RO      0            [0] context initialization done
0x0008              ``WINDOW_LOW``   RW      0            [31:30] address bits 31:30 of the 1 GiB
                                                          window, other bits read 0
0x000C              ``WINDOW_HIGH``  RW      0            [31:0] address bits 63:32 of the window
0x0010              ``APP_TAG``      RW      0            [15:0] expected application tag
0x0020 + 4w         ``ERROR_MAP`` w  RO      0            bit i: queue pair 32w+i is in error
                                                          (w = 0 to 7)
0x1000 + 8q         ``QP_PSN`` q     RW      0            [23:0] expected PSN, [25:24] state (0 idle,
                                                          1 active, 2 error), [28:26] cause (RO)
0x1004 + 8q         ``QP_RING`` q    RW      0            [17:0] ring base page (4 KiB), [31:24]
                                                          received bitmap (RO)
==================  ===============  ======  ===========  ============================================

Bits not listed read 0 and ignore writes (``APP_TAG[31:16]``, ``QP_PSN[31:29]``,
``QP_RING[23:18]``).

The reset values of ``QP_PSN`` and ``QP_RING`` are those written by the context
initialization after a core reset.

A ``QP_PSN`` write sets the expected PSN and the state, clears the received bitmap
and the cause, clears the resend-outstanding bit, purges the queue pair like an
error but without a record, and clears its error map bit and its pending error and
resend records. The state written is active
when bit 24 is set and idle otherwise, and bit 25 is ignored. A ``QP_RING`` write
sets the base page and keeps the rest. Both wait before they take effect, as given
in the specification, section Register writes to a queue pair. Reads do not wait
for packets and return the newest value.

A block whose data is staged across a write of ``WINDOW_LOW``, ``WINDOW_HIGH``,
``APP_TAG`` or its queue pair's ``QP_RING`` may be checked and placed with the old
or the new value, each check and the destination independently. Blocks that start
after the write use the new value.


Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one address or
resource, or state that their order is free.

Queue-pair context
~~~~~~~~~~~~~~~~~~

One word a queue pair, one write path taking one write a cycle.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a packet's first-item read and a commit, error or register write of that
       queue pair not yet in the RAM
     - The read takes the newest value.
   * - a packet's commit and an error of the same queue pair
     - A packet whose queue pair is in error at its last item makes no commit, so
       the error and its cause stay. An error after the commit keeps the committed
       expected PSN and bitmap.
   * - two errors of the same queue pair
     - The first written sets the cause and the pending error record. The second
       finds the queue pair in error and has no effect. In one cycle a packet's
       error is written before a DMA error.
   * - a register write and a packet of the same queue pair
     - They do not meet, because the write waits until no packet of the queue pair
       is in flight.
   * - a ``QP_PSN`` write and a DMA error of the same queue pair
     - Both come through the one engine and are applied in the order taken. A DMA
       error taken while the register write waits is cleared by it, and its record
       is sent only if already presented. One taken after the write puts the queue
       pair in error again with cause 6 and a new record.
   * - a register read, or the completion link's cause and PSN read, and any write
     - The read takes the newest value.
   * - initialization and any other access
     - The access waits until initialization has ended.

Staging word
~~~~~~~~~~~~

One 512-bit word of one bank, single ported.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two writes to one word
     - They are served in the order of the bank's write queue. Both come from the
       same block, in stream order.
   * - a read-merge-write and an earlier write to the same word
     - The merge's read follows all earlier writes in the queue and sees their
       data. Lanes outside the item's mask keep the stored value.
   * - a read of a block's beat and a write of that block in the same bank
     - The read is granted only after the write has left the queue.
   * - a read and writes of other slots in the same bank
     - Their order is free, since no outcome depends on it.
   * - a write for a new owner of a slot and a read for its previous owner
     - They do not meet, because a slot is freed only after its write response,
       long after its last read.

Block tracker word
~~~~~~~~~~~~~~~~~~

One 128-bit word a staging slot, one port.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - allocate and free
     - Both are kept in the slot pool, with no access to the words.
   * - a park (write) and a reload (read) of the same slot
     - Reload reads go ahead of park writes on the second macro. A parked block
       stays in its tracker entry until its park write is done, so a reload finds
       it either in the entry or in the word.
   * - a verify (write) and an issue read
     - The issue read goes first, and the verify write waits with its block in the
       tracker entry. The write is made in the cycle of ``vfy_valid``, and an issue
       read of that slot comes later and sees the word.
   * - issue reads of different slots
     - Their order is free.
   * - a purge and a reload of the queue pair's parked block in flight
     - The reload has already taken the block from the context, so the purge frees
       its slot once, as a filling block.

Error and pending maps
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - an error and a ``QP_PSN`` write on the same error map bit
     - The context write path's order decides.
   * - a read of ``ERROR_MAP`` and a change of a bit
     - The read returns the map as it is in the cycle of the read.
   * - a pending error bit set by an error and cleared by a ``QP_PSN`` write
     - The context write path's order decides. A record already presented is sent.
   * - a second drop of a queue pair whose resend record is pending
     - One record is sent.
   * - pending records of several queue pairs
     - They are sent in an order that is free.

Channels under backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - ``dma_awready`` low
     - The AW is held, and W beats of bursts already issued go on. Further bursts
       wait, with at most 16 outstanding.
   * - ``dma_wready`` low
     - The W beat is held with its strobes. No beat is lost, repeated or
       reordered, and the beats already read wait inside the block.
   * - ``dma_bvalid`` high while ``dma_bready`` is low
     - The response waits, and its block keeps its slot.
   * - ``cpl_ready`` low
     - The record is held, and error and resend records gather in the pending maps
       (one a queue pair and kind). Block records hold back the responses, which
       stop new bursts. Staging slots then fill and ingress stalls before a first
       beat. Backpressure alone causes no error and loses no record.
   * - an error response and block records of the same queue pair
     - The error response earns no record, and later OKAY responses of the queue
       pair earn none while it is in error.


Resets
------

``core_rst_n`` is applied only together with the transport and DMA engines' port
resets, and a pulse of any width is allowed. From the fall of ``core_rst_n`` until
the context initialization has ended, ``ing_tready``, ``dma_awvalid``,
``dma_wvalid``, ``dma_bready`` and ``cpl_valid`` are low, so no transfer is made on
these ports. The core registers see the reset from the third ``core_clk`` edge
after the fall (the fourth when it falls just ahead of an edge). After
``core_rst_n`` rises the core reset stays asserted for four ``core_clk`` edges, and
the initialization then takes 256 cycles. A beat can be accepted in the first cycle in which
``ing_tready`` is high. Data outputs are not specified while their valid is low. A
register access made during a core reset or the initialization waits, and
``reg_ack`` rises only when the access has completed after the initialization, so
every read of ``STATUS`` returns 1. An access that the core side had not completed
when the core reset came is performed again after the initialization and
acknowledged then. One that it had completed is acknowledged, possibly during the
initialization, and its effect is lost with the reset like that of any earlier
access.

A ``mgmt_clk`` reset, of any width, lowers ``reg_ack`` at the fall of
``mgmt_rst_n``. ``reg_req`` is ignored from the second ``mgmt_clk`` edge after the
fall (the third when it falls just ahead of an edge) until the reset is released;
an access that starts at an earlier edge is taken whole, with all its fields.
``reg_rdata`` is cleared from the third ``mgmt_clk`` edge after the fall, or from
the fourth when it falls just ahead of an edge. An access that ``core_clk`` had
already taken completes there and takes effect, except that a queue-pair write
still waiting for its queue pair may be cancelled instead. Either way it is not
acknowledged. An access not yet taken is cancelled. After the reset no new access
starts until the core side's acknowledge is low, which takes a few ``mgmt_clk``
cycles. A requester that holds ``reg_req`` high across the reset gets a new
access, so a write can take effect twice. The ingress, DMA and completion ports
are not affected.

With ``scan_mode`` high the functional ports have no meaning, and both resets must
be asserted while ``scan_mode`` falls, as given in the specification, section
Scan.


Performance
-----------

The block sustains 0.75 beats per cycle in and out. The bench measures ``FIGURE
in_beats_per_cycle`` as ingress beats accepted per ``core_clk`` cycle and ``FIGURE
out_beats_per_cycle`` as W beats accepted per cycle, over a window of a sustained
workload offered at one beat per cycle with the DMA engine and the completion link
always ready, and with disorder inside the tracker's window. The placement latency
(``FIGURE latency_cycles``) and its limit are defined in the specification,
section Pipeline.

The rate also needs the queue pairs in mid-message to fit the 64 parking places,
since each holds one between its packets, and a FIRST or MIDDLE packet that finds
none is dropped and sent again after its resend record. With every packet in
order, messages of up to 40 intervals in 4,096-byte packets and a go-back-N
sender, the rate out holds up to 96 queue pairs in mid-message (0.91 to 0.94 W
beats a cycle) and falls to 0.64 to 0.67 at 128 and 0.32 to 0.33 at 256, for three
seeds each at 60 blocks a queue pair (bench record, section Rate with many queue
pairs in order).
