The 32-entry derivative's first synthesis and placement
=======================================================

The derivative (``make CONFIG=e32``, sign-off names ``wbo_part_e32`` and ``wbo_top_e32``) was built from the
RTL of commit 2bcf3fc with the flow of the base, in ``build/e32``, beside the base in ``build``. Nothing in the
flow names the depth: the partition's outline follows its synthesis, and the top's follows the partition's
abstract, by the rules of release 1.4.

First synthesis
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure, synthesis log (FLOW-040)
     - base, 25 entries
     - derivative, 32 entries
     - ratio
   * - partition cells
     - 23,911
     - 30,021
     - 1.256
   * - partition registers
     - 5,062
     - 6,042
     - 1.194
   * - partition cell area
     - 3,236.7 um²
     - 4,030.8 um²
     - 1.245
   * - top cells (partitions and SRAMs as boxes)
     - 6,813
     - 6,742
     -

The derivative's partition has 30,016 cells in sign-off's count, against a ceiling of 62,000.

Outline
-------

The floorplan counts every flop as its scan twin and adds the spare clusters that placement will insert,
then sizes the core at 62% in the 55:115 shape. At 32 entries the netlist does not fill release 1.2's core
within one point, so the core is derived, and the spare clusters are counted again on the derived core
(12 clusters, 47.1 um², where the first count on release 1.2's core gave 8).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure, floorplan log and DEF
     - base
     - derivative
   * - cell area with scan twins and spares
     - 3,637.1 um², release 1.2's core kept (62.65%)
     - 4,518.3 um²
   * - core
     - 52.70 x 110.16 um
     - 59.08 x 123.39 um
   * - partition die
     - 54.864 x 112.320 um (6,162 um²)
     - 61.236 x 125.550 um (7,688 um², goal 8,300)
   * - partition pitch (nine M7 pitches of 0.064 um, rounded down)
     - 64.512 um (112 x 0.576)
     - 70.848 um (123 x 0.576)
   * - top die
     - 508.194 x 171.990 um (87,404 um², 2.95:1)
     - 558.900 x 185.220 um (103,519 um², 3.02:1, goal 110,000)

The plan's estimate of the derivative was a partition of about 61 x 128 um and a die of about 559 x 189 um;
the partition came out 2.5 um shorter, since the first synthesis gave 30,021 cells where the trial gave
about 31,000.

First placement, by risk
------------------------

``scripts/risk_paths.tcl`` reads each level's placed database (after timing repair, before the clock tree, with
ideal clocks and wires estimated from placement) and lists the worst setup slack of every pair of units
between which paths lie within 200 ps of failing, with the count of endpoints under 50 ps. The same script ran
on the base's placement of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 14 16

   * - risk in the plan
     - paths (from > to)
     - base, ps
     - derivative, ps
     - endpoints under 50 ps
   * - snoop match across the entries in one clk_trk cycle
     - ``u_snoop`` > ``u_send``, ``u_table``
     - over 200
     - +88.9, +95.4
     - 0
   * - tracker reductions
     - ``u_table`` > ``u_tracker``, ``u_send``
     - over 200, +177.4
     - +105.7, +121.2
     - 0
   * - response decode into the entries
     - ``u_response`` > ``u_send``, ``u_table``
     - +155.0, +159.6
     - +39.7, +76.1
     - 13
   * - sideways request bus to the center
     - partition pins > ``u_req_arb``
     - +43.7
     - +4.0
     - 27 (base 5)
   * - snoop results at their fixed latency
     - partition pins > ``u_snoop``
     - +82.7
     - +47.3
     - 3
   * - read chains (pull to first data beat)
     - ``u_ram*`` > ``u_data_arb``
     - +150.1
     - +169.2
     - 0
   * - data arbiter and its grants
     - ``u_data_arb`` > ``u_data_arb``, partition pins
     - +57.4, +192.3
     - +37.2, +50.0
     - 8

The clock trees gain sinks in the partition: 3,896 registers on clk_trk (base 2,913, +34%) and 6,054 clock
pins reached from clk_link in all (base 5,072, +19%); clk_slc is unchanged at about 1,694, and the top keeps
1,366 clk_link and 56 pclk sinks.

No risk needed an RTL change. The worst paths of the partition are the response decode into the per-entry
send registers, not the snoop match, and the sideways request bus of partition 0, 22 um further from the center,
closes by the top's placement and repair. The one-cycle snoop match and every fixed latency stay as they are,
and no stage was added on the pull path.

After the flow
--------------

Both configurations went through the whole flow on the first attempt. The stage reports of the final databases
(extracted parasitics, flow's own timing, propagated clocks):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, final stage
     - base
     - derivative
   * - partition setup, slow corner (worst group)
     - +71.3 ps (clk_trk), clk_link +130.9 ps
     - +75.7 ps (clk_trk), clk_link +90.2 ps
   * - partition hold, fast corner
     - +6.5 ps
     - +5.5 ps
   * - top setup, slow corner
     - +89.4 ps
     - +74.2 ps
   * - top hold, fast corner
     - +6.2 ps
     - +5.1 ps
