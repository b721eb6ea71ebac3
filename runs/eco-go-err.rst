Functional ECO of the top: GO_ERR_WritePull
===========================================

Release 1.1 makes the top accept GO_ERR_WritePull, pass it to the partition as GO_WritePull and hold that
partition's request grants until the link reset, with ERROR bit 3 and bits 31:24 (Jacana-WBO interface,
sections Dependencies and Errors). The partition does not change. The change is made as a functional ECO on
the routed and filled release 1.0 top, whose layout was built at commit cc1d954, so that the released
database, RTL, bench, constraints and layout scripts stay as they were and ``make signoff`` still rebuilds
and signs off release 1.0.

The RTL, bench and reference-model changes are patches in ``eco/``, which ``make eco-src`` applies to a copy
of the sources in ``build/wbo_top_eco/src``. The patched RTL is synthesized as the ECO's reference netlist
(6,677 cells against 6,689 for release 1.0, ``make eco-synth``). No tool computes a functional patch, so the
stage ``functional_eco`` (``flow/wbo_top_eco/functional_eco.tcl``) writes the change from the patch, cell by
cell, on the released database: it finds each register by its RTL name, takes its inverted output (the kit's
flops have only QN), and splices the new gates in front of the D pins that change. The equivalence check then
proves the result equal to the patched RTL.

Cells added
-----------

========================================== ======================================= =========
function                                   cells                                   count
========================================== ======================================= =========
accepted GO_ERR_WritePull, out of reset    NOR3x1 (2), AND2x2, NAND2x1, INVx1       5
partition decode, one AND4 a partition     INVx1 (3), AND4x1 (8)                    11
opcode to GO_WritePull, no bad opcode      AND2x2 before ``opcode_q[1]``,           3
                                           ``opcode_q[3]``, ``bad_opcode_q``
hold registers ``go_err_parts_q[7:0]``     SDFHx1 (8), INVx1 (8), AO21x1 (8)        24
response valid to the partition            OR2x2 before ``valid_q[7:0]``            8
request enable held                        OR2x2 on the synchronized enable         8
ERROR read, bits 31:24 and 3               INVx1 (2), NOR3x1 (2), AND2x2, AO21x1    17
                                           (9), OR4x1 (2), OR2x2
total                                                                               76
========================================== ======================================= =========

Place, clock and chain
----------------------

Each new cell's target is the mean of the pins it joins, with new cells settling among each other over 30
rounds; a net of more than 12 pins pulls only from its driver. Free space is where fillers stand, so the
script takes the nearest run of abutting fillers that is wide enough, removes the fillers under the cell
and places it with the row's orientation. 324 fillers gave way, and the finishing stage placed 36 fillers in
the gaps that the narrower new cells left. No start cell moved.

The eight hold registers join clock leaf ``clknet_leaf_20_clk_link``, the leaf of the clk_link flop nearest
to them (``u_rsp_in.rspdata_q[6]``), and enter its chain right after it, so that every shift hop among them
stays on one leaf. That flop is no synchronizer's first stage and its successor
(``u_rsp_in.in_rspdata_q[3]``) is on the same leaf. Top chain 32 grows from 440 to 448 flops.

Route
-----

