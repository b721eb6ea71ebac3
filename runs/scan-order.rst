Scan order within clock branches
================================

Since release 1.2 most registers of the partition hang behind clock gates: the clk_trk and clk_slc dividers,
and below clk_trk the gates of the table header fields, the pair-state rows and the UQIDs. At the top the
snoop queue entries have gates of their own. The chains were stitched by location alone, so consecutive flops
on a chain often sat on different branches of the tree. A hop between two branches is a hold path whose launch
and capture clocks part at or above the gates, so the 5% derates act on most of both clock paths. In the
functional mode these hops are timed on the scan input as well, and they took most of the partition's hold
buffers and two fifths of the top's.

On the layouts of release 1.3 the partition's four chains changed branch at 2,033 of their 5,058 hops, and the
top's four chains at 295 of 1,375. Before the hold repair of the clock stage, 169 scan hops of the partition
missed hold at the fast corner (worst -7.7 ps) and 608 were under 5 ps (``clock/hold_classes_fast.rpt``). The final reports counted 981 of the
partition's 1,343 hold buffers and 188 of the top's 466 on scan hops.

Change
------

A clock branch is the clock gate that drives a flop's clock net, or the free branch of the root clock where no
gate does. Stitching runs after global placement and before the clock tree, so the gate drives its flops
directly and the branch is read from the driver of the clock net.

The strips, the chain lengths, the ports and the path through each strip stay as they were. Within a chain the
flops of one branch are now consecutive. Each branch keeps the path order of its own flops, and the branches
follow one another by the mean position of their flops along the path. The branch of the path's first flop
goes first, so every chain starts on the same flop as before. The branch whose flops reach furthest along the
path goes last, so the chain still ends near the ports. The rule that no chain ends on a synchronizer's first
stage is applied after the reordering. It swaps the last flop with the nearest one before it that may end a
chain, which lies in the same branch unless that branch holds only first stages. Both ``scan_stitch`` (partition)
and ``scan_stitch_clock`` (top) use the same reordering, and the stitch log gives the branches and runs of each
chain.

The chain tracer (``scripts/scan_chains.py``) traces each scan flop's clock back through buffers and inverters
to the nearest clock gate or to an input. ``--hops FILE`` writes, for each chain, its flops, branches, runs of
consecutive flops on one branch, and its hops by kind. ``--grouped`` fails when any branch forms more than one
run in a chain. A flop whose clock reaches neither an input nor a clock gate fails both options.

Results
-------

Before are the layouts of release 1.3 (partition DEF 6e14fe8501ee, top DEF 0b7b095b8e86), which the release
run signed off. After is the same checkout (commit 6e43ed7) with this change, rebuilt with
``make part-final THREADS=4`` and then ``make part-views top-final THREADS=4`` (partition DEF c36566842328,
top DEF da9282fd4f6a).

Hops are counted by ``scripts/scan_chains.py NETLIST --hops FILE`` on each final netlist, with ``--part`` and
the partition's chain file at the top, over the top's own chains 32 to 35. Hold buffers are from
``final/hold_buffers.rpt`` of each level. Cells are the instances of the final netlist without fill and tap
cells, and at the top without partitions and SRAMs. Stage slacks are the worst over the clock groups in the
final stage log of each level (functional mode, extracted wires). Sign-off slacks before are from the release
run (record Release 1.3, section Release run). After, they are from ``make part-signoff-timing`` and from
``signoff run signoff/wbo_top.toml --only slack,electrical``, which both passed. The flat slacks before are
from the release run's flat timing, and after from ``make flat PATH_GROUPS=build/flat/path_groups.rst`` on the
rebuilt layouts, which ended in FLAT PASS.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - release 1.3
     - grouped
   * - partition hops, free to gated
     - 128
     - 3
   * - partition hops, gated to free
     - 129
     - 1
   * - partition hops, gate to another gate
     - 1,776
     - 157
   * - partition hops within one branch
     - 3,025
     - 4,897
   * - partition hold buffers on scan hops
     - 981
     - 60
   * - partition hold buffers
     - 1,343
     - 412
   * - partition cells
     - 26,748
     - 25,755
   * - partition setup SS, hold FF, final stage log (ps)
     - +129.7, +5.0
     - +112.8, +5.0
   * - partition setup, hold, sign-off (ps)
     - +160.3, +4.9
     - +147.0, +5.1
   * - top hops, free to gated
     - 94
     - 2
   * - top hops, gated to free
     - 94
     - 0
   * - top hops, gate to another gate
     - 107
     - 6
   * - top hops within one branch
     - 1,080
     - 1,367
   * - top hold buffers on scan hops
     - 188
     - 80
   * - top hold buffers
     - 466
     - 367
   * - top cells
     - 13,414
     - 13,308
   * - top setup SS, hold FF, finish stage log (ps)
     - +28.8, +5.2
     - +33.5, +4.6
   * - top setup, hold, sign-off (ps)
     - +34.9, +5.1
     - +40.3, +4.9
   * - flat setup SS, hold FF (ps)
     - +34.9, +4.9
     - +40.3, +4.9

