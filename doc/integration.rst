======================
Jacana-WBO integration
======================

Jacana-WBO is delivered as one hard block, ``wbo_top``, in the ASAP7 kit. It sits between the eight L2
slices, which reach it on its north edge, and the CXL link layer and the APB bus, which reach it at the
center of its south edge. It has one supply pair, VDD and VSS, taken from M7 straps over the whole die.
The behaviour at the ports is specified in the Jacana-WBO interface and the structure in the Jacana-WBO
plan.

Configurations
==============

From release 1.5 the block is built in two configurations from one RTL, one testbench and one flow. They
differ only in the depth of each partition's table, ``ENTRIES``. The modules keep their names, ``wbo_top`` and
``wbo_part``, in both, and the configurations are told apart by their sign-off names and build folders.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - item
     - base
     - derivative
   * - ``ENTRIES``
     - 25
     - 32
   * - sign-off names
     - ``wbo_part``, ``wbo_top``
     - ``wbo_part_e32``, ``wbo_top_e32``
   * - design descriptions
     - ``designs/wbo_part.json``, ``designs/wbo_top.json``
     - ``designs/wbo_part_e32.json``, ``designs/wbo_top_e32.json``, with the define ``WBO_ENTRIES=32``
   * - make, build folder
     - ``CONFIG=base`` (the default), ``build``
     - ``CONFIG=e32``, ``build/e32``
   * - ``ID``, ``PARAMS``
     - 0x5742_4F03, 0x0000_0019
     - 0x5742_4F03, 0x0000_0020
   * - partition outline
     - 54.864 x 112.320 um, as release 1.4
     - 61.236 x 125.550 um
   * - partition pitch
     - 64.512 um (112 x 0.576 um)
     - 70.848 um (123 x 0.576 um)
   * - die
     - 508.194 x 171.990 um, as release 1.4
     - 558.900 x 185.220 um
   * - power goal, partition
     - 4.09 mW
     - 4.78 mW, derived in the plan
   * - power goal, top with its partitions and SRAMs
     - 71.6 mW
     - 86.7 mW
   * - host round trip at full slice rate, 1.25 GHz
     - 54.4 ns (68 clk_link cycles)
     - 76.8 ns (96 clk_link cycles)

The derivative's partition outline comes from its first synthesis (30,021 cells, 4,031 um² of cell area) at
62% utilization with the spare cells counted, and its die follows from the partition by the pitch rule (the
Jacana-WBO plan, section Release 1.5). Its partition goal is derived in the plan from the base's power
breakdown, and lies above the 4.5 mW target, which was set for a partition of 25 entries. The measured
outlines and power of both configurations are in run record Release 1.5.

What differs for the chip is the outline, the positions of the pins along the north and south edges, the power
and the host round trip that each configuration keeps at full slice rate (section Speed grades). Ports, pin
edges and layers, clocks, modes, port budgets, exceptions, the power grid rules and the set of hand-off views
are the same in both, so the rest of this document holds for both unless it names a configuration.

Firmware tells the two apart by ``PARAMS[5:0]``, which reads the table depth (0x19 or 0x20). ``ID`` reads the
same in both.

Building each configuration
---------------------------

Every make target builds the base unless ``CONFIG=e32`` is given, which builds the derivative in
``build/e32`` under its own sign-off names, with the define of its design descriptions. A target name with the
prefix ``e32-`` does the same (``make e32-handoff``).

================================== =========================================================================
command                            result
================================== =========================================================================
``make signoff``                   the base from the RTL to GDS, its whole sign-off and checks, in ``build``
``make signoff CONFIG=e32``        the same for the derivative, in ``build/e32``
``make signoff-both``              both, one after the other, the derivative even where the base fails
``make handoff``                   the base's hand-off views, in ``build/handoff``
``make handoff CONFIG=e32``        the derivative's hand-off views, in ``build/e32/handoff``
================================== =========================================================================

The proof of the RTL against release 1.4.1 (``make rtl-equiv``) runs in the base only, since release 1.4.1 has
25 entries. Other targets, each for the configuration given:

==================== ==========================================================================================
target               what it does
==================== ==========================================================================================
``power-breakdown``  the breakdown of each level's signed-off power by group, module, register group and clock
                     domain, in ``power`` of the build folder
``enable-duty``      the load rate of each gated register group on the workload run
``rtl-equiv``        the proof of each level's RTL against release 1.4.1; ``rtl-equiv-bad`` on a wrong enable, a
                     wrong carry and ``PARAMS`` one entry short
