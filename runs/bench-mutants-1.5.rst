Bench case for three mutants of the derivative's top
=====================================================

The mutant draw of the derivative's top (``signoff/wbo_top_e32.toml``) left three mutants alive, all in the
pair state of the table and in the snoop's choice of the youngest line::

    25 (all): rtl/wbo_part_snoop.sv:129: u_part6.u_snoop.dirty_match[13] stuck at 0 in
    'dirty_match[j] & older[j][e]', in the logic of u_part6.u_snoop.youngest
    93 (control): rtl/wbo_part_table.sv:292: alloc_select[23] stuck at 0 as the condition of
    'end else if (alloc_select[j]) begin', in the logic of u_part7.u_table.g_pair_row[27].same_q
    109 (control): rtl/wbo_part_table.sv:292: alloc_select[15] stuck at 0 as the condition of
    'end else if (alloc_select[j]) begin', in the logic of u_part7.u_table.g_pair_row[28].same_q

The draw's netlist applies mutant 25 to a single term, that of entry 19 with entry 13 younger. With both
entries holding unpulled dirty evictions of the snooped line and no younger match but entry 13, entry 19 also
counts as the youngest and forwards. Mutants 93 and 109 keep the same-line bit of a pair when the lower entry
(23 or 15) is allocated after the upper one (27 or 28), so a line in the lower entry can be requested while
the upper entry still holds the same line. The only directed case that allocates a lower entry after the
upper ones, ``youngest_forward``, gives it the line of every other entry. The other pairs then hold it back,
and the second youngest line of the snoop is always in the top entry (or the one below it). The random runs
did not reach these pairs in that order.

The RTL is unchanged and no run was added.

Pairs in either age order
-------------------------

Case ``pairs_either_age`` in ``+test=entries`` runs in every partition at once. Each round pairs the entries
by a round robin, and the two entries of a pair take dirty evictions of one line. In the first pass the lower
entry of each pair is the older. In the second pass the upper entry is the older, because its line is taken
while a filler sits in the lower entry, and the fillers are then answered with a Drop so that the younger
lines are allocated into their places. After 40 cycles, in which no younger entry may be requested, one
snoop per line must answer RspIFwdM and forward the younger line alone. The table's odd entry in the base
takes a line of its own. The two passes meet every ordered pair of entries once, in 62 rounds at 32 entries
and 50 at 25.

The bench's line table grew from 32,768 to 65,536 lines, and the watchdog of ``test=entries`` from 60,000 to
150,000 cycles, to make room for the case.

Evidence
--------

Each mutant was applied by hand to a copy of the RTL, in the named partition alone (a parameter of the copy's
``wbo_part`` selects it). The copy of mutant 25 also leaves out the snoop's ``one_forward`` assertion, which
the draw's netlist does not have, so that the bench's own check is what fails. The base has no rows 27 and
28, so its copies of mutants 93 and 109 take row 24 with columns 23 and 15. The copies were run with
``make bench`` with ``SIM_RTL`` and ``SIM_BENCH`` naming them. Copies of mutants 93 and 109 in every
partition already fail the old bench in other partitions (mutant 93 in ``test=workload`` and the last random
run, mutant 109 in ``test=random +seed=1``), so the draw's survivors owe their escape to partition 7's
traffic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - bench before, derivative
     - this bench, derivative
     - this bench, base
   * - 25, part 6, entry 19 with 13 younger
     - 12 of 12 pass
     - fails ``test=entries``, cycle 83028
     - fails ``test=entries``, cycle 59136
   * - 93, part 7, row 27 column 23 (base row 24)
     - 12 of 12 pass
     - fails ``test=entries``, cycle 91695
     - fails ``test=entries``, cycle 54947
   * - 109, part 7, row 28 column 15 (base row 24)
     - 12 of 12 pass
     - fails ``test=entries``, cycle 72835
     - fails ``test=entries``, cycle 51747

The lines of mutant 93 in the derivative::

    cycle 91695 [entries/pairs_either_age] request before an older entry to the same line left the table:
    line 44057 (port 7 DirtyEvict addr 1a6fb93194af ... accepted 91682 req 91694 ...), older line 43913
    (port 7 DirtyEvict addr 1a6fb93194af ... accepted 91330 req 91457 ...)

and of mutant 25 in the derivative, where entry 19 (cqid d3) was requested before the snoop and forwards
beside entry 13::

    cycle 83028 [entries/pairs_either_age] snoop uqid 00000f7b forwarded line 40393 (port 6 DirtyEvict addr
    043ba68d3cbe ... accepted 82374 req 82468 cqid 000000d3 fate hit ...), expected:
        line 40593 (port 6 DirtyEvict addr 043ba68d3cbe ... accepted 82754 req -1 ... fate cancelled ...)

With the assertion left in, the copy of mutant 25 stops on ``u_part6.u_snoop.one_forward`` in the same
round.

Run times
---------

.. list-table::
   :header-rows: 1

   * - ``make bench``
     - base, before
     - base, after
     - derivative, before
     - derivative, after
   * - ``test=entries``
     - 3.35 s
     - 6.64 s
     - 5.39 s
     - 12.31 s
   * - ``test=entries``, simulated time
     - 27 us
     - 54 us
     - 38 us
     - 79 us
   * - all twelve runs
     - 15.2 s
     - 19.1 s
     - 19.7 s
     - 27.7 s

The other eleven runs are unchanged, the workload run included. The machine was shared with other builds, so
the times vary by about a second. The case adds about 51,000 cycles to the run in the derivative (some 830
a round) and 34,000 in the base.

``make model-check`` passes all twelve runs in both configurations, ``test=entries`` with 29,451 messages
checked in the base and 46,374 in the derivative.

Not covered
-----------

* The draw itself was not run again. The mutants were applied by hand, as above, and the base's copies were
  run only with this bench.
* The case does not aim at a same-line bit that is stuck at 1 on the second branch, or at the age bits.
* Not run: ``make test``, the partition's draw, ``make bench-poppy`` and the bench on the netlists.
