Placement latency
=================

Run ``bench-latency`` (``signoff run --only lock,design,bench`` on the RTL of the
first complete working copy) printed ``FIGURE latency_cycles 19`` against the
15 allowed. The latency run's probes::

   latency probe 0: block 0000001280400000 first W beat 12 cycles after the last ingress beat
   latency probe 3: block 0000000000000000 first W beat 19 cycles after the last ingress beat

Probe 3 is a 4,096-byte packet that completes seven blocks. Latency grew by one
cycle for each block the packet completed. The integrity pipeline sent every
item two cycles after the ingress beat that completed it, so the delay lay
behind it: the commit verified the seven blocks with one block tracker write a
cycle, and the block tracker gave those writes priority over write-out's lookup
of the first verified block, which waited six cycles.

Write-out's lookup now wins the block tracker port, and a verified entry waits
in the tracker until its write is done (``verify_ready``). Write-out looks up one
block at a time, at most once in six cycles, so the writes are not starved.

===================  ======  ======================
figure               before  after (commit 4b797a6)
===================  ======  ======================
latency_cycles       19      13
in_beats_per_cycle   0.9851  0.9851
out_beats_per_cycle  0.9300  0.9310
===================  ======  ======================