``spare-inventory``  the spare cells of each routed level by type and cluster, and the farthest cell from a cluster
``spare-map``        a change file mapped onto the free spares of the routed top, with the edits
``eco-compare``      the metal-only stage of the mapped change on the routed top, compared with its start
``part-risks``       the placed partition's worst setup paths by unit and its clock sinks; ``top-risks`` the same
                     for the top
``part-bench``       the partition-level bench, which checks every partition channel at the ports
``flat-bad``         the flat check on a period cut below the measured slack and on late clocks, which must fail it
``flat-slower``      flat timing of the layouts at the 1.0625 GHz period, both corners
``speed-grade``      the setup endpoints under 30 ps by class, and the port-register clock windows
``handoff-bad``      the readbacks on spoiled copies of the partition's views, which must fail them
``latency-stages``   the cycle of each step from a pull to its first data beat
``top-breakdown``    the top's cells by module
``top-picture``      pictures of the routed top and partition
``model``            the protocol models (Debian package rumur), outside CI
==================== ==========================================================================================

Instantiation
=============

``wbo_top`` has no parameters. It contains the blocks below, and every other instance in its netlist is a
standard cell of the kit.

================================= ================== ====================================================
instance                          module             content
================================= ================== ====================================================
``u_part0`` to ``u_part7``        ``wbo_part``       one hardened partition layout, placed eight times in
                                                     R0, with the configuration's ``ENTRIES`` fixed in the
                                                     layout
``u_ram0`` to ``u_ram7``          ``wbo_line_ram``   the wrapper of one ``fakeram7_64x256`` SRAM macro
``u_reset``, ``u_phase``          ``wbo_top_*``      link reset synchronizer and pipeline, phase reference
``u_req_arb``, ``u_data_arb``     ``wbo_top_*``      request and data arbiters over the partitions
``u_rsp_in``, ``u_snoop``         ``wbo_top_*``      H2D response fan-out, snoop queue and response merge
``u_apb``, ``u_status``           ``wbo_top_*``      APB registers and the status read handshake
``u_config_sync``                 ``wbo_sync``       two-stage synchronizer of ``CONFIG`` into clk_link
================================= ================== ====================================================

The RTL of the block, for chip simulation, is the file list of the configuration's design description of the
top, compiled with the defines that the description gives. The derivative needs ``WBO_ENTRIES=32``, and
without it the same files build the base. In the RTL ``scan_out`` is tied to 0. Only the netlists carry the
scan chains.

Outline and pins
================

The base's outline is 508.194 x 171.990 um (87,404 um², aspect ratio 2.95), with its origin at the lower left.
These are the figures of the routed top of release 1.2, which releases 1.3 and 1.4 keep, and of its whole
sign-off run recorded in ``runs/signoff.csv``, within the outline limit of 90,000 um². The eight partitions
stand in a row along the north edge at a pitch of 64.512 um, partition N at x = 0.864 + 64.512 N um, with their
lower edges about 56.8 um above the origin. The derivative's outline is 558.900 x 185.220 um (103,519 um², aspect ratio 3.02)
within its limit of 110,000 um², with its partitions at a pitch of 70.848 um. The SRAMs stand in a band along the south edge, each under its partition, with the
column logic beside them. The standard-cell rows (0.27 um, site 0.054 um) run the whole width and stop one
row short of the north and south edges, so that the grid ends clear of the pins there.

Pins stand on the north and south edges only, on the same layers and in the same order in both
configurations. The table is listed from the base's routed top of release 1.2.

======= ====== ====== ============================================================================
edge    layer  pins   place (x from the west edge)
======= ====== ====== ============================================================================
north   M3     4,632  579 for each slice, on the M3 tracks of partition N's own slice pins and straight
                      above them, from 2.853 um (``slc0_hdr[0]``) to 505.305 um (``slc7_valid``),
                      ``clk_slcN`` among them near the middle of its partition
south   M5     194    ``clk_link`` at x = 254.076 um, ``scan_en``, the scan ports and part of the
                      CXL channels, between x = 228.684 and 273.996 um
south   M3     406    ``pclk``, ``presetn``, ``link_rst_n``, the APB port and the rest of the CXL
                      channels, between x = 228.753 and 272.457 um
east    none
west    none
======= ====== ====== ============================================================================

