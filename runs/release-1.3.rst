Release 1.3
===========

Release 1.3 is the 1.25 GHz speed grade: a new implementation of both levels that closes clk_link at 800 ps,
clk_trk at 1,600 ps and clk_slc at 3,200 ps at the slow corner, with the RTL of release 1.2. No value at the
ports of either level changes: the RTL is that of release 1.2 file for file (``git diff ebe0446 -- rtl`` is
empty), the RTL proof against release 1.2 passes at both levels (``make rtl-equiv``), and the locked bench of
release 1.2 passes on the RTL and on the routed netlists of both levels at ``+period_ns=0.8``.

The change
----------

The timing session on release 1.2's layouts at the new clocks and every run that followed are in the record
Speed grade: timing session on release 1.2 at 1.25 GHz (``speed-grade.rst``). In short:

* The period is written once in each level's and mode's constraints (``set link_period 800``), and the
  divided clocks, the 3% setup uncertainty, the one-period maximum delays, the simulation period, the floorplan
  check's expected period, the views' readback, the phase bench's release offsets and the flat check's failing
  case follow from it. ``tests/test_periods.py`` holds the design descriptions and every constraint file to the
  limits' period.
* The scan ports in the functional mode take 100 ps outside each way, set from what the tester does with them
  in that mode, where release 1.2 gave them 470 ps.
* The top is synthesized with 40 ps of clk_link margin, so that the 32-bit status counters are built with a
  wide carry network.
* The partition keeps release 1.2's outline (62.11% at the floorplan), its tree is built for balance alone, and
  cells off its critical paths are sized for power after the setup repair.
* Each SRAM's clock gate stands beside the SRAM's clock pin, with the SRAM at most 40 ps ahead of its
  partition's registers.
