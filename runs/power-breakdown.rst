Power breakdown before release 1.2
==================================

The breakdown is taken from the sign-off power check of release 1.1: the partition's release run at commit
61fd1a6 (its layout is that of release 1.0) and the release run of the top with the functional ECO at the
same commit. The check runs the bench's workload (``test=workload``) on the final netlists at the typical
corner, with extracted parasitics, at clk_link's signed-off period of 0.941 ns. The tables come from
``scripts/power_breakdown.py`` on those two run folders (``make power-breakdown`` on the build of a level);
its sums match the sign-off figures to 0.001%. Glitch power is not counted, since the activity comes from a
run without cell delays.

The top with the GO_ERR_WritePull change folded into its RTL went through the flow and a whole sign-off run
once at commit ec9c8f9, as the reference point of release 1.2: 96.28 mW, with clock 1.19, sequential 2.23 and
combinational 2.84 mW in its own cells, setup +110.6 ps and hold +4.9 ps. That run ended in SIGNOFF FAIL on the
levels check (the partition's passing run predates the merged top RTL that the partition's bench reads) and
the record check (the figures moved from those of release 1.0), with every other check passed
(``top-reference-1.2`` in the table of runs). Its breakdown differs from release 1.1's by less than 0.1 mW
in every group, so the tables below keep release 1.1's.

What the top's figure holds
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 12 30

   * - part
     - mW
     - share
     - source
   * - eight partitions, 5.24 mW each
     - 41.92
     - 43.5%
     - each partition's own run
   * - eight SRAMs, Liberty
     - 24.10
     - 25.0%
     - 2.86 mW internal power each, nearly all on the clock pin
   * - eight SRAMs, added by the limits
     - 24.00
     - 24.9%
     - 3.0 mW for each instance
   * - top logic and clock tree
     - 6.36
     - 6.6%
     - clock 1.19, sequential 2.23, combinational 2.94
   * - total
     - 96.37
     - 100%
     -

The SRAM's Liberty view charges 1.345 pJ for each clock edge, whether or not the SRAM is selected, so each
SRAM draws 2.86 mW of internal power at clk_link whatever its access rate, and 3.0 mW in all. The limits'
``macro_mw`` then adds 3.0 mW to each instance, so each SRAM counts 6.0 mW in the figure, twice the 3 mW
at full load of the requirements. The top's own logic and clock tree therefore draw 6.4 mW, not the
30.5 mW that the top's figure leaves when the SRAMs are taken at 3.0 mW each. The target of release 1.2
(86.7 mW) is 9.7 mW below release 1.1, and the levers below are sized against the real shares.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - domain
     - registers
     - clock tree mW
     - sequential mW
     - combinational mW
     - share
   * - clk_link
     - 465
     - 0.359
     - 0.695
     - 0.202
     - 24.0%
   * - clk_trk
     - 2,907
     - 0.834
     - 1.873
     - 0.148
     - 54.5%
   * - clk_slc
     - 1,690
     - 0.229
     - 0.562
     - 0.056
     - 16.2%
   * - reached from two domains, or from ports only
     -
     -
     -
     - 0.282
     - 5.4%

By group the partition draws 1.42 mW in the clock tree (27.1%), 3.13 mW in its 5,062 registers (59.7%),
0.69 mW in combinational cells (13.1%) and 0.035 mW of leakage (0.7%). A register's clock pin costs about
0.62 uW at clk_trk, 0.33 uW at clk_slc and 1.2 to 1.6 uW at clk_link, whether or not it loads. The
clk_trk tree has one trunk buffer (0.013 mW), 6 branch buffers (0.099 mW) and 140 leaf buffers
(0.723 mW).

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - register group
     - flops
     - mW
     - share
     - loads in the workload
   * - ``u_table.entry_addr``, ``kind``, ``poison``
     - 1,225
     - 0.760
     - 14.5%
     - at the entry's allocation, 0.5% of clk_trk edges for each entry
   * - ``u_ingress.slot_line``, ``slot_addr``
     - 1,674
     - 0.555
     - 10.6%
     - at a transfer into the slot, 8.6% of clk_slc edges for each slot
   * - ``u_writer.mem_wdata``
     - 256
     - 0.409
     - 7.8%
     - every clk_link edge (SRAM command port)
   * - ``u_table.age_bit``, ``same_bit``
     - 600
     - 0.389
     - 7.4%
     - row e at the allocation of entry e or a lower one, 0.5% (row 1) to 12.9% (row 24)
   * - ``u_send.pull_uqid``, ``fwd_uqid``
     - 600
     - 0.385
     - 7.3%
     - at the entry's pull (0.5%) or a forward, set only with the registered snoop valid (0.6%)
   * - ``u_tracker.req_addr``, ``request_addr``
     - 92
     - 0.094
     - 1.8%
     - request path
   * - ``u_snoop.port_addr``, ``snoop_addr``
     - 92
     - 0.085
     - 1.6%
     - every edge (snoop port register and its clk_trk copy)