The slice pins of slice N run from west to east in this order: ``slcN_hdr[0]`` to ``[63]``,
``slcN_line[0]`` to ``[224]``, ``clk_slcN``, ``slcN_line[225]`` to ``[511]``, ``slcN_ready``,
``slcN_valid``. Their spacing is about 90 nm on average, two and a half M3 tracks. On the south edge the
pin placer chooses M3 or M5 for each pin. It keeps ``d2h_data_payload``, ``d2h_req_addr``,
``h2d_req_addr``, ``apb_pwdata``, ``apb_prdata``, ``scan_in`` and ``scan_out`` each in bit order, and
places the rest freely in the range. In the derivative the north pins of each slice stand above its partition
at the wider pitch, and the south pins stand at the center of its wider south edge, so every x position
differs from the table. The LEF abstract of each configuration's hand-off gives every pin's exact shape.

Layers and keep-outs
--------------------

The block uses every layer from M1 to M7 across its whole outline, and the chip must route over it on M8 and
M9 only. Over the partitions, which route on M1 to M6, the top uses M7 alone.

======= ======================================================================= =====================
layer   use inside the block                                                    chip over the block
======= ======================================================================= =====================
M1, M2  cell pins, supply rails and M2 signal routing                           no
M3, M4  signal routing and the M3 pins, blocked over each SRAM                  no
M5, M6  signal routing, supply straps and the M5 pins                           no
M7      top signal routing, and the supply straps that are the block's pins     no
M8, M9  not used                                                                routing and supply
======= ======================================================================= =====================

The block sets no halo of its own outside the outline. Every row ends in an end cap at the east and west
edges, and the pins lie at the outline, so the chip reaches each pin from outside on the pin's own layer.
The north edge is dense. Each slice must bring its 579 wires to the stretch of M3 pins above its partition
(52 um in the base, wider in the derivative), so a slice is best placed straight north of its partition, in
slice order from west to east.

Clocks
======

=============== ========== ====================== ========== =========================================
clock           pin        functional period      shift      setup and hold uncertainty (functional)
=============== ========== ====================== ========== =========================================
``clk_link``    south, M5  800 ps                 10 ns      24 ps and 10 ps
``clk_slcN``    north, M3  3,200 ps, output       10 ns      96 ps and 10 ps
``pclk``        south      10 ns                  10 ns      300 ps and 10 ps
=============== ========== ====================== ========== =========================================

In shift every clock has 300 ps of setup uncertainty and 10 ps for hold.

Speed grades
------------

The sign-off grade of release 1.3 is 1.25 GHz, with clk_link at 800 ps. Releases 1.0 to 1.2 were signed off
at 1.0625 GHz (941 ps), and the layout of release 1.3 serves a part at that speed as well. The port budgets in
this document are outside the block and keep their values at both speeds.

A slice keeps one line per clk_slc cycle only while the host pulls each line soon enough after its request. The
host round trip that still gives full slice rate is ``ENTRIES`` clk_slc cycles less the block's own 32
clk_link cycles, as the bench's far-host phase measures them.

==================== ==================================== ======== ==========
speed grade          ``ENTRIES`` clk_slc less 32 clk_link base     derivative
==================== ==================================== ======== ==========
1.25 GHz             ``ENTRIES`` x 3.2 - 32 x 0.8 ns      54.4 ns  76.8 ns
1.0625 GHz           ``ENTRIES`` x 3.764 - 32 x 0.941 ns  64.0 ns  90.3 ns
==================== ==================================== ======== ==========

A host that answers 88 clk_link cycles (70.4 ns) after each request limits the base at 1.25 GHz to about
16.67 GB/s per slice, 25 lines in a round trip of 120 cycles, while the derivative keeps the full rate
(20.00 GB/s). The testbench's two-slice streaming run measures this case as ``FIGURE far_host_slice_gbps`` (see
run record Release 1.5).

The hand-off views are timed at 800 ps. Each level's Liberty views are written from its functional constraints
at that period, one corner per session, the resolved SDCs carry the same period, and the readback times the
views against clk_link at 800 ps. A chip that runs the block at 1.0625 GHz creates clk_link at 941 ps in its
own constraints.

clk_link
--------

