===============
Jacana-WBO plan
===============

Jacana-WBO is the CXL.cache write-back ordering unit of the accelerator's host bridge. It takes dirty
evictions, clean evictions and ordered writes (data writes followed by a flag write) from the eight L2
slices and issues them on the device-to-host (D2H) request and data channels of the single x16 CXL port.
Each slice has its own port partition, which holds that slice's outstanding lines, orders them, and
answers the host's responses and snoops for them. The top arbitrates the eight partitions onto the D2H
channels, fans host responses and snoops out to them, keeps the channel credits and holds the APB
registers. Each partition's lines wait in a 64x256 SRAM placed at the top below the partition.

The unit is built in ASAP7 for clk_link at 1.25 GHz at the slow corner (SS, 0.63 V, 100 C). Releases 1.0
to 1.2 ran clk_link at 1.0625 GHz, and the same layout serves a part at that speed. The targets are those
of the Jacana-WBO requirements. This document is the specification of the unit's structure, clocking,
floorplan, power and budgets. What is seen at the ports and registers, with every cycle rule and every
conflict outcome, is specified in the Jacana-WBO interface. Where a figure below does not come from a run
it is marked as an estimate.

Levels and instances
====================

.. list-table::
   :header-rows: 1
   :widths: 12 28 36 24

   * - level
     - module
     - instances
     - size
   * - partition
     - ``wbo_part``
     - ``u_part0`` to ``u_part7`` in ``wbo_top``, one hardened layout placed eight times in one
       orientation
     - 25,032 cells each at 25 entries (synthesis), 27,058 placed with scan, port, clock and hold cells
       (requirement estimate 25,000)
   * - top
     - ``wbo_top``
     - the block
     - 6,689 cells of its own (synthesis), 13,543 placed (requirement estimate 14,000). Release 1.1 adds
       76 cells by a functional ECO, 68 gates and 8 flops (the GO_ERR_WritePull hold)
   * - SRAM
     - ``wbo_line_ram`` around ``fakeram7_64x256``
     - ``u_ram0`` to ``u_ram7`` in ``wbo_top``
     - macro, 33.25 x 46.8 um

The placed counts are those of the layouts built at commit cc1d954 (the run record on hold buffers by class).
The top holds less than half of the estimate because most of its logic is registers at the pins, the two
read-data chains and the snoop queue, and no function of the plan needs more. Nothing was added to reach a
size. A synthesis of the top that keeps every module (``make top-breakdown``, 6,774 cells in all) gives the
split below. Placement adds the port buffers, the buffers of the read-data chains, the clock tree and the
hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - module
     - cells
     - function
   * - ``wbo_top_data_arb``
     - 3,582
     - data grant, send descriptors and the two read-data chains to ``d2h_data``
   * - ``wbo_top_snoop``
     - 1,250
     - snoop queue, broadcast and the merge of the partitions' results
   * - ``wbo_top_status``
     - 653
     - status counters and the read handshake
   * - ``wbo_top_req_arb`` with its round-robin arbiter
     - 650
     - request arbitration and credits
   * - ``wbo_top_apb`` with the configuration synchronizer
     - 219
     - APB registers
   * - ``wbo_top_rsp_in``
     - 171
     - H2D response input and fan-out
   * - the rest: reset, phase reference, credit return, handshake synchronizers, the data round-robin
       arbiter and the top's own cells
     - 249
     -

A partition does not know its own index. The top prefixes the partition number to the entry number to
form the 8-bit command ID on the way out, and splits it on the way in. The table depth stays the
parameter ``ENTRIES`` (32, and 24 to 32 allowed). Its value follows the first synthesis of the flow,
which measures the cell count given above as a trial figure, and is recorded with that run. SRAM words
are addressed ``{entry, half}``, so the SRAM stays 64 words deep at any depth.

A line's life
=============

1. The slice offers a 512-bit line and a 64-bit header on its slice port at clk_slc. The partition takes
   it into an ingress buffer of three lines. ``slc_ready`` is a clk_slc register and is high while a
   buffer line is free and the table will have an entry for the line, counting the lines accepted but
   not yet allocated and the line accepted at the same edge.
2. At the first clk_trk edge after it is taken, the line is allocated the lowest free entry. Its address
   is compared with every valid entry through the eviction compare port, in the same clk_trk cycle as
   the snoop compare, and its dependency vectors are set.
3. The line writer copies the two half-lines into SRAM words ``{entry,0}`` and ``{entry,1}`` at clk_link.
   Reads have priority. The buffer line is freed when both halves are written.
4. An entry is eligible when both halves are written, both dependency vectors are clear, and it is
   neither cancelled nor already offered. The oldest eligible entry is loaded into the partition's
   request register. From the clk_trk edge that loads it, the entry is offered and can no longer be
   withdrawn.
5. The request register is copied into the ``req_`` channel register when that is empty, and the
   request register takes the next eligible entry at the following clk_trk edge. A partition therefore
   has at most two requests offered and not yet sent, and a snoop finds either of them offered. The top
   sends the request on ``d2h_req`` when it holds a D2H request credit. Dirty evictions use DirtyEvict,
   clean evictions CleanEvict, and data and flag writes ItoMWr.
6. The host answers by command ID with GO, WritePull, GO_WritePull or GO_WritePull_Drop. GO and the pull
   arrive in one message or two, in either order. The partition captures responses in two slots per
   clk_trk cycle. A response in the first clk_link cycle waits in a clk_link register, which is copied
   into a clk_trk register at the clk_trk edge that ends the clk_trk cycle. A response in the second
   cycle is loaded at that edge straight from the ``rsp_`` port into a second clk_trk register. Both
   are applied at the next clk_trk edge, merging two that name one entry.
7. A pull queues a data send. The top's data arbiter grants the partition a line slot, the partition
   reads the two halves on consecutive clk_link cycles, and the top sends them as two 32-byte beats on
   ``d2h_data`` with the UQID that the pull carried.
