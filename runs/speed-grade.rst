Speed grade: timing session on release 1.2 at 1.25 GHz
=======================================================

Before any change for release 1.3, the routed databases of release 1.2 (its release run at commit ebe0446,
from a clean checkout) were timed at the new clocks: clk_link 800 ps with 24 ps of setup uncertainty, clk_trk
1,600 ps with 48 ps, clk_slc 3,200 ps with 96 ps, pclk and the shift mode unchanged. The sessions are those of
the flat check (``scripts/timing_session.sh`` with ``scripts/flat_timing.tcl`` and ``scripts/level_timing.tcl``):
each level alone and the flat design (every partition with the top), in both modes and at both corners, on
the netlists and the parasitics that release 1.2's sign-off extracted. They read the constraints of commit
f5e3d4e with the period written once (``set link_period 800``), and with the scan ports of release 1.2 (470 ps
in and out in the functional mode). ``make speed-grade`` repeats the functional sessions with
``NEAR_SLACK_PS=30``: ``scripts/near_paths.tcl`` lists every setup endpoint under 30 ps with its worst path, and
the clock arrivals of the registers on each port interface; ``scripts/speed_grade.py`` groups them by class.
Wire span is the sum of the Manhattan distances between the placed origins of consecutive cells of a path, a
lower bound of its routed wire.

The sessions ran at 05:33 to 06:05 UTC on 2026-12-21. The first layout run of the partition at 800 ps started
beside them at 05:37, and the first top run with the fixes below at 05:50, after the level sessions had shown
both classes of the top; the flat sessions, which showed the same two classes and no other, ended at 06:05.

Slack by path group at 800 ps
-----------------------------

Worst setup and hold slack in ps, release 1.2's layouts at the new clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - session
     - clk_link setup
     - clk_trk setup
     - clk_slc setup
     - hold (worst group)
   * - partition, slow
     - +248.6
     - +199.6
     - +433.3
     - +21.9
   * - partition, fast
     - +370.0
     - +424.6
     - +561.1
     - +3.7
   * - top, slow
     - -19.9
     - (none)
     - (slice ports +1,385)
     - +20.9
   * - top, fast
     - +106.4
     - (none)
     - (slice ports +1,485)
     - +4.3
   * - flat, slow
     - -21.7 (11 failing, TNS -104.3)
     - +108.4 (from clk_link)
     - +433.3
     - +20.9
   * - flat, fast
     - +100.0
     - +414.7
     - +561.1
     - +3.7