clk_link comes from the chip PLL to the pin at the center of the south edge. Inside, one balanced tree
serves the top's registers and the eight partition clock pins at the middle of each partition's south edge,
and the top's registers are balanced with the partition leaves. Each SRAM's clock runs through a clock gate
enabled by its chip enable; the gate stands beside the SRAM's clock pin. The flat timing run on the layouts of
release 1.3 (run record Release 1.3, and the Jacana-WBO clock path groups) measured a clk_link insertion of
396 ps and 405 ps for the divided clocks at the slow corner, against limits of 595 ps and 715 ps. Over every
pair of registers that exchange data the largest skew was 56.1 ps within clk_link and 55.0 ps between clk_link
and a divided clock, within the 100 ps limit. The chip's clock tree must treat the ``clk_link`` pin as a sink that
carries this insertion, so that the link layer's registers are clocked with the block's port registers.

clk_slcN
--------

Each partition divides clk_link in its own clock gate and drives the result out as ``clk_slcN``, taken from
the nearest leaf of its clk_slc tree through a port buffer. The clock rises once in every four clk_link
cycles, at the clk_link edges that begin cycles with phase 0, and is high only for the high half of that
clk_link cycle, about 400 ps. Only its rising edge may be used.

Slice N must launch ``slcN_valid``, ``slcN_hdr`` and ``slcN_line`` and capture ``slcN_ready`` on the
rising edge of ``clk_slcN`` as received from the block. The slice port's budgets count from that edge at the
block's pin, 1.5 ns each way of the 3,200 ps period. The slice's own clock tree from the pin is part of its
share. The minimum delays are 0, so the slice must hold its outputs past the ``clk_slcN`` edge at the pin,
and its own registers must meet hold for a ``slcN_ready`` that can change from that edge on.

Phase reference
---------------

The top holds ``phase_ref``, a 2-bit count of clk_link edges without reset, and sends each partition
``phase_mark``, high in the cycles with ``phase_ref`` = 3. A partition aligns its divider to the mark while
its reset is held, so after the first link reset all eight ``clk_slcN`` rise at the same clk_link edges, and
later resets do not move them. Neither ``phase_ref`` nor ``phase_mark`` reaches a pin. The chip sees the
phase only through the ``clk_slcN`` pins, and it is defined only after the first link reset (see Power-up).

pclk
----

pclk is the APB clock, 10 ns, asynchronous to clk_link. Every crossing between the two passes a two-stage
synchronizer or a request and acknowledge handshake, so the chip needs no relation between their sources.

Scan shift
----------

In shift mode ``scan_en`` is high, clk_link and pclk run at 10 ns (100 MHz), and every clock gate of the block
is held open, the divider gates of each partition among them, so ``clk_slcN`` carries clk_link itself. ``scan_en`` is static in each mode. It
must be low in functional operation and must settle before the first shift edge.

Resets
======

``link_rst_n`` is asynchronous at the pin and active low. The block synchronizes it in two stages at edges 1
and 2, loads its own link-domain reset at edge 3 and the partitions' resets at edge 4, counted from the last
clk_link edge before the pin changes. It must stay low for at least 32 clk_link cycles with clk_link running.
From cycle 3 after assertion no H2D credit output is high, from cycle 4 no D2H valid, and from cycle 9
``slcN_ready`` is low (cycle 12 in the first reset after power-up). A partition's logic enters the reset only
after the ``clk_slcN`` edge that loads ``slcN_ready`` low, so no line is taken while it is in reset. In silicon the synchronizer can resolve one cycle later,
which delays every cycle number here by one.

``presetn`` is the APB reset, active low and synchronous to pclk. It is used without a synchronizer, so it
must meet pclk's setup and hold at the pin (its budget is under Port budgets), and it must stay low for at
least 2 pclk cycles. It resets ``CONFIG`` to 0xFF and the pclk side of the crossings only, and leaves link
traffic running.

The two resets are independent, and the Jacana-WBO interface, section Resets, gives what each one alone does
to traffic in flight.

From release 1.1 the link reset is also the only way out of a GO_ERR_WritePull. The host sends it for a write
that it has failed, the block sends the data, and from then on it gives that partition no D2H request grant,
so that no flag write behind the failed write reaches the host. ``ERROR[31:24]`` shows which partitions are
held and ``ERROR`` bit 3 that any is. The held partition's slice stops once its table is full, while the
other seven go on. The chip's error handling must read ``ERROR``, deal with the failed write and then assert
``link_rst_n``, which clears the hold and both fields. Both are needed after power-up and after a scan shift. After a shift, edge 1 is the
first clk_link edge after ``scan_en`` falls, and clk_link must be back at its functional period (800 ps).

Power-up
--------

At power-up every flop holds an arbitrary value, ``phase_ref`` included. ``link_rst_n`` must be low at the
first clk_link edge, which counts as edge 1 of the first reset, and clk_link must run through the reset.

