Release 1.0
===========

The release run is the sign-off command's whole run with its release bars, ``make part-signoff top-signoff
SIGNOFF_FLAGS=--release``, in a clean checkout of commit fd3a905. It judged the layouts that the same checkout
had built from an empty build folder at commit cc1d954, since no input of a layout stage changed between the
two commits. Both levels passed, the top's run with its levels check on the partition's passing run and its
record check against the figures recorded at commit 32c461a.

A release counts the design's own bench alone for mutants and coverage. The partition caught 29 of 30 mutants
and 19 of 20 in control logic. Mutant 16 was proved equivalent in this run. Mutant 20 (``snpres_fwd`` held
active while ``snpres_valid`` is low) is caught by the partition-level bench, which the release does not
count, and mutant 102 (the slice-kind load) is left to ``mutants.rst``. The top caught 30 of 30 and 20 of 20.

Partition, ``wbo_part``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  equiv        5 of 5 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  electrical   13 of 13 items passed, 188 s
   PASS  slack        30 of 30 items passed, 188 s
   PASS  corners      11 of 11 items passed, 188 s
   PASS  grid         7 of 7 items passed, 323 s
   PASS  crossings    2 of 2 items passed, 620 s
   PASS  routing      6 of 6 items passed, 643 s
   PASS  bench        15 of 15 items passed, 856 s
   PASS  coverage     3 of 3 items passed, 872 s
   PASS  rtl          6 of 6 items passed, 1025 s
   PASS  power        3 of 3 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1301 s
   PASS  exceptions   3 of 3 items passed, 1306 s
   PASS  clocks       16 of 16 items passed, 1306 s
   PASS  constrained  19 of 19 items passed, 1306 s
   PASS  sdc          20 of 20 items passed, 1308 s
   PASS  gatesim      24 of 24 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  mutants      2 of 2 items passed, 1462 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wbo_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``wbo_top``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  placement    4 of 4 items passed, 150 s
   PASS  crossings    7 of 7 items passed, 182 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  slack        36 of 36 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 342 s
   PASS  corners      11 of 11 items passed, 346 s
   PASS  rtl          6 of 6 items passed, 524 s
   PASS  routing      6 of 6 items passed, 536 s
   PASS  macros       11 of 11 items passed, 537 s
   PASS  bench        16 of 16 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 547 s
   PASS  lvs          7 of 7 items passed, 609 s
   PASS  power        4 of 4 items passed, 669 s
   PASS  gatesim      24 of 24 items passed, 992 s
   PASS  ir           2 of 2 items passed, 1077 s
   PASS  clocks       16 of 16 items passed, 1979 s
   PASS  exceptions   3 of 3 items passed, 1979 s
   PASS  constrained  19 of 19 items passed, 1980 s
   PASS  sdc          21 of 21 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 2203 s
   PASS  drc          3 of 3 items passed, 2839 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wbo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flat check (``make flat``), the target check, the scan shift simulation, the divider phase report and the
four-state check ran on the same layouts in the same checkout at the same commit, and all passed
(``runs/runs.csv``, row flat-release, and ``doc/phase_report.rst``). ``make handoff`` ran after it from the same
build.
