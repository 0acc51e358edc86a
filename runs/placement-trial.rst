Placement trials on the first RTL
=================================

Runs ``place-a`` (working copy of the RTL before the first commit, timing-driven
global placement, placement repair at both corners) and ``place-b`` (a later
working copy with the control unit's first timing changes). Both used the flow's
own synthesis, without clock gates for register enables, and 32 tracker
entries.

=======  =========  =========  ========  =======
run      WNS slow   TNS slow   WNS fast  cells
=======  =========  =========  ========  =======
place-a  -56.6 ps   -30.7 ns   +102 ps   135,848
place-b  -141.9 ps  -139.1 ns  +27.8 ps  136,070
=======  =========  =========  ========  =======

Worst paths
-----------

In ``place-b`` the worst path runs from ``dma_wready`` to the W output register,
through the load enable of all 576 bits (data and last), which the flow buffers
as a tree of 16 stages (``3_4_place_resized.log``)::

   470.00  470.00 ^ input external delay
   ...
    26.96 1013.11 ^ _181705_/Y (AO21x1_ASAP7_75t_R)
          1013.14 ^ u_writeout.u_egress.dma_wdata[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                               -141.94   slack (VIOLATED)

The unregistered ``dma_wready`` must control the W register's load, so that a
beat is never overwritten before it is accepted (design review, case S4), and
its budget is 941 - 470 - 28 ps. Behind a clock gate the enable has one load
instead of 576, which is the main reason for the clock-gating synthesis script
(trial synthesis record).

In ``place-a`` the worst path ran from the guard checker's queue-pair register
through the control unit's first-beat checks to the bank arbiter's
``stg_room_ok`` (-56.6 ps), and the two next from ``dma_wready`` (-47.1 ps).
The failing endpoints of ``place-b`` lay mostly in the queue-pair context (574),
the egress (527) and the commit (340).

Both runs used ideal clocks and placement parasitics, so they leave out the
clock tree's skew and the routed wires.
