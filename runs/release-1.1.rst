Release 1.1
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean checkout of commit
61fd1a6. Its build folder held the layouts of release 1.0, built at commit cc1d954 from an empty build folder,
whose stages did not rerun because no input of one had changed. The ECO's folder was removed first, so the run
rebuilt the ECO from the released top's database: patched sources, reference netlist (3 s), the stage
functional_eco, the finishing stage and the GDS. The rebuilt layout has the same hash as the one of the
recorded run (DEF a8a977c152f2), and the record check found every figure within 2% of the recorded ones.

All three configurations passed with the release bars: the partition and the top of release 1.0, which show
that the ECO leaves them as they were, and the ECO configuration of release 1.1. The partition's mutant draw
is that of release 1.0 (29 of 30 and 19 of 20, ``mutants.rst``); the top's and the ECO's caught every mutant,
and the ECO's five faults were all caught by the bench.

Partition, ``wbo_part`` (929 s at 12 jobs):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  crossings    2 of 2 items passed, 110 s
   PASS  equiv        5 of 5 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  slack        30 of 30 items passed, 175 s
   PASS  corners      11 of 11 items passed, 175 s
   PASS  bench        15 of 15 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 200 s
   PASS  routing      6 of 6 items passed, 250 s
   PASS  rtl          6 of 6 items passed, 465 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  drc          3 of 3 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  power        3 of 3 items passed, 821 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  exceptions   3 of 3 items passed, 920 s
   PASS  constrained  19 of 19 items passed, 920 s
   PASS  clocks       16 of 16 items passed, 920 s
   PASS  sdc          20 of 20 items passed, 922 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wbo_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top of release 1.0, ``wbo_top`` (1,443 s):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 105 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 152 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  corners      11 of 11 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  bench        16 of 16 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 350 s
   PASS  macros       11 of 11 items passed, 378 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  power        4 of 4 items passed, 457 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 985 s
   PASS  clocks       16 of 16 items passed, 1246 s
   PASS  exceptions   3 of 3 items passed, 1247 s
   PASS  constrained  19 of 19 items passed, 1247 s
   PASS  sdc          21 of 21 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1431 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wbo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top of release 1.1, ``wbo_top_eco`` (1,813 s, including the ECO's rebuild):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  crossings    7 of 7 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   13 of 13 items passed, 136 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  corners      11 of 11 items passed, 146 s
   PASS  rtl          6 of 6 items passed, 146 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  design       14 of 14 items passed, 181 s
   PASS  frozen       6 of 6 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  bench        16 of 16 items passed, 256 s
   PASS  macros       11 of 11 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 274 s
   PASS  power        4 of 4 items passed, 395 s
   PASS  routing      6 of 6 items passed, 432 s
   PASS  ir           2 of 2 items passed, 582 s
   PASS  lvs          7 of 7 items passed, 639 s
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  clocks       16 of 16 items passed, 1233 s
   PASS  exceptions   3 of 3 items passed, 1234 s
   PASS  constrained  19 of 19 items passed, 1234 s
   PASS  sdc          21 of 21 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 274 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wbo_top_eco: 32 passed; not applicable: antenna, rebuilt

The flat timing, targets, scan shift, divider phase runs and four-state check of ``make signoff`` followed on
the released layouts and on the ECO's; the README gives their results.

Release notes, as the README gave them at release 1.1
-----------------------------------------------------

Release 1.1 changes the top only, as a functional ECO on the routed and filled top of release 1.0. The top
accepts the H2D response GO_ERR_WritePull, passes it to the partition as GO_WritePull in the same two cycles as
any response, holds that partition's D2H request grants from edge 2 until the next link reset, so that no flag
write behind the failed write goes out, and reports it in ``ERROR`` bit 3 and bits 31:24 (``doc/interface.rst``,
sections Dependencies and Errors; ``doc/design_review.rst``, findings E1 to E6). The partition, its layout and
its views are those of release 1.0.

The RTL, bench and reference-model changes are the patches in ``eco/``, applied to a copy in the build folder.
The stage ``functional_eco`` (``flow/wbo_top_eco/functional_eco.tcl``) inserts 68 gates and 8 scan flops into
the released database by query, places them on sites freed from fillers, stitches the flops into top chain 32
on one clock leaf, and reroutes only the touched nets. The equivalence check proves the result equal to the
patched RTL, and the configuration ``signoff/wbo_top_eco.toml`` holds the locked limits of that name, a
``[frozen]`` table whose start is the released top, goals on the frozen check's figures set from the script's
count, and five faults of the change. ``runs/eco-go-err.rst`` records the ECO.

Release 1.1 is the tree of commit 61fd1a6. In a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt the ECO from the released top's database (the same layout, a8a977c152f2, as the recorded run) and gave
SIGNOFF PASS with the release bars for ``wbo_part``, ``wbo_top`` and ``wbo_top_eco``, so release 1.0 still
passes beside it. Later commits add documents, run records, the generated reports and the picture below with
its script. ``runs/release-1.1.rst`` records the run, and ``runs/eco-go-err.rst`` the ECO.

.. image:: doc/images/wbo_top_eco.png
   :width: 400

The picture shows the 76 cells of the ECO in red among the top's cells (grey) and fillers (white), around the
response input registers (``make eco-picture``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (release run)
     - ``wbo_top`` (1.0)
     - ``wbo_top_eco`` (1.1)
   * - verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 32 checks passed
   * - cells added, removed, resized, moved
     -
     - 76, 0, 0, 0 (goals at most 76, 0, 0, 0)
   * - nets rerouted
     -
     - 134 (goal at most 160)
   * - placed cells (the sign-off command's count)
     - 13,527
     - 13,603
   * - setup slack, slow corner
     - +80.9 ps
     - +80.0 ps
   * - hold slack, fast corner
     - +5.8 ps
     - +3.1 ps
   * - power, workload at typical
     - 96.35 mW
     - 96.37 mW
   * - static IR drop
     - 0.432%
     - 0.432%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - faults of the change caught
     -
     - 5 of 5
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - flat setup and hold, both corners (``make flat``, ``make eco-flat``)
     - +80.9 ps, +3.8 ps
     - +80.0 ps, +3.1 ps
   * - flat skew, within clk_link and between domains
     - 80.3 ps, 32.6 ps
     - 80.3 ps, 32.2 ps
   * - scan shift through all 36 chains
     - pass, top chain 32 of 440 flops
     - pass, top chain 32 of 448 flops

The layout targets, the divider phase runs at RTL and on the routed netlists and the four-state check passed on
both layouts in the same run (``make signoff``; ``doc/phase_report_eco.rst``, ``doc/path_groups_eco.rst``).

``make eco-handoff`` built the hand-off views of release 1.1 from the same build at commit ae2c04e, with a clean
tree, into ``build/handoff_eco``: the changed top's views and the partition's, which equal those of release 1.0
but for the partition's SPEF, extracted again by the release run. Every readback passed. Its manifest, in short:

.. code-block:: text

   wbo_part layout 9ee1a47f12a4
   wbo_top layout 1616781c01d6

   file                                 bytes  sha256
   wbo_part/wbo_part.func.sdc            3820  21b95d29c6d5
   wbo_part/wbo_part.gds             42940572  f054f9ce5f9f
   wbo_part/wbo_part.lef               160123  ed300641f614
   wbo_part/wbo_part.odb             71063462  9ee1a47f12a4
   wbo_part/wbo_part.pwr.v            8899671  efefa084e5c5
   wbo_part/wbo_part.shift.sdc           2811  491871b40746
   wbo_part/wbo_part.v                3466621  d08ea91dec8f
   wbo_part/wbo_part_fast.lib         2842352  f8ed03304947
   wbo_part/wbo_part_fast.spef       54178673  a7519a21d330
   wbo_part/wbo_part_slow.lib         2763954  b3f3bf264d29
   wbo_part/wbo_part_slow.spef       54178673  a7519a21d330
   wbo_part/wbo_part_typical.lib      2811121  3cc8d671d95a
   wbo_part/wbo_part_typical.spef    54178673  a7519a21d330
   wbo_top/wbo_top.func.sdc              5671  2070e2af2b95
   wbo_top/wbo_top.gds              113282148  0cb0006d470a
   wbo_top/wbo_top.lef                 855599  411aa9bbdda5
   wbo_top/wbo_top.odb              167763649  1616781c01d6
   wbo_top/wbo_top.pwr.v             33461282  1a168c9f69b3
   wbo_top/wbo_top.shift.sdc             5499  e99d67b9061c
   wbo_top/wbo_top.v                  1776115  7f08834da054
   wbo_top/wbo_top_fast.lib          14006145  0349df78b0de
   wbo_top/wbo_top_fast.spef         50960637  46cfbe9becb1
   wbo_top/wbo_top_slow.lib          14106327  7fda4d795da3
   wbo_top/wbo_top_slow.spef         50960637  46cfbe9becb1
   wbo_top/wbo_top_typical.lib       14216670  aa04705fb12f
   wbo_top/wbo_top_typical.spef      50960637  46cfbe9becb1

   readback: every view read back, see READBACK.txt
