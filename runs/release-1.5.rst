Release 1.5
===========

Release 1.5 builds release 1.4.1's ``STATUS[1]`` from the RTL, sets ``ID`` to 0x5742_4F03, adds the read-only
register ``PARAMS`` (0x00C, the table's depth) and adds a derivative with 32 entries per partition, from one RTL,
bench and flow (the plan, section Release 1.5). The base (``wbo_part``, ``wbo_top``) is a new layout with spares
by the rules of release 1.4; the derivative (``wbo_part_e32``, ``wbo_top_e32``) has its own outline, derived from
its first synthesis (record The 32-entry derivative's first synthesis and placement,
``derivative-first-layout.rst``).

The change
----------

* RTL: ``STATUS[1]`` from the RTL's own clk_link register and two-stage synchronizer, ``ID`` revision 0x03,
  ``PARAMS``, and the define ``WBO_ENTRIES`` that sets the default of ``ENTRIES`` (25 when unset). ``PARAMS``
  first read 0xFFFF_FFE0 in the derivative, since a signed cast of 32 to six bits extended its sign; the power
  check's workload run on the derivative's partition netlist showed it, and the value is now zero-extended.
* Bench and model for both depths: ``ID`` and ``PARAMS`` read and ``PARAMS`` written, the full table checked
  against ``PARAMS``, the empty-entry and past-the-table response cases chosen by depth, a far-host phase at the
  end of the two-slice streaming run (``FIGURE far_host_slice_gbps``), the model's depth from the trace, and the
  case ``pairs_either_age``, which kills the three mutants that the derivative's first top draw left
  (``bench-mutants-1.5.rst``). The workload run keeps release 1.4's traffic: its trace of 16,342 lines equals the
  trace of release 1.4's bench on the same RTL up to the end-of-run register reads, where release 1.4's bench
  expects the old ``ID``.
* Flow: ``make CONFIG=e32`` builds the derivative in ``build/e32``, with the define of its design descriptions;
  the partition's floorplan counts its spare clusters on the core it derives; the top's added spare clusters count
  a cell left over a macro at the nearest point beside it (below); the metal-only method runs end to end on each
  routed top; release 1.4.1's metal-only configuration left the tree.
* The RTL proof's reference is release 1.4.1's patched RTL with ``tests/cases/rtl_equiv_id_params.patch``.
* The derivative's partition goal of 4.78 mW is derived in the plan from the base's breakdown by module.

Found on the way
----------------

* An attempt at commit 545f833 was stopped when the bench gained ``pairs_either_age``. The attempt at commit
  b500686 passed the sign-off of all four levels, but the spare inventory of
  the derivative's top failed its reach: a cell of the band beside SRAM 4 stood 33.0 um from a full cluster. The
  cluster added for it had been centred on SRAM 4, where global placement had left some cells, and was legalized
  to the SRAM's far side. Cells over a macro now count at the nearest point beside it (commit e752870): 26.6 um in
  the derivative, 28.4 um in the base. The tops' layouts moved, so their slack, cell area and wire length were
  recorded again (commit 5d0e9fb) before this run: the base top's setup slack moved from +77.5 to +59.2 ps.
* A ``PARAMS`` read that the bench had added inside the link-reset case delayed a snoop past the first credit on
  the netlists from random starts (gatesim of the derivative's partition); the read left that case.

Release run
-----------

Both configurations were made in one fresh clone of commit 5d0e9fb with ``build`` linked to an empty folder, by
two make calls side by side: ``make signoff SIGNOFF_FLAGS=--release`` (base, 17 of 17 steps passed) and
``make signoff CONFIG=e32 SIGNOFF_FLAGS=--release`` (derivative, 15 of 15), each followed by ``make handoff``
in its configuration. Each rebuilt its levels from the RTL (base: partition 61 s, views 13 s, top 134 s;
derivative: 81 s, 15 s, 166 s) with the same DEF hashes as the development build of the same flow (partitions
6f73d6e49d82 and 7e2bb626913f, tops e94f1f18905e and 955d9579dadd; the base partition's is release 1.4's), then
ran the whole sign-off of each level with the flat timing and the target check after it, and beside them the
spare inventory, the metal-only method, the scan, phase and four-state simulations and, in the base, the RTL
proof with its bad cases. At 6 jobs a run beside the other configuration, the partitions took 810 and 1,017 s and
the tops 1,665 and 1,871 s.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - level
     - verdict
     - setup / hold slack
     - other figures
   * - ``wbo_part``
     - SIGNOFF PASS, 28 passed
     - +93.1 / +6.2 ps
     - 4.065 mW (goal 4.09); 23,911 cells; far host 16.67 GB/s; mutants 96.7% and 95%; coverage 100% and 100%
   * - ``wbo_top``
     - SIGNOFF PASS, 31 passed
     - +59.2 / +6.0 ps
     - 70.96 mW (goal 71.6); faults 5 of 5; mutants 100% and 100%; coverage 100% and 99.1%
   * - ``wbo_part_e32``
     - SIGNOFF PASS, 28 passed
     - +95.3 / +5.0 ps
     - 4.423 mW (goal 4.78); 30,021 cells; far host 20.00 GB/s (goal 19.9); mutants 96.7% and 95%
   * - ``wbo_top_e32``
     - SIGNOFF PASS, 31 passed
     - +58.0 / +4.1 ps
     - 74.17 mW (goal 86.7); faults 5 of 5; mutants 100% and 100%; coverage 100% and 99.1%

Every level's last lines, from the sign-off logs:

.. code-block:: text

   SIGNOFF PASS wbo_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wbo_part_e32: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wbo_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS wbo_top_e32: 31 passed; not applicable: frozen, antenna, rebuilt

The partitions' surviving mutants are the slice-kind load (102 in the base, 104 in the derivative) and
``snoop_valid`` stuck at 1 in the forward result (19 and 22), which the partition-level bench catches, as in
release 1.4. The tops' draws caught every mutant. The record check compared every figure with
``runs/signoff.csv`` and found each within its tolerance.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - base
     - derivative
   * - flat timing, setup and hold (all groups)
     - +66.6 ps slow, +6.0 ps fast; FLAT PASS
     - +65.1 ps slow, +4.1 ps fast; FLAT PASS
   * - pair skew at registers that exchange data
     - 42.4 ps slow, 45.8 ps fast (clk_link to clk_link)
     - 48.6 ps slow (clk_link to clk_link), 48.3 ps fast
   * - insertion, late, slow corner
     - clk_link 409.3 ps, clk_trk 418.0 ps
     - clk_link 402.3 ps, clk_trk 408.5 ps
   * - target check (``make targets``)
     - PASS: 62.66% at the floorplan, channels 9.648 and 9.712 um, 2.955:1, SLVT 0.33% and 0.59%, IR 0.306% and
       0.408%, streaming 20.00, 20.00 and 40.00 GB/s
     - PASS: 61.99% at the floorplan, channels 9.612 and 9.712 um, 3.017:1, SLVT 1.17% and 1.54%, IR 0.206% and
       0.309%, streaming 20.00, 20.00 and 40.00 GB/s
   * - spare inventory
     - PASS: 290 spares (1.10%, farthest 26.9 um), top 905 (6.30%, 28.4 um)
     - PASS: 433 spares (1.30%, 25.4 um), top 1,014 (6.89%, 26.6 um)
   * - metal-only method with release 1.4.1's change
     - 85 nets changed, every other net, cell and pin unchanged; GDS streamed; a cell change refused
     - the same, 85 nets
   * - scan shift through every chain, four-state
     - SCAN PASS at both levels
     - SCAN PASS at both levels
   * - divider phase runs, four-state check
     - pass (``doc/phase_report.rst``); XCHECK PASS
     - pass (``doc/phase_report_e32.rst``); XCHECK PASS
   * - RTL proof against release 1.4.1 with the ID and PARAMS patch
     - partition and top equivalent at every register; a wrong enable, a wrong carry and ``PARAMS`` one entry
       short each fail it
     - not run (the proof is of the base)

The path group reports (``doc/path_groups.rst``, ``doc/path_groups_e32.rst``) and the phase reports are the ones
this run generated.

Hand-off
--------

``make handoff`` in each configuration after its sign-off wrote the hand-off views (GDS, LEF, Liberty at three
corners, netlist, SPEF, SDC by mode) with a manifest, and read each view back in a session of its own: 20 of 20
readbacks passed in the base (``build/handoff/READBACK.txt``) and 20 of 20 in the derivative
(``build/e32/handoff/READBACK.txt``).

CI
--

CI (``make test``) passed 16 of 16 steps in 688 s in a fresh clone of commit b500686 with an empty home folder,
beside this release's top sign-offs (record ``ci-1.5-a`` in the table of runs): the derivative's function checks
took 217 s and its partition's placement and early run 193 s, on a chain beside the base's, whose top function
checks (679 s with the mutants) set the time. On the idle machine, in a fresh clone of commit f451238 (this
release's records on 5d0e9fb), CI passed 16 of 16 steps in 563 s (``ci-1.5-b``). Later commits change the procedure that adds the tops' spare
clusters (in a file that CI's partition placement reads, though only the top calls that procedure) and the records.

Not run or open
---------------

* The changed tops of the metal-only method are compared with their start and streamed, but not signed off.
* The DRC deck ran on the windows that the sign-off command drew (36 of 72 windows in the base partition, 184 of 918 in its top, 36 of 91 and 213 of 1,064 in the derivative).
* Releases 1.4 and 1.4.1 rebuilt from 2e585b1 fail their lock item now.
