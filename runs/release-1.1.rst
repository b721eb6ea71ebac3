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