=================================================== ==========================================================
output                                              in the first reset after power-up
=================================================== ==========================================================
``d2h_*``, ``h2d_rsp_crd``, ``h2d_req_crd``         arbitrary up to cycle 3, then no valid and no credit
                                                    return
``clk_slcN``                                        arbitrary phase until its partition aligns at edge 8 at
                                                    the latest, then rising at phase 0 edges, the first by
                                                    edge 12
``slcN_ready``                                      arbitrary until the first ``clk_slcN`` rising edge from
                                                    edge 6 on, so low from cycle 12
``apb_pready``, ``apb_prdata``, ``apb_pslverr``     arbitrary until a pclk edge samples ``presetn`` low
``scan_out``                                        meaningful only in shift
=================================================== ==========================================================

Every output other than ``scan_out`` is therefore defined from cycle 12 of the first reset, and the APB
outputs once ``presetn`` has been sampled low.

Credits after a link reset
--------------------------

The link reset clears the credit state of both sides of every CXL channel, so the link layer must reset its
own credit state with it. Cycles count from the last clk_link edge before ``link_rst_n`` rises.

==================================== =================================================================
port                                 first use after release
==================================== =================================================================
``d2h_*_crd``                        counted from cycle 3. The link layer must return no D2H credit
                                     before cycle 16 of its own release.
``h2d_rsp_crd``, ``h2d_req_crd``     first return in cycle 24 (``CRD_START``), then one per cycle while
                                     owed, 4 on each channel. The link layer must count returns from
                                     cycle 16 of its own release at the latest.
``h2d_rsp_*``, ``h2d_req_*``         from cycle 25, on the first credit
``d2h_*`` messages                   a credit returned in cycle c can be spent from cycle c+2, and the
                                     first request is on ``d2h_req`` in cycle c+4 at the earliest
``slcN_ready``                       high by cycle 20
``STATUS[0]``                        clears within 3 pclk cycles after edge 3
==================================== =================================================================

The block's and the link layer's releases may resolve up to 4 clk_link cycles apart. These cycle numbers keep
at least 4 more cycles of margin in both directions, so no credit is lost.

Port budgets
============

A budget is the share of the clock period that lies outside the block. The CXL and APB budgets count from the
mean clock arrival at the block's own port registers, which share one clock branch for each interface. The
slice budgets count from ``clk_slcN`` at the block's pin. Every minimum delay is 0. Times are in ps.

Functional mode:

============================================== ================== ====== ====== ==================
ports                                          clock, reference   in     out    left inside
============================================== ================== ====== ====== ==================
``h2d_*`` inputs, ``d2h_*_crd``                clk_link, mean     425           351
``d2h_*`` outputs, ``h2d_*_crd``               clk_link, mean            470    306
``slcN_valid``, ``slcN_hdr``, ``slcN_line``    clk_slcN, pin      1,500         1,604
``slcN_ready``                                 clk_slcN, pin             1,500  1,604
``apb_*`` inputs, ``presetn``, ``scan_in[35]`` pclk, mean         5,000         4,700
``apb_*`` outputs, ``scan_out[35]``            pclk, mean                5,000  4,700
``scan_in[34:0]``, ``scan_out[34:0]``          clk_link, mean     100    100    676
``link_rst_n``                                 none               800           bound to the first
                                                                                synchronizer stage
``scan_en``                                    static                           held at 0
============================================== ================== ====== ====== ==================

Shift mode, with every clock at 10 ns:

=============================================== ================= ====== ======
ports                                           clock, reference  in     out
=============================================== ================= ====== ======
every clk_link port, ``scan_*[34:0]`` included  clk_link, mean    5,000  5,000
slice ports                                     clk_slcN, mean    5,000  5,000
``apb_*``, ``presetn``, scan bit 35             pclk, mean        5,000  5,000
``scan_en``                                     static                   held at 1
=============================================== ================= ====== ======

The chip's constraints must match the block's as follows.

* Create clk_link at 800 ps (10 ns in shift) and pclk at 10 ns at the block's pins, and ``clk_slcN`` as a
  generated clock on each ``clk_slcN`` output, ``-edges {1 2 9}`` of clk_link in functional mode and
  ``-divide_by 1`` in shift, as the block's constraints do.
* Keep each outside path within its budget, counted as in the table, and meet hold outside the block with
  the minimum delays at 0.
