========================
Jacana-WBO design review
========================

The plan was reviewed twice before design work, each time by working concrete cases through it.
Findings R1 to R10 come from the first review and S1 to S6 from the second. Findings M1 to M3 are
counterexamples that the protocol models found while the RTL was written. Every finding below was shown
with a failing case, and the plan and the interface were changed for each one. The column "covered by"
names the run or model that covers the case, and its results are kept with the run records. The last
column gives how the case stands in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 27 16 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - GO and a WritePull for one partition in consecutive clk_link cycles fall into one clk_trk cycle.
       The single boundary register keeps only one, the entry never retires and a flag write behind it
       waits forever.
     - serious
     - Responses are captured in two clk_link slots per clk_trk cycle and both are applied at the next
       clk_trk edge, merged when they name one entry.
     - conflicts run (back-to-back responses in both orders, pulls to two entries in consecutive
       cycles, every entry retires), protocol models
     - fixed, two capture slots in the partition
   * - R2
     - A snoop cancels a dirty eviction whose request already waits in the request register for a
       credit. Either valid falls before its handshake, or the request leaves, the entry is reused, and
       the host's pull takes another line's data to the first address.
     - serious
     - An entry is offered from the clk_trk edge that loads its request and is never cancelled after
       that. A snoop then records a hit and the later pull data carries Bogus. This holds for both
       requests that a partition can have offered and not yet sent, the one in its request register and
       the one waiting on its request channel.
     - conflicts run (request credits withheld while a snoop hits the offered eviction), protocol models,
       reference model (two offered evictions)
     - fixed
   * - R3
     - A pull and a snoop to one line applied in the same clk_trk cycle. The snoop forwards the line and
       the pull data also goes without Bogus, so a stale write-back can overwrite newer data.
     - serious
     - A pull applied in the snoop's clk_trk cycle is ordered first. The snoop answers RspIHitI and the
       data goes without Bogus.
     - conflicts run (pull and snoop 0 to 3 cycles apart in both orders), protocol models
     - fixed, the cycle rule is in the interface, section Snoops
   * - R4
     - GO, then a snoop whose forward was counted as the entry's data. The entry retires before its pull,
       which then sends the entry's next occupant under the first UQID without Bogus.
     - serious
     - Only the data answering the entry's own pull, or a Drop, counts toward retirement. An entry also
       waits for any queued forward of its line to be read.
     - conflicts run (GO, snoop, WritePull on one dirty eviction, Bogus and retirement checked)
     - fixed, extended by M2
   * - R5
     - Back-to-back line grants to one partition starve its line writer of SRAM cycles, and the slice
       port falls to 12.6 to 14.2 GB/s in a cycle model.
     - serious
     - The top grants a partition at most once in any four clk_link cycles, and the ingress buffer holds
       at least three lines, sized by a cycle model.
     - workload run (``FIGURE slice_gbps`` and ``FIGURE link_gbps``)
     - fixed, grant spacing in the top and three ingress lines
   * - R6
     - Holding the phase counters in reset either stops the divided clocks, so their synchronous resets
       never act, or runs ``clk_slc_out`` at the clk_link rate.
     - serious
     - The counters keep running through reset, and reset is long enough for two edges of each divided
       clock. The alignment rule was later replaced by S3.
     - divider phase simulation, resets run
     - fixed, alignment replaced by S3
   * - R7
     - A link reset alone zeroes the unit's D2H credits while the link layer counts them as returned, so
       no snoop response can be sent, and re-advertises H2D credits the link layer still holds.
     - serious
     - The link reset resets the credit state of both sides, and credits are counted and returned from
       fixed cycles after release. The cycles were later revised by S6.
     - resets run (link-layer model reset too, credit in the first allowed cycle, message on the first
       credit)
     - fixed, cycles revised by S6
   * - R8
     - An APB read of a link-domain register during a link reset waits for a handshake that never
       completes and stalls the bus for the whole reset.
     - minor
     - The link reset is synchronized into pclk, and during it such reads complete at once with
       ``apb_pslverr``.
     - resets run (APB read during each reset and in the first cycle after it)
     - fixed
   * - R9
     - The SRAM's 50 ps hold against about 30 ps of fast-corner clock to output leaves about 30 ps to
       repair on 2,112 SRAM inputs, 6,000 to 10,000 hold buffers beyond the top's cell estimate.
     - minor
     - The SRAM clocks are placed 60 to 80 ps ahead of the partition registers that drive them, inside
       the skew limit, or hold is repaired inside the partition with the cells counted.
     - fast-corner hold at the SRAM pins and the hold-buffer count in the first full layout run
     - open until the first full layout run
   * - R10
     - The pull-to-data count left out the SRAM's own sampling edge. The path takes 9 cycles, not 8.
     - minor
     - Budget corrected to 9 of 12 cycles, 3 in reserve.
     - latency run (``FIGURE pull_to_data_cycles``)
     - superseded, the RTL path takes 11 or 12 cycles (plan, section Budgets)
   * - S1
     - A second snoop to a dirty eviction that was already forwarded and is still unpulled forwards the
       old line again as modified, and the host loses a newer value written by another owner.
     - serious
     - A dirty eviction with a recorded hit answers RspIHitI, forwards nothing and keeps Bogus for its
       pull.
     - conflicts run (two snoops before the pull), protocol models
     - fixed, the rule is in the snoop outcome table of the interface
   * - S2
     - A data write or flag write younger than a dirty eviction to the same line decides the snoop and
       answers RspIHitI. The only current copy is hidden, and the eviction's later pull overwrites newer
       data without Bogus.
     - serious
     - The youngest dirty eviction with an unprocessed pull decides and other kinds are ignored. The
       cancel or Bogus effect applies to every matching dirty eviction with an unprocessed pull.
     - conflicts run (dirty eviction then data write, and then flag write, to one line, snooped before
       the pull), protocol models
     - fixed
   * - S3
     - Setting the phase at the first reset edge fails at power-up, when reset is low before clk_link
       starts and a partition keeps a random phase. In mid-traffic a reset found in phase 0 gives
       ``clk_slcN`` two rising edges 941 ps apart.
     - serious
     - A phase reference without reset runs freely at the top. Partitions load their phase only at its
       mark and only while in reset, so a later reset changes nothing.
     - divider phase simulation (random start states, reset low before the clock starts, resets at every
       phase, ``clk_slcN`` period checked), resets run
     - fixed, free-running reference
   * - S4
     - A snooped clean eviction that the host later answers with GO_WritePull sends its old line without
       Bogus, and the host can take it as current.
     - serious
     - A matching clean eviction with an unprocessed pull records the hit, and its pull data carries
       Bogus.
     - conflicts run (clean eviction, snoop, GO_WritePull), protocol models
     - fixed
   * - S5
     - Two flag writes to one line share one predecessor bit with two clear conditions. The older one's
       GO clears it and the younger is requested while the older's data is unpulled, so the old flag
       value can be written last.
     - serious
     - Separate same-line and order vectors. A same-line bit clears only when the older entry leaves
       the table.
     - conflicts run (two flag writes to one line, GO before WritePull), protocol models
     - fixed, the partition forms same-line and order dependencies separately, and the same-line
       one clears only when the older entry leaves
   * - S6
     - The unit and the link layer start counting and returning credits in the same fixed cycle. When
       their synchronizers resolve a cycle apart the first H2D credit (or D2H credit) is lost until the
       next reset.
     - serious
     - Each side counts returns from its own release. The unit returns its first H2D credit in cycle 24,
       the link layer returns no D2H credit before its cycle 16, and releases may differ by 4 cycles.
     - resets run (link-layer release offset by -4 to +4 cycles)
     - fixed, credits counted from release, first return in cycle 24
   * - M1
     - Protocol model. A dirty eviction not yet offered is forwarded by a snoop and cancelled, and stays
       in the table until the forward has been read. A second snoop to the line before then finds it as
       the youngest dirty eviction without a recorded hit and forwards the stale line a second time.
     - serious
     - Cancelling an eviction for a snoop also records its hit, so a second snoop answers RspIHitI while
       the entry waits for its forward to be read.
     - protocol models, conflicts run (two snoops to a cancelled eviction with data credits withheld)
     - fixed in the models and the RTL
   * - M2
     - Protocol model. An offered dirty eviction is forwarded by a snoop, and GO_WritePull_Drop arrives
       while the forward is still queued. The entry retires and is reused, and the forward reads the new
       line's data under the snoop's UQID.
     - serious
     - An entry retires only when none of its own data sends (its pull's data or a forward) is still
       queued or being read.
     - protocol models, conflicts run (Drop before the forwarded data with data credits withheld)
     - fixed in the models and the RTL
   * - M3
     - Protocol model. A line is allocated at the clk_trk edge at which an older entry of its address
       leaves. Its same-line bit for the leaving entry survives the column clear of that edge, the next
       line to the address is given the freed entry, and the two wait on each other, so the table never
       drains.
     - serious
     - The dependency bits of an entry allocated at an edge leave out every entry that leaves at that
       edge.
     - protocol models, conflicts run (allocation swept over the retirement edge of a same-line entry)
     - fixed in the models and the RTL

Raised without a failing case and left to the runs: routing congestion where the south-center pins and
both read chains meet (column routing trial), the oldest-eligible selection where it feeds a clk_link
register (sign-off timing), hold on the short top-to-partition paths of the middle columns (sign-off
timing), a status handshake returning stale data after a reset alone, and configuration values changing
across the static crossings on ``presetn`` (both settled in the Jacana-WBO interface, section APB
registers, and covered by the resets run).

Release 1.1: GO_ERR_WritePull
=============================

Release 1.1 accepts the H2D response GO_ERR_WritePull, which release 1.0 dropped as a bad opcode and so
left its entry waiting until the next link reset. The change was reviewed in the same way before it was
made, and the findings below were fixed in the interface and in the ECO of the routed top. The change
is made as a functional ECO, so several findings concern the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 27 16 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - A data write gets GO_ERR_WritePull and a flag write of the same slice waits behind it. Passed on
       as a plain GO, it releases the flag write, and a consumer that sees the flag reads the old data
       at the failed address, with only a device register to say so.
     - serious
     - The partition's request grants are held from the GO_ERR_WritePull until the link reset. The hold
       is in force from edge 2, six cycles before the first request that the GO can release.
     - go_err run (data write with a flag write behind it, dirty eviction, other partitions sending,
       the partition working again after the link reset), random runs
     - fixed in the ECO
   * - E2
     - The released top is filled, so the ECO finds no free site, and the frozen placement check allows
       no start cell to be removed.
     - serious
     - Fillers give way to the new cells and the gaps are refilled. The frozen check leaves fillers out
       of its comparison, so no entry names them (it refuses an entry that matches no change), and its
       cell counts are net of fillers.
     - frozen check of the ECO sign-off (no start cell moved or removed)
     - fixed in the ECO
   * - E3
     - The top's flow already has a stage named eco (the slew and load repair after routing). A new
       stage of that name overwrites its database.
     - serious
     - The functional ECO is the stage functional_eco, with the folder of its own configuration
       (wbo_top_eco).
     - make signoff builds both from one checkout
     - fixed in the flow
   * - E4
     - A sign-off configuration must include the locked limits of its own name.
     - serious
     - The ECO configuration is wbo_top_eco, and it includes the locked limits of that name, which are
       the same as those of wbo_top.
     - lock check of the ECO sign-off
     - fixed in the configuration
   * - E5
     - The top chain nearest to the status registers can be the pclk chain, and a flop placed right after
       a synchronizer's first stage can shift in a metastable value.
     - minor
     - The new clk_link registers go on a clk_link chain, after a flop that is no synchronizer's first
       stage and whose successor is on the same clock leaf.
     - scan shift simulation of the ECO layout, crossings check of the ECO sign-off
     - fixed in the ECO
   * - E6
     - ERROR bits 3 and 31:24 are set for a GO_ERR_WritePull that the partition then ignores, which a
       reader could take for a hold that never happened.
     - minor
     - The fields are specified as received at the top, and the hold applies to them too.
     - go_err run (responses to an entry that already has its GO or its pull, ERROR bits 2, 3, 15:8 and
       31:24 read over APB and cleared by the link reset)
     - fixed in the interface

Release 1.2: power and area recovery
====================================

Release 1.2 is a new implementation of both levels with the function of release 1.1 at the ports of both
levels, and less power at the workload. The change was reviewed before it was made, and the plan was
changed for each finding. The second table lists what was checked on the change itself once it was made.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 27 16 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - ``d2h_data`` is 0 in every cycle with its valid low, and so is ``mem_wdata`` when no write is
       pending. A data register that loads only with valid would hold the last beat there instead, and
       the mutant that forces its enable high changes only idle cycles, which the bench does not check.
     - serious
     - No toggle reduction on a register that drives a port of either level. The new RTL of each level is
       proved equivalent to the RTL of release 1.1, register by register, with the clock gates read as
       load enables.
     - ``make rtl-equiv``, its failure on a wrong enable (``make rtl-equiv-bad``), mutant draws of both
       levels
     - fixed in the plan and the RTL
   * - P2
     - A target 15% below release 1.1 leaves the top's own logic out of reach of the plan's levers at a
       full-rate workload.
     - serious
     - The target is 10% below release 1.1, and every lever's gain is estimated from the breakdown before
       the goals are set. The breakdown shows that each SRAM counts 6.0 mW and the top's own logic
       6.4 mW, and that the SRAM's clock pin is the largest single cost.
     - power breakdown record, sign-off power figures of release 1.2 against the estimates
     - fixed in the plan
   * - P3
     - Shrinking the partition's height alone breaks the 3:1 outline beyond a 10.8% cut.
     - serious
     - The floorplan sizes the partition from its cell area at 62% in the plan's 55:115 shape, so width and
       height shrink together, and the top takes the partition's size by query.
     - target check (utilization, outline, channels)
     - fixed in the flow
   * - P4
     - A gate on the ``mem_*`` or port registers adds its delay to a skew that stands at 80 ps of 100.
     - minor
     - Those registers stay on ungated branches. The SRAM's own gate is part of the buffer chain that sets
       its clock lead, which is measured at the SRAM pin.
     - flat pair skew, sign-off clocks check
     - fixed in the plan
   * - P5
     - A registered enable on the pull-to-data path breaks the 12-cycle latency.
     - minor
     - No enable adds a cycle on that path; the SRAM gate's enable is the chip enable itself.
     - latency run (FIGURE pull_to_data_cycles)
     - fixed in the plan
   * - P6
     - The table keeps pair state that each lower entry's allocation rewrites, not idle vectors.
     - minor
     - Each pair-state row of 16 bits or more gets its own gate, opened by the allocation of its entry or
       a lower one. The rows load at 0.5% to 12.9% of clk_trk edges in the workload.
     - power breakdown record, gated groups in the plan
     - fixed in the RTL

Checked on the change once it was made:

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 35 16

   * - id
     - case
     - severity
     - finding
     - covered by
   * - P7
     - Registers behind the new gates left untimed in shift mode, where ``scan_en`` holds every gate's test
       enable at 1.
     - checked
     - The sign-off timing times them in both modes at both levels. The partition's worst shift hold is a
       scan hop between two UQID groups behind different gates, at +3.7 ps. The flat shift sessions hold the
       scan flops' own enables rather than the port, so the gates' test enables stay free there too.
     - sign-off slack, flat timing
   * - P8
     - Fast-corner hold on the gated snoop queue and the data arbiter's slot registers.
     - checked
     - The slot registers are not gated. In a timing session on the released top's database and SPEF, the
       snoop queue's D pins meet hold at the fast corner with at least +10.0 ps, and the slot registers with
       +28.4 ps.
     - sign-off slack at the fast corner, flat timing
   * - P9
     - Setup at the clk_trk gates, whose enables come from the table's valid bits and, for the UQID gates,
       from responses that cross from clk_link.
     - checked
     - In a timing session on the released partition's database and SPEF, the gating checks at the clk_trk
       gates have at least +764 ps of setup at the slow corner and +79 ps of hold at the fast corner.
     - gating checks of the sign-off timing
   * - P10
     - The limits add 3.0 mW to each SRAM on top of its Liberty view's 3.0 mW at the workload, so each SRAM
       counts twice the requirement's 3 mW, and the top's own logic is 6.4 mW rather than the 30.5 mW
       that a reading with 3.0 mW SRAMs gives.
     - minor
     - The breakdown and the goals count the SRAMs as the sign-off command does. The limit is unchanged.
     - power breakdown record
   * - P11
     - The plan's lever table names the ingress lines, which are the slice port's input registers, and the
       rules keep port registers ungated.
     - minor
     - The ingress lines stay ungated, so 0.5 mW of the breakdown is left where it is.
     - plan, gated register groups
   * - P12
     - The SRAM's clock pin draws 2.86 mW whether or not the SRAM is selected, which no lever of the plan
       covers.
     - serious
     - Each SRAM's clock runs through a gate enabled by its chip enable, inside ``wbo_line_ram``, and the top's
       buffer chain sets the SRAM's clock lead at the pin behind the gate.
     - sign-off power and clocks, flat pair skew, RTL proof against release 1.1 (with the SRAM's model)
   * - P13
     - Scan neighbours on different gated branches sit at different insertions, and hold repair pads the
       hops between them.
     - minor
     - The partition's hold buffers rose from 573 to 1,331, of them 975 on scan hops. Their power is small
       (hold buffers draw 0.04 mW in release 1.1), and chain order by gate was not tried in this release.
     - hold buffer report of the partition flow

Release 1.3: the 1.25 GHz speed grade
=====================================

Release 1.3 is a new implementation of both levels with the RTL of release 1.2, built for clk_link at 800 ps
(1.25 GHz) instead of 941 ps. Each row of the first table is a fault found in the plan of the change before it
was made, fixed in the plan, the integration notes, the constraints or the checks. The second table lists what the timing session
on release 1.2's layouts at the new clocks checked and found (run record "Speed grade: timing session on release
1.2 at 1.25 GHz").

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 27 16 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The power goals of release 1.2 (3.61 and 65.8 mW) were estimates at 941 ps. Scaled to 800 ps, release
       1.2's own figures exceed them by 12% at the partition and 8% at the top, with no fault in the design.
     - serious
     - The goals are replaced by estimates at 800 ps with their scaling written beside them: 3.44 mW x 941 /
       800 = 4.05 mW for the partition, and 24 mW of SRAM allowance plus 40.14 mW x 941 / 800, with 0.04 mW
       for the top's synthesis margin, 71.3 mW for the top. They are never above the targets of 4.5 and
       86.7 mW.
     - the whole sign-off's power check at both levels
     - fixed in the plan
   * - G2
     - The locked bench's two-slice streaming run passes at 16.9 and 33.8 GB/s, 84.5% of the new peak, so a
       partition that loses one line in six passes it.
     - minor
     - The target check (``make targets``, ``scripts/check_targets.py``) reads that run's printed rates from
       the sign-off bench log and holds them to 19.9 and 39.8 GB/s at the limits' period. The bench stays
       locked.
     - the target check. ``tests/test_check_targets.py`` fails it on a log at 16.93 GB/s, on a log at
       0.941 ns, on a failed run and on a log without the rate line
     - fixed in the target check
   * - G3
     - The old period is written in the floorplan check, the flat check's failing case, six one-period
       maximum delays, the simulation period, the phase bench and the views' readback.
     - minor
     - The period is written once per level and mode (``set link_period``), and every figure that follows
       from it is derived there. The floorplan check expects the limits' period, and
       ``tests/test_periods.py`` holds the design descriptions to it.
     - CI (unit tests, floorplan check), ``make flat-bad`` (cut below the measured slack), the phase runs
       at 0.8 ns
     - fixed in the constraints, the flow and the checks
   * - G4
     - With 25 entries the host round trip that still gives full slice rate falls from 70.6 ns to 60.0 ns.
       The bench counts host latency in cycles, so it cannot show this, and the plan still quoted 96 ns.
     - minor
     - The plan and the integration notes give the round trip at each speed grade. ``ENTRIES`` stays 25,
       because 32 entries would break the die-area goals (release 1.5 adds a 32-entry derivative with
       limits of its own).
     - documents only, no run
     - fixed in the plan and the integration notes
   * - G5
     - The plan rescaled a power window that does not exist.
     - minor
     - The plan states that the power check averages over the whole workload run, the link reset and the
       APB reads included. Neither sign-off configuration sets a window.
     - the whole sign-off's power check
     - fixed in the plan

Checked on release 1.2's layouts at the new clocks before the change:

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 35 16

   * - id
     - case
     - severity
     - finding
     - covered by
   * - G6
     - A boundary register between 40 and 47 ps from its interface's mean passes the port-register window at
       941 ps and fails it at 800 ps (5% of the period, 40 ps).
     - checked
     - Every port interface's registers lie within 6 ps of their mean at both corners, the worst 5.7 ps
       (the top's CXL inputs at the slow corner), so none lies between 40 and 47 ps.
     - speed-grade timing session (``make speed-grade``)
   * - G7
     - The top's clk_link shortfall may lie on the scan ports in the functional mode, which carried a 470 ps
       budget, the CXL output figure, that the requirements do not set.
     - checked
     - They are one of the top's two classes under 30 ps (-21.7 ps flat), wire and buffers without logic. The
       budget is now set from the tester, which changes ``scan_in`` and strobes ``scan_out`` only in shift,
       so in the functional mode the ports keep a one-cycle check with 100 ps outside each way and their hold
       check, in the top's and the flat functional constraints. A first trial that made them static (a 5 ns
       bound with no hold check) failed the sign-off's crossing check and left three shift-mode hold misses
       unrepaired, since the flow repairs hold on the functional constraints.
     - speed-grade timing session, sign-off timing of the top and flat
   * - G8
     - The link reset and ``phase_mark`` fan out to all eight partitions on single-cycle clk_link paths.
     - checked
     - Each already leaves one register per partition (``u_reset.part_q[0..7]``, ``u_phase.mark_q[0..7]``)
       with over 390 ps of slack at 800 ps, so no register was duplicated.
     - speed-grade timing session (top alone, slow corner)
   * - G9
     - The 32-bit status counters in ``u_status`` are built as ripples by synthesis and miss 800 ps by 20 ps on
       release 1.2's layout (-19.9 ps), the top's other class under 30 ps.
     - checked
     - The top is synthesized with 40 ps of extra clk_link setup margin, for synthesis only, so that the
       counters' carry network is built wide. The RTL is unchanged from release 1.2.
     - speed-grade timing session, sign-off timing of the top

   * - G10
     - Found while the change was made: the routed output of SRAM 4's clock gate broke the slew limit by
       0.8 ps, the repair after routing buffered it, and the SRAM was clocked 60 ps earlier than the tree
       stage had planned, 105.4 ps ahead of its partition's registers against the 100 ps skew limit.
     - serious
     - Each SRAM's clock gate stands beside the SRAM's clock pin, and the chain ahead of it holds the SRAM at
       most 40 ps ahead of the partition's registers (the top's clock tree script).
     - flat timing (``make flat``), skew of every pair of registers that exchange data
   * - G11
     - Found while the change was made: on release 1.2's outline the partition drew 4.051 mW against its goal
       of 4.05 mW, its release 1.2 figure scaled to 800 ps.
     - minor
     - Power recovery after the setup repair sizes cells off the critical paths down (4.043 mW).
     - the whole sign-off's power check of the partition

Releases 1.4 and 1.4.1: spare cells and a metal-only change
===========================================================

Release 1.4 is a new base of both levels with spare cells, and release 1.4.1 adds ``STATUS[1]`` and a new
``ID`` in metal only on release 1.4's routed top. Each row is a fault found in the plan of the change before it
was made, with its fix and the test or run that covers it (run records "Release 1.4" and "Release 1.4.1").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - ``STATUS[1]`` needs a clk_link register for the OR of ``ERROR``'s sticky bits and two pclk flops, plus
       some 30 gates at the crowded south centre. One pclk spare flop a cluster near the APB registers cannot
       build it, and an ECO may add no cell.
     - serious
     - Two richer clusters at the APB and status registers: the gate set twice, three pclk flops and one
       clk_link flop in the first, two clk_link flops in the second. The change is written gate by gate and
       mapped onto release 1.4's placed spares (``make spare-map``) before release 1.4 is signed off.
     - the spare inventory of the top (rich clusters), the map in release 1.4's record, release 1.4.1's
       sign-off with its frozen table
   * - T2
     - On a link reset ``STATUS[0]``'s synchronizer sees the reset before ``ERROR``'s registered OR clears
       through its own synchronizer (one clk_link cycle in the RTL), so some pclk edges would read ``STATUS`` =
       0x3.
     - serious
     - ``STATUS[1]`` is the synchronized OR ANDed in pclk with the inverse of ``STATUS[0]``, and its lag is
       stated in the interface.
     - the bench's status case, which reads ``STATUS`` back to back across link resets at 25 phases, and the
       fault that leaves out the AND
   * - T3
     - Spare flops of every domain in every cluster need new leaf branches and cost about 50 uW of clock power
       in the partition, which met its goal by 7 uW. Two layouts with and without spares differ by more than
       that cost.
     - serious
     - Flops only of the one or two domains whose registers stand around a cluster. The spares' cost is taken
       from the per-instance power of the signed-off layout (``scripts/spare_power.py``), and each goal rises
       by at most that cost and 1%.
     - the sign-off power check of both levels, the spares' power in release 1.4's record
   * - T4
     - The bench was locked, and partition mutants 102 and 19 cannot be killed by the design's own bench.
     - serious
     - The bench leaves the locked files. New directed cases target top mutants 25 and 28 and the same-line
       case. Mutants 102 (every extra load meets a free or allocated slot, so no output changes) and 19 (shows
       only on ``snpres_fwd`` while ``snpres_valid`` is low, at the partition's ports) stay listed.
     - the mutant draws of both levels at the release runs
   * - T5
     - The router moves neighbouring wires and clock trunks on an ECO, which can break hold on an untouched net
       at +5 ps and widens the masks that the change costs.
     - serious
     - Every untouched net, the clocks included, is held as special wiring while the changed nets are routed,
       and their wiring is spliced in. The stage compares every untouched net with the start, and the frozen
       table names every layer outside the change's mask list.
     - ``make eco-compare``, the frozen check of ``wbo_top_eco`` and its hold slack
   * - T6
     - Found at release 1.4's first whole sign-off, not in the plan: with wiring allowed on M1, the partition's
       router patched M1 beside the narrow A2 pins of AOI21x1 cells (tied spares) and, once those were swapped
       in a trial, of an AO21x1, so that M1 was wider than V0 there (the deck's V0.M1.AUX.3, 5 and 1 markers).
     - serious
     - The partition's detailed route starts at M2, as the top's does; no M1 patch is left.
     - the drc check of the partition at the release run

Release 1.5: release 1.4.1's function in the RTL, and a 32-entry derivative
===========================================================================

Release 1.5 builds release 1.4.1's ``STATUS[1]`` and ``ID`` into the RTL, adds the read-only register ``PARAMS``,
and adds a derivative whose partitions hold 32 table entries, from the same RTL, testbench and flow
(``wbo_part_e32``, ``wbo_top_e32``). The change was reviewed before it was made, by reading the plan and the
documents of release 1.4 against it. The plan's own review of release 1.5 recomputed the host round trips, the
slice rates, the cell counts and the outline (the Jacana-WBO plan, section Release 1.5). Each row is a fault
found in that reading, with its fix and the test or run that covers it (run record "Release 1.5").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The base cannot be proved equal at every register to release 1.4.1, because ``ID`` and ``PARAMS``
       change the read data at 0x000 and 0x00C.
     - serious
     - The proof's reference is release 1.4.1's patched RTL with exactly those two changes
       (``tests/cases/rtl_equiv_id_params.patch``), and the proof is seen to fail on a ``PARAMS`` one entry
       short. The testbench reads both registers and writes ``PARAMS`` in both configurations.
     - the RTL proof (``make rtl-equiv``) and ``make rtl-equiv-bad-params``, the register cases of the
       errors run in both configurations, the faults ``id_old_revision`` and ``params_short``
   * - D2
     - A far-host phase in the workload run would change the activity that the power check averages, so
       power would no longer compare with release 1.4, and a diluted average could pass.
     - serious
     - The phase, with the host answering 88 clk_link cycles after each request, ends the two-slice
       streaming run. The workload run is unchanged.
     - the power check of both configurations on the unchanged workload run, the target check on the
       streaming run's log
   * - D3
     - The derivative's die must follow from its partition by the pitch rule (about 559 x 189 um), not from
       a guess.
     - minor
     - The outline is derived in the plan from the first synthesis at 32 entries (30,021 cells, 4,031 um²
       at 62% with the spares counted, a partition pitch of 70.848 um). The target check holds
       utilization, channels and aspect ratio.
     - the target check (``make targets``), the sign-off's die-area goals of the derivative (8,300 and
       110,000 um²)
   * - D4
     - The specification's lock now holds the derivative's limits and no longer those of ``wbo_top_eco``.
       The lock and the tree must agree at the first commit that carries the change.
     - minor
     - The lock is copied in first, and ``signoff/wbo_top_eco.limits.toml``, which left it, is removed.
     - the lock item of CI