* The power goals are release 1.2's figures scaled to 800 ps: 4.05 mW for the partition and 71.3 mW for the top
  (0.04 mW of it for the top's synthesis margin).
* The target check holds the two-slice streaming run's printed rates to the limits' 19.9 and 39.8 GB/s.

No RTL changed, so no mutant lies in changed logic. At 0.8 ns one more top mutant survives in release 1.2's
logic, which the bench caught at 941 ps: ``!go[e]`` stuck at 0 in the ordering tracker's order source of one
partition (``rtl/wbo_part_tracker.sv``, line 55). The bench stays locked, so it gets no better test.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean checkout of the
repository with ``build`` linked to an empty folder. In that checkout ``make part-final part-views top-final``
built both levels from the RTL at commit c2499ce; the checkout was then brought to commit b7cb28d, which adds
only the top's recorded figures, the plan, the integration notes, the review and the speed-grade record, and
``make signoff`` at b7cb28d found every layout stage up to date (1 to 2 s each) and ran side by side the whole
sign-off of each level followed by the flat timing and the target check, and the scan shift simulation, the
divider phase runs with their report, the four-state check and the RTL proof against release 1.2 with its bad
case. The layouts have the same DEF hashes as those that the record runs judged in the working build
(partition 6e14fe8501ee, top 0b7b095b8e86), and the record check found every figure within its tolerance.

Partition, ``wbo_part`` (1,077 s at 12 jobs):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    2 of 2 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  equiv        5 of 5 items passed, 182 s
   PASS  electrical   13 of 13 items passed, 182 s
   PASS  corners      11 of 11 items passed, 185 s
   PASS  slack        30 of 30 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  bench        15 of 15 items passed, 372 s
   PASS  routing      6 of 6 items passed, 410 s
   PASS  rtl          6 of 6 items passed, 485 s
   PASS  drc          3 of 3 items passed, 717 s
   PASS  gatesim      24 of 24 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  exceptions   3 of 3 items passed, 924 s
   PASS  constrained  19 of 19 items passed, 924 s
   PASS  clocks       16 of 16 items passed, 925 s
   PASS  sdc          20 of 20 items passed, 926 s
   PASS  power        3 of 3 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 1070 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wbo_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's mutant draw: 96.7% of all and 95.0% of control mutants by the design's own bench, which binds at
a release; survivors 19 (``snoop_valid`` stuck at 1 in the forward result, which the partition-level bench
catches) and 102 (the slice-kind load), as in earlier releases.

Top, ``wbo_top`` (1,929 s, beside the other chain):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 89 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  rtl          6 of 6 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  corners      11 of 11 items passed, 163 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  bench        16 of 16 items passed, 274 s
   PASS  macros       11 of 11 items passed, 349 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  gatesim      24 of 24 items passed, 419 s
   PASS  routing      6 of 6 items passed, 429 s
   PASS  power        4 of 4 items passed, 481 s
   PASS  lvs          7 of 7 items passed, 640 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  clocks       16 of 16 items passed, 1766 s
   PASS  exceptions   3 of 3 items passed, 1767 s
   PASS  constrained  19 of 19 items passed, 1768 s
   PASS  sdc          21 of 21 items passed, 1776 s
   PASS  mutants      2 of 2 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 1917 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wbo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant draw: 93.3% of all and 100% of control mutants; survivors 25 (``!go[e]`` stuck at 0 in the
ordering tracker's order source of partition 4, caught at 941 ps) and 28 (the pair-state row of release 1.2).

Figures of the release run, as the record check compared them:

.. code-block:: text

   wbo_part: power_mw=4.0425 period_ns=0.8 setup_slack_ns=0.16034 hold_slack_ns=0.004933 synth_cells=23911
             die_area_um2=6162.3 cell_area_um2=3940.3 bench_slice_gbps=20 bench_link_gbps=40
             bench_pull_to_data_cycles=12
   wbo_top:  power_mw=71.011 period_ns=0.8 setup_slack_ns=0.034899 hold_slack_ns=0.005105 synth_cells=6539
             die_area_um2=87404 cell_area_um2=1576.5 max_delays_ns=0.8 multicycles=7 exceptions=18

The chain beside the sign-off runs:

.. code-block:: text

   scan part pass 1.4 s
   scan top pass 4.7 s     (36 chains: partition chains of 1,265 and 1,266 flops, top 442, 443, 443 and 51)
   phase-report: 12 runs at RTL and 7 on the routed netlists at 0.8 ns, all pass (doc/phase_report.rst)
   xcheck pass
   rtl-equiv: both levels equivalent to release 1.2's RTL, register by register
   rtl-equiv-bad: the wrong header enable ends in "Verdict: NOT-EQUIVALENT (exit 1)"

The flat timing (``make flat``) read both levels' sign-off netlists and parasitics and ended in FLAT PASS:

.. code-block:: text

   session      setup wns  hold wns  insertion, latest        largest pair skew
   func_slow       +34.9     +15.7   clk_link 395.8 ps,       56.1 ps within clk_link,
                                     clk_trk 405.0 ps         55.0 ps clk_link to clk_trk
   func_fast      +222.1      +4.9   clk_link 240.3 ps        44.4 ps within clk_link
   shift_slow     +359.9     +15.7   405.0 ps
   shift_fast     +565.4      +4.9

The target check passed every item: utilization 62.11% at the floorplan, channels 9.648 and 9.712 um, outline
508.194 x 171.990 um (2.955:1), SLVT 0.01% and 12.71%, IR drop 0.227% and 0.392%, no signal wire above the
layer limits, and the two-slice streaming run's rates from the sign-off bench log, 20.00 and 20.00 GB/s a slice
and 40.00 GB/s at the link at 0.8 ns. Every step of the release run passed (12 of 12; the sign-off and check
chains took 4,274 s).

The same layouts timed flat at the 1.0625 GHz period (``make flat-slower`` in the working build on the layouts
with the same hashes) ended in FLAT PASS with +171.7 ps of setup at the slow corner and +4.9 ps of hold at the
fast corner, so the layout of release 1.3 also serves the slower part.

Hand-off
--------

``make handoff`` ran in the same checkout once both sign-off runs had passed, beside the flat timing, and every
view was read back (``build/handoff/READBACK.txt``: the one-instance designs time every port against clk_link
at 800 ps). The manifest names the tree as dirty by one file, ``doc/phase_report.rst``, which the release
run's phase report had just regenerated. Its head:

.. code-block:: text

   Jacana-WBO hand-off views

   commit b7cb28d, tree dirty, 1 paths changed or untracked:
     doc/phase_report.rst
   router 0.25.0 laypnr source=a6fef608b6be

   wbo_part layout c8aa7400ff3f
     database build/wbo_part/final/wbo_part.odb sha256 c8aa7400ff3f7dc4e53b79a386a8a5a791b7bcefa91af6898c0b49d51417186c
     DEF      build/wbo_part/final/wbo_part.def sha256 6e14fe8501eed0ad104aa1effeafaae893449df34b63ea68a9f3146de4ea7479
     GDS      build/wbo_part/final/wbo_part.gds sha256 6c19d7c87d917009ecfafbb505eedddcf8fa6d4f5bbf437189310da81a0e4aaf
     sign-off: the last run under build/signoff/wbo_part judged this layout, verdict PASS

   wbo_top layout acdc2e9750b1
     database build/wbo_top/final/wbo_top.odb sha256 acdc2e9750b15836a852514814a787067d7ca29e9e87a7d0482231edf46f26a0
     DEF      build/wbo_top/final/wbo_top.def sha256 0b7b095b8e86442fedff250f349c90d2e743416ae3f63a76c434fd0ef7787e31
     GDS      build/wbo_top/final/wbo_top.gds sha256 17d1f32bc3755d13d0e782250ad35f690b01a621332e58b48e665747d553a380
     sign-off: the last run under build/signoff/wbo_top judged this layout, verdict PASS

   readback: every view read back, see READBACK.txt

The partition's three Liberty views were each written in a session of their own (slow, fast and typical), and
the views that rest on the SRAM's typical-only model are marked as estimates in the manifest.

CI
--

The test command ran in a fresh clone of commit 6f0fc89 with an empty home folder (``.ci/run``), with the
release run's top sign-off going on beside it: 12 of 12 steps passed in 957 s. Later commits change the README,
the records and the regenerated reports only.

Open
----

* The partition's power lies 0.2% under its goal (4.043 against 4.05 mW).
* The status counters met 800 ps through a synthesis margin, not an RTL change.
* The top mutant above survives, with the top's mutant 28 of release 1.2 and the partition's mutant 102.
* Releases 1.0 to 1.2 were signed off at 1.0625 GHz; their lock item fails against today's limits when they
  are run again.