* The block was timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF.
  A heavier load must be timed with the block's Liberty views.
* Uncertainty and derates must be no smaller than the block's, which are the values in the clock table
  above, 5% early and late on cells and nets, and 10% on the SRAM, whose view is typical only.
* Timed flat, the chip must keep the block's exceptions below. A false path or an asynchronous clock group
  between clk_link and pclk would remove the crossings' bound.

Exceptions
----------

The block's constraints carry these exceptions, each with its reason in the constraint file. The top's whole
sign-off run of release 1.2 recorded in ``runs/signoff.csv`` counts 18 exceptions over 9,312 endpoints.

==================================================== ================ ====================================
exception                                            modes            reason
==================================================== ================ ====================================
``set_case_analysis`` on ``scan_en``, 0 or 1         both             selects the functional or the scan
                                                                      input of every scan flop, and in
                                                                      shift holds every clock gate open
``set_multicycle_path -setup 4`` and ``-hold 3``     functional, top  the partition's timing view presents
between each ``clk_slcN`` and clk_link, both ways                     its slice registers on clk_link, but
                                                                      they launch and capture only at
                                                                      clk_slc edges, every fourth edge
``set_max_delay 800 -ignore_clock_latency`` and      both             ``link_rst_n`` is asynchronous and
``set_false_path -hold`` from ``link_rst_n``                          enters a two-stage synchronizer
``set_max_delay 800 -ignore_clock_latency`` and      both             pclk and clk_link are asynchronous,
``set_false_path -hold`` between clk_link and pclk,                   and every crossing passes a
both ways                                                             synchronizer or a handshake
==================================================== ================ ====================================

The multicycle paths are needed only where the partition is read as its view. The flat constraints read the
slice registers on clk_slc and leave them out, and flat timing of the same paths without the exception meets
setup by 1,621 ps and hold by 79.9 ps at the slow corner (row flat-release of the table of runs). The divider
phase bench checks in every cycle that each ``clk_slcN`` rises only at the clk_link edges that begin phase 0,
the relation that the multicycle paths assume (Jacana-WBO divider phase report). In the flat shift constraints the case analysis is set on the
scan enables of the scan flops instead of the port, because the timer passes no rising edge through a clock
gate whose test enable is tied high. The flat timing run found that no exception covers a path between
clk_link, clk_trk and clk_slc (Jacana-WBO clock path groups, section Exceptions).

Power
=====

The supply pins are the top's M7 straps, VDD and VSS in pairs that run north to south over the whole core.
The chip's grid joins them from M8 with V7 vias, anywhere along the straps.

========= ======= ========== ====== ======= ====== ====== ==============================================
level     layer   direction  width  spacing pitch  offset where
========= ======= ========== ====== ======= ====== ====== ==============================================
top       M7      vertical   0.544  0.256   7.296  1.864  whole die, the supply pins, about nine pairs
                                                          to a partition pitch (ten in the derivative)
top       M6      horizontal 0.288  0.096   5.4    0.513  band, channel and the strip above
top       M5      vertical   0.12   0.072   5.4    0.3    band, channel and the strip above
top       M5      vertical   0.12   0.072   5.4    1.0    over each SRAM, to its M4 supply stripes
top       M1, M2  rails      0.018                        standard-cell rows
partition M6      horizontal 0.288  0.096   5.4    0.513  the partition's supply pins, joined by the
                                                          top's M7 straps
partition M5      vertical   0.12   0.072   5.4    0.3    whole partition
partition M1, M2  rails      0.018                        standard-cell rows
========= ======= ========== ====== ======= ====== ====== ==============================================

Sizes are in um, and each offset is from the core's lower left corner. The V6 arrays to M7 stand at a cut
pitch of 0.08 um.

The static IR-drop limit of 3% is shared between the two levels, 1.5% each (10.5 mV at 0.7 V), because a
partition's drop adds to the top's drop at its pins. The partition's figure counts from its M6 pins and the
top's from the M7 pins, so the drop of the chip's own grid down to the M7 pins is outside this budget.

========== ======= ========== ==================================================
level      limit   measured   run
========== ======= ========== ==================================================
partition  1.5%    0.227%     whole sign-off, ``part-r13-d`` in the table of runs
top        1.5%    0.392%     whole sign-off, ``top-r13-f`` in the table of runs
========== ======= ========== ==================================================

