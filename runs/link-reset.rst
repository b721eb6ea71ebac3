Link reset and scan shift after release 1.5
===========================================

Three faults of release 1.5's RTL (commit 4304e88), seen at the ports of ``wbo_top`` in both configurations, and
their mends. Cycles are clk_link cycles counted as in the interface, section Resets.

The faults
----------

* A link-domain read met by a link reset 10 to 34 cycles after its first access cycle completed with
  ``apb_prdata`` = 0 and ``apb_pslverr`` = 0 (REQ_COUNT, DATA_COUNT, SNOOP_COUNT, ERROR and CREDITS). The read
  value ``u_status.data_q`` was cleared by the link reset while the acknowledge was already in pclk's
  synchronizer, and the crossing waiver's reason ("held until the synchronized acknowledge lets pclk take it")
  was false of that RTL.
* The first ``clk_slcN`` edge after edge 5 of a link reset (edge 6 to 9 by the phase of clk_slc) took a line
  while the partition's logic was already in reset, and the partition dropped it.
* The table's assertion ``written_once`` fired in scan shift with traffic, since the design's assertions were
  disabled by their own reset counters and not by ``scan_en``.

The mends
---------

* ``u_status.data_q`` has no link reset and loads only at a rising synchronized request; the crossing reason in
  both tops' sign-off configurations states that.
* A partition registers ``rst_n`` once more as ``port_stop``, which loads ``slc_ready`` low at the next clk_slc
  edge; its clk_link reset rises at the clk_link edge after that clk_slc edge (``slc_stopped``). A line that the
  stopping edge takes enters the partition before its reset and is lost with the others.
* The same pattern at the top: the request and data-send readies towards the partitions and the H2D credit
  returns load low from the link reset synchronizer's output, one edge ahead of the top's own reset, so H2D
  credits are low from cycle 3 of a link reset (cycle 4 in the first reset after power-up or shift).
* Every design assertion is off while ``scan_en`` is not 0 and its counter is cleared, so it re-arms only after
  a reset out of shift. New assertions: ``no_line_in_reset`` in the ingress, and in both arbiters that nothing
  is taken from a partition at an edge at which the top is in reset.
* ``tests/cases`` holds each mend undone as a patch, and both tops' sign-off configurations list the six as
  faults that the bench must catch.
* The interface (Resets), the integration notes and the plan (Resets, with the reserve of the 32-cycle minimum
  now 12 cycles) state the new timing.

Bench cases
-----------

In the resets run: a sweep of link-domain reads with ``link_rst_n`` falling 0 to 40 cycles after the first
access cycle, which expects the value of the sampling cycle with ``apb_pslverr`` = 0 or 0 with
``apb_pslverr`` = 1; the slice port reset in each of the four clk_slc phases; a scan shift at 10 ns with traffic
and a slice offering lines, then the return to functional mode of the Scan section; and the credit and valid
bounds above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - new bench on release 1.5's RTL (4304e88), base
     - 8 of 12 runs pass; resets and the three random runs fail, each first on an H2D credit in cycle 3 of a
       link reset
   * - new bench on this RTL (ff50eb0), base and derivative
     - 12 of 12 each (27 s and 39 s of run time); the model check 12 of 12
   * - each patch of ``tests/cases`` alone on this RTL, base bench
     - all six fail: ``link_read_value_reset`` on the read sweep (REQ_COUNT with the reset in cycle 10 gave 0
       with ``apb_pslverr`` = 0), ``credit_in_reset`` on the bench's credit check, ``slice_taken_in_reset``,
       ``request_taken_in_reset`` and ``send_taken_in_reset`` on the new design assertions, and
       ``table_check_in_shift`` on ``written_once``

A line that the stopping ``clk_slcN`` edge takes is lost with either RTL, so no check at the ports tells the
slice patch from the mend; only the design assertion does. The same holds for the request and data-send patches
at the top.

Found on the way
----------------

* The partition's gate-level run from random starts 1 and 2 failed the resets run: a snoop of the random
  traffic, queued during the reset, went on the first request credit, and the case's own snoop one cycle later,
  which the check took for a late snoop. The check now takes the first snoop at the pins after the release,
  whichever it is.
* Sign-off's rtl check on the partition notes that one of 15,540 compare points (``u_ingress.slc_ready``) rests on
  20,000 random cycles rather than a proof.
* Passing ``THREADS=2`` to one make call for a picture rebuilt the base top's layout at two threads while the
  partition's sign-off ran; the top was built again at four threads before its sign-off began, and the sign-off
  read that layout.
* A top run with ``--only ... --record`` that included power read the partition's report while the partition's
  whole run was rewriting it: the derivative's power item ended in an error, and the base's recorded 38.53 mW,
  the top without its partitions. That row was set back to the value of the last whole record run (70.90 mW), and
  the whole run below measured 70.65 mW against it.

Sign-off
--------

