Run run2: the landed RTL, placed
================================

The RTL of commit 8f4562a (24 tracker entries, the control unit's shortened
paths) through the same flow as run1 (``make place``, 6 threads).

============================  ===============  ===============
figure                        run1             run2
============================  ===============  ===============
cells at synthesis            96,661           98,289
scan flops                    23,102           23,437
synthesis clock gates         123              119
core (um)                     218.65 x 349.92  219.40 x 351.54
die (um)                      222.97 x 354.24  223.72 x 355.86
utilization at the floorplan  52.4%            52.3%
cells placed                  102,761          102,683
design area (um2)             40,786           40,962
setup WNS slow (ps)           -29.8            +2.0
setup TNS slow (ns)           -5.55            0
setup WNS fast (ps)           +200.2           +199.3
global placement (min)        11.3             10.5
============================  ===============  ===============

The control unit's first-item checks and slot allocation no longer appear among
the worst paths. The worst core_clk paths now start at the tracker's entry state
(``3_4_place_resized.log``)::

   Startpoint: u_control.u_tracker.entry_state[0][1]$_SDFF_PP0_
   Endpoint: u_writeout.u_scheduler.bt_rd_slot[6]$_DFFE_PP_
                                     2.00   slack (MET)
   Startpoint: u_control.u_tracker.entry_state[0][27]$_SDFF_PP0_
   Endpoint: u_control.u_tracker.entry_state[0][7]$_SDFF_PP0_
                                     3.80   slack (MET)

These are placed figures with ideal clocks and placement parasitics, so the
clock tree's skew, the regional gates' early clock against their enables, and
routed wires are still to come. ``gating_coverage.tcl`` passed (67.7%, 15,820 of
23,360 core_clk flops, 16 of 16 staging macros), and ``check_floorplan.py``
passed (23,437 scan flops in 16 chains of 1,464 to 1,465, 124 of 124 clock gates
opened by ``scan_en``). The picture is ``runs/pictures/placed.png``.