8. The entry retires when it has GO, the data answering its own pull has been read from the SRAM (or the
   pull was a Drop), and none of its own data sends (its pull's data or a forward) is still queued or
   being read, so no read can meet a reused entry. Its column is then cleared in every dependency
   vector.

Dependencies
============

Each entry holds two vectors of ``ENTRIES`` bits, one bit per other entry.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - vector
     - set at allocation for
     - cleared when
   * - same-line
     - every older valid entry to the same line, of any kind
     - that entry leaves the table
   * - order (flag writes only)
     - every older entry from the slice that is a dirty eviction, data write or flag write and has not
       received GO
     - that entry receives GO, or leaves the table

Clean evictions write no memory and are never order predecessors. Because the same-line bit clears
only when the older entry leaves, at most one entry per line and partition is ever offered, and a flag
write never passes an older write to its own line whose data is still unpulled. An entry that leaves
for any reason, cancelled ones included, clears its column in both vectors. An entry allocated at a
clk_trk edge gets no bit for an entry that leaves at that same edge, because the column clear of that
edge does not reach it and the two entries would wait on each other. A flag write allocated at the edge
at which an older write receives GO may keep its order bit until that write leaves, which only delays
it.

Snoops
======

A host snoop (SnpData, SnpInv or SnpCur) enters a four-deep queue at the top. The top issues at most one
snoop per clk_trk cycle, in the first clk_link cycle of a clk_trk cycle, and only while it holds a D2H
response credit, which the snoop reserves. The snoop goes to all eight partitions at once. Each partition
compares the 46-bit address with every valid entry and with every line waiting in its ingress buffer in
exactly one clk_trk cycle, decides, and returns ``snpres_hit`` and ``snpres_fwd`` a fixed
``SNP_RESULT_LATENCY`` (5) clk_link cycles after the broadcast. The top merges the eight results without a
handshake and sends one ``d2h_rsp`` per snoop, in snoop order, RspIFwdM if a partition forwards and
RspIHitI otherwise. The unit keeps no cached copy, so the three snoop kinds are handled alike.

Within a partition the youngest matching dirty eviction whose pull has not been processed decides. If it
has no recorded hit it forwards its line and the hit is recorded. It is also cancelled if not yet
offered, and then stays in the table, still matching, until its forward has been read, so a second
snoop answers RspIHitI. If it already has a recorded hit the answer is RspIHitI. Every other matching
dirty eviction with an unprocessed pull records the hit, and one not yet offered is cancelled and leaves
once its line is in the SRAM. A matching clean eviction with an unprocessed pull records the hit, so its
later pull data carries Bogus. A line still in the ingress buffer is allocated in the snoop's clk_trk
cycle and matched as an entry, and a forward for it is queued at allocation and waits until both halves
are written. Lines allocated, pulls applied and requests loaded in the snoop's clk_trk cycle are ordered
before it. The top's path for snoops is longer than its path for responses, so a response that reached
the pins before a snoop is applied first. The full outcome table and the cycle rules are in the
Jacana-WBO interface, section Snoops.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 28

   * - clock
     - source
     - period
     - drives
   * - clk_link
     - top input ``clk_link`` from the chip PLL
     - 800 ps
     - top logic, SRAMs, every partition boundary register, line writer
   * - clk_trk
     - clk_link gated to one pulse in two, in each partition
     - 1,600 ps
     - table, ordering tracker, response handler, snoop match
   * - clk_slc
     - clk_link gated to one pulse in four, in each partition
     - 3,200 ps
     - slice port and ingress buffer, forwarded to the slice as ``clk_slc_out``
   * - pclk
     - top input ``pclk``, asynchronous to the others
     - 10 ns
     - APB registers

Phase reference
---------------

The top holds ``phase_ref``, a 2-bit counter that advances by one at every clk_link rising edge and has
no reset. Nothing but clk_link changes it, so it runs through every link reset. A two-state simulator
starts it at any value, and a four-state simulation gives it a start value by deposit.

The top sends each partition ``phase_mark``. It is decoded from ``phase_ref`` two counts early and passed
through two registers, one shared and one per partition like the reset pipeline, so the partition sees
``phase_mark`` high exactly in the cycles in which ``phase_ref`` is 3. These registers have no reset,
like ``phase_ref``, because the partitions align to the mark while they are held in reset.

Each partition divides clk_link with its own 2-bit counter ``phase``. While the partition's ``rst_n`` is
low, the counter loads 0 at the edge that ends a cycle with ``phase_mark`` high and increments at every
other edge. While ``rst_n`` is high it always increments and ignores ``phase_mark``. After the first reset
every partition's ``phase`` therefore equals ``phase_ref`` in every cycle. A later reset finds the counter
already aligned, so the load changes nothing and no divided clock gets a short or long period.

Clock gates
-----------

The counter's decoded phase drives the enables of two ``wbo_clock_gate`` instances (the kit's ICGx1 cell,
enable latched while the clock is low). ``scan_en`` drives the gates' test enable and holds both open.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - clock
     - enable high in phases
     - rising edges
   * - clk_trk
     - 1 and 3
     - at the clk_link edges where ``phase`` becomes 2 and 0
   * - clk_slc
     - 3
     - at the clk_link edge where ``phase`` becomes 0

Both divided clocks share clk_link's tree and their rising edges fall on clk_link rising edges. In the
constraints they are generated clocks on the gate output pins, ``-edges {1 2 5}`` for clk_trk and
``-edges {1 2 9}`` for clk_slc, and ``clk_slc_out`` is a generated clock on the partition's output port
(``clk_slcN`` at the top). Every path between clk_link, clk_trk and clk_slc is timed. A multicycle path is
allowed only where an RTL enable marks it, with a written reason and a testbench assertion on that enable.

Gated register groups
---------------------

From release 1.2, register groups that load in few cycles of the workload are clocked through gates of their
own, also ``wbo_clock_gate`` instances. The groups were chosen from the power breakdown of release 1.1 (run
record Power breakdown before release 1.2), and each has at least 16 flops.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 30 24

   * - group
     - gates
     - flops
     - enable
     - loads in the workload
   * - table header fields (``addr_q``, ``kind_q``, ``poison_q`` of each entry)
     - 25
     - 1,225
     - the entry's ``alloc_select``
     - 0.5% of clk_trk edges each
   * - table pair-state rows 8 to 24 (``age_q``, ``same_q``)
     - 17
     - 544
     - allocation of the row's entry or a lower one
     - 4.7% to 12.9%
   * - UQIDs of each entry (``pull_q``, ``fwd_q``)
     - 25
     - 600
     - the entry's ``pull_now`` or the registered ``snoop_valid``
     - 1.1%
   * - top snoop queue entries (``entry_q``)
     - 4
     - 244
     - the link domain's reset, or a push to the entry
     - 0.1%
   * - SRAM clock, in ``wbo_line_ram``
     - 8
     - the SRAM
     - the SRAM's chip enable ``ce``
     - 24.3%

The rules for a gated group follow.

* A group with a synchronous reset has its domain's reset in the enable, so that the reset acts. The table's
  header fields, pair state and UQIDs have no reset, and their enables are known once the table's valid bits
  are reset.
* An enable is a register output or a shallow function of registers, and reaches the gate before its clock.
  The snoop match decision never feeds a gate. A forward is set only in a cycle with the registered snoop
  valid, which opens every entry's UQID gate.
* Registers at the ports of either level and the partition's ``mem_*`` registers stay on ungated branches,
  and so do the slice port's ingress lines, which are the port's input registers.
* No gate adds a cycle on the pull-to-data path. The SRAM's gate is enabled by the same chip enable that the
  SRAM samples, and its clock lead is set at the SRAM pin behind the gate.
* The test enable of every gate is ``scan_en``, so every gate is open in shift mode, and every gated register
  stays on a chain and is timed in both modes. Gate enables are timed as clock gating checks at both corners.
* Where a gate's enable is exactly the group's load condition (header fields, snoop queue), the registers load
  on every edge of their gated clock. The pair state and the UQIDs keep their own load conditions behind the
  gate, because the gate also opens for a lower entry's allocation or for a snoop.

Resets
======

