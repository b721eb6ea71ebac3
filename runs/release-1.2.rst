Release 1.2
===========

Release 1.2 is a new implementation of both levels. The GO_ERR_WritePull change of release 1.1 is folded into
the RTL, the bench and the reference model, and clock gates chosen from the power breakdown of release 1.1
(``power-breakdown.rst``) lower the workload power from 96.37 to 64.14 mW at the top and from 5.24 to 3.44 mW
in the partition. No value at the ports of either level changes: the RTL of each level is proved equal to its
release 1.1 RTL with the gates read as load enables (``make rtl-equiv``), and the locked bench of release 1.1
passes on the RTL and on the routed netlists of both levels.

Reference point
---------------

The top with the merged RTL went through the flow and a whole sign-off run once at commit ec9c8f9, beside the
partition of release 1.0 (row ``top-reference-1.2`` of the table of runs). It gave 96.28 mW, setup +110.6 ps
and hold +4.9 ps. The run ended in SIGNOFF FAIL on two checks, both without bearing on the layout: ``levels``,
because the partition's passing run predates the merged top RTL that the partition's bench reads, and
``record``, because the figures moved from the recorded ones of release 1.0. Every other check passed.

Runs that decided the change
----------------------------

The first gated partition (``part-gated-1``) gave 3.44 mW against the estimate of 3.61 mW, with setup
+385.3 ps and hold +3.7 ps, but 1,331 hold buffers against 573. Of these, 975 sit on scan hops. A chain
neighbour behind another gate sits at another insertion, and the tree builder balances gated branches only
coarsely (the clk_trk registers lie 52.7 ps apart by the tree's own report, against a few ps before). Their
power is small, so the layout was kept; ordering the chains by gate is left open.

The first gated top (``top-gated-1``) passed its power, slack and clocks checks, but the chain tracer, mended
in this release to report flops on no chain, failed it::

   scan_chains: build/wbo_top/final/wbo_top.v: 244 scan flops on no chain: u_snoop.g_queue[0].entry_q[0]$_SDFF_PP0_, ...

The top's stitching took a flop by the name of its clock net, and the snoop queue's gated clock nets have
other names. The stitching now follows a clock net up through clock gates to its source, and the three top
clk_link chains hold 442, 443 and 443 flops.

The next whole sign-off run of the top (``top-record-1.2a``) failed the electrical check alone::

   fail slew/func/SS: 8 pins over; worst rebuffer5217/A 0.3396 ns (at most 0.32), u_reset.part_q[6]$_DFF_P_/SE 0.3394 ns (at most 0.32)

All eight pins are on the ``scan_en`` tree. The top's ECO stage lists slew violations from the timer, which
reports no slew on a net under case analysis, so it never saw them. The stage now frees ``scan_en`` while it
lists violations, buffers the branch, and the run after it (``top-record-1.2``) passed.

Estimates against results
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - lever
     - release 1.1 mW
     - release 1.2 mW
     - estimated saving mW
     - saving mW
   * - partition header fields, 25 gates
     - 0.760
     - 0.054
     - 0.694
     - 0.706
   * - partition pair-state rows 8 to 24, 17 gates (all rows in the figures)
     - 0.389
     - 0.075
     - 0.277
     - 0.314
   * - partition UQIDs, 25 gates
     - 0.385
     - 0.007
     - 0.319
     - 0.378
   * - partition clk_trk tree, with the 67 new gates
     - 0.834
     - 0.469
     - 0.340
     - 0.365
   * - partition, whole
     - 5.24
     - 3.44
     - 1.63
     - 1.80
   * - SRAM clock gates, Liberty power of the eight SRAMs
     - 24.10
     - 6.77
     - 17.29
     - 17.33
   * - top snoop queue, 4 gates
     - 0.303
     - 0.058
     - 0.282
     - 0.245
   * - top's own cells, whole
     - 6.36
     - 5.85
     - 0.28
     - 0.51
   * - top, whole (eight partitions at their own runs)
     - 96.37
     - 64.14
     - 30.60
     - 32.23

The 79 new gates draw 0.074 mW in all (0.038 mW for the partition's 67, 0.036 mW for the top's 12), less than
the 2.5 and 5 uW a gate that the estimate allowed. The figures of release 1.2 come from the breakdown of its
record runs (``make power-breakdown``), whose layouts are those of the release run.

The partition's combinational power rose from 0.69 to 0.70 mW, with the enable logic of the gates and the
hold buffers. The top's own cells include the 8 SRAM gates and the scan_en buffers.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - workload power (mW)
     - 5.24
     - 3.44
     - 96.37
     - 64.14
   * - clock, sequential, combinational (mW)
     - 1.42, 3.13, 0.69
     - 1.02, 1.71, 0.70
     - 1.19, 2.23, 2.94
     - 1.03, 1.94, 2.88
   * - macro power (mW)
     - 0
     - 0
     - 90.01
     - 58.29
   * - synthesized cells, cell area (um²)
     - 25,014, 3,359
     - 23,828, 3,230
     - 6,677
     - 6,444
   * - placed cells
     - 27,058
     - 26,591
     - 13,603
     - 13,697
   * - utilization at the floorplan, routed
     - 62.0%, 66.4%
     - 61.98%, 68.04%
     -
     -
   * - die (um)
     - 55.836 x 114.210
     - 54.864 x 112.320
     - 517.212 x 173.880
     - 508.194 x 171.990
   * - setup, slow corner
     - +367.2 ps
     - +385.3 ps
     - +80.0 ps
     - +116.8 ps
   * - hold, fast corner
     - +3.8 ps
     - +3.7 ps
     - +3.1 ps (1.0: +5.8)
     - +4.3 ps
   * - hold buffers
     - 573
     - 1,331
     - 370 (1.0)
     - 565
   * - flat skew at exchanging registers
     - 80.3 ps (1.0)
     - 41.3 ps
     -
     -
   * - flat insertion, clk_link and divided clocks
     - 381, 383 ps (1.0)
     - 387.3, 394.8 ps
     -
     -

The partition's worst fast-corner hold, +3.7 ps against +3.8 ps in release 1.0, is a scan hop between the UQID
registers of two entries behind different gates (``u_send.g_uqid[4].pull_q[1]`` to ``u_send.g_uqid[5].pull_q[10]``).
The top's, +4.3 ps against +5.8 ps, is a scan hop from a gated snoop queue flop to the ungated snoop register
(``u_snoop.g_queue[1].entry_q[28]`` to ``u_snoop.snp_q[26]``). Both falls come from the chain hops between
branches at different insertions, which the hold repair's 5 ps margin covers with buffers and which routing
then moves by a few ps. The largest flat skew between exchanging registers fell from 80.3 to 41.3 ps, because
the SRAM's clock now arrives through its gate and the buffer chain that sets its lead is tuned at the SRAM pin
with the gate's delay in it.

Mutants in the new logic
------------------------

The partition's draw took five mutants in the new logic (a gate's test enable stuck at 1, proved equivalent
because the UQID registers keep their own load conditions; a row enable stuck at 0; a snoop valid inverted in a
UQID gate's enable; two pair-state conditions), and the bench caught the other four. The top's draw took one
that survives::

   survivor 28 (all): rtl/wbo_part_table.sv:289: u_part3.u_snoop.alloc_select[18] stuck at 1 as the condition
   of 'if (alloc_select[e]) begin', in the logic of u_part3.u_table.g_pair_row[18].same_q

With the condition stuck at 1, row 18 of partition 3 loads the same-line bits of entry 18's own allocation
whenever its gate opens for a lower entry, so a lower entry's same-line bit against entry 18 is taken from the
wrong comparison. The bench stays that of release 1.1 in this release, so it gets no better test, and the draw
and the design are left as they are. The top's draw still catches 96.7% of its mutants, above the 85% bar.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean checkout of commit
ebe0446, with ``build`` linked to an empty folder. It built both levels from the RTL (partition 171 s with its
views, top 273 s), then ran side by side the whole sign-off of each level followed by the flat timing and the
target check, and the scan shift simulation, the divider phase runs with their report, the four-state check
and the RTL proof against release 1.1 with its bad case. Every step passed. The layouts it built have the same
DEF hashes as those of the record runs (partition 2cdbf7bfc89d, top 86a6bcd1a034), and the record check
found every figure within its tolerance.

Partition, ``wbo_part`` (1,047 s at 12 jobs):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 31 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  crossings    2 of 2 items passed, 133 s
   PASS  equiv        5 of 5 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   13 of 13 items passed, 201 s
   PASS  bench        15 of 15 items passed, 203 s
   PASS  corners      11 of 11 items passed, 206 s
   PASS  slack        30 of 30 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  routing      6 of 6 items passed, 334 s
   PASS  rtl          6 of 6 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  drc          3 of 3 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 957 s
   PASS  exceptions   3 of 3 items passed, 983 s
   PASS  constrained  19 of 19 items passed, 984 s
   PASS  clocks       16 of 16 items passed, 984 s
   PASS  sdc          20 of 20 items passed, 985 s
   PASS  power        3 of 3 items passed, 990 s
   PASS  ir           2 of 2 items passed, 1040 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wbo_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``wbo_top`` (2,172 s, beside the other chain):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  placement    4 of 4 items passed, 147 s
   PASS  crossings    7 of 7 items passed, 151 s
   PASS  rtl          6 of 6 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 241 s
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  corners      11 of 11 items passed, 245 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  macros       11 of 11 items passed, 420 s
   PASS  bench        16 of 16 items passed, 451 s
   PASS  gatesim      24 of 24 items passed, 520 s
   PASS  coverage     3 of 3 items passed, 552 s
   PASS  routing      6 of 6 items passed, 555 s
   PASS  power        4 of 4 items passed, 617 s
   PASS  lvs          7 of 7 items passed, 786 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  exceptions   3 of 3 items passed, 1640 s
   PASS  clocks       16 of 16 items passed, 1640 s
   PASS  constrained  19 of 19 items passed, 1642 s
   PASS  sdc          21 of 21 items passed, 1649 s
   PASS  mutants      2 of 2 items passed, 1773 s
   PASS  drc          3 of 3 items passed, 1835 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wbo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The chain beside the sign-off runs:

.. code-block:: text

   scan part pass 2.0 s
   scan top pass 3.7 s
   phase-report: 12 runs at RTL and 7 on the routed netlists, all pass (doc/phase_report.rst)
   xcheck pass
   rtl-equiv: both levels equivalent, register by register, clock gates read as enables
   rtl-equiv-bad: the wrong header enable ends in "Verdict: NOT-EQUIVALENT (exit 1)"

The flat timing (``make flat``) read both levels' sign-off netlists and parasitics and ended in FLAT PASS:

.. code-block:: text

   session      setup wns  hold wns  insertion, latest       largest pair skew
   func_slow      +115.0     +20.9   clk_link 387.3 ps,      32.3 ps within clk_link,
                                     clk_trk 394.8 ps        22.5 ps clk_link to clk_trk
   func_fast      +236.7      +3.7   clk_link 238.6 ps       41.3 ps within clk_link
   shift_slow     +567.8     +20.9   394.8 ps                32.3 ps
   shift_fast     +738.3      +3.7   242.0 ps                41.3 ps

The shift sessions time all 41,832 registers of the block, those behind the new gates included. The target
check passed every item: utilization 61.98% at the floorplan, channels 9.648 and 9.712 um, outline 2.955:1,
SLVT 1.00% and 9.29%, IR drop 0.219% and 0.334%, no signal wire above the layer limits.

Hand-off
--------

``make handoff`` ran in the same checkout after the sign-off runs, and every view was read back. The
manifest names the tree as dirty by one file, ``doc/phase_report.rst``, which the release run's phase report
had just regenerated. Its head:

.. code-block:: text

   Jacana-WBO hand-off views

   commit ebe0446, tree dirty, 1 paths changed or untracked:
     doc/phase_report.rst
   router 0.25.0 laypnr source=a6fef608b6be

   wbo_part layout 6b508f9b44aa
     database build/wbo_part/final/wbo_part.odb sha256 6b508f9b44aa71c354af30c143180c44f47af78076e0e8637c5614dfe6a038bd
     DEF      build/wbo_part/final/wbo_part.def sha256 2cdbf7bfc89d2c5744a703a761a28088d4b82550ed5a0010a9e98223eaac97ff
     GDS      build/wbo_part/final/wbo_part.gds sha256 0ba41bb097fd5a6866b1ef21b27d58696a57089a45e93d12968a98ab50468c88
     sign-off: the last run under build/signoff/wbo_part judged this layout, verdict PASS

   wbo_top layout e73299ae6ff6
     database build/wbo_top/final/wbo_top.odb sha256 e73299ae6ff66e6e14d5af8123437f11967393389be29f4044c19af4949a0cfe
     DEF      build/wbo_top/final/wbo_top.def sha256 86a6bcd1a034b672f19cb8a579afb85e7bb99c721d94b6611b99512135206317
     GDS      build/wbo_top/final/wbo_top.gds sha256 8e5b6cc66779c11895313770263118cd0b7a4325e835f4e66e886f185ee3317c
     sign-off: the last run under build/signoff/wbo_top judged this layout, verdict PASS

CI
--

The test command ran in a fresh clone of commit 87faa7d with an empty home folder (``.ci/run``): 12 of 12 steps
passed in 811 s, with the release run's top sign-off going on beside it. The three chains took 801 s
(the top's function checks), 733 s (the partition's function checks and the trace check) and 535 s (the
partition flow through placement, its checks, the early runs and the simulations).

It ran again on commit 94f499b, which holds every change of the release but this paragraph, with nothing
else running: 12 of 12 steps
passed in 686 s.

Open
----

* The top mutant above survives, and the partition's mutant 102 survives as in earlier releases.
* Hold buffers rose with the gates (partition 573 to 1,331, top 370 to 565), most of them on scan hops
  between branches behind different gates. Ordering the chains by gate was not tried.
* The ingress lines stay ungated as port registers, and Vt and size recovery after routing was not run.
* The reference run of the top at ec9c8f9 ended in SIGNOFF FAIL on ``levels`` and ``record`` and was not
  repeated.
* The comment in the top's shift constraints above the slice ports gave the limits of release 1.1 at
  ebe0446. It was corrected after the release run, and no constraint changed with it.