121 nets had their pins changed: the 76 new ones and 45 existing ones (the D nets that now feed a new gate,
the register outputs that the new logic reads, the eight enable nets, the clock leaf, a scan-enable net and
the chain's net). Only their wires were destroyed, and the router's incremental global route and a detailed
route (2.7 s) routed them with no violation. The router also rerouted 13 neighbours, so the frozen check
counts 134 nets rerouted.

Estimate and figures
--------------------

The goals of ``signoff/wbo_top_eco.toml`` were set from the script's own count before the whole sign-off run:
76 cells added and nothing removed, resized or moved, and at most 160 nets rerouted, that is the 121 whose
pins change and an allowance for neighbours. A trial of the frozen check had already counted 134.

The whole sign-off run of ``wbo_top_eco`` with ``--record`` gave SIGNOFF PASS, 30 checks passed (antenna,
rebuilt, faults and record not applicable). Its frozen check found no change to the pins, their order, the
outline, the placement of any start cell or the clock tree apart from the eight new sinks, which its
``except`` lists. It leaves fillers out of its comparison, and it refused an ``except`` entry for their
masters because that entry matched no change, so the fillers are not listed.

================================ ================= ================= ============
figure                           release 1.0       release 1.1 (ECO) goal
================================ ================= ================= ============
cells added                                        76                at most 76
cells removed, resized, moved                      0, 0, 0           0
nets rerouted                                      134               at most 160
placed cells (taps and fillers   13,527            13,603
aside)
setup slack, slow corner         +80.9 ps          +80.0 ps
hold slack, fast corner          +5.8 ps           +3.1 ps
hold slack, slow corner          +22.2 ps          +19.0 ps
wire length                      440,454 um        441,281 um
power, workload                  96.35 mW          96.37 mW
static IR drop                   0.432%            0.432%
mutants, all and control         100%, 100%        100%, 100%
coverage, lines and branches     100%, 99.07%      100%, 99.08%
================================ ================= ================= ============

The release 1.0 figures are those of its release run. The flow's own timing after the finishing stage,
on its extraction, moved in the same way: clk_link setup from +72.9 to +71.9 ps at the slow corner and
+220.6 to +220.7 ps at the fast one, hold from +22.3 to +20.9 ps slow and +6.8 to +4.2 ps fast.

The worst hold path at the fast corner is the shift hop ``u_rsp_in.in_rspdata_q[11]`` to
``u_rsp_in.rspdata_q[11]``, whose capture flop is on the leaf that took the eight new sinks. Their load made
the leaf later by about 2.6 ps, which is what hold lost. No new path is the worst in any group.

The mutant draw of the ECO configuration takes one mutant in the new logic (``req_enable & ~go_err_parts``
inverted), which the bench catches. Five faults of the configuration plant a wrong version of the patch
(``tests/cases/go_err_*.patch``): no hold, a hold that survives the link reset, ERROR[31:24] left at 0, 1111
passed on unchanged, and 1111 still dropped as a bad opcode. The bench catches each in the errors run, which
holds the directed cases (``signoff run --only faults``, 346 s).

Checks
------

* ``make eco-equiv``: the changed netlist is equivalent to the patched RTL (11 s, ``Verdict: EQUIVALENT``).
  ``make eco-equiv-bad`` proves it against the released RTL, which must fail, and it does (``Found difference
  for PO: u_part0.rsp_valid``).
* ``make eco-bench``: the twelve runs of the patched bench and the directed ``go_err`` run pass on the patched
  RTL, and ``make eco-model-check`` passes the reference model over every trace. The errors run holds the
  directed cases too, because the sign-off bench allows twelve runs.
* ``make eco-bench-old``: the directed run on the released RTL fails, as it must::

    [564000] %Error: wbo_tb.sv:248: Assertion failed in wbo_tb.fail: cycle 597 [go_err/dirty_eviction] apb
    read of 01c gave 00000002, expected 02000008 (mask ffffffff)

  The entry stays stuck, no data is sent, and ERROR shows bit 1 (bad opcode) instead of bits 3 and 25.
* ``make eco-bench-gates``: the directed run on the routed netlists of the released partition and the
  changed top passes (1,068 s, from random register values through the bench's link reset).
  ``make eco-bench-gates-old`` runs it on the released top's netlist, which fails in the same way::

    ERROR: ... cycle 608 [go_err/dirty_eviction] apb read of 01c gave 00000002, expected 02000008

  On the released netlist every case then waits for its watchdog, so that run was stopped after 66 minutes
  and 202 failures (cycle 50,605 of the with_snoop case), with ``entry never completed`` for every
  GO_ERR_WritePull.

* The unpatched bench passes its twelve runs on the released RTL.

Not checked or open
-------------------

* The hold slack at the fast corner is 3.1 ps, 2.7 ps less than in release 1.0, because the eight hold
  registers share one clock leaf so that their shift hops stay on it.
* The mutant draw over the whole top takes a single mutant in the 76 new cells. The five faults above and
  the directed cases stand in for a denser draw.
* The directed run on netlists is simulated without delays (``-nospecify``), from random register values,
  and takes 18 minutes, so it is not part of ``make signoff``.
* Weaknesses of the project's own checks seen while adapting them to the ECO, not mended here: the chain
  tracer (``scripts/scan_chains.py``) does not report a scan flop that is on no chain, so an unstitched flop
  would pass the scan shift simulation (here the new flops are seen on chain 32); the target check takes a
  sign-off report as judging the layout when any of its inputs has the layout's hash, not the DEF's entry
  alone; the random runs restore credits at their link resets, so a lost response credit is caught by the
  directed cases only.