``link_rst_n`` is asynchronous at the pin and active low. The top synchronizes it into clk_link with a
two-stage ``wbo_sync`` and delivers it to every partition's ``rst_n`` through two more registers
(``RST_PIPE`` = 2), the same depth as the ``phase_mark`` pipeline. The first is the top's own link-domain
reset and the second is one register per partition. Counted from the last clk_link edge before
``link_rst_n`` rises, the top's own reset rises at edge 3 and the partitions' ``rst_n`` at edge 4. Inside
the partition the clk_link logic is reset by ``rst_n`` registered once more, and the clk_trk and clk_slc
logic by synchronous copies made in the clk_link domain and sampled at their own edges. On assertion the
slice port stops first: ``rst_n`` registered once (``port_stop``) loads ``slc_ready`` low at the next clk_slc
edge, and the clk_link reset rises only at the clk_link edge after that clk_slc edge, so a line taken at that
edge enters the partition before its reset and no line is taken while the logic behind the port is in
reset. The top likewise loads its readies towards the partitions and its H2D credit returns low from the
synchronizer's output, one edge ahead of its own reset. They are released
in the order clk_link, clk_trk, clk_slc, so the slice port leaves reset last. Every flop has a
synchronous reset, because the kit's scan flops have no asynchronous one. The phase reference and the
``phase_mark`` registers are the only flops without reset.

``link_rst_n`` must stay low for at least 32 clk_link cycles with clk_link running. The minimum is
derived as follows. The synchronizer can add one cycle of uncertainty, leaving 31 cycles of reset at the
partition. Of those, the slice port's stop holds the partition's own reset back by up to 5 cycles, the
counter needs up to 4 to meet a ``phase_mark``, the clk_trk and clk_slc copies need up to 2 more, and the
clk_slc logic then needs two of its own edges (8 cycles) while the partitions are aligned. That is 19
cycles, so 12 remain in reserve.

The link reset resets the credit state of both sides of every CXL channel. After release the unit counts
D2H credit returns from the first cycle its link domain is out of reset (cycle 3), and sends its first
H2D credit return in cycle ``CRD_START`` = 24. The link layer counts H2D returns from its cycle 16 and
returns no D2H credit before its cycle 16. The two releases may resolve up to 4 cycles apart, and these
cycle numbers leave at least 4 more cycles of margin on each side.

``presetn`` is the APB reset. It is synchronous to pclk, at least 2 pclk cycles long, and resets the APB
registers and the pclk side of their crossings only. The configuration register's reset value is its
operating value, so ``presetn`` alone does not stop traffic. pclk sees the link reset through the top's
own link-domain reset register and a two-stage synchronizer, and while it is asserted a read of a
link-domain register completes at once with ``apb_pslverr``. Scan shift leaves every flop undefined, so
both resets must follow it. The reset rules, with the first usable cycle of every port, are in the
Jacana-WBO interface, section Resets.

Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - clocks
     - case analysis
   * - func
     - clk_link 800 ps, clk_trk 1,600 ps, clk_slc 3,200 ps, pclk 10 ns
     - ``scan_en`` = 0
   * - shift
     - clk_link and pclk at 10 ns
     - ``scan_en`` = 1

In shift mode every clk_link-derived flop shifts on clk_link through its open clock gates. Each partition
has four chains and the top has three clk_link chains and one pclk chain, on ``scan_in[35:0]`` and
``scan_out[35:0]`` with partition p's chain c at bit 4p+c and the top's chains at bits 32 to 35 (35 is the
pclk chain). Chains never mix clk_link and pclk flops and never end on a synchronizer's first stage. The
RTL carries the scan ports and ties ``scan_out`` to 0, and the flow replaces the flops and stitches the
chains by location. The partition has 5,062 scan flops, so each of its chains is 1,265 or 1,266 flops long,
12.7 us per load at 100 MHz, and the top's clk_link chains hold 442, 443 and 443 flops (``make scan`` on the
routed netlists of release 1.2, where the snoop queue's gated flops join the top's clk_link chains).

In shift mode the open slice gate forwards clk_link itself as ``clk_slc_out``, and the slice launches and
captures on it, so the partition's slice port counts from ``clk_slc_out`` at its pin in both modes. At the top
the specification's limits time the slice ports at the pin in both modes, 1.5 ns each way. The top's shift
constraints are tighter still: they give the outside 5 ns of the 10 ns shift period from the mean clock
arrival, as for every other port, and the sign-off check finds that they hold the limit.

In the functional mode the scan ports carry no data at the clk_link rate. The tester changes ``scan_in`` and
strobes ``scan_out`` only while it shifts, in the shift mode at 100 MHz, and holds ``scan_in`` through the
functional cycles of a capture. With ``scan_en`` low every scan flop takes its functional input. The top's and
the flat functional constraints therefore give ``scan_in[34:0]`` and ``scan_out[34:0]`` a one-cycle check
against clk_link with 100 ps outside the block each way from the mean clock arrival, which the tester's steady
levels meet by far; the sign-off's port check asks for a budget above zero. That bounds them
and keeps the hold check that the shift mode needs on the same wires. Releases up to 1.2 gave them 470 ps
outside, the CXL output figure, a budget that the requirements do not set for scan ports.
``scan_in[35]`` and ``scan_out[35]``, the pclk chain, keep the APB budget. The partition's own constraints
keep its scan ports among its south ports at 235 ps.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 24 14 42 20

   * - interface
     - edge
     - ports
     - clock
   * - slice port N, N = 0 to 7 west to east
     - north
     - ``slcN_valid``, ``slcN_ready``, ``slcN_hdr[63:0]``, ``slcN_line[511:0]``, ``clk_slcN``
     - clk_slc of partition N
   * - D2H request
     - south
     - ``d2h_req_*``, credit input ``d2h_req_crd``
     - clk_link
   * - D2H data
     - south
     - ``d2h_data_*`` (256-bit beats), credit input ``d2h_data_crd``
     - clk_link
   * - D2H response
     - south
     - ``d2h_rsp_*``, credit input ``d2h_rsp_crd``
     - clk_link
   * - H2D response
     - south
     - ``h2d_rsp_*``, credit output ``h2d_rsp_crd``
     - clk_link
   * - H2D request (snoop)
     - south
     - ``h2d_req_*``, credit output ``h2d_req_crd``
     - clk_link
   * - APB
     - south
     - ``apb_*`` (APB3, 12-bit address)
     - pclk
   * - clocks, resets, test
     - south
     - ``clk_link``, ``pclk``, ``link_rst_n``, ``presetn``, ``scan_en``, ``scan_in[35:0]``,
       ``scan_out[35:0]``
     -

Between the top and each partition run the request channel (``req_``), the data send channel
(``dsend_``) with its grant ``dgnt``, the SRAM command (``mem_``), host responses (``rsp_``), snoops
(``snp_``), snoop results (``snpres_``), the error pulse ``err_rsp``, ``rst_n`` and ``phase_mark``, all at
clk_link. Every partition output is driven by a register and every partition input is registered at the
boundary. The SRAM read data goes from ``u_ramN`` straight to the top's data path and never re-enters the
partition. Every port is listed in the Jacana-WBO interface.

Floorplan
=========

