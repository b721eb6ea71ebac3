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

``scripts/risk_paths.tcl`` (``make part-risks`` and ``make top-risks``, with ``CONFIG=e32`` for the derivative)
reads each level's placed database (after timing repair, before the clock tree, with ideal clocks and wires
estimated from placement) and lists the worst setup slack of every pair of units between which paths lie within
200 ps of failing, with the count of endpoints under 50 ps. The figures below are of the layouts of commit
545f833, which the release run rebuilds; the same script ran on the base's placement of that commit. "Over 200"
means that no path of the pair lies within 200 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 14 16

   * - risk in the plan
     - paths (from > to)
     - base, ps
     - derivative, ps
     - derivative's endpoints under 50 ps
   * - snoop match across the entries in one clk_trk cycle
     - ``u_snoop`` address > ``u_send``, ``u_table``; table > snoop result
     - over 200; over 200
     - over 200; +103.2
     - 0
   * - tracker reductions
     - ``u_table`` > ``u_tracker``
     - over 200
     - +122.4
     - 0
   * - entry state and the oldest-entry select
     - ``u_table`` > ``u_send``, ``u_table``
     - +177.4, +173.0
     - +50.0, +65.2
     - 1
   * - response decode into the entries
     - ``u_response`` > ``u_send``
     - +155.0
     - +30.0
     - 3
   * - sideways request bus to the center
     - partition pins > ``u_req_arb``
     - +43.7
     - -19.9
     - 79 of 84 (base 5)
   * - snoop results at their fixed latency
     - partition pins > ``u_snoop``
     - +82.7
     - +24.6
     - 8
   * - read chains (pull to first data beat)
     - ``u_ram*`` > ``u_data_arb``
     - +150.1
     - +146.1
     - 0
   * - data arbiter and its grants
     - ``u_data_arb`` > ``u_data_arb``, partition pins
     - +57.4, +192.3
     - +34.4, +81.9
     - 3

The clock trees gain sinks in the partition: 3,897 registers on clk_trk (base 2,913, +34%) and 6,055 clock
pins reached from clk_link in all (base 5,072, +19%); clk_slc is unchanged at about 1,694, and the top keeps
1,367 clk_link and 56 pclk sinks.

The request bus from partition 0, 22 um further from the center, is the one path that fails at placement:
``u_part0/req_valid`` into the request arbiter's credit registers misses by 19.9 ps with ideal clocks and
estimated wires. The top's clock tree and its repair on global routes close it; the signed-off top has +58.0 ps of
setup slack in the record run. No risk needed an RTL change: the one-cycle snoop match, every fixed latency and
the pull path's 12 cycles stay as in the base. The partition's worst paths are the response decode and the entry
state into the per-entry send registers, not the snoop match.

An earlier placement of the derivative, from a floorplan that still counted its spare clusters on release 1.2's
core (8 clusters, before commit 2bcf3fc), gave the same picture: +39.7 ps for the response decode, +88.9 ps for the
snoop match and +105.7 ps for the tracker; its top was placed before the fix of ``PARAMS`` (commit 46d2077) and
had +4.0 ps on the request bus.

After the flow
--------------

Both configurations went through the whole flow on the first attempt, and the whole sign-off of each level
passed in the record runs of commit 545f833's layouts (``make signoff SIGNOFF_FLAGS=--record``, with
``CONFIG=e32`` for the derivative):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - base
     - derivative
   * - partition setup and hold slack
     - +93.1 ps, +6.2 ps
     - +95.3 ps, +5.0 ps
   * - partition power (goal)
     - 4.065 mW (4.09)
     - 4.423 mW (4.78)
   * - top setup and hold slack
     - +77.5 ps, +6.5 ps
     - +58.0 ps, +5.8 ps
   * - top power with partitions and SRAMs (goal)
     - 70.90 mW (71.6)
     - 74.07 mW (86.7)

The derivative's partition draws 4.42 mW against the 4.73 mW that the plan derived from the base's breakdown
(``make power-breakdown`` on both record runs). Its clock tree buffers draw 1.273 mW, 8% more than the base's
where the derivation took the registers' 19%; the pair rows 0.116 mW, 31% more where it took 64%, since each row
sits behind its own clock gate; and the tracker and snoop units did not grow (0.140 and 0.136 mW), while the port
buffers grew from 0.164 to 0.212 mW.