The whole sign-off runs of release 1.3, recorded in ``runs/signoff.csv``, report 4.043 mW for each partition and
71.01 mW for the top with its partitions and SRAMs, on the bench's workload at 800 ps, about 101 mA at 0.7 V
(release 1.2 at 941 ps: 3.44 and 64.14 mW).
Each SRAM counts its typical Liberty view's power (0.85 mW on the workload, with its clock gated by its chip
enable) plus the 3.0 mW that the limits add to each instance, so the SRAMs' part of the drop and the power
are estimates.

The derivative's grid follows the same rules over its larger outline. Its partitions draw more for their
larger tables, and its goals are given in section Configurations. The power and IR drop of both
configurations' release runs are in run record Release 1.5.

Scan
====

The block has 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``, all on the south edge. Partition p's
chain c is at bit 4p + c and passes straight from the pins to the partition's own pins. Bits 32 to 34 are the
top's clk_link chains and bit 35 is its pclk chain. No chain mixes clk_link and pclk flops or ends on a
synchronizer's first stage.

========= ========= ======= ================================================================
bits      clock     chains  content
========= ========= ======= ================================================================
0 to 31   clk_link  32      each partition's scan flops, in four equal strips from the west
32 to 34  clk_link  3       the top's clk_link scan flops, in three equal strips from the west
35        pclk      1       every pclk scan flop of the top
========= ========= ======= ================================================================

The chain lengths below are traced from the routed netlists of release 1.3 by the scan shift simulation
(``make scan``, chain files ``build/sim/scan/part.chains`` and ``top.chains``), which passed through all 36
chains. The longest chain, 1,266 flops, takes 12.7 us to load at 100 MHz. These are the base's figures. The
derivative's partition holds more flops for its seven extra entries, so its four chains are longer, and the
scan shift simulation of its release run traces them in ``build/e32/sim/scan`` (run record Release 1.5).

========================== ========== ============================================
chains                     flops      note
========================== ========== ============================================
each partition's four      1,265 or   alternating, 5,062 scan flops a partition
                           1,266
top, clk_link (bits 32-34) 442, 443,  the snoop queue's gated flops among them
                           443
top, pclk (bit 35)         51
========================== ========== ============================================

Every scan flop of the kit drives the next one from its inverted output, so a chain inverts once at every flop, and the traced chain file gives
each chain's count of inversions.

To shift, set ``scan_en`` high and run clk_link and pclk at 10 ns. The outputs toggle during shift, so the
link layer and the slices must ignore the block. ``link_rst_n`` and ``presetn`` may stay low through the
shift. To return to functional mode, lower ``scan_en``, bring clk_link to its functional period (800 ps), and
keep ``link_rst_n`` low for at least 32 clk_link cycles and ``presetn`` for at least 2 pclk cycles after
``scan_en`` falls.

Spare cells and metal-only changes
==================================

Both levels of both configurations hold spare clusters for changes after the base layers, placed by the rules
of release 1.4 with every standard cell within 27 um of a full cluster. Each cluster holds inverters, a buffer,
two- and three-input NAND and NOR gates, an AOI21, an OAI21, an XOR2, an AOI22 (the multiplexer's AOI form),
tie-high and tie-low cells, and one spare flop for each clock domain whose registers stand around it, all in the
kit's ``_SRAM`` flavour, inputs on the cluster's tie-low cell, outputs open, and each spare flop a sink of its
domain's clock tree. Spare flops sit on no scan chain. Spare cells are named ``spare_c<cluster>_<cell>_<n>``, and
``make spare-inventory`` lists them by cluster. In release 1.4 the partition held 8 clusters (290 cells, 1.1% of
its standard cells) and the top 50 (961 cells, 6.7%). The counts of release 1.5's layouts are in run record
Release 1.5. Release 1.4.1's function is in the RTL from release 1.5, so every spare of these layouts is free.

A later metal-only change of the top is made by the method of release 1.4.1, with the scripts in
``flow/metal_eco``:

#. The change is written gate by gate on the spares' cells, in terms of existing registers (their output QN or
   the net on their D pin), port buffers and its own nets. Release 1.4.1's change,
   ``tests/cases/status_error.change`` (31 gates and 3 flops), is the example.
#. ``make spare-map SPARE_MAP_CHANGE=<file>`` maps it onto the nearest free spares of the routed top and writes
   the edits and the map in ``spare_map`` of the build folder. A gate that finds no free spare of its kind stops
   the map, and the change must then be written with the kinds that remain.