The outline is about 3:1, with the slices along the long north edge. The eight partitions stand in a row
along the north edge in slice order, 10 um apart, each with its slice pins on its own north edge directly
below the top's ``slcN_`` pins. After a 10 um channel follows the SRAM band, as tall as the macro (46.8
um). Each partition's SRAM stands in the band under its partition with its pin edge facing that
partition's column logic, the top logic that serves it. The SRAMs of partitions 0 to 3 face east and
those of 4 to 7 face west, so the column logic of partitions 3 and 4 meets at the center line. The CXL
and APB pins stand at the center of the south edge with their registers behind them and the arbiters'
final stages between columns 3 and 4. The read data runs toward the center as two 256-bit AND-OR chains
in the band, one through partitions 0 to 3 and one through partitions 7 to 4, which meet at the center
before the ``d2h_data`` register. Each column's read data joins its chain beside its own SRAM. Every
column is laid out alike, because the one partition layout must meet its SRAM and column logic the same
way eight times. A routing trial of one column chooses the SRAM orientation (pin edge facing the column
logic, or turned to face the partition's south pins) and measures the congestion at the south center.
clk_link enters at the center of the south edge and feeds a balanced tree to the eight partition clock
pins at the middle of each partition's south edge.

Inside a partition data flows from north to south: ingress buffer and half-line multiplexer along the
north edge, table and ordering tracker in the middle, line writer and boundary registers along the south
edge. Partitions route on M1 to M6 and the top on M1 to M7, with only M7 over a partition.

Partition size
--------------

The average cell area is taken as 0.157 um² (about 10.8 sites of 0.054 x 0.27 um). The partition is
flop-heavy. An inventory of its registers gives about 7,000 flops (estimate): 577 slice port registers,
3 x 561 in the ingress buffer, about 32 x 70 for table addresses and entry state, 2 x 32 x 32 for the
dependency vectors and about 450 boundary and SRAM command registers. Every flop becomes the kit's scan
flop SDFHx1 (0.3645 um²), and the other 18,000 cells are taken at 0.076 um² on average, between a
NAND2xp5 (0.058 um²) and an AO22x1 (0.131 um²) with buffers among them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - basis
   * - cell area, 7,000 x 0.3645 + 18,000 x 0.076 um²
     - 3,920 um²
     - estimate
   * - partition area at 62% utilization
     - 6,320 um²
     - estimate
   * - partition outline, 1,019 sites by 426 rows
     - 55.0 x 115.0 um
     - estimate
   * - utilization of that outline
     - 61.9%
     - estimate

Trial synthesis of the partition RTL at 32 entries gave about 31,000 cells, above the 25,000 of this
estimate. ``ENTRIES`` was the lever (each entry is about 130 flops with its two vector rows): the first
synthesis of the flow at 25 entries gives 25,032 cells, and the outline joined the limits at RTL freeze.

Die and channels
----------------

The die is 8 x 55 um of partitions plus 7 channels of 10 um plus 1 um at each end, 512 um wide. It is
115 um of partition plus a 10 um channel plus the 46.8 um SRAM band, 171.8 um, rounded up to 637 rows of
0.27 um, 172 um tall. The aspect ratio is 2.98. All these figures are a first estimate.

The channels are kept at the requirement's 10 um limit for three reasons. They hold the outline at 3:1
with 115 um partitions. They make each column 65 um wide, so the band holds 32 um of column logic beside
each 33.25 um SRAM (27 um in the two center columns, which also hold the CXL registers). And the channel
under the partition row carries part of the buses that run sideways to the center. The top's 14,000 cells
take about 2,200 um² (estimate) of about 11,400 um² of column logic area, about 19%, which leaves room for
the read chains' buffers and for up to 10,000 hold buffers (R9 in the Jacana-WBO design review) at about
730 um².

The buses that run sideways cross the SRAMs of the columns nearer the center, where M1 to M4 are blocked.
The worst cut is across SRAM 3 (or SRAM 4). It carries the buses of three partitions (114 wires each for
response, request, data send, grant, snoop result, error and scan), the shared snoop broadcast, reset and
mark (65), and one read chain (256), about 660 wires (estimate). The horizontal capacity at that cut is
208 M4 and 156 M6 tracks in the channel plus 731 M6 tracks over the SRAM, about 935 after the M6 power
straps, so the cut is about 71% full (estimate). M2 in the channel (277 tracks) is held in reserve, and
the request fields can share a chain like the read data if the column routing trial shows overflow.

Outlines at RTL freeze
----------------------

The first synthesis at 25 entries gives 25,032 cells and 3,361 um² of cell area. With every flop counted as
the scan flop that replaces it, the area is 3,728 um², and the partition core is sized for 62% of it in the
55:115 shape of the plan: 53.676 x 112.05 um (6,014 um²), with one row and four sites of margin on each side
for the end caps. The top follows from the partition: the pitch is the partition width plus the 10 um
channel, rounded down to nine M7 pitches (0.576 um) so that every partition meets the same M7 straps, and the
height is the SRAM band, the channel, the partition and ten rows above it for the slice ports' buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - die (um)
     - die area (um²)
     - channels (um)
   * - partition ``wbo_part``
     - 55.836 x 114.210
     - 6,377
     -
   * - top ``wbo_top``
     - 517.212 x 173.880
     - 89,933
     - 9.828 between partitions, 9.712 above the SRAM band

The top's aspect ratio is 2.97. These are measured outlines of the routed layouts of release 1.0.

In release 1.2 the clock gates take over the load enables of the header fields and the snoop queue, and the
partition's synthesized area falls from 3,359 to 3,230 um² (23,828 cells). The same rule at 62% gives a core of
52.704 x 110.16 um, so width and height shrink together by 1.8%, and the top follows by query.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level, release 1.2
     - die (um)
     - die area (um²)
     - channels (um)
   * - partition ``wbo_part``
     - 54.864 x 112.320
     - 6,162
     -
   * - top ``wbo_top``
     - 508.194 x 171.990
     - 87,404
     - 9.648 between partitions, 9.712 above the SRAM band

The top's aspect ratio is 2.95, and each SRAM (33.25 um wide) with its column logic stays below its
partition. Port buffers and hold buffers are added after the floorplan, so the routed partition holds more
of its core than the floorplan's 62%.

Pins
----

The estimate below takes pins on the north and south edges on M5 (vertical, 48 nm pitch) and pins on the east
and west edges on M4 (horizontal, 48 nm pitch). The routed partition places its north and south pins on M3,
whose 36 nm pitch is finer, so the edges fit with more room than the table shows. One micron at each corner is kept free, leaving 53 um or 1,104 tracks on the
north and south edges of a partition.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - edge
     - pins
     - length needed
     - fits
   * - partition north
     - 579
     - 55.6 um at 2 tracks, 27.8 um at 1 track
     - only with a one-track minimum spacing (average 1.9 tracks)
   * - partition south
     - 444
     - 42.6 um at 2 tracks
     - yes, 80% of the usable edge
   * - partition east, west
     - 0
     -
     -
   * - top north
     - 4,632
     - 579 per column above its partition, on the partition's tracks
     - yes, as the partition north edge
   * - top south
     - 600
     - 57.6 um at 2 tracks
     - yes, at the center of 512 um
   * - SRAM pin edge
     - 521
     - 25.0 um at 1 track (fixed by the macro)
     - yes, on 46.8 um

The north edge of a partition does not fit at two-track spacing, so its pins are placed with a one-track
minimum distance, spread evenly. If the column routing trial cannot reach adjacent-track pins the
partition widens to 58 um (die about 536 x 172 um, still about 3:1).

Power
=====

One supply pair, VDD and VSS. A partition's grid runs from the M1 and M2 rails to M5 and M6 straps, and
its M6 straps are its supply pins. The top has the same lower grid in the band and the channels, M5 straps
over the SRAMs to reach their M4 supply stripes, M6 straps to join them, and M7 straps over the whole die
that join the partitions' M6 pins and serve as the top's own pins.

The 3% static IR-drop limit is shared out as 1.5% within a partition and 1.5% at the top, because a
partition's drop adds to the top's drop at its pins. That is 10.5 mV per level at 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - consumer
     - release 1.1
     - estimate for 1.2
     - release 1.2
     - basis
   * - partition, each
     - 5.24 mW
     - 3.61 mW
     - 3.44 mW
     - sign-off power, partition's own run
   * - SRAMs, eight, Liberty
     - 24.10 mW
     - 6.81 mW
     - 6.77 mW
     - sign-off power, Liberty view
   * - SRAMs, eight, added by the limits
     - 24.00 mW
     - 24.00 mW
     - 24.00 mW
     - 3.0 mW for each instance
   * - top logic and clock tree
     - 6.36 mW
     - 6.08 mW
     - 5.85 mW
     - sign-off power, top's own cells
   * - whole unit
     - 96.37 mW
     - 65.77 mW
     - 64.14 mW
     - sign-off power of the top, about 92 mA at 0.7 V

Release 1.1's figures and the estimates come from the breakdown before release 1.2 (run record Power breakdown
before release 1.2), which also gives the shares by module, register group and clock domain. The workload ran
the link at 34 GB/s, its full rate at 941 ps, so each partition moved a quarter of its slice's peak rate, and
most table, UQID and queue registers load in fewer than 1% of their clock edges. The clock gates of the groups
in the section Gated register groups take 1.8 mW from each partition, and the SRAM's clock gate takes 17.3 mW
from the eight SRAMs, whose Liberty view charges every clock edge. The limits add 3.0 mW to each SRAM on top
of its Liberty power, so the SRAMs count 30.8 mW of the 64.1 mW. At these currents the drop stays well under
the 1.5% of each level (sign-off IR check), and the strap pitch is set by routing resources.

