Release 1.4
===========

Release 1.4 is a new base of both levels at 1.25 GHz (clk_link 800 ps at the slow corner) with spare cells, so
that a functional change after the base layers costs metal and vias alone. Release 1.4.1 is such a change on
this release's routed top (``release-1.4.1.rst``).

The change
----------

* Spare clusters at both levels, placed after timing-driven placement and locked: the partition's 8 clusters
  and the top's 51, every standard cell within 27 um of a full cluster, spare flops on the clocks of the
  registers around each cluster, in the kit's ``_SRAM`` flavour (record Spare cells of release 1.4,
  ``spares.rst``). Spare flops sit on no scan chain.
* The status counters are built as a prefix network in the RTL, with its levels kept, and the top is
  synthesized with no setup margin. The RTL proof against release 1.3 (``make rtl-equiv``, reference b7cb28d)
  finds each level equal at every register, and fails on a counter whose upper half misses the lower half's
  carry (``make rtl-equiv-bad``).
* The scan chains are ordered by clock branch within each strip (record Scan order within clock branches,
  ``scan-order.rst``).
* The bench has directed cases that kill top mutants 25 and 28 and reach the same-line case, and it is no
  longer among the locked files (record Bench cases for top mutants 25 and 28, ``bench-mutants-1.4.rst``).
* The power goals are release 1.3's with the spares' cost and less than 1% beside it: 4.09 mW for the partition
  (4.05 + 0.006 spares + 0.034) and 71.6 mW for the top (71.3 + 0.035 spares + 0.265), the spares' cost from the per-instance power of the
  record runs' layouts.
* Found at this release's first whole sign-off runs and mended in the flow:

  - The partition's router, allowed to wire on M1, patched M1 beside narrow A2 pins (5 markers of the deck's
    V0.M1.AUX.3 on tied AOI21x1 spares; with AOI21xp5 spares in a trial, one on a logic AO21x1). The
    partition's detailed route now starts at M2, as the top's does; the deck found nothing in the partition.
  - With that partition, the top's setup repair on global routes ended in its finish, which sized all cells
    together and added 7,944 buffers on nets into the partitions (6 ps short in the flow run, 50 to 76 ps in
    reruns of the stage), and the detailed route then left 910 violations. The repair now changes the cells of
    failing paths alone (+16.8 ps on the same placement).
  - ``make signoff`` runs chains side by side, and two of them checked the same stage stamp through one
    temporary file, so the partition's sign-off stopped on "cannot stat place.inputs.new". Each make now writes
    a stamp through a file of its own.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a fresh clone of commit 2e585b1
with ``build`` linked to an empty folder. It built both levels from the RTL (partition 83 s, its views 15 s, top
308 s) and ran side by side the whole sign-off of each level followed by the flat timing and the target check,
and the spare inventory, the spare map, the scan shift simulation, the divider phase runs with their report, the
four-state check and the RTL proof against release 1.3 with its bad case. Every step passed (14 of 14). The
layouts have the same DEF hashes as those of the record runs at commit 4d99f02 (partition 6f73d6e49d82, top
65e0097ddfa9), and the record check found every figure within its tolerance. Later commits change the README,
the records, the regenerated reports and the hand-off of release 1.4.1 (``make handoff-eco``), and commit 8204fc7
moves the top route stage's repair option into ``tools/``; the top rebuilt from the RTL with it has the same DEF
hash, 65e0097ddfa9.

Partition, ``wbo_part`` (873 s at 10 jobs):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    2 of 2 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        30 of 30 items passed, 184 s
   PASS  corners      11 of 11 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  routing      6 of 6 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 391 s
   PASS  equiv        5 of 5 items passed, 463 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  bench        15 of 15 items passed, 549 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  gatesim      24 of 24 items passed, 766 s
   PASS  exceptions   3 of 3 items passed, 806 s
   PASS  clocks       16 of 16 items passed, 806 s
   PASS  constrained  19 of 19 items passed, 806 s
   PASS  sdc          20 of 20 items passed, 807 s
   PASS  power        3 of 3 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 858 s
   PASS  ir           2 of 2 items passed, 868 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wbo_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's mutant draw: 96.7% of all and 95.0% of control mutants by the design's own bench, which binds at a
release; survivors 19 (``snoop_valid`` stuck at 1 in the forward result, which the partition-level bench catches)
and 102 (the slice-kind load), as in earlier releases.

Top, ``wbo_top`` (1,396 s at 10 jobs, after the partition):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  corners      11 of 11 items passed, 103 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  crossings    7 of 7 items passed, 123 s
   PASS  rtl          6 of 6 items passed, 235 s
   PASS  grid         7 of 7 items passed, 292 s
   PASS  bench        16 of 16 items passed, 299 s
   PASS  power        4 of 4 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  macros       11 of 11 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 340 s
   PASS  routing      6 of 6 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 439 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 1235 s
   PASS  exceptions   3 of 3 items passed, 1236 s
   PASS  constrained  19 of 19 items passed, 1236 s
   PASS  sdc          21 of 21 items passed, 1243 s
   PASS  mutants      2 of 2 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wbo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant draw: 100% of all and of control mutants; top mutants 25 and 28 of release 1.3 are killed by the
new bench cases (record Bench cases for top mutants 25 and 28).

The chain beside the sign-off runs:

