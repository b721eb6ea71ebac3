Hold buffers by class
=====================

The routed partition held 4,065 hold buffers, 13% of its 30,550 cells, and the top 1,142, in a rebuild of the
flow at commit 1a9bea6. Over the block that was about 33,700 cells. The flow now reports, before each hold
repair, the hold endpoints of each class under 0, 5, 10 and 15 ps at both corners (``hold_classes_*.rpt`` in
each stage's folder), and after fill the hold buffers of each class (``final/hold_buffers.rpt``). A class is
the port group that starts the path, a scan hop (the capture pin is a scan input), the port, partition pin or
SRAM that the buffer's fan-out reaches, or register to register.

Causes
------

Shift-mode slice inputs
   In shift the slice inputs counted from the mean clk_link arrival, while the slice launches them on
   ``clk_slc_out``, which the open gate forwards from the clk_slc leaf nearest the port. Before repair 1,292
   endpoints missed hold at the fast corner (worst -13.4 ps). The shift repair was given a 15 ps margin for
   them, which also padded every scan hop under 15 ps (2,366 hops). The shift constraints now time the slice
   port against ``clk_slc_out`` at its pin, as the functional ones do, and this class is empty in both modes.

Scan hops
   A chain stitched by location joins flops on different leaves of the tree, and a hop from QN straight to SI
   has only the clock-to-output delay against their skew. Before repair 36 hops miss hold at the fast corner
   (worst -3.4 ps) and 194 lie under 5 ps. The margin of 5 ps covers the few ps by which flat timing reads a
   partition worse than its own run. The class stays with that cause.

South inputs with a minimum delay of 0
   ``rsp_*`` and ``snp_*`` in the partition and ``h2d_*`` at the top count from the mean clock arrival through
   a reference pin, which the timer does not credit with the clock path shared with the capture register. The
   5% derates then apply to the whole insertion on both sides, about 20 ps at the fast corner, on top of the
   10 ps uncertainty. Before repair 103 partition inputs miss by up to 22.4 ps and 87 top inputs by up to
   28.8 ps. The specification sets the minimum input delay at 0, so the class stays.

Padding at global route
   At global route the repair also padded ends that met the margin narrowly against crosstalk, which no limit
   asks for: 324 buffers in the partition and most of the top's 691 at that stage. Both route stages now repair
   only the ends that miss the margin (``-hold_missed_only``).

Register to register at the top
   Short paths in the snoop queue and the data arbiter's slot registers, and the path from the top's output
   registers through ``d2h_*`` to the ports, against the skew of the top tree. They take most of the top's
   remaining hold buffers.

Results
-------

The after figures are from the layouts built at commit cc1d954 and their whole sign-off runs (``runs/signoff.csv``,
recorded at commit 32c461a) and flat run. The before figures of cells and buffers are from a rebuild of the
flow at commit 1a9bea6, and its sign-off and flat figures are those recorded at that commit.

================================ ===================== =====================
Figure                           before                after
================================ ===================== =====================
partition hold buffers           4,065                 573
partition: slice inputs          1,089                 0
partition: scan hops             2,377                 269
partition: south inputs          282                   221
partition: register to register  317                   83
top hold buffers                 1,142                 370
partition cells, placed          30,550                27,058
top cells, placed                14,369                13,543
block cells, placed              258,769               230,007
partition utilization, routed    70.9%                 66.4%
partition setup, SS / FF         +355.3 ps / not kept  +367.2 / +498.5 ps
partition hold, SS / FF          not kept / +12.0 ps   +19.0 / +3.8 ps
top setup, SS / FF               +91.9 ps / not kept   +80.9 / +252.0 ps
top hold, SS / FF                not kept / +4.7 ps    +22.2 / +5.8 ps
flat setup SS, hold FF           +91.9 / +4.7 ps       +80.9 / +3.8 ps
================================ ===================== =====================

Utilization is the placed cells' area, taps and fillers aside, over the core area. Slacks are the sign-off
command's worst over both modes at each corner, and the flat run's worst over all endpoints. Before, only the
worst corner of each was kept.

The hold slack left at the fast corner is smaller than before, since the margins are 5 ps where they were 10
and 15 ps, and it is 3.8 ps in flat timing, where the previous layouts had 4.7 ps. The top's setup slack fell by
11 ps on a path from the snoop input register to a status counter, which its repair at 10 ps of margin met.