The sign-off power check averages over the whole workload run of the bench (``test=workload``), including the
link reset and the APB reads, which are timed by pclk. Neither sign-off configuration sets a window within the
run. The goals at 800 ps are derived in the section Release 1.3: the 1.25 GHz speed grade.

Budgets
=======

Throughput and capacity
-----------------------

A slice port takes one 64-byte line per clk_slc cycle, 20.0 GB/s, and ``d2h_data`` carries one 32-byte
beat per clk_link cycle, 40.0 GB/s. At 20 GB/s in and out a partition's SRAM uses all four clk_link
cycles of every clk_slc cycle, two for writes and two for reads. The top therefore grants a partition at
most one line slot in any four clk_link cycles, which keeps two of every four cycles for the line writer.
Because a line takes two beats, no grant follows a grant in the next cycle.

The ingress buffer holds three lines. A line is allocated at the first clk_trk edge after it is taken
and its buffer line is free at most six clk_link cycles after that edge, with any grant pattern the top
can give. In the ingress cycle model three lines keep one line per clk_slc cycle for host latencies up to
about 110 clk_link cycles, and two lines give 2/3 of that rate.

``ENTRIES`` bounds the round trip that a partition can sustain at full rate. At one line per clk_slc cycle,
the 25 entries cover 25 clk_slc cycles from acceptance to retirement. The unit's own share of that was
estimated at 25 clk_link cycles; the far-host phase of release 1.5's bench measures 32 (12 from a line taken to
its request at the pins, 12 from the pull to the second data beat, 8 until the slice port takes a new line into
the freed entry), and the rest is left for the host from request to pull. While a second slice also streams at
full rate, the two partitions' lines fill ``d2h_data`` between them, their pulls meet there, and the unit's share
becomes 34 cycles: the round trip at full rate is 4 x ``ENTRIES`` - 32 clk_link cycles for one slice and
4 x ``ENTRIES`` - 34 for two.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - speed grade
     - 25 clk_slc cycles less 32 clk_link cycles
     - host round trip at full slice rate
   * - 1.25 GHz
     - 25 x 3.2 - 32 x 0.8 ns
     - 54.4 ns for one slice, 52.8 ns while a second slice also streams at full rate (estimated at 60.0 ns
       before release 1.5)
   * - 1.0625 GHz (releases 1.0 to 1.2)
     - 25 x 3.764 - 32 x 0.941 ns
     - 64.0 ns (estimated at 70.6 ns)

Pull to first data beat
-----------------------

The host's pull at the pins (cycle 0) must be followed by the first data beat within 12 clk_link cycles
without contention. The first budget gave the path 9 cycles with 3 in reserve. The RTL spends two or three of
them. The partition takes a pull only in its capture slot and applies it at the next clk_trk edge, which
takes 3 or 4 cycles where the budget had up to 2, and the top holds the send descriptor for a cycle before
its grant register. The path takes 11 cycles when the pull reaches the partition in the second clk_link cycle
of a clk_trk cycle, and 12 when it reaches it in the first, which leaves no cycle in reserve.

The measured column is from the latency run (``make latency-stages``), which samples each signal in the
middle of every clk_link cycle for all 96 pulls of the run. Half of the pulls take the first figure of each
pair and half the second.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - step
     - first budget
     - cycles
     - measured cycle
     - signal
   * - top input register
     - 1
     - 1
     - not sampled
     -
   * - top fan-out register
     - 1
     - 1
     - 2
     - ``rsp_valid`` at the partition
   * - capture slot and the clk_trk edge that applies the pull and loads the send register
     - up to 2
     - 3 or 4
     - not sampled
     -
   * - data send channel register
     - 1
     - 1
     - 6 or 7
     - ``dsend_valid``
   * - top descriptor hold and grant register
     - 1
     - 2
     - 8 or 9
     - ``dgnt``
   * - partition SRAM read command register
     - 1
     - 1
     - 9 or 10
     - ``mem_ce`` with ``mem_we`` low
   * - SRAM output
     - 1
     - 1
     - not sampled
     - half 0 on ``rd_out``
   * - top output register
     - 1
     - 1
     - 11 or 12
     - ``d2h_data_valid`` with chunk 0
   * - total
     - 9
     - 11 or 12
     -
     -

Rows without a port signal are not sampled. Their cycles follow from the rows around them.

The latency run prints the largest figure as ``FIGURE pull_to_data_cycles``.

Snoop match
-----------

The snoop address is registered at a clk_trk edge, and the compare against 32 entries and the ingress
line allocated in that cycle, the hit merge, the choice of the deciding entry and the update enables must
settle by the next clk_trk edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - ps
     - basis
   * - clk_trk period
     - 1,600
     - requirement
   * - setup uncertainty, 3%
     - -48
     - requirement
   * - clock to output and setup
     - -75
     - estimate
   * - address fan-out to 33 x 46 compare bits
     - -150
     - estimate
   * - 46-bit equality
     - -120
     - estimate
   * - qualify by kind and state
     - -40
     - estimate
   * - youngest matching dirty eviction over 33 candidates
     - -200
     - estimate
   * - decision and update enables to 32 entries
     - -150
     - estimate
   * - margin
     - 817
     - estimate

Ports
-----