The shift mode has over 4 ns of setup slack in every session; its hold figures do not depend on the period.
The flat pairs at the slow corner: clk_link to clk_trk +108.4 ps (the plan's estimate was about +100),
clk_link to clk_slc +433.3, clk_trk and clk_slc to clk_link and between the divided clocks all over +400 ps,
pclk crossings over +400 ps against their one-period bound.

Endpoints under 30 ps, by class
-------------------------------

Printed by ``scripts/speed_grade.py`` from the sessions (excerpt; no session at the fast corner and no
partition session has an endpoint under 30 ps):

.. code-block:: text

   session            group              start unit    end unit              ends  worst ps  cells (logic)  span um  Vt of worst path
   func_slow          clk_link>clk_link  port/scan_in  part/snoop            6     -21.7     8 (0)          304      LVT 5, SLVT 4, port 1
   func_slow          clk_link>clk_link  top/snoop     top/status            2     -19.9     22 (22)        56       LVT 3, SLVT 21
   func_slow          clk_link>clk_link  port/scan_in  part/send             1     -19.2     5 (0)          238      LVT 6, port 1
   func_slow          clk_link>clk_link  top/req_arb   top/status            2     -10.3     24 (24)        66       LVT 3, SLVT 23
   wbo_top_func_slow  clk_link>clk_link  top/snoop     top/status            2     -19.9     22 (22)        56       LVT 3, SLVT 21
   wbo_top_func_slow  clk_link>clk_link  port/scan_in  part/pin of the view  4     -16.6     4 (0)          292      SLVT 4, macro 1, port 1
   wbo_top_func_slow  clk_link>clk_link  top/req_arb   top/status            2     -10.3     24 (24)        66       LVT 3, SLVT 23

Two classes, both at the top's clk_link, and no other endpoint of any session under 30 ps:

1. Scan inputs in the functional mode (7 flat endpoints, worst -21.7 ps). ``scan_in[1]`` to the scan input of
   the first flop of partition 0's chain 1, through four top buffers (12x and 6x, SLVT) and two partition
   buffers, 304 um of span from the south-center pin to the partition's pin and on to the flop, no logic. The
   delay is wire and buffers; the budget is the project's: the top's functional constraints gave the scan ports
   470 ps outside, the CXL output figure, which the requirements do not set for scan ports.
2. The status counters (4 endpoints, worst -19.9 ps). ``u_snoop.in_valid_q`` and ``u_req_arb.out_valid_q`` to bits
   31 and 30 of ``snoop_count_q`` and ``req_count_q`` in ``u_status``: 22 and 24 cells of logic, all but three SLVT,
   56 and 66 um of span. Synthesis built each 32-bit increment as a ripple of OR gates. Synthesized at 800 ps
   from release 1.2's RTL (the first top run of this release), its closing note said that the clock was met
   with 2 ps to spare, while its own timing report listed ``req_count_q[31]`` at -18.3 ps; the routed layout of
   release 1.2 misses by 20 ps. Depth, not wire, sets this class.

Causes and fixes chosen
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - class
     - fix
     - estimated gain
   * - scan inputs, functional mode
     - The budget is set from what the tester does with the scan ports in the functional mode. It changes
       ``scan_in`` and strobes ``scan_out`` only while it shifts, in the shift mode, and holds ``scan_in`` through
       the functional cycles of a capture; with ``scan_en`` low every scan flop takes its functional input. The
       ports carry no data at the clk_link rate in this mode, so they are static there, as ``link_rst_n`` is: a
       bound of half a shift cycle (5 ns, the shift mode's budget) with ``set_max_delay -ignore_clock_latency``
       and no hold check, with the reason above the lines in the top's and the flat functional constraints.
       This was set before any cell was changed for the class. The shift mode keeps its 5 ns budgets.
     - The class leaves the clk_link group: from -21.7 ps to a bound of 5 ns on paths of about 0.5 ns.
       Its cells are buffers, so no cell change is needed.
   * - status counters
     - Synthesis of the top with 40 ps more setup margin on clk_link than the constraints give
       (``SYNTH_MARGIN_wbo_top`` in the top's make file), so that it builds the counters' carry network wide.
       The register values are those of release 1.2 in every cycle; the RTL is unchanged.
     - At least the 20 ps missed. Synthesis with the margin shortened the counter path by 51 ps by its own
       timing report (``req_count_q[31]`` from 777.9 to 726.9 ps of arrival).
   * - every other path
     - none
     - The next class lies above 30 ps at both corners, so the flat clk_link slack after both fixes is
       estimated at about +25 to +30 ps at the slow corner.

No class needed SLVT beyond what the flow gives, useful skew, placement bounds or layer assignment, and none
was applied.

Port-register windows
---------------------

For each port interface, the clock arrival (midway between early and late) of every register that its inputs
reach or that drives its outputs, against the interface's mean. The window is 40 ps (5% of 800 ps). Worst
distance from the mean, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - interface
     - slow
     - fast
     - register
   * - top, CXL inputs (91 registers)
     - 5.7
     - 4.5
     - ``u_snoop.in_q[60]``
   * - top, CXL outputs (349)
     - 4.4
     - 3.4
     - ``u_snoop.out_uqid_q[5]``
   * - top, APB in and out (47, 34)
     - 0.6
     - 0.6
     - ``u_apb``
   * - partition, south inputs (119)
     - 2.4
     - 3.9
     - ``u_response.slot_uqid[11]``, ``u_snoop.port_addr[40]``
   * - partition, south outputs (351)
     - 5.0
     - 4.4
     - ``u_tracker.req_addr[20]``
   * - partition, slice inputs (1,689), flat slice ports of each partition
     - 3.6
     - 3.3
     - ``u_ingress.slot_line``

Every interface lies within 6 ps of its mean, far inside the 40 ps window. No boundary register lies between
40 and 47 ps from its interface's mean; the 51.8 ps spread of clk_link registers inside one partition at the
fast corner is a spread over all its registers, not over those on port paths.

Reset and phase mark fan-out
----------------------------

Timed on the top alone at the slow corner at 800 ps (a session that reads the top's netlist, parasitics and
the partition's view):

- The link reset leaves the synchronizer through ``u_reset.pipe_q`` (the top's own reset, 1,001 endpoints, worst
  +680.0 ps) and one register per partition, ``u_reset.part_q[0..7]`` (16 endpoints, worst +438.2 ps to
  ``u_part6/rst_n``).
- The phase mark leaves ``u_phase.mark_pipe_q`` for one register per partition, ``u_phase.mark_q[0..7]`` (worst
  +420.1 ps into them, +399.7 ps from them to ``u_part1/phase_mark``).

Synthesis keeps the eight copies (``set_register_policy keep``), so each partition's reset and mark already
leave a register of their own. The flat sessions list no endpoint under 30 ps on these nets. No duplication
was needed, and none was made.

Runs of the change
------------------

Each run below decided something; the rows of the table of runs carry their figures.

1. Partition at 800 ps, first layout (``part-r13-a``). With the period alone changed, the partition's flow ends
   at +272.3 ps on clk_link and its whole sign-off passes every check but two: goals, at 4.109 mW against the
   goal of release 1.2 (3.61 mW, set at 941 ps), and record. The power breakdown (``scripts/power_breakdown.py``)
   against release 1.2's: sequential 2.010 mW and combinational 0.821 mW are release 1.2's figures scaled by
   941/800 within 1%, while the clock tree draws 1.279 mW against 1.201 mW scaled, because the tree builder,
   driven by timing, made 309 buffers where it had made 249 at 941 ps. The partition's paths have over 250 ps
   of slack, so its tree is now built for balance alone, as the top's is.
2. Top at 800 ps with the scan ports of release 1.2 (``top-r13-a``). Before any repair of the two classes, the
   top's flow reported -184.1 ps after placement, -108.9 ps after the tree and -101.5 ps at global routing, with
   31 failing endpoints. The worst was ``scan_out[29]``: 320 ps from the partition's clock pin to its
   ``scan_out[1]`` pin, 176 ps of top buffers and wire to the south-center pin, and 470 ps outside. The run was
   stopped at routing, since the class rests on the budget, which was changed first.
3. Top with static scan ports and the synthesis margin (``top-r13-b``). Made static (a 5 ns bound, no hold
   check), the scan ports leave the flow's clk_link group: +57.6 ps after placement, +62.7 ps after the tree,
   +34.5 ps at the final report. Its sign-off failed two checks: crossings, which reads an input without a
   clock as asynchronous and finds 32 crossings from ``scan_in`` into the partitions' chains, and slack, with
   three shift-mode hold misses from ``scan_in[34]`` (worst -49.9 ps at the slow corner), because the flow
   repairs hold on the functional constraints and these now had no hold check there. The scan ports then got a
   one-cycle check with 0 ps outside each way, which bounds them, keeps them synchronous and keeps their hold
   check.
4. Partition with the tree for balance alone (``part-r13-b``). 290 tree buffers, +295.0 ps in the flow's final
   report, and 4.021 mW in the sign-off's power check; the whole sign-off with ``--record`` passed 27 checks.
   Its outline had come from the synthesized area alone, one site column wider than release 1.2's, since the
   netlist synthesized at 800 ps is 0.2% larger. The floorplan now keeps release 1.2's core while the netlist
   fills it at 62% within one point (62.11%).
5. Top with the one-cycle scan check (``top-r13-c``), on the partition of run 4. Flow: +28.7 ps setup and
   +5.4 ps hold in the final report, 477 hold buffers. Its trial sign-off passed every check it reached
   (slack 36 of 36, crossings, clocks, power, gatesim) and was stopped when the partition went back to release
   1.2's outline.
6. Partition on release 1.2's outline (``part-r13-c``). 273 tree buffers, +274.6 ps in the flow's final report,
   1,331 hold buffers. The whole sign-off with ``--record`` failed one check, goals: 4.0511 mW against 4.05 mW.
   The breakdown is release 1.2's scaled by 941/800 within 0.2% in every group (clock 1.208 mW, sequential
   2.010 mW, combinational 0.833 mW): the goal sits on the scaled figure, and the layout at 800 ps lands on it.
7. Partition with power recovery (``part-r13-d``). After the setup repair, ``repair_timing -recover_power 100``
   with 30 ps of setup margin sized 674 cells down, 377 up and 148 to a higher threshold voltage, removed 61
   buffers and rebuilt 115 cones of logic, for 0.4% less area. The flow's final setup slack fell to +151.9 ps.
   Power 4.0425 mW; the whole sign-off with ``--record`` passed 27 checks: setup +160.3 ps, hold +4.9 ps.
8. Top on that partition (``top-r13-d``). Flow: +80.2 ps setup, +4.5 ps hold, 475 hold buffers. Its whole sign-off
   with ``--record`` failed one check, sdc: the sign-off configuration still held the scan ports to at least
   470 ps outside in the functional mode, a project entry that followed the old constraints; every other check
   passed, with setup +86.1 ps, hold +3.6 ps and 70.98 mW. Flat timing of the same layouts failed on skew:
   -105.4 ps between ``u_part4/u_writer.mem_addr[3]`` and ``u_ram4.u_mem/clk`` at the slow corner, where the
   limit is 100 ps. The gate of SRAM 4 had driven the SRAM's clock pin over a wire whose routed edge broke the slew
   limit by 0.8 ps; the repair after routing put a buffer there and clocked that SRAM 60 ps earlier than the tree
   stage had planned (274.6 ps against 332.3 ps). Each SRAM's gate now drives its pin through a buffer beside it,
   placed before the chain that sets the SRAM's lead, and the chain holds the lead at 40 ps or less (25 to 38 ps
   after the tree, 22 to 26 ps in release 1.2).
9. Top with a buffer at each SRAM's clock pin (``top-r13-e``). With the buffer ahead of the pin the SRAMs came
   early, the lead chain put three buffers ahead of each gate (leads of 25 to 38 ps after the tree), and the
   flow's clk_link slack after the tree fell from +84.8 to +70.6 ps. At global routing 40 endpoints missed (worst
   -35.7 ps, on the request arbiter's address and the data arbiter's payload), and the repair rebuffered them
   with 3,813 buffers, most of them 12x. Its whole sign-off with ``--record`` failed two checks: goals, at
   72.68 mW against 71.3 mW, and sdc, whose port check asks for a budget above zero where the scan ports had
   0 ps. Flat timing of the same layouts passed, with setup +34.2 ps at the top. The buffer at the pin was
   taken out again: each gate now stands beside its SRAM's pin, so that its own output wire is short, and the
   scan ports take 100 ps outside each way in the functional mode.
10. Top with each gate beside its SRAM (``top-r13-f``). Leads of 32 to 35 ps after the tree with no chain buffer,
    +47.8 ps after the tree, -29.0 ps at global routing (54 endpoints), which sizing alone repaired (+11.4 ps,
    0.1% of area); +28.8 ps setup and +5.2 ps hold in the final report, 466 hold buffers, no repair after
    routing.

Before and after
----------------

Release 1.2 at 941 ps is its release run; "1.2 at 800 ps" is the timing session above on the same layouts (power
and the flow's figures are not measured there: the power column gives the goals' scaling). Release 1.3 is the
whole sign-off of both levels with ``--record`` at commit c2499ce and the flat timing of the same layouts in the
working build, whose layouts the release run rebuilt with the same hashes (run record Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.2 at 941 ps
     - 1.2 at 800 ps
     - 1.3 at 800 ps
   * - setup, partition (slow)
     - +385.3 ps
     - +248.6 ps
     - +160.3 ps
   * - setup, top (slow)
     - +116.8 ps
     - -19.9 ps
     - +34.9 ps
   * - setup, flat clk_link (slow)
     - +115.0 ps
     - -21.7 ps
     - +34.9 ps
   * - setup, flat clk_link to clk_trk (slow)
     - +240.9 ps
     - +108.4 ps
     - +150.8 ps
   * - setup, flat, fast corner
     - over +100 ps
     - +100.0 ps
     - +222.1 ps
   * - hold: partition, top, flat
     - +3.7, +4.3, +3.7 ps
     - the same
     - +4.9, +5.1, +4.9 ps
   * - hold buffers: partition, top
     - 1,331, 565
     - the same
     - 1,343, 466
   * - SLVT share: partition, top
     - 1.00%, 9.29%
     - the same
     - 0.01%, 12.71%
   * - synthesized cells: partition, top
     - 23,828, 6,444
     - the same
     - 23,911, 6,539
   * - placed cells: partition, top
     - 26,591, 13,697
     - the same
     - 26,748, 13,414
   * - routed cell area: partition, top
     - 3,950.4, 1,613.9 um²
     - the same
     - 3,940.3, 1,576.5 um²
   * - outline: partition, top
     - 54.864 x 112.320, 508.194 x 171.990 um
     - the same
     - the same
   * - partition utilization at the floorplan
     - 61.98%
     - the same
     - 62.11%
   * - pair skew, worst
     - 41.3 ps
     - not measured
     - 56.1 ps (clk_link, slow corner)
   * - insertion, slow corner: clk_link, divided clocks
     - 387.3, 394.8 ps
     - the same
     - 395.8, 405.0 ps
   * - port registers from their mean
     - within 47 ps (sign-off)
     - within 6 ps (session)
     - 8.4 ps partition, 5.5 ps top (sign-off, window 40 ps)
   * - workload power: partition, top
     - 3.44, 64.14 mW
     - 4.05, 71.2 mW by scaling
     - 4.043, 71.01 mW
