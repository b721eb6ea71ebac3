Mutants
=======

The first whole sign-off of the partition caught 23 of 30 mutants over all modules, short of the 26 required.
Each survivor was answered with a better test, written from the specification: a new run ``+test=entries``
that walks every table entry of every partition (the youngest of several dirty evictions forwarded under a
snoop UQID and then under its complement, pulls processed and then snooped, forwards still owed when the
table is full), a full-table check against the learned depth, exact request opcodes, and addresses that use
every bit.

The three survivors of that round were then answered as well, in the bench, with a partition-level bench and
with one statement added to the specification. The last three rows come from
``signoff run ... --only design,bench,mutants,coverage`` after those changes.

.. list-table::
   :header-rows: 1

   * - Level
     - mutants, all
     - control
     - lines/branches
   * - wbo_part, first round
     - 23/30 then 29/30
     - 17/20 then 19/20
     - 100% / 99.5%
   * - wbo_top, first round
     - 27/30 then 29/30
     - 19/20 then 20/20
     - 100% / 98.8%
   * - wbo_part, top-level bench only
     - 28/30
     - 19/20
     - 100% / 99.5%
   * - wbo_part, with partition bench
     - 29/30
     - 19/20
     - 100% / 99.5%
   * - wbo_top
     - 30/30
     - 20/20
     - 100% / 98.8%

The partition bench row was run from a scratch copy of the partition's sign-off configuration that names
``tb/wbo_part_tb.sv`` as an extra bench, as the project's configuration now does. Both partition rows
count mutant 16 (the lost reset of ``data_done`` in the table) as a survivor, because the prover did not decide
it within its limit on a loaded machine. A run of the same RTL and draw before these changes proved it
equivalent.

Snoop result bit. The mutant holds ``snoop_valid`` at 1 in ``result_fwd``, so ``snpres_fwd`` follows the snoop
compare whenever the snoop register still holds the address of a younger dirty eviction. The interface defines
``snpres_hit`` and ``snpres_fwd`` as 0 while ``snpres_valid`` is low, so no change to it was needed. The top-level
bench cannot see the partition ports, because the sign-off does not accept a bench that reaches inside the
design. The partition bench (``make part-bench``) drives one partition alone, plays the top's side of every
channel within the interface's rules, and checks the partition's outputs: request and data send held until
their transfer and dropped after it, request opcodes, SRAM reads of ``{entry,0}`` and ``{entry,1}`` in the two
cycles after a grant, snoop results exactly five cycles after the snoop, hit and forward low without a result and
no forward without a hit, one ``err_rsp`` per unexpected response, and ``clk_slc_out`` rising only at edges that
begin phase 0. Between snoops it holds or randomizes the snoop fields, which the interface leaves free. It
catches the mutant in both runs ("snpres_hit 0 snpres_fwd 1 while snpres_valid is 0", cycle 874 of ``seed=1``).

Slice-kind register. The mutant loads ``slot_kind`` of every ingress slot at every clk_slc edge. It survives
because no output can differ. ``slot_kind`` is read only through ``head_kind``, and ``head_kind`` is used only
with ``alloc_valid`` (the table's kind load and the snoop's ``head_dirty``), which needs the head slot to be
waiting for allocation. Out of reset a slot waits from the clk_slc edge that fills it to the next clk_trk edge,
two cycles later, because ``slc_ready`` counts an entry for every waiting line (the table's ``head_gets_entry``
assertion) and one line is allocated per clk_trk edge. The next clk_slc edge comes four cycles after the fill, so
every extra load meets a slot that is free or already allocated, and a fill loads the same value with or without
the mutant. In a link reset, stale toggles can make a slot look waiting, but the table, the snoop compare and
its results are held in reset until the toggles are cleared. A scratch copy of the RTL with the mutant and a watch
on every waiting slot ran all bench runs, 24 random starts and both partition runs: the mutant changed slots
thousands of times and never a waiting one outside a reset.

Two equivalence runs of the mutant (``tests/cases/slot_kind_mutant.patch``, synthesized) against the RTL, both
from the partition's reset with the registers free, did not decide it, so it stays a survivor:

.. list-table::
   :header-rows: 1

   * - Run
     - Limit
     - Outcome
   * - partition alone, every input free
     - 5,400 s
     - a difference at ``req_opcode[0]`` in frame 109; the trace toggles ``rst_n`` for single cycles and drives ``phase_mark`` at random, which the interface excludes
   * - partition inside ``tests/cases/wbo_part_env.sv``, which gives it the top's phase mark and link resets of
       at least 40 cycles
     - 3,600 s
     - no answer after 2,660 s: no relation between the registers was found

The argument above holds only with the interface's phase mark and resets, which the first run shows, and the
second run found no proof within its limit.

Status sample time. The mutant inverts ``req_seen_q``, so the status side takes the value on the second cycle of
the synchronized request and again in every cycle until the request falls, and pclk can take a value that is
still changing. The interface now defines the sample time (section APB registers): the register's content in
the clk_link cycle that begins at the second clk_link edge after the pclk edge that ends the first access cycle,
or one cycle later, taken once and held until the read completes. The limits run reads ``CREDITS`` while a
request credit comes back in every cycle (case ``status_sample``) and expects 40 to 42. With the mutant it reads
68 and fails. The top's sign-off now catches the mutant in ``test=limits``.

Release run
-----------

The release run of commit fd3a905 counts the design's own bench alone. The partition caught 29 of 30 mutants
and 19 of 20 in control logic: mutant 16 was proved equivalent in that run, mutant 20 (``snpres_fwd`` held
active while ``snpres_valid`` is low) survived because the partition-level bench that catches it does not count
at a release, and mutant 102 (the slice-kind load) survived as above. The top caught 30 of 30 and 20 of 20.
