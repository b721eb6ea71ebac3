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

Release notes, as the README gave them at release 1.0
-----------------------------------------------------

Release 1.0 is the tree of commit fd3a905, on which the sign-off command's release run (``make part-signoff
top-signoff SIGNOFF_FLAGS=--release``) gives SIGNOFF PASS at both levels, with the release bars and nothing
open. The layouts it judged were built at commit cc1d954 in a clean checkout with an empty build folder, and
no layout stage reran after that, because no input of one changed. The commits after fd3a905 add documents,
pictures and run records only. ``runs/release-1.0.rst`` records the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (release run)
     - ``wbo_part``
     - ``wbo_top``
   * - verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup slack, slow corner
     - +367.2 ps
     - +80.9 ps
   * - hold slack, fast corner
     - +3.8 ps
     - +5.8 ps
   * - die area
     - 6,377 um²
     - 89,933 um²
   * - power, workload at typical
     - 5.24 mW
     - 96.3 mW
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.1%

Closed in this release: the updated limits with the die-area goals, pin timing of the top's functional slice
ports, hold buffers at their causes, the bench's same-line decision, the status sample time, the partition
channel checks, the flat check's pair skew and its bad inputs, layout scripts that stop on a name that
matches nothing, the measured pull-to-data budget and sizes in the plan, the hand-off views, the integration
notes and both job reports. What stays open is listed under Open items above.

``make handoff`` ran after the release run from the same build, at commit fd3a905 with the two generated reports
(``doc/path_groups.rst`` and ``doc/phase_report.rst``) regenerated in the checkout, and every readback passed. Its
manifest, in short (the full one gives each file's whole hash, its layout and the stage that made it):

.. code-block:: text

   wbo_part layout 9ee1a47f12a4
   wbo_top layout 9616d6383868

   file                                 bytes  sha256
   wbo_part/wbo_part.func.sdc            3820  21b95d29c6d5
   wbo_part/wbo_part.gds             42940572  f054f9ce5f9f
   wbo_part/wbo_part.lef               160123  ed300641f614
   wbo_part/wbo_part.odb             71063462  9ee1a47f12a4
   wbo_part/wbo_part.pwr.v            8899671  efefa084e5c5
   wbo_part/wbo_part.shift.sdc           2811  491871b40746
   wbo_part/wbo_part.v                3466621  d08ea91dec8f
   wbo_part/wbo_part_fast.lib         2842352  f8ed03304947
   wbo_part/wbo_part_fast.spef       54178673  afde70da032b
   wbo_part/wbo_part_slow.lib         2763954  b3f3bf264d29
   wbo_part/wbo_part_slow.spef       54178673  afde70da032b
   wbo_part/wbo_part_typical.lib      2811121  3cc8d671d95a
   wbo_part/wbo_part_typical.spef    54178673  afde70da032b
   wbo_top/wbo_top.func.sdc              5675  5c8d626094d3
   wbo_top/wbo_top.gds              113171680  b3d13f2b96e0
   wbo_top/wbo_top.lef                 855599  411aa9bbdda5
   wbo_top/wbo_top.odb              167667736  9616d6383868
   wbo_top/wbo_top.pwr.v             33464431  97a3f64e443a
   wbo_top/wbo_top.shift.sdc             5503  3f712b9a4d35
   wbo_top/wbo_top.v                  1763217  bfc68579bcd5
   wbo_top/wbo_top_fast.lib          14007614  4fd611a6a59a
   wbo_top/wbo_top_fast.spef         50754930  528477f14dd9
   wbo_top/wbo_top_slow.lib          14104765  4b63e28ccd78
   wbo_top/wbo_top_slow.spef         50754930  528477f14dd9
   wbo_top/wbo_top_typical.lib       14211824  bb44fb255d62
   wbo_top/wbo_top_typical.spef      50754930  528477f14dd9

   readback: every view read back, see READBACK.txt
