Bench cases for top mutants 25 and 28 and an unoffered snooped line
===================================================================

The top's mutant draw at 0.8 ns left two survivors in release 1.2's logic, and the bench still took the
older of two lines of one address in a case where the interface allows either. The draw was run on commit
6e43ed7 with ``signoff run signoff/wbo_top.toml --only mutants -j 4 --out build/so/mutants-before``
(784 s) and caught 28 of 30 mutants and 20 of 20 in control logic::

    survivor 25 (all): rtl/wbo_part_tracker.sv:55: '!go[e]' stuck at 0, in the logic of u_part4.u_tracker.order_source
    survivor 28 (all): rtl/wbo_part_table.sv:289: u_part3.u_snoop.alloc_select[18] stuck at 1 as the condition of
    'if (alloc_select[e]) begin', in the logic of u_part3.u_table.g_pair_row[18].same_q

Three cases were added to the bench and no run was added, because the bench already has the sign-off's
twelve runs. The RTL and the draw are unchanged.

Flag write behind each entry
----------------------------

The draw's netlist applies mutant 25 to the term of entry 24 alone, so partition 4 offers a flag write while
the write in entry 24 still waits for its GO. Entry 24 is allocated only while the other 24 entries are valid,
and no directed case put a write there. The random runs reach it by chance, and their traffic differs between
periods because the APB accesses, which follow pclk, draw from the same generator.

Case ``flag_behind_write`` in ``+test=entries`` fills the table of every partition from empty, so the lines
take the entries in order. Writes (data writes and dirty evictions) and flag writes alternate, and the second
pass is shifted by one entry behind a clean eviction in entry 0. The host answers the writes one at a time
in entry order. Before each answer the bench waits 40 cycles, in which the next flag write is blocked by that
write alone and must not be requested. The write in the top entry gets a flag write in entry 0 once the other
lines have left. The cqid of every request is checked against the planned entry. Every entry number holds a
write once.

Same-line bit of each pair
--------------------------

Mutant 28 is a single bit, bit 15 of row 18, which records whether entries 18 and 15 hold one line. With the
condition stuck at 1, the bit takes entry 15's address compare at every allocation at or below entry 18. An
allocation to a lower entry then clears it while both entries hold the line, and entry 18 can be requested
before entry 15 has left. The case ``youngest_forward`` holds one address in every entry but one, so other
entries of the line still held the upper one back.

Case ``same_line_pairs`` in ``+test=entries`` pairs entries 1 to 24 so that the two entries of a pair hold one
line. The lower entry is requested and the upper one waits for it. Entry 0 is then answered, leaves, and takes
a line of another address, which clocks every row of the pair state. No upper entry may be requested before
its lower one has left. A round robin of 23 rounds meets every pair of entries 1 to 24 once. Most lines are
answered with a Drop, so that the rounds do not wait for the data channel.

A snooped line that was not offered
-----------------------------------

A dirty eviction that is taken just before a snoop can still wait for its line to be written when the snoop
takes effect, so it is not offered, and the snoop cancels it. A line to its address taken after the snoop is
then requested once the eviction's forward has been read, even with no other request of the partition in
between. The bench gave that request to the older line and failed on its pull data.

The bench now keeps the request with the older line and records the younger one as its alternative when
the older line is open between hit and cancel, its forward (if it owes one) has been seen before the request,
the younger line was taken after the snoop's cycle t+1 (the snoop being issued in cycle t) and has the same
opcode, and every other older line of the address has left. The pull data decides. If it carries the younger
line, the request moves to that line, the older one is cancelled, and the request is checked again as the
younger line's, which must follow the older line's forwarded data. The host model answers such a request
with data, never with a Drop, and the random snoops leave its address alone until then. The loop that counts
a partition's requests after a snoop also walked the queues of the lower-numbered partitions in Verilator,
and it now walks only its own partition.

Case ``same_line_unwritten`` in ``+test=conflicts`` holds the request credits, takes a dirty eviction in
partition 2, and snoops its address from 3 cycles before to 3 cycles after the line is taken at the slice
port. A second line to the address is taken after the response, and the credits are then released. With no
other request and with one request of the partition ahead, the eviction was requested 3 times and cancelled
4 times. The case fails unless both outcomes are seen with each number of requests ahead.

The bench with the old decision (``tests/cases/same_line_old_decision.patch``) fails the case in its first
step::

    cycle 2822 [conflicts/same_line_unwritten] pull data uqid 0d6 carries line 39 (port 2 DirtyEvict addr
    199b86b67c50 tag 01000028 accepted 2770 req -1 ...), the pull was for line 38 (port 2 DirtyEvict addr
    199b86b67c50 tag 01000027 accepted 2750 req 2796 cqid 00000040 fate hit ...)

Results
-------

Both draws used the same command on commit 6e43ed7, the second with this bench and ``--out build/so/mutants``.

.. list-table::
   :header-rows: 1

   * - Draw of the top
     - all
     - control
     - survivors
     - time at 4 jobs
   * - bench of 6e43ed7
     - 28/30 (93.3%)
     - 20/20 (100%)
     - 25, 28
     - 784 s
   * - this bench
     - 30/30 (100%)
     - 20/20 (100%)
     - none
     - 831 s

Mutants 25 and 28 now fail ``+test=entries`` in the draw. The draw's bench, run again at 0.941 ns, fails in
cycles 20008 and 23124 and passes with no mutant. The lines from the draw at 0.8 ns::

    cycle 20008 [entries/flag_behind_write] flag write requested before GO of an older write: line 11049
    (port 4 FlagWrite ... cqid 00000080 ...)
    cycle 23132 [entries/same_line_pairs] request before an older entry to the same line left the table:
    line 12229 (port 3 DirtyEvict ... cqid 00000072 ...)

The same mutants applied by hand to a copy of the RTL (``tests/cases/order_source_mutant.patch`` and
``tests/cases/pair_row_mutant.patch``, in every partition) fail ``make bench`` with ``SIM_RTL`` naming the
copy and ``BENCH_RUNS=test=entries``, in cycles 20011 and 23135.

.. list-table::
   :header-rows: 1

   * - Run (``make bench``, ``make model-check``)
     - messages checked, before
     - after
     - last cycle, before
     - after
   * - ``test=conflicts``
     - 741
     - 827
     - 9,177
     - 12,602
   * - ``test=entries``
     - 4,039
     - 10,931
     - 20,290
     - 33,177
   * - the ten other runs
     - unchanged
     - unchanged
     - unchanged
     - unchanged

All twelve runs pass in ``make bench`` (17.3 s together, beside a mutant draw) and in ``make model-check``, and
``signoff run signoff/wbo_top.toml --only design,bench,coverage`` passes with 100% of lines and 99.08% of
branches. The 24 control runs of the draw took 62.9 s against 47.6 s before. ``test=random`` with seeds 1 to
5 from Verilator starts 1 to 12 passed 60 of 60, and none of them reached the new decision.
``test=conflicts`` and ``test=entries`` pass from starts 1 to 4, at 0.941 ns, and in the second simulator
(``make bench-poppy`` for those two runs).

Not covered
-----------

* Pairs with entry 0 are not tested by ``same_line_pairs``, because entry 0 is the one reallocated.
* A stuck-at-0 condition on the second branch of the pair state, and the age bits, are not aimed at by any
  case.
* Only ``test=conflicts`` reaches the new decision, always in partition 2.
* Not run: ``make test`` as a whole, the partition's draw, bench runs on the netlists and the whole sign-off.