Every chain of the rebuilt layouts holds each of its branches in one run: 165 branches over the partition's
chains and 12 over the top's, with as many runs. ``--grouped`` passes on both rebuilt netlists and fails on
both netlists of release 1.3, where the partition's chains form 2,037 runs of 165 branches.

In the clock stage of the partition, before repair, one scan hop now misses hold at the fast corner (worst
-0.1 ps) and 11 lie under 5 ps. That repair inserted 333 hold buffers where it had inserted 1,244, and the
shift-mode repair 71 where it had inserted 88. The routed wire of the partition is 193,228 um against 193,819 um
(route stage log).

Every chain starts on the same flop as before. In the final DEFs the partition's chains end within 4.6 um of
the south edge, where they ended within 1.9 um. At the top, chains 32 and 33 now end on flops of the last snoop
queue entry 36 to 38 um from the south edge. In the rebuilt layout the flops that ended them before lie about
32 um from it.

At the top the inputs ``h2d_*`` took 21 hold buffers where they had 2, in the class of south inputs with a
minimum delay of 0 (record Hold buffers by class, section Causes). The top's final stage reads hold at +4.6 ps,
under the repair's 5 ps margin and over the limit of 0. The path is a scan hop within the free branch
(``u_data_arb.slot_q[0][6]`` to ``slot_q[0][12]``), and sign-off reads the level at +4.9 ps.

The partition's worst setup path runs from ``u_response.first_entry`` to ``u_send.send_uqid`` in both layouts
(bits 3 to 2 before, 2 to 7 after), and its data arrives at 1,612.6 and 1,612.5 ps. The 17 ps lost at the
stage come from the rebuilt tree: the capture clock arrives 13.3 ps earlier, and the shared part of the two
clock paths returns 4.4 ps less pessimism. The path keeps over 110 ps.

``make scan`` passed on the rebuilt netlists, through all 4 partition chains and all 36 top chains. The
equivalence check of the placed partition (``make part-equiv``) passed, and so did the unit tests
(``python3 -m pytest tests``), among them those of the tracer in ``tests/test_scan_chains.py``.

Not run
-------

The whole sign-off of either level was not run on the rebuilt layouts, so power, IR drop, DRC, LVS, the
gate-level bench, the equivalence checks of sign-off, the mutants and the record check are unchecked, and the
power saved by the removed buffers is not measured. The top's clock check, the divider phase runs on the new
netlists, the RTL proof and CI were not run. The table of runs, the README's figures and the path group
document were not updated.

On the layouts of release 1.4 (with the spare cells, the partition routed from M2 and the top's setup repair on
failing paths alone; release run at commit 2e585b1), ``final/hold_buffers.rpt`` counts 392 hold buffers in the
partition, 81 of them on scan hops, and 311 at the top, 35 on scan hops: against release 1.3's 1,343 (981) and
466 (188).