Port budgets count from the mean clock arrival at the port registers. Each port has one register, placed
beside its pin, and the port registers of an interface share one clock branch so that their arrivals stay
within 30 ps of their mean.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - interface
     - budget
     - left inside
     - spent on
   * - CXL inputs, clk_link
     - 425 ps
     - 351 ps
     - pin to register about 60 ps (estimate)
   * - CXL outputs, clk_link
     - 470 ps
     - 306 ps
     - clock to output and pin wire about 90 ps (estimate)
   * - slice ports, clk_slc
     - 1.5 ns in and out
     - 1,604 ps
     - pin to register along the north edge, measured from ``clk_slc_out`` at its pin
   * - APB, pclk
     - 5 ns in and out
     - 4,700 ps
     - one register stage

The CXL inputs have a 0 ns minimum input delay, so their 90 input bits need hold delay of up to about 50
ps (estimate), the offset of their registers from the mean arrival plus the hold time. ``clk_slc_out`` is
taken from the clk_slc tree at the level of the slice port registers, so the slice inputs need no hold
delay beyond the registers' own hold time.

Clock insertion and skew
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - figure
     - limit
     - basis
   * - top tree, south center to partition clock pins
     - 250 ps
     -
     - estimate
   * - partition tree, pin to leaves, gate included
     - 300 ps
     -
     - estimate
   * - clk_link insertion at partition leaves
     - 550 ps
     - 595 ps
     - estimate
   * - clk_trk and clk_slc insertion
     - 550 to 600 ps
     - 715 ps
     - estimate
   * - skew within a domain and between clk_link and a divided clock at exchanging registers
     - 100 ps
     - 100 ps
     - requirement

The gated branches are balanced with the clk_link branch in the same partition tree, so the gate's delay
is matched on the clk_link side. The top's own registers are balanced with the partition leaves.

SRAM timing
-----------

The SRAM view is typical only (0.7 V, 25 C), so every SRAM figure here is an estimate. The macro has a
218 ps clock to output, 50 ps setup and 50 ps hold at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - partition ``mem_*`` register to SRAM pins
     - setup uses about 260 ps of the 800 ps period, including the early SRAM clock (estimate made at
       941 ps)
   * - SRAM hold
     - about 30 ps fast-corner clock to output plus 5 to 10 ps of wire against 50 ps hold and 10 ps
       uncertainty. The SRAM clocks are placed 60 to 80 ps ahead of the partition registers that drive
       them, inside the 100 ps skew limit, which gives 35 to 60 ps of margin. Otherwise hold is repaired
       inside the partition with the cells counted.
   * - SRAM read to ``d2h_data`` register
     - 218 ps plus about 250 ps of AND-OR chain over four columns plus setup and uncertainty, about
       520 ps of the 800 ps period (estimate made at 941 ps)

Vt mix
======

Synthesis maps to LVT. SLVT cells enter only through timing repair, on the snoop match, the table update
and the port paths, and their share is checked after synthesis, placement, clock tree and routing. The
target is 20% of cells, which keeps 5 points of the 25% limit for ECOs. Flops, clock buffers and clock
gates stay LVT.

Names fixed for sign-off
========================