#. ``make eco-compare`` runs the stage of the change on the routed and filled top. The edit applies only
   connections and refuses any edit that adds, removes, moves or resizes a cell (``make eco-edit-bad`` shows the
   refusal). The changed nets are routed with every other net held, their wiring is spliced into the start
   database, and every cell, pin, supply net and untouched net of the result is compared with the start.
   ``ECO_LAYERS`` names the layers that the changed nets may use, and ``make eco-gds`` streams the result.
#. The change needs a sign-off configuration of its own that holds the result to a frozen table from the
   released top, as release 1.4.1's ``wbo_top_eco`` did. Each changed net is routed again whole, so the masks
   that a change costs are those of every layer that its nets used (release 1.4.1: M1 to M7 and V1 to V6).

``make signoff`` runs the method end to end on the routed top of each configuration with release 1.4.1's change
(map, edit, route, splice, compare and stream, in ``metal_eco`` of the build folder) and the refused cell change,
as a check that a change of that size still finds its spares and that the stage still works; the changed top is
not signed off. Release 1.4.1 itself, with its patches, its configuration ``wbo_top_eco``
and its hand-off, stays at its commit, 2e585b1 (run record Release 1.4.1). Rebuilt from there, its sign-off now
fails the lock item, as the sign-offs of releases 1.0 to 1.3 do, because the specification's lock now holds
the derivative's limits and no longer those of ``wbo_top_eco``.

Hand-off views
==============

``make handoff`` collects the views below of one configuration into ``handoff`` of its build folder
(``build/handoff`` for the base, ``build/e32/handoff`` with ``CONFIG=e32``) with a manifest of every file, the
stage that made it and the commit, and reads each view back once in a session of its own (``READBACK.txt``
beside the manifest). The parasitics come from the configuration's own sign-off run. The hand-off of each
release is built from its released layouts, and its run record quotes the manifest.

Both configurations name their cells ``wbo_top`` and ``wbo_part`` in every view, so a chip must take all of the
block's views from one configuration's folder.

===================== ===================================== ============================================
view                  corners or modes                      note
===================== ===================================== ============================================
GDS                   one                                   the top merged with the cells and the
                                                            partition. The SRAM cell is empty, since the
                                                            kit draws no SRAM layout
LEF abstract          one                                   pins on their layers, obstructions over the
                                                            layers that the block uses
Liberty               slow, fast, typical                   estimate (see below)
Verilog netlist       one, and one with supply pins         the first without taps and fillers, for
                                                            timing and simulation, the second with every
                                                            cell, for LVS. Both hold the partitions as
                                                            ``wbo_part`` instances
SPEF                  slow, fast, typical                   the sign-off command's extraction of the
                                                            layout it judged, from the one rule set of
                                                            the kit, so they hold the same parasitics
SDC                   ``func``, ``shift``                   copies of the block's constraints that stand
                                                            alone: the reference pins that the sign-off
                                                            helper chose for each port group are written
                                                            in
routed databases      top and partition                     final stage of each level
===================== ===================================== ============================================

The corners are those of the kit, slow (SS, 0.63 V, 100 C, max RC), fast (FF, 0.77 V, 0 C, min RC) and
typical (TT, 0.70 V, 25 C).

The SRAM has a typical view only (0.7 V, 25 C), derated by 10% at every corner. Every figure that rests on
it is an estimate: the SRAM arcs inside each Liberty view, the SRAM's setup and hold margins and its clock
lead over the partition registers, and the share of the power and IR drop above that the SRAMs take. The
chip must place its own layout of the SRAM into the empty cell of the GDS, and only then can DRC and LVS of
the chip include it.

Open items
----------

The open items that concern the integrator are listed here. The README lists them all.

* The top's Liberty views time the slice ports against clk_link, because the partition's views present its
  slice registers on clk_link. The chip's constraints must keep the four-cycle allowance between each
  ``clk_slcN`` and clk_link that the top's functional constraints carry.
* In shift mode the top's slice ports are timed at the pin with 1.5 ns each way by the specification's limits,
  and the shift constraints give the outside 5 ns from the mean clock arrival, which holds that limit.
* Every figure that rests on the SRAM is an estimate, since its model is typical only, and the SRAM cell of the
  GDS is empty.
* One partition mutant (a slice-kind register load, which two equivalence runs did not decide) and one top
  mutant in a pair-state row of the table survive the release's draws. Neither changes an output in any bench
  run.
* The derivative's partition goal of 4.78 mW lies above the 4.5 mW target, which was set for 25 entries.
