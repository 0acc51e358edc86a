Run run1: clock-gating synthesis at 24 entries, placed
======================================================

The first run with ``TRACKER_ENTRIES`` at 24 and the project's synthesis script, on a working copy of the RTL between commits f736319 and 8f4562a,
which replaces register enables with kit clock gates (``make place``, 6 threads,
timing-driven global placement, placement repair at the slow and fast corners).

==============================  ===============  ===============
figure                          place-b          run1
==============================  ===============  ===============
cells at synthesis              136,070          96,661
scan flops                      23,616           23,102
clock gates                     5                128
core (um)                       228.37 x 365.58  218.65 x 349.92
cells placed                    150,346          102,761
design area (um2), utilization  44,374, 53%      40,786, 53%
setup WNS slow (ps)             -141.9           -29.8
setup TNS slow (ns)             -139.1           -5.55
setup WNS fast (ps)             +27.8            +200.2
global placement (min)          17.4             11.3
==============================  ===============  ===============

The ``dma_wready`` path to the W output register, which decided ``place-b``, now
ends at one clock gate's enable and is off the list of failing paths. The worst
paths (``3_4_place_resized.log``)::

   Startpoint: u_control.u_tracker.item_qp[3]$_SDFF_PP0_
   Endpoint: u_control.u_commit.parking_count[4]$_SDFF_PP0_
                                   -29.79   slack (VIOLATED)
   Startpoint: u_integrity.guard_check.pl_block[1]$_DFF_P_
   Endpoint: u_control.u_tracker.item_split_valid_after$_SDFF_PP0_
                                   -28.69   slack (VIOLATED)
   Startpoint: u_writeout.g_bank[3].u_bank.head_select[1]$_SDFF_PP0_
   Endpoint: u_writeout.g_bank[3].u_bank.g_macro[0].u_sram.u_macro
                                   -28.45   slack (VIOLATED)

The first runs 28 gates from the tracker's queue-pair register through the first
item's checks to the parking count. The second decides the split-beat flag from
the arriving block number in one cycle. The third crosses from bank 3's queue,
which the placer spread north of the array (picture below), to its macros in the
south row.

Checks on the placed database: ``signoff run --early`` passed lock, placement
(taps), sdc, constrained and exceptions (98,930 timed endpoints, 10 exceptions);
``check_floorplan.py`` passed (utilization 52.4%, 23,102 scan flops in 16 chains
of 1,443 to 1,444, 128 of 128 clock gates opened by ``scan_en``);
``gating_coverage.tcl`` passed (68.7%, 16 of 16 staging macros).

The picture (``flow/scripts/layout_picture.py``, ``runs/pictures/placed.png``)
shows the bank registers spread along the channels and over the rows between
them, not held to their own pin channels, and the regional gates placed where
global placement put them. Bank 3's gate lies in the south row of pair A and not
in channel C (design review B5). Regions for the bank registers and placed gates
come with the clock tree. Not run: clock tree, hold, routing, and everything
after.

``check_floorplan.py`` was seen to fail on bad inputs (each exit 1): a copy of the
pin order with ``ing_tdata[1]`` and ``ing_tdata[2]`` swapped
(``FAIL pins: ing_tdata[1] is out of order on the west edge``), a copy of the
configuration with ``MACRO_ROWS_HALO_X = 3`` (``FAIL keep-out: row ... reaches
into the halo of ...``), and a database path that does not exist.