Levels ``wbo_part`` and ``wbo_top``. Modes ``func`` and ``shift``. Clocks ``clk_link``, ``clk_trk``,
``clk_slc`` (forwarded as ``clk_slc_out`` in the partition and ``clk_slcN`` at the top) and ``pclk``. Port
prefixes at the top are ``slc`` for slice ports, ``d2h_`` and ``h2d_`` for the CXL channels and ``apb_``
for APB. The testbench prints ``FIGURE link_gbps`` (data bytes on ``d2h_data`` per ns over the workload's
steady window), ``FIGURE slice_gbps`` (the lowest slice port's accepted bytes per ns while its slice
offers a line every cycle and the table has room) and ``FIGURE pull_to_data_cycles`` (the largest
pull-to-first-beat latency of the uncontended latency run). From release 1.5 the derivative's levels are
``wbo_part_e32`` and ``wbo_top_e32``, and the two-slice streaming run prints ``FIGURE far_host_slice_gbps``
(one slice's accepted bytes per ns behind a host that answers 88 clk_link cycles after each request).

Release 1.3: the 1.25 GHz speed grade
=====================================

The accelerator's faster part runs its link at 1.25 GHz. Release 1.3 is a new implementation of both levels
with the RTL of release 1.2, built to close clk_link at 800 ps at the slow corner in the functional mode. The
divided clocks keep their ratios, pclk and scan shift stay at 10 ns, and setup uncertainty stays 3% of each
period, with 10 ps for hold. A layout that closes at 1.25 GHz also serves the 1.0625 GHz part, so the project
carries one design. Releases 1.0 to 1.2 were signed off at 1.0625 GHz and stay buildable from their own
commits. Their sign-off compares their limits with the specification's limits of today, which hold the 1.25 GHz
periods, so their lock item fails when they are run again.

What changes with the period
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - 1.0625 GHz
     - 1.25 GHz
   * - clk_link period, setup uncertainty
     - 941, 28.3 ps
     - 800, 24.0 ps
   * - clk_trk period, setup uncertainty
     - 1,882, 56.5 ps
     - 1,600, 48.0 ps
   * - clk_slc and ``clk_slcN`` period, setup uncertainty
     - 3,764, 113 ps
     - 3,200, 96.0 ps
   * - CXL inputs, left inside after 425 ps and uncertainty
     - 488 ps
     - 351 ps
   * - CXL outputs, left inside after 470 ps and uncertainty
     - 443 ps
     - 306 ps
   * - slice ports, left inside after 1.5 ns and uncertainty at clk_slc
     - 2,151 ps
     - 1,604 ps
   * - slice port throughput, 64 bytes per clk_slc cycle
     - 17.0 GB/s
     - 20.0 GB/s
   * - link throughput, 32 bytes per clk_link cycle
     - 34.0 GB/s
     - 40.0 GB/s
   * - pull to first data beat
     - 12 cycles
     - 12 cycles
   * - host round trip at full slice rate with 25 entries
     - 70.6 ns
     - 60.0 ns
   * - one-period maximum delays on ``link_rst_n`` and the pclk crossings
     - 941 ps
     - 800 ps

Port delays, skew (100 ps), insertion (595 and 715 ps), hold uncertainty, utilization, outline, layers, the Vt
cap and IR drop keep their absolute values. The port-register window of the clocks check is 5% of the period,
40 ps at 800 ps.

The period is written once in each level's and mode's constraints (``set link_period 800``), and every figure
that follows from it is derived there: the divided clocks, their setup uncertainty and the one-period maximum
delays. The design descriptions, the simulation period (0.8 ns), the floorplan check, the flat check's failing
case, the phase bench and the views' readback take the same period, and ``tests/test_periods.py`` holds the
design descriptions and the constraints to the limits.

Method
------

Before any change for release 1.3, the routed databases of release 1.2 were timed at the new clocks, each level
alone and flat, in both modes and at both corners (run record "Speed grade: timing session on release 1.2 at
1.25 GHz"). Every setup endpoint under 30 ps was grouped by class with its start and end units, logic depth,
wire span, cells and Vt, and a fix was chosen for each class at its cause. Two classes lie under 30 ps, both at
the top's clk_link, and no other endpoint of any session.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - class
     - worst slack, release 1.2 at 800 ps
     - cause
     - fix
   * - scan ports in the functional mode
     - -21.7 ps (flat)
     - wire and buffers without logic from the south-center ``scan_in`` pins to the partitions' chains,
       held to 470 ps, a budget that the project set itself
     - the budget is set from what the tester does with the ports in this mode: 100 ps outside each way
       (section Modes and test)
   * - status counters in ``u_status``
     - -19.9 ps (top)
     - synthesis built each 32-bit increment as a ripple, so logic depth sets the delay
     - the top is synthesized with 40 ps of extra clk_link setup margin, for synthesis only, and the RTL is
       unchanged

The same sessions measured, for each port interface, how far its registers' clock arrivals lie from their mean.
Every interface lies within 6 ps of its mean (worst 5.7 ps), so no boundary register lies between 40 and 47 ps
from its mean, where it would pass the window at 941 ps and fail it at 800 ps. The link reset and
``phase_mark`` already leave one register per partition (``u_reset.part_q[0..7]`` and ``u_phase.mark_q[0..7]``)
with over 390 ps of slack at 800 ps, so no register was duplicated.

Power goals
-----------

Power rises with the clock. The goals of release 1.2 (3.61 mW for the partition and 65.8 mW for the top) were
estimates at 941 ps, and release 1.2's own design exceeds them at 800 ps by 12% and 8%. They are replaced by
release 1.2's sign-off figures scaled to 800 ps, with the power that the timing session's fixes add, and stay
below the targets of 4.5 and 86.7 mW. The limits'
allowance of 3 mW for each SRAM does not scale with the clock. Leakage is not scaled in this estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - level
     - scaling of release 1.2's figure
     - goal at 800 ps (estimate)
   * - partition
     - 3.44 mW x 941 / 800
     - 4.05 mW
   * - top
     - 8 x 3 mW + (64.14 - 24) mW x 941 / 800, and 0.04 mW for the top's synthesis margin (0.6% of its own
       logic's synthesized area)
     - 71.3 mW

Bench
-----

The bench of release 1.2 stays locked and runs at the simulation period of 0.8 ns. The throughput goals
become 19.9 GB/s per slice and 39.8 GB/s at the link. The bench's two-slice streaming run keeps its own marks
of 16.9 and 33.8 GB/s, so the target check (``scripts/check_targets.py``) reads that run's printed rates from
the sign-off bench log and holds them to 19.9 and 39.8 GB/s at the limits' period.

Host round trip
---------------

With 25 entries the host round trip that still gives full slice rate falls from 70.6 ns to 60.0 ns (section
Budgets, Throughput and capacity). A host that pulls 65 ns after the request limits the faster part to about
18.8 GB/s per slice. The bench counts host latency in clk_link cycles, so no bench run shows this. ``ENTRIES``
stays 25, because 32 entries would break the die-area goals.

Release 1.4 and 1.4.1: spare cells and a metal-only change
==========================================================

A change found after the base layers are made should cost metal masks only. Release 1.4 is a new base of both
levels at 1.25 GHz with spare cells in clusters, and release 1.4.1 changes the top's function in metal only on
release 1.4's routed database. Release 1.4 also mends what release 1.3 left fragile: the status counters, the
scan order and the bench's reach. The bench leaves the locked files, since its tests grow.

Spare cells
-----------

Each cluster holds the gate set below in the kit's lowest-leakage flavour (``_SRAM``), its inputs on the
cluster's own tie-low cell and its outputs open. Spares are created after timing-driven placement, legalized,
locked in place and set ``dont_touch``, so no repair or sizing step moves or changes them. Spare flops stay free
until the clock tree is built, because the tree builder stops on a fixed sink, and are set ``dont_touch`` after
it. The flow never maps logic onto the spare flavour.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cell
     - per gate set
     - use
   * - ``INVx1``, ``BUFx2``
     - 2, 1
     - inversion, a buffer on a long new net
   * - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``
     - 2 each
     - decodes and small OR and AND trees
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - 1 each
     - complex terms, compares
   * - ``AOI22x1``
     - 1
     - the AOI form of a 2:1 multiplexer
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants
   * - ``DFFHQNx1``
     - one or two a cluster
     - a register of a domain whose registers stand around the cluster

A cluster reaches every standard cell within 27 um (Manhattan) of its centre, 3 um inside the 30 um allowed,
since repair adds cells near the placed ones later. The partition's clusters stand on a grid over its core. The
top's stand on a grid over the band under the partitions and over the strip above them, a point that falls on an
SRAM moves to the channel above it, and a further cluster goes wherever a cell is still out of reach. Each
cluster gets one flop for every clock domain that holds at least a fifth of the registers within its reach, at
most two domains, on that domain's free branch (the divider gate's output for clk_trk and clk_slc). The top's
strip holds only the slice ports' buffers and no register, so its clusters hold gates only. The top has two
richer clusters at the centroids of the APB and status registers, with the gate set twice, three pclk flops and
one clk_link flop in the first, and two clk_link flops in the second, because software-visible registers change
most often after the base.

Spare flops are plain ``DFFHQNx1`` and sit on no scan chain: a spare that a change brings into use is then not
scan-tested, and the chains of the base stay as they are. The scan shift simulation runs through every chain
either way. ``scripts/spare_inventory.py`` prints each routed level's spares by kind, its clusters with their
flops and positions, and the farthest standard cell from a full cluster, and holds them to these rules.

The spares' power is the power of the spare cells and of the clock buffers that drive only spares, from the
per-instance power of the signed-off layout (``scripts/spare_power.py``). The power goals of release 1.3 rise by
that cost and by at most 1%.

Status counters
---------------

The three 32-bit counters take each bit's carry from a prefix tree of ANDs five levels deep, whose levels are
kept wires, so that synthesis builds no ripple. The synthesis margin of release 1.3 is removed. The RTL proof
shows the RTL equal to release 1.3's at every register.

Scan order
----------

Within each chain's strip, the flops of one clock branch (the clock gate that a flop's clock comes through, or
the free branch of its root) are stitched consecutively, so that a chain hops between branches about once for
each group. Chain count, strips, direction and the rule that no chain ends on a synchronizer's first stage stay.

The change of release 1.4.1
---------------------------

``STATUS[1]`` reads 1 while ``ERROR`` holds a set bit, and ``ID`` reads 0x5742_4F02 (interface, section APB
registers). The OR of ``ERROR``'s 27 sticky bits is registered in clk_link with the link reset, taken into pclk
by a two-stage synchronizer, and ANDed with the inverse of ``STATUS[0]``. The register in clk_link gives the
synchronizer one foreign signal, as the sign-off's crossing check requires, and the AND keeps ``STATUS`` from
reading 0x3 while ``STATUS[0]``'s synchronizer already sees a link reset and the OR's has not yet cleared.

The change is written gate by gate in a change file (31 gates and 3 flops, now
``tests/cases/status_error.change``). ``make spare-map`` maps it onto the nearest free spares of the routed top,
and writes the edits and the map. The stage of the change (now ``flow/metal_eco``) applies only connections to
release 1.4's routed and filled top, refuses any edit that adds, removes, moves or resizes a cell, routes the
changed nets with every other net held as special wiring, and splices their wiring into the database. Release
1.4.1's RTL, bench and model changes were patches on a copy of release 1.4's sources, with a sign-off
configuration of its own, ``wbo_top_eco``, whose frozen table started from release 1.4's routed top. Those
patches and that configuration stay at release 1.4.1's commit (2e585b1). The partition did not change.