Both configurations were laid out from this RTL in the development build (``make part-final part-views
top-final``, both configurations side by side at four threads each). The partitions' figures were recorded by
whole runs with ``--record`` (``runs/signoff.csv``), and the tops' slack, areas, cells and wire length by runs with
``--only size,placement,routing,slack,power,exceptions,constrained --record``. Then, at commit 5cab8f8 with those
records, two make calls side by side, ``make signoff SIGNOFF_FLAGS=--release`` and the same with ``CONFIG=e32``,
ran the whole sign-off of each level with the flat timing and the target check after it, and beside them the spare
inventory, the metal-only method, the scan, phase and four-state simulations and, in the base, the RTL proof.
At 6 jobs a run beside the other configuration, the partitions took 2,616 and 3,071 s and the tops 4,375 and
4,859 s.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - level
     - verdict
     - setup / hold slack
     - other figures
   * - ``wbo_part``
     - SIGNOFF PASS, 28 passed
     - +86.1 / +5.8 ps
     - 4.015 mW (goal 4.09); 23,671 cells; far host 16.67 GB/s; mutants 96.7% and 95%; coverage 100% and 100%
   * - ``wbo_top``
     - SIGNOFF PASS, 31 passed
     - +70.7 / +4.8 ps
     - 70.65 mW (goal 71.6); faults 11 of 11; mutants 100% and 100%; coverage 100% and 99.1%
   * - ``wbo_part_e32``
     - SIGNOFF PASS, 28 passed
     - +97.4 / +5.2 ps
     - 4.374 mW (goal 4.78); 30,392 cells; far host 20.00 GB/s (goal 19.9); mutants 96.7% and 95%
   * - ``wbo_top_e32``
     - SIGNOFF PASS, 31 passed
     - +72.8 / +5.5 ps
     - 73.60 mW (goal 86.7); faults 11 of 11; mutants 100% and 100%; coverage 100% and 99.1%

Every level's last lines, from the sign-off logs:

.. code-block:: text

   SIGNOFF PASS wbo_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wbo_part_e32: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wbo_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS wbo_top_e32: 31 passed; not applicable: frozen, antenna, rebuilt

The partitions' surviving mutants are ``snoop_valid`` stuck at 1 in the forward result (19 in the base, 22 in the
derivative), as in release 1.5, and the ingress slot write condition ``transfer && write_select[slot]`` stuck at 1
(103 and 105), which no test here catches yet. The derivative's partition bench took 47 s in all on the loaded
machine (the command notes that over 40 s slows its gate-level runs and mutants). The record check compared every
figure with ``runs/signoff.csv`` and found each within its tolerance; the tops' power rows are those of the last
whole record runs (70.90 and 74.07 mW).

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - base
     - derivative
   * - flat timing, setup and hold (all groups)
     - +70.7 ps slow, +4.8 ps fast; FLAT PASS
     - +72.8 ps slow, +5.2 ps fast; FLAT PASS
   * - pair skew at registers that exchange data
     - 48.6 ps slow, 48.4 ps fast (clk_link to clk_link)
     - 41.3 ps slow, 52.1 ps fast (clk_link to clk_link)
   * - insertion, late, slow corner
     - clk_link 432.4 ps, clk_trk 433.9 ps
     - clk_link 430.6 ps, clk_trk 439.3 ps
   * - target check (``make targets``)
     - PASS: 62.39% at the floorplan, channels 9.648 and 9.712 um, 2.955:1, SLVT 0.31% and 0.75%, IR 0.216% and
       0.603%, streaming 20.00, 20.00 and 40.00 GB/s
     - PASS: 62.02% at the floorplan, channels 9.450 and 9.712 um, 3.014:1, SLVT 0.42% and 0.71%, IR 0.332% and
       0.378%, streaming 20.00, 20.00 and 40.00 GB/s
   * - spare inventory
     - PASS: 290 spares (1.12%, farthest 26.7 um), top 957 (6.63%, 28.0 um)
     - PASS: 432 spares (1.31%, 25.5 um), top 1,012 (6.95%, 27.3 um)
   * - metal-only method with release 1.4.1's change
     - spare map, comparison, GDS and the refused cell change passed
     - the same
   * - scan shift through every chain, four-state
     - SCAN PASS at both levels
     - SCAN PASS at both levels
   * - divider phase runs, four-state check
     - pass (``doc/phase_report.rst``); four-state check passed
     - pass (``doc/phase_report_e32.rst``); four-state check passed
   * - RTL proof against release 1.4.1 with the ID and PARAMS patch and the link reset patch
     - partition and top equivalent; the bad cases (a wrong enable, a wrong carry, ``PARAMS`` one entry short)
       each fail it
     - not run (the proof is of the base)
   * - CI (``.ci/run``) in a fresh clone of 5cab8f8 with an empty home folder
     - 16 of 16 steps in 1,143 s, beside the derivative's flat timing
     -

The path group reports (``doc/path_groups.rst``, ``doc/path_groups_e32.rst``) and the phase reports are the ones
this run generated; they name commit 5cab8f8 with uncommitted changes, which were the recorded figures and the
documents of this record.