.. code-block:: text

   spare-inventory: SPARES PASS at both levels (partition 290 of 26,266 cells, 1.10%, farthest cell 26.9 um;
                    top 961 of 14,446, 6.65%, 26.5 um; the rich clusters 3 pclk and 14 clk_link flops)
   spare-map:       31 gates and 3 flops on spares of clusters 0, 1, 11, 27, 28 and 47
   scan part pass, scan top pass (36 chains: partition chains of 1,265 and 1,266 flops, top 442, 443, 443 and 51)
   phase-report:    19 runs at RTL and on the routed netlists at 0.8 ns, all pass (doc/phase_report.rst)
   xcheck pass
   rtl-equiv:       both levels EQUIVALENT to release 1.3's RTL (b7cb28d), register by register
   rtl-equiv-bad:   the wrong header enable ends NOT-EQUIVALENT; the wrong counter carry shows a difference

The flat timing (``make flat``, 1,047 s) read both levels' sign-off netlists and parasitics and ended in FLAT PASS:

.. code-block:: text

   session      setup wns  hold wns  insertion, latest        largest pair skew
   func_slow       +65.1     +17.8   clk_link 378.9 ps,       34.2 ps within clk_link,
                                     clk_trk 387.7 ps         35.3 ps clk_link to clk_trk
   func_fast      +217.1      +3.5   clk_link 231.5 ps        44.5 ps within clk_link
   shift_slow     +324.4     +17.8
   shift_fast     +538.3      +3.5

The target check passed every item: utilization 62.66% at the floorplan with the 290 spare cells (62.11% without),
channels 9.648 and 9.712 um, outline 508.194 x 171.990 um (2.955:1), SLVT 0.33% and 1.69%, IR drop 0.306% and
0.321%, no signal wire above the layer limits, and the two-slice streaming run's rates from the sign-off bench
log, 20.00 and 20.00 GB/s a slice and 40.00 GB/s at the link at 0.8 ns.

Hold buffers, from the flow's reports of these layouts (``final/hold_buffers.rpt``): 392 in the partition (81 on
scan hops) and 311 at the top (35 on scan hops), against 1,343 (981) and 466 (188) in release 1.3.
Hand-off
--------

``make handoff`` ran in the release checkout once both sign-off runs had passed, beside the flat timing and
release 1.4.1's sign-off, and every view of both levels was read back (``build/handoff/READBACK.txt``: block,
parasitics and constraints at each corner and mode, power and GDS, all pass). The manifest names the tree as
dirty by one file, ``doc/phase_report.rst``, which the release run's phase report had just regenerated. Its head,
without the line of the router's version, which ``tools/README.rst`` gives:

.. code-block:: text

   Jacana-WBO hand-off views

   commit 2e585b1, tree dirty, 1 paths changed or untracked:
     doc/phase_report.rst

   wbo_part layout 8fd2ef909541
     database build/wbo_part/final/wbo_part.odb sha256 8fd2ef909541f75195602d871f64a240ae4cdc096fcfe96331271c910deb73f6
     DEF      build/wbo_part/final/wbo_part.def sha256 6f73d6e49d824dce4500e1d6ed92c0b457bc972f688045dfe4f7bc32d19de1d3
     GDS      build/wbo_part/final/wbo_part.gds sha256 b7083eaf4df384d6f0509298ea5ad0ee99b0f63f64dadfcf1585edafcda2231d
     sign-off: the last run under build/signoff/wbo_part judged this layout, verdict PASS

   wbo_top layout 009880891d46
     database build/wbo_top/final/wbo_top.odb sha256 009880891d46087be1ab88528acbe2ef8f0e4147a80c72611f0fc1ffcfb8589d
     DEF      build/wbo_top/final/wbo_top.def sha256 65e0097ddfa9cd344e24a8da69b490dcdeb76cf00bfca863d24f5095558937ab
     GDS      build/wbo_top/final/wbo_top.gds sha256 dc5d89a6d921e66a980df66843b952434b2efd9cbf844fcc6a8df02bc7426367
     sign-off: the last run under build/signoff/wbo_top judged this layout, verdict PASS

The partition's three Liberty views were each written in a session of their own (slow, fast and typical), and
the views that rest on the SRAM's typical-only model are marked as estimates in the manifest.

CI
--

The test command ran in a fresh clone of commit 2e585b1 with an empty home folder (``.ci/run``), beside the
release run's partition sign-off: 13 of 13 steps passed in 717 s (unit tests 9 s, then the three chains in 708 s).
It ran again in a fresh clone of commit 2404fbf, which adds the hand-off of release 1.4.1 and the records, with
the machine otherwise idle: 13 of 13 in 606 s.
A first try of that run with the whole environment cleared, not only the home folder, failed its unit tests,
since the kit's path (``FLOW_HOME``) was unset; CI keeps the machine's environment and empties the home folder.

Open
----

* Spare flops sit on no scan chain, so those that a change uses are not scan-tested (release 1.4.1's three).
* The top's spares are 6.65% of its standard cells against the 1% asked, set by the 30 um reach over a long, thin
  band of logic and the richer clusters over the APB, status and response-input logic.
* The partition's southern clusters hold clk_trk and clk_slc flops and no clk_link flop, and the top's strip
  above the partitions and the band's clusters beside the outer SRAMs hold no flop, since no register stands
  within their reach.
* The power goals (4.09 and 71.6 mW) were raised after the first power runs of the spare layouts, by the spares'
  cost and less than 1% more; the cost written beside each goal is that of the signed-off layouts (5.8 and
  35.2 uW).
* The DRC deck ran on 184 of the top's 918 windows and 36 of the partition's 72, as the sign-off command draws
  them; the other windows were not checked in this run. The V0.M1.AUX.3 markers of the first partition were
  found in such a draw.
* Partition mutants 102 and 19 survive the design's own bench, with the reasons given in the README.