Release 1.5: release 1.4.1's function in the RTL, and a 32-entry derivative
===========================================================================

At 1.25 GHz the 25-entry table keeps full slice rate only while the host answers within 68 clk_link cycles
(54.4 ns) for one slice at full rate, or 66 (52.8 ns) while a second slice also streams at full rate: a line holds its entry for 32 clk_link cycles of the unit's own work plus the host's round trip, and 25
entries cover 25 clk_slc cycles of 4 clk_link cycles. The plan of release 1.5 took the unit's share as 25 cycles
(75 and 103 cycles of host round trip); the bench's far-host phase measured 32. Hosts behind a CXL switch answer
later. Release 1.5 adds a derivative with 32 entries, the depth that the requirements planned and the most that
the 64x256 SRAM holds, which keeps full rate up to 96 clk_link cycles (76.8 ns) for one slice, or 94 (75.2 ns)
while a second slice also streams at full rate. Ports, clocks, modes, memories
and every target stay.

Configurations
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 18 26

   * - configuration
     - ``ENTRIES``
     - sign-off names, build folder
     - ``ID``
     - ``PARAMS``
   * - base
     - 25
     - ``wbo_part``, ``wbo_top``; ``build``
     - 0x5742_4F03
     - 0x0000_0019
   * - derivative
     - 32
     - ``wbo_part_e32``, ``wbo_top_e32``; ``build/e32``
     - 0x5742_4F03
     - 0x0000_0020

Both come from one RTL, one bench and one flow. The modules keep their names, and the depth reaches the derivative
through its design descriptions as the define ``WBO_ENTRIES``, which sets the default of ``ENTRIES``
(``wbo_pkg::ENTRIES_DEFAULT``). ``make CONFIG=e32`` builds the derivative (``flow/config.mk``). The command ID
stays ``{partition[2:0], entry[4:0]}``, so no port changes width.

Release 1.4.1's function is built from the RTL in both configurations: ``STATUS[1]`` from the RTL's own clk_link
register ``u_status.error_any_q`` and a two-stage synchronizer, ``ID`` revision 0x03, and the new read-only pclk
register ``PARAMS`` at 0x00C, whose bits [5:0] give ``ENTRIES``. ``ID`` and ``PARAMS`` are the only changes that a
register or port can see against release 1.4.1, so the base is proved equal at every register to release 1.4.1's
patched RTL with one more patch that holds exactly these two changes (``tests/cases/rtl_equiv_id_params.patch``),
and the proof is seen to fail on ``PARAMS`` one entry short. The base is a new layout with spares by the rules of
release 1.4.

Outline of the derivative
-------------------------

The first synthesis at 32 entries gives 30,021 cells (6,042 registers) and 4,031 um² of cell area, 25.6% more
cells than the base's 23,911 (run record "The 32-entry derivative's first synthesis and placement"). Each entry
adds about 130 flops with its two vector rows, and the vectors grow as the square of the depth. The base's rules
give the outline: every flop counted as its scan twin, the spare clusters that the derived core takes (12, where
release 1.2's core takes 8), 62% utilization in the 55:115 shape.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - derivative
   * - cell area with scan twins and spares
     - 3,637 um²
     - 4,518 um²
   * - partition core
     - 52.70 x 110.16 um (release 1.2's, kept)
     - 59.08 x 123.39 um
   * - partition die, with four rows of margin
     - 54.864 x 112.320 um (6,162 um²)
     - 61.236 x 125.550 um (7,688 um²)
   * - partition pitch, width and 10 um rounded down to 0.576 um
     - 64.512 um (112 pitches)
     - 70.848 um (123 pitches)
   * - top die
     - 508.194 x 171.990 um, 2.95:1
     - 558.900 x 185.220 um, 3.02:1 (103,519 um²)

The die-area goals of the derivative (8,300 and 110,000 um²) are ceilings over these figures. Data flow, pin sides
and macro orientations stay, and the wider columns leave the band more room for column logic beside each SRAM.

Timing of the derivative
------------------------

Partition 0's clock and buses are 3.5 pitches from the center: 248.0 um in the derivative, 225.8 um in the base,
22.2 um longer. The budgets of section Budgets stay, and the risks were measured at the first placement
(``scripts/risk_paths.tcl``, same run record). The worst partition paths are the response decode into the
per-entry send registers (+39.7 ps at placement, base +155.0), not the snoop match (+88.9 ps, with the address's
fan-out to 32 x 46 comparator inputs), and the tracker's reductions sit at +105.7 ps. At the top the request bus of
partition 0 into the request arbiter has +4.0 ps at placement (base +43.7) and closes by the top's repair; the read
chains keep +169 ps, so the pull path keeps its 12 cycles without a new stage. The clk_trk tree has 34% more sinks
(3,896). No RTL change was needed for the derivative's timing: the one-cycle snoop match and every fixed latency
stay as in the base.

Power goals of the derivative
-----------------------------

The goals are derived from the base partition's breakdown by module on the workload run (4.060 mW, layout of the
same commit, ``make power-breakdown``). The parts that the depth leaves alone stay, the entry logic scales by
32/25, the pair rows of the ordering vectors by (32/25)², the clock tree by the ratio of registers and the other
cells by the ratio of synthesized cells.

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 22

   * - part of the base partition
     - base mW
     - scale
     - derivative mW
   * - ingress, line writer, divider and port buffers
     - 1.363
     - 1
     - 1.363
   * - table (without the pair rows), send, tracker, snoop, response
     - 0.800
     - 32/25
     - 1.024
   * - pair rows (``age_q``, ``same_q``)
     - 0.089
     - (32/25)²
     - 0.145
   * - clock tree buffers
     - 1.178
     - 6,042/5,062
     - 1.406
   * - other cells, repair and hold buffers
     - 0.630
     - 30,021/23,911
     - 0.791
   * - total
     - 4.060
     -
     - 4.729

The derivative's partition goal is 4.78 mW, the derived 4.73 mW with 1% for the spread between layouts. It lies
above release 1.2's reduction target of 4.5 mW, which was set for the 25-entry partition. The top's 86.7 mW holds
for both configurations; the base keeps release 1.4's goals of 4.09 and 71.6 mW. The workload run stays as it is
and remains the only source of activity for power, so the base's figures compare with release 1.4's.

Bench and host round trip
-------------------------

One bench serves both configurations. It reads ``PARAMS`` and checks the full table, the same-line pairs and the
responses to entry numbers above the last entry against the configuration's depth. The two-slice streaming run
ends with a far-host phase: the host answers 88 clk_link cycles (70.4 ns at 1.25 GHz) after each request, one
slice streams long enough to fill the table and then to measure at least 200 lines, and the run prints
``FIGURE far_host_slice_gbps``. The derivative must keep 19.9 GB/s there, and gives 20.00 GB/s. The base gives
16.67 GB/s, 25 lines in a round trip of 120 clk_link cycles (88 of the host's and 32 of its own), which is its
limit behind such a host; the plan's estimate of 17.7 GB/s took the unit's share as 25 cycles. The bench's mark
is 99.5% of the lesser of full rate and the depth's rate with 32 own cycles (19.90 and 16.58 GB/s).