The load rates come from ``make enable-duty``: the bench's workload run with a probe bound into each unit
(``scripts/enable_duty.sv``) that counts the edges at which each group would load. The workload keeps the link
at 34 GB/s, so each partition moves a quarter of its slice's peak rate, and every candidate group above but
the SRAM command registers is idle in more than 87% of its edges.

Top
---

The top's 1,379 registers draw 2.23 mW, its clk_link tree 1.18 mW (one trunk buffer 0.022 mW, 31 branch
buffers 0.365 mW, 81 leaf buffers 0.797 mW) and the pclk tree 0.004 mW. Its largest register groups are the
data arbiter's output payload (256 flops, 0.58 mW, a port register that loads every edge), the snoop queue
(244 flops, 0.30 mW, loaded at 0.1% of edges per entry), the snoop input register (61 flops, 0.16 mW, a port
register) and the held data-send descriptors (112 flops, 0.14 mW). Each SRAM's chip enable is high at
24.3% of clk_link edges in the workload.

Levers and estimates
--------------------

Each estimate is the group's power in release 1.1 times the share of edges at which it stays idle, less
2.5 uW for each new clock gate at clk_trk and 5 uW at clk_link. The tree estimate takes half of the clk_trk
tree's power in proportion to the registers that move behind gates. The estimates were computed from the
release 1.1 runs and the load rates above alone. They were written into this record after a first trial of
the gated partition had gone through the flow, and before the goals were set.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - lever
     - group
     - release 1.1 mW
     - idle share
     - estimated saving mW
   * - partition, a gate per entry
     - header fields, 1,225 flops, 25 gates
     - 0.760
     - 99.5%
     - 0.694
   * - partition, a gate per pair-state row of 16 bits or more
     - rows 8 to 24, 544 flops, 17 gates
     - 0.353
     - 90.4%
     - 0.277
   * - partition, a gate per entry
     - UQIDs, 600 flops, 25 gates
     - 0.385
     - 98.9%
     - 0.319
   * - partition clock tree behind the new gates
     - 2,369 of 2,907 clk_trk registers
     - 0.834
     -
     - 0.340
   * - SRAM clock gated by its chip enable
     - 8 SRAM clock pins, 8 gates
     - 22.90
     - 75.7%
     - 17.29
   * - top, a gate per snoop queue entry
     - 244 flops, 4 gates
     - 0.303
     - 99.9%
     - 0.282
   * - partition estimate
     -
     - 5.24
     -
     - 1.63 (3.61 mW)
   * - top estimate, with eight partitions at 3.61 mW
     -
     - 96.37
     -
     - 30.60 (65.77 mW)

Levers of the plan that were not taken:

* The ingress lines (0.56 mW, idle at 91% of clk_slc edges) are the slice port's input registers, and
  port registers stay on ungated branches.
* Toggle reduction: no internal register whose readers are all qualified by a valid draws more than 0.08 mW
  (the top's snoop UQID pipeline, 60 flops, loads every edge), and each would change register values that a
  register-by-register equivalence proof compares.
* Clock tree settings: the top's clk_link tree is 1.2% of the top's figure. Leaf clusters and wire layers
  stay as in release 1.0, and the new gates are placed at the centroid of their registers in the partition
  and beside the SRAM's clock pin at the top.
* Cells after routing: Vt and size recovery was not run. The leakage it acts on is 0.035 mW in the
  partition and about 0.05 mW in the top's cells at the typical corner, and the repair buffers draw 0.16 mW in
  the partition and 0.48 mW at the top.

Goals
-----

Both estimates lie below the targets of release 1.2 (4.5 mW for the partition, 86.7 mW for the top), so the
goals on ``power_mw`` are set to the estimates: at most 3.61 mW for ``wbo_part`` and 65.8 mW for ``wbo_top``.
