====================
Jacana-WBO interface
====================

This document specifies what is seen at the ports of ``wbo_top`` and ``wbo_part`` and in the APB
registers. The structure behind it is described in the Jacana-WBO plan. Numbers that a testbench needs
are given here once.

From release 1.5 the unit is built in two configurations from one RTL: the base, whose partitions hold 25
table entries, and a derivative with 32. ``ENTRIES`` below is the depth of the configuration at hand. The
ports and registers are the same in both, and ``PARAMS`` reads the depth. Everything else that the depth
changes at the ports is listed in the section Configurations. Against release 1.4.1, only the values of ``ID``
and the new ``PARAMS`` differ at the ports and registers of the base.

Conventions
===========

Clock cycles are clk_link cycles unless a clock is named. Cycle n is the clk_link cycle that begins at
rising edge n. A register loaded at edge n shows its value in cycle n, and a signal "in cycle n" is
sampled at edge n+1. Every signal is active high except ``link_rst_n`` and ``presetn``.

On a valid and ready channel a transfer happens at every edge that samples both high. The sender holds
valid and its fields stable until the transfer. On the partition's ``req_`` and ``dsend_`` channels valid
is dropped at the transfer edge and is low for at least the following cycle, so each of these channels
carries at most one transfer in two cycles. The slice port may keep ``slcN_valid`` high for the next
line. The CXL channels are credited and have no ready. A message is sent in one cycle with its valid.

``phase_ref`` is the top's free-running 2-bit phase count. A cycle "with phase p" is a cycle in which
``phase_ref`` (and every partition's ``phase``) equals p. clk_trk rises at the edges that begin cycles with
phase 0 and 2, and clk_slc (``clk_slcN``) at the edges that begin cycles with phase 0. A clk_trk cycle
is therefore two clk_link cycles with phases 0 and 1, or 2 and 3.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_link``
     - 1
     - in
     -
     - link clock, 800 ps (941 ps in releases before 1.3, 10 ns in shift)
   * - ``link_rst_n``
     - 1
     - in
     - async
     - link reset, active low, synchronized inside
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 10 ns, asynchronous to clk_link. pclk can stop while no APB transfer is in progress,
       and link traffic does not need it
   * - ``presetn``
     - 1
     - in
     - pclk
     - APB reset, active low, synchronous to pclk
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 36
     - in
     - clk_link, pclk
     - chain inputs, partition p chain c at bit 4p+c, top chains at 32 to 35 (35 on pclk)
   * - ``scan_out``
     - 36
     - out
     - clk_link, pclk
     - chain outputs, same order, 0 in the RTL
   * - ``clk_slcN``
     - 1
     - out
     -
     - partition N's clk_slc, forwarded to slice N (N = 0 to 7)
   * - ``slcN_valid``
     - 1
     - in
     - clk_slcN
     - slice N offers a line
   * - ``slcN_ready``
     - 1
     - out
     - clk_slcN
     - partition N can take a line
   * - ``slcN_hdr``
     - 64
     - in
     - clk_slcN
     - line header (see Encodings)
   * - ``slcN_line``
     - 512
     - in
     - clk_slcN
     - line data, bits 255:0 are chunk 0
   * - ``d2h_req_valid``
     - 1
     - out
     - clk_link
     - D2H request message
   * - ``d2h_req_opcode``
     - 5
     - out
     - clk_link
     - DirtyEvict, CleanEvict or ItoMWr
   * - ``d2h_req_cqid``
     - 8
     - out
     - clk_link
     - command ID ``{partition, entry}``
   * - ``d2h_req_addr``
     - 46
     - out
     - clk_link
     - line address, byte address bits 51:6
   * - ``d2h_req_crd``
     - 1
     - in
     - clk_link
     - one D2H request credit returned per cycle high
   * - ``d2h_data_valid``
     - 1
     - out
     - clk_link
     - D2H data beat
   * - ``d2h_data_uqid``
     - 12
     - out
     - clk_link
     - UQID from the pull, or the snoop's UQID for a forward
   * - ``d2h_data_chunk``
     - 1
     - out
     - clk_link
     - 0 for bytes 31:0 of the line, 1 for bytes 63:32
   * - ``d2h_data_bogus``
     - 1
     - out
     - clk_link
     - data is stale (see Snoops)
   * - ``d2h_data_poison``
     - 1
     - out
     - clk_link
     - the slice marked the line poisoned
   * - ``d2h_data_payload``
     - 256
     - out
     - clk_link
     - 32 bytes of the line
   * - ``d2h_data_crd``
     - 1
     - in
     - clk_link
     - one D2H data credit (one beat) returned per cycle high
   * - ``d2h_rsp_valid``
     - 1
     - out
     - clk_link
     - D2H snoop response message
   * - ``d2h_rsp_opcode``
     - 5
     - out
     - clk_link
     - RspIHitI or RspIFwdM
   * - ``d2h_rsp_uqid``
     - 12
     - out
     - clk_link
     - the snoop's UQID
   * - ``d2h_rsp_crd``
     - 1
     - in
     - clk_link
     - one D2H response credit returned per cycle high
   * - ``h2d_rsp_valid``
     - 1
     - in
     - clk_link
     - H2D response message
   * - ``h2d_rsp_opcode``
     - 4
     - in
     - clk_link
     - GO, WritePull, GO_WritePull, GO_WritePull_Drop
   * - ``h2d_rsp_rspdata``
     - 12
     - in
     - clk_link
     - UQID for the data of a pull, cache state for GO (ignored)
   * - ``h2d_rsp_cqid``
     - 8
     - in
     - clk_link
     - command ID of the request answered
   * - ``h2d_rsp_crd``
     - 1
     - out
     - clk_link
     - one H2D response credit returned per cycle high
   * - ``h2d_req_valid``
     - 1
     - in
     - clk_link
     - H2D request (snoop) message
   * - ``h2d_req_opcode``
     - 3
     - in
     - clk_link
     - SnpData, SnpInv or SnpCur
   * - ``h2d_req_uqid``
     - 12
     - in
     - clk_link
     - snoop UQID, returned on the response
   * - ``h2d_req_addr``
     - 46
     - in
     - clk_link
     - line address, byte address bits 51:6
   * - ``h2d_req_crd``
     - 1
     - out
     - clk_link
     - one H2D request credit returned per cycle high
   * - ``apb_psel``
     - 1
     - in
     - pclk
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - pclk
     - APB access phase
   * - ``apb_pwrite``
     - 1
     - in
     - pclk
     - APB write
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - access completes
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - access failed, valid in the cycle with ``apb_pready`` high

Partition ports
===============

Every partition output is a register output. Every input is registered at the boundary before use.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_link``
     - 1
     - in
     -
     - link clock
   * - ``rst_n``
     - 1
     - in
     - clk_link
     - link reset from the top's pipeline, active low, rises at edge 4 (see Resets)
   * - ``phase_mark``
     - 1
     - in
     - clk_link
     - high in the cycles with ``phase_ref`` = 3, never reset
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, opens every clock gate
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - clk_link
     - the partition's four chains
   * - ``clk_slc_out``
     - 1
     - out
     -
     - the partition's clk_slc, forwarded to the slice
   * - ``slc_valid``, ``slc_ready``, ``slc_hdr``, ``slc_line``
     - 1, 1, 64, 512
     - in, out, in, in
     - clk_slc
     - slice port, as ``slcN_*`` at the top
   * - ``req_valid``
     - 1
     - out
     - clk_link
     - request offered
   * - ``req_ready``
     - 1
     - in
     - clk_link
     - registered grant, high for one cycle in which ``req_valid`` is high, the request transfers at
       the end of that cycle
   * - ``req_opcode``
     - 5
     - out
     - clk_link
     - D2H request opcode
   * - ``req_entry``
     - 5
     - out
     - clk_link
     - entry, low bits of the command ID
   * - ``req_addr``
     - 46
     - out
     - clk_link
     - line address
   * - ``dsend_valid``
     - 1
     - out
     - clk_link
     - data send descriptor offered
   * - ``dsend_ready``
     - 1
     - in
     - clk_link
     - high whenever the top holds no descriptor of this partition
   * - ``dsend_entry``
     - 5
     - out
     - clk_link
     - entry whose line is sent
   * - ``dsend_uqid``
     - 12
     - out
     - clk_link
     - UQID for ``d2h_data``
   * - ``dsend_bogus``, ``dsend_poison``
     - 1, 1
     - out
     - clk_link
     - Bogus and Poison for both beats
   * - ``dgnt``
     - 1
     - in
     - clk_link
     - one-cycle pulse, line slot granted for the descriptor taken last
   * - ``mem_ce``
     - 1
     - out
     - clk_link
     - SRAM enable, 0 when idle
   * - ``mem_we``
     - 1
     - out
     - clk_link
     - SRAM write
   * - ``mem_addr``
     - 6
     - out
     - clk_link
     - SRAM word ``{entry, half}``
   * - ``mem_wdata``
     - 256
     - out
     - clk_link
     - half-line written
   * - ``rsp_valid``
     - 1
     - in
     - clk_link
     - host response for this partition
   * - ``rsp_opcode``
     - 4
     - in
     - clk_link
     - H2D response opcode, one of WritePull, GO, GO_WritePull and GO_WritePull_Drop (any other is an
       unexpected response). The top sends a GO_ERR_WritePull here as GO_WritePull
   * - ``rsp_entry``
     - 5
     - in
     - clk_link
     - entry, ``h2d_rsp_cqid[4:0]``
   * - ``rsp_rspdata``
     - 12
     - in
     - clk_link
     - ``h2d_rsp_rspdata``
   * - ``snp_valid``
     - 1
     - in
     - clk_link
     - one-cycle snoop pulse, only in cycles with phase 0 or 2
   * - ``snp_opcode``
     - 3
     - in
     - clk_link
     - snoop opcode (all three handled alike)
   * - ``snp_uqid``
     - 12
     - in
     - clk_link
     - snoop UQID, used for a forward
   * - ``snp_addr``
     - 46
     - in
     - clk_link
     - snoop line address
   * - ``snpres_valid``
     - 1
     - out
     - clk_link
     - snoop result, ``SNP_RESULT_LATENCY`` (5) cycles after ``snp_valid``
   * - ``snpres_hit``
     - 1
     - out
     - clk_link
     - some entry or ingress line matched, 0 while ``snpres_valid`` is low
   * - ``snpres_fwd``
     - 1
     - out
     - clk_link
     - this partition forwards the line, 0 while ``snpres_valid`` is low
   * - ``err_rsp``
     - 1
     - out
     - clk_link
     - one pulse of one cycle per unexpected response, which is ignored

Encodings
=========

CXL.cache opcodes are those of the Compute Express Link Specification, Revision 3.1, section CXL.cache,
in the tables "CXL.cache - Device to Host Requests", "D2H Response Encodings", "CXL.cache - Mapping of
H2D Requests to D2H Responses" and "H2D Response Opcode Encodings". The data fields follow the table
"CXL.cache - D2H Data Header Fields". Only the values below are used or accepted.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - channel
     - opcode
     - value
     - use
   * - D2H request
     - DirtyEvict
     - 01010
     - slice kind 0, dirty eviction
   * - D2H request
     - CleanEvict
     - 01001
     - slice kind 1, clean eviction
   * - D2H request
     - ItoMWr
     - 00110
     - slice kinds 2 and 3, data write and flag write
   * - H2D response
     - WritePull
     - 0001
     - pull, ``rspdata`` is the UQID
   * - H2D response
     - GO
     - 0100
     - global observation, ``rspdata`` ignored
   * - H2D response
     - GO_WritePull
     - 0101
     - GO and pull
   * - H2D response
     - GO_WritePull_Drop
     - 1000
     - GO and a pull that sends no data
   * - H2D response
     - GO_ERR_WritePull
     - 1111
     - from release 1.1, a pull of a write that the host has failed. The top passes it to the
       partition as GO_WritePull and holds the partition's requests (see Dependencies)
   * - H2D request
     - SnpData, SnpInv, SnpCur
     - 001, 010, 011
     - snoop
   * - D2H response
     - RspIHitI
     - 00100
     - no line forwarded
   * - D2H response
     - RspIFwdM
     - 01111
     - modified line forwarded on ``d2h_data``

Every other H2D response or H2D request opcode is dropped (see Errors). Release 1.0 also drops
GO_ERR_WritePull.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - field
     - encoding
   * - slice header ``hdr[45:0]``
     - line address (byte address bits 51:6)
   * - slice header ``hdr[47:46]``
     - kind: 0 dirty eviction, 1 clean eviction, 2 data write, 3 flag write
   * - slice header ``hdr[48]``
     - poison, copied to ``d2h_data_poison`` on every beat of the line
   * - slice header ``hdr[63:49]``
     - reserved, ignored
   * - command ID (cqid)
     - ``{partition[2:0], entry[4:0]}``, entries 0 to ``ENTRIES`` - 1
   * - SRAM word
     - ``{entry[4:0], half}``, half 0 holds ``slc_line[255:0]``. The base uses words 0 to 49, the derivative
       all 64
   * - data beats
     - chunk 0 carries ``slc_line[255:0]``, chunk 1 ``slc_line[511:256]``

Transfers
=========

Slice port
----------

A line is taken at every ``clk_slcN`` rising edge that samples ``slcN_valid`` and ``slcN_ready`` high.
``slcN_ready`` is a clk_slc register. It is high when the partition has a free ingress line and fewer than
``ENTRIES`` lines in total (valid entries plus ingress lines not yet allocated), counting the line taken at
the edge that loads it. It can fall without a transfer. With the table not full and ``d2h_data`` not
backed up, the port takes one line per clk_slc cycle (20 GB/s at 1.25 GHz). Whether the table stays below
``ENTRIES`` at that rate depends on how soon the host answers (see Configurations).

Requests
--------

Within a partition requests are offered oldest eligible entry first (see Dependencies), so lines without
dependencies may be requested in any order. The top chooses among the partitions whose ``CONFIG`` bit is
set and whose ``req_valid`` is high, round-robin, while it holds a D2H request credit. The credit is
taken when the choice is made. ``req_ready`` goes high in the next cycle, the request transfers at the
end of that cycle and is on ``d2h_req`` in the cycle after. A partition is given ``req_ready`` at most
once in two cycles. The order of requests from different partitions is free.

An entry is offered from the clk_trk edge that loads it into the partition's request register. A line
taken at ``clk_slcN`` edge e with no dependency, a free request register and a line writer that no SRAM read
holds back is offered from edge e+8. With the ``req_`` channel register empty and a credit that the top
spends on it at once, it is on ``d2h_req`` in cycle e+11. The
request register is copied into the ``req_`` channel register when that is empty, and takes the next
eligible entry at the following clk_trk edge. A partition therefore has at most two requests offered and
not yet sent, one in each register, and both wait while the top holds no D2H request credit. A snoop to
either of them takes the rows for an offered entry in the outcome table (see Snoops). Which row of the
snoop table an entry met shows at the pins, because an offered entry is still requested and a cancelled
one never is.

Host responses
--------------

The top passes each accepted H2D response through its input register and a fan-out register to
partition ``cqid[7:5]``, so ``rsp_*`` carries it exactly two cycles after it is at the pins, at most one
per cycle. A GO_ERR_WritePull takes the same path and reaches the partition as GO_WritePull, so its data
is sent and its entry retires as for a GO_WritePull. The partition has two capture slots per clk_trk cycle. A response in the first clk_link
cycle of a clk_trk cycle waits in the first slot, a clk_link register. At the clk_trk edge that ends the
clk_trk cycle, the first slot and the response then on the port are loaded into clk_trk registers, and
both are applied at the next clk_trk edge, the first before the second, merging two that name one
entry. GO marks the entry globally observed. A pull (WritePull, GO_WritePull) queues a data send with the
pull's UQID. A GO_WritePull_Drop marks the pull done without data. GO and the pull have the same effect
whether they arrive in one message or two, in either order, in one clk_trk cycle or far apart.

An entry retires when it has GO, the data answering its own pull has been read from the SRAM (or the
pull was a Drop), and none of its own data sends (its pull's data or a forward) is still queued or
being read. It leaves at the clk_trk edge after the one at which its last condition is recorded. At the pins
that is the first clk_trk edge after chunk 1 of its last data line, or 7 or 8 cycles after its GO or
GO_WritePull_Drop when that comes last. Data forwarded for a snoop does not count toward retirement. An entry cancelled by a snoop
leaves once its line is in the SRAM and any forward of it has been read. An entry that has left can be
reused at the next allocation.

Line data
---------

A data send is a pull's or a forward's descriptor (entry, UQID, Bogus, Poison). A partition can have two
sends waiting for one entry (its pull and a forward), and the forward goes first. The top holds one
descriptor per partition and takes a new one whenever it holds none. It grants with a one-cycle ``dgnt``
(cycle g), at most one partition per cycle, never in two consecutive cycles, a partition at most once in
any four cycles, and only while it holds two D2H data credits, which the grant spends. The partition
reads word ``{entry,0}`` in cycle g+1 and ``{entry,1}`` in g+2. The SRAM shows half 0 in cycle g+2 and
half 1 in g+3, and the top sends chunk 0 in cycle g+3 and chunk 1 in g+4 with the descriptor's UQID,
Bogus and Poison on both beats. The two beats of a line are always in consecutive cycles and lines never
interleave. The order of lines on ``d2h_data`` is free. The line writer uses every cycle without a read.

Uncontended, chunk 0 of a pull's data is on ``d2h_data`` at most 12 cycles after the pull is at the
pins. The steps are itemized in the Jacana-WBO plan, section Budgets.

Credits
-------

The unit holds a credit counter for each D2H channel. Each is 0 after a link reset, rises by one in each
cycle its ``*_crd`` input is high and falls by one per message (per beat on ``d2h_data``). A credit
returned in cycle c is spent at the earliest in cycle c+2. The unit never sends without a credit and
never holds more than 255 per channel (the link layer must not return more). An issued snoop reserves one
D2H response credit until its response is sent.

The unit returns H2D credits on ``h2d_rsp_crd`` and ``h2d_req_crd``, one per cycle high per channel. After
a link reset it owes 4 on each channel (``H2D_RSP_CREDITS`` and ``H2D_REQ_CREDITS``), and it owes one more
for every message consumed. A response is consumed when the top forwards or drops it, and a snoop when
the top issues it to the partitions or drops it. A credit is owed from cycle p+2 for a response at the pins
in cycle p and for a snoop dropped there, and from cycle t for a snoop issued in cycle t. Owed credits are
returned one per cycle, each from the cycle after it is owed, and none before cycle 24 after the link reset
(see Resets). An H2D message sent without a credit is a link-layer error, and the
unit may lose it.

Snoops
======

The top queues up to four snoops. It issues the oldest as a one-cycle ``snp_valid`` to all eight
partitions in a cycle t with phase 0 or 2, at most once per clk_trk cycle, and only while it holds an
unreserved D2H response credit. A snoop at the pins in cycle s is issued in cycle s+3 at the earliest.
It is issued in the first cycle t from s+3 on with phase 0 or 2 in which every older snoop has been issued
and a D2H response credit returned by cycle t-3 is not reserved.
Every partition answers in cycle t+5 (``SNP_RESULT_LATENCY``). The top sends one ``d2h_rsp`` per snoop,
in snoop order, in cycle t+6, with the snoop's UQID. It is RspIFwdM if any partition reports
``snpres_fwd`` and RspIHitI otherwise.

The partition loads the snoop at the clk_trk edge that ends cycle t+1 and compares it, in the following
clk_trk cycle, with every valid entry and with the line in the ingress buffer that is allocated in that
cycle. Its effects are applied at the clk_trk edge that ends cycle t+3, so each snoop sees the effects of
every earlier one. The following are ordered before the snoop:

* every line taken by the slice port at an edge up to the end of cycle t+1. A line taken but not yet
  allocated is allocated at the end of cycle t+3 and is matched as an entry. Hit, cancellation and
  forward apply to it, and its forward is queued at allocation and waits until both halves are written.
* every request loaded at an edge up to the end of cycle t+3, which counts as offered.
* every response at the partition port in a cycle up to t+1, pulls included.

Lines taken later and requests loaded later are ordered after the snoop, and so are responses at the
partition port from cycle t+2 on. At the pins a response is two cycles earlier than at the partition
port, and the snoop's ``d2h_rsp`` is in cycle t+6. A response at the pins in a cycle up to t-1, that is
at least 7 cycles before the snoop's ``d2h_rsp``, is applied before the snoop. One at the pins from cycle
t on is applied after it. Because t is at least s+3, a response at the pins up to two cycles after the
snoop is always applied first. The top never delivers a snoop to a partition before a response that
reached the pins earlier. Either order gives a consistent result: pull first gives RspIHitI for that
entry and data without Bogus, snoop first gives the forward or Bogus of the table below.

In each partition the matching entries are classed as follows. A pull is processed once it has been
applied. A dirty eviction answered with a Drop counts as processed.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - matching entry
     - partition result
     - effect on the entry
   * - youngest dirty eviction with unprocessed pull, no hit recorded, not offered
     - hit, forward
     - forwards its line, is cancelled (never requested) and its hit recorded, stays in the table and
       keeps matching until the forward has been read, then leaves
   * - youngest dirty eviction with unprocessed pull, no hit recorded, offered
     - hit, forward
     - forwards its line, records the hit, its pull data carries Bogus = 1
   * - youngest dirty eviction with unprocessed pull, hit already recorded (also a cancelled one)
     - hit
     - none, nothing forwarded, its pull data (if any) still carries Bogus = 1
   * - any older dirty eviction with unprocessed pull
     - hit
     - the hit is recorded. If not offered it is cancelled and leaves once its line is in the SRAM
   * - clean eviction with unprocessed pull
     - hit
     - hit recorded, its pull data carries Bogus = 1 (it is still requested if not yet offered)
   * - dirty or clean eviction with processed pull, data write, flag write
     - hit
     - none, its data goes without Bogus unless a hit was recorded before
   * - no match
     - no hit
     - none

A forward is a data send with the snoop's UQID and Bogus = 0. It waits until both halves of its line
are in the SRAM. An offered entry can have both a forward and its own pull data queued, and the two are
told apart by UQID and Bogus. The order between a ``d2h_rsp`` and the forwarded data, and between them and
a request of the same line, is free.

If more than one partition reports ``snpres_hit`` for one snoop, the top sets ``ERROR`` bit 0 and marks
those partitions in ``ERROR[23:16]``. Every partition still applies its own outcome, the response is
RspIFwdM if any forwards, and each forwarding partition sends its line under the snoop's UQID.

Dependencies
============

An entry's request is not offered while it has a same-line bit or an order bit set. The partition forms
the two separately. A same-line bit clears only when the older entry leaves the table, and an order bit
when the older entry receives GO or leaves. An entry allocated at a clk_trk edge has no bit for an entry
that leaves the table at that same edge. A flag write allocated at the edge at which an older write
receives GO may keep its order bit until that write leaves, which only delays it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests on one resource
     - outcome
   * - two entries of one partition on one line, any kinds
     - the younger is not offered before the older has left the table, so at the pins its request
       follows the older one's GO and last data beat (or its Drop, or for a cancelled entry its
       forwarded data)
   * - flag write and older dirty eviction, data write or flag write of its slice
     - the flag write is not offered before each of them has GO (or has left), so its request follows
       their GO at the pins
   * - flag write and older clean eviction
     - not ordered, the order is free
   * - flag write and a cancelled older write
     - ordered behind it until the cancelled entry leaves after its forward
   * - entries of different partitions
     - never ordered against each other
   * - any request of a partition after a GO_ERR_WritePull at the top (release 1.1)
     - never granted until the next link reset

From release 1.1 a GO_ERR_WritePull holds its partition's requests. The host sends it for a dirty
eviction or a data write that it has failed: it wants the data and drops it. A flag write of the same
slice behind that write waits only for the write's GO, so the GO part would release the flag write, and
a consumer that sees the flag would read the old data at the failed address. The top therefore gives
the partition no D2H request grant from the GO_ERR_WritePull until the next link reset, exactly as if
its ``CONFIG`` bit were 0. Its data sends, snoop responses and credits go on, and its slice port stops
once its table is full. The other partitions are not affected.

The hold is in force before the partition sees the response. With the GO_ERR_WritePull at the pins in
cycle 0, the top loads its fan-out register and the hold at edge 2, so the arbiter does not choose the
partition from cycle 2 on. The partition's last ``req_ready`` can be in cycle 2, for a choice made in
cycle 1, and its last request can be on ``d2h_req`` in cycle 3. The partition loads the response into a
clk_trk register at edge 3 at the earliest and applies the GO at the next clk_trk edge, 5. A flag write
that the GO releases is loaded into the request register at the clk_trk edge after that, 7, and
``req_valid`` rises at edge 8. The hold therefore precedes the first request that the GO can release by
six cycles, and every request offered before it was already eligible without this GO.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - snoop and a line allocated in its clk_trk cycle, or waiting in ingress
     - the line is ordered before the snoop and matched (see Snoops)
   * - snoop and a pull to its line, pull at the pins at least 7 cycles before the snoop's
       ``d2h_rsp`` (always so up to two cycles after the snoop)
     - pull first. The snoop sees a processed pull and answers RspIHitI for it, and the data goes
       without Bogus
   * - snoop and a pull to its line, pull at the pins 6 cycles or less before the snoop's ``d2h_rsp``,
       or later
     - snoop first (forward or Bogus as in the table). The host must not send such a pull while the
       snoop is pending
   * - snoop and an offered request still waiting in the request register or on the ``req_`` channel
       for a D2H request credit or for ``req_ready``
     - counts as offered, so a hit is recorded and the request still goes out
   * - snoop and a request loaded in its clk_trk cycle
     - counts as offered
   * - one snoop hitting entries in several partitions
     - every partition applies its own outcome, ``ERROR`` records a multi-hit (see Snoops)
   * - two snoops to one line
     - in issue order. After a forward the second answers RspIHitI unless a younger dirty eviction has
       arrived in between, also while the forwarded entry waits in the table for its data to be read
   * - GO and pull in one message, in two messages in either order, in consecutive cycles, or far apart
     - the same state. Data is sent on the pull, and the entry retires when both are in and the data has
       been read
   * - two GOs, or two pulls, naming one entry, in one clk_trk cycle or apart
     - the first is applied and the second is ignored with ``err_rsp``
   * - full ingress buffer, or ``ENTRIES`` lines held
     - ``slcN_ready`` is low, nothing is lost, snoops and responses go on
   * - D2H request credits at 0
     - offered requests wait with ``req_valid`` held, and snoops see them as offered
   * - fewer than two D2H data credits
     - no grant, data sends wait, the table can fill and stop the slice port
   * - D2H response credits at 0
     - no snoop is issued, the queue holds up to 4, and no H2D request credit is returned for a queued
       snoop. A snoop with an unknown opcode is still dropped and its credit returned
   * - SRAM read and line-writer write in one cycle
     - the read is done, the write waits for a free cycle
   * - requests or data sends of different partitions
     - round-robin, the order is free
   * - retirement and a forward still queued or being read for the entry, a GO_WritePull_Drop
       included
     - the entry retires after the forward has been read, so its number is not reused before
   * - GO_ERR_WritePull to an entry that already has its GO or its pull (release 1.1)
     - the partition ignores it as a GO_WritePull with an unexpected part (``err_rsp``, ``ERROR`` bit 2
       and its bit in ``ERROR[15:8]``). The top still sets ``ERROR`` bit 3 and the partition's bit in
       ``ERROR[31:24]`` and holds the partition's requests
   * - GO_ERR_WritePull and a snoop to the same line (release 1.1)
     - as GO_WritePull and that snoop. The hold starts at edge 2 after the response is at the pins,
       whatever the snoop's outcome
   * - ``CONFIG`` write and requests in flight
     - a request already taken by the top is sent. The new value takes effect within 4 clk_link cycles of
       the pclk edge that completes the write

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - event
     - outcome
   * - H2D response opcode not among the four accepted, and from release 1.1 not GO_ERR_WritePull
     - dropped at the top, ``ERROR`` bit 1, its credit is returned. A partition that receives one
       treats it as unexpected
   * - GO_ERR_WritePull (release 1.1)
     - passed to the partition as GO_WritePull, its credit is returned, ``ERROR`` bit 3 and the
       partition's bit in ``ERROR[31:24]``, and the partition gets no request grant until the next link
       reset (see Dependencies). Both bits are set when the top accepts the response, whether or not the
       partition then applies it
   * - H2D request opcode not SnpData, SnpInv or SnpCur
     - dropped at the top without a response, ``ERROR`` bit 1, its credit is returned, still counted
       in ``SNOOP_COUNT``
   * - response to an entry that is not valid, or whose number is ``ENTRIES`` or more (25 to 31 in the
       base)
     - ignored by the partition, ``err_rsp``
   * - response to an entry not yet offered (a cancelled entry included)
     - ignored, ``err_rsp``
   * - GO to an entry that has GO, or a pull to an entry that has a pull
     - ignored, ``err_rsp``
   * - GO_WritePull or GO_WritePull_Drop of which either part is unexpected
     - ignored as a whole, ``err_rsp``
   * - any ``err_rsp`` pulse
     - ``ERROR`` bit 2 and the partition's bit in ``ERROR[15:8]``

``ERROR`` shows a bad opcode at the pins in cycle b from cycle b+3, a GO_ERR_WritePull from cycle b+2, an
unexpected response from cycle b+7 or b+8, and a multi-hit from the cycle after the snoop's ``d2h_rsp``.

``err_rsp`` is high for one cycle for each unexpected response, so for two consecutive cycles when both
responses of one clk_trk cycle are ignored.
An ignored response leaves the entry as it was. In release 1.0 a GO_ERR_WritePull is dropped as a bad
opcode, so its entry waits, without sending data, until the next link reset. A response that names a reused entry number cannot be told
from a correct one.

Configurations
==============

The base and the derivative differ only in ``ENTRIES``. The command ID keeps its 5-bit entry field in both,
so no port changes width, and every cycle rule of this document holds in both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base
     - derivative
   * - sign-off names
     - ``wbo_part``, ``wbo_top``
     - ``wbo_part_e32``, ``wbo_top_e32``
   * - ``ENTRIES``, read in ``PARAMS[5:0]``
     - 25 (0x19)
     - 32 (0x20)
   * - entry numbers in ``req_entry``, ``dsend_entry`` and the command ID
     - 0 to 24
     - 0 to 31
   * - lines a partition holds at most, valid entries and ingress lines not yet allocated together
     - 25
     - 32
   * - H2D response to entry 25 to 31
     - unexpected (``err_rsp``, ``ERROR`` bit 2 and the partition's bit in ``ERROR[15:8]``), as in earlier
       releases
     - handled as for any other entry
   * - host round trip (request at the pins to its GO and pull) that keeps one line per clk_slc cycle
     - 68 clk_link cycles (54.4 ns) for one slice at full rate, 66 (52.8 ns) while a second slice also
       streams at full rate
     - 96 clk_link cycles (76.8 ns) for one slice at full rate, 94 (75.2 ns) while a second slice also
       streams at full rate
   * - slice rate with a host that answers 88 clk_link cycles (70.4 ns) after each request
     - 16.67 GB/s
     - 20.00 GB/s

A line holds its entry for 32 clk_link cycles of the unit's own work plus the host's round trip. A slice at full
rate brings a line every 4 clk_link cycles, so a partition keeps that rate while the round trip is at most
4 x ``ENTRIES`` - 32 cycles, or 4 x ``ENTRIES`` - 34 while another partition's lines fill the rest of
``d2h_data``. Beyond that it sends ``ENTRIES`` lines per round trip: with the host at 88 cycles the
base sends 25 lines of 64 bytes in 120 cycles (96 ns). The derivation is in the Jacana-WBO
plan, section Release 1.5. The two-slice streaming run of the testbench ends with a phase in which the host
answers 88 cycles after each request, and prints the slice rate of that phase as
``FIGURE far_host_slice_gbps`` (see run record Release 1.5). The derivative's limits hold it to 19.9 GB/s.

APB registers
=============

The APB port is APB3 with a setup phase and an access phase. ``apb_paddr[1:0]`` is ignored. Registers
in the pclk domain complete in the first access cycle, and ``CONFIG`` is written at the edge that
completes the transfer. A read of a link-domain register crosses to clk_link by a four-phase request and
acknowledge handshake and keeps ``apb_pready`` low until the value is back, at most 8 pclk cycles. The
value is the register's content in the clk_link cycle that begins at the second clk_link rising edge after
the pclk edge that ends the first access cycle, or in the cycle after it if the synchronizer resolves late.
It is taken once and held until the read completes, so it is never a mix of two cycles and never left over
from an earlier access.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 9 60

   * - offset
     - name
     - access
     - domain
     - content
   * - 0x000
     - ID
     - RO
     - pclk
     - 0x5742_4F03 from release 1.5 in both configurations, 0x5742_4F02 in release 1.4.1, 0x5742_4F01
       before. [7:0] is the revision
   * - 0x004
     - CONFIG
     - RW
     - pclk
     - [7:0] request enable per partition, reset 0xFF. A partition whose bit is 0 gets no D2H request
       grant, while its data and snoops go on. A partition held after a GO_ERR_WritePull gets none
       either, whatever its bit. Other bits read 0 and ignore writes.
   * - 0x008
     - STATUS
     - RO
     - pclk
     - [0] link domain in reset, as synchronized into pclk. [1] from release 1.4.1: ``ERROR`` holds a set
       bit, read 0 while [0] reads 1 (see below). Other bits read 0
   * - 0x00C
     - PARAMS
     - RO
     - pclk
     - from release 1.5. [5:0] ``ENTRIES``, the table depth of each partition: 0x19 in the base, 0x20 in
       the derivative. Other bits read 0
   * - 0x010
     - REQ_COUNT
     - RO
     - link
     - D2H requests sent, 32-bit, wraps
   * - 0x014
     - DATA_COUNT
     - RO
     - link
     - D2H data beats sent, 32-bit, wraps
   * - 0x018
     - SNOOP_COUNT
     - RO
     - link
     - H2D requests received, dropped ones included, 32-bit, wraps
   * - 0x01C
     - ERROR
     - RO
     - link
     - sticky. [0] multi_hit, [1] bad_opcode, [2] unexpected_rsp, [3] go_err (release 1.1), [15:8]
       partitions that reported ``err_rsp``, [23:16] partitions in a multi-hit, [31:24] partitions to
       which the top passed a GO_ERR_WritePull (release 1.1). Bit 3 is the OR of bits 31:24
   * - 0x020
     - CREDITS
     - RO
     - link
     - [7:0] D2H request credits held, [15:8] D2H data credits held and not spent by a grant, [23:16]
       D2H response credits held and not reserved

In cycle c, ``REQ_COUNT`` and ``DATA_COUNT`` count the requests and beats on the D2H pins up to cycle c-1,
and ``SNOOP_COUNT`` the H2D requests at the pins up to cycle c-2. ``CREDITS`` counts the credits returned up
to cycle c-2, less those taken up to cycle c-1: a request's credit two cycles before it is on ``d2h_req``, a
line's two credits four cycles before its chunk 0, and a snoop's response credit in the cycle before it is
issued.

``STATUS[1]`` is the OR of ``ERROR``'s bits, registered in clk_link, taken into pclk by a two-stage
synchronizer and ANDed with the inverse of ``STATUS[0]``. It follows ``ERROR`` one clk_link cycle and two to
three pclk cycles late, and it completes in the first access cycle like every pclk register, so firmware can
poll it during a link reset, when a read of ``ERROR`` ends with an error. The AND keeps ``STATUS`` from reading
0x3: on a link reset ``STATUS[0]``'s synchronizer can see the reset up to a clk_link cycle before the OR's
register has cleared. Releases up to 1.4 read 0 in ``STATUS[1]``. Release 1.4.1 made the bit from spare cells
on release 1.4's routed top, and from release 1.5 the RTL builds it in both configurations, with the OR in
``u_status.error_any_q``. Its behaviour is unchanged.

``PARAMS`` tells firmware which configuration it runs on, and like ``ID`` it completes in the first access
cycle.

The link-domain registers are cleared by the link reset. An unmapped address reads 0 with
``apb_pslverr`` = 1 in the first access cycle. From release 1.5 the unmapped words are those above 0x020, and before it 0x00C was
unmapped too. A write to a read-only register (the link-domain registers and ``PARAMS`` included) or to an
unmapped address is ignored and completes in the first access cycle with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0. pclk sees the link reset through the top's own link-domain reset register and a
two-stage synchronizer. While ``STATUS[0]`` is 1 a read of a link-domain register completes in the first
access cycle with ``apb_prdata`` = 0 and ``apb_pslverr`` = 1. A link-domain read in progress when the
link reset reaches pclk completes the same way in the next cycle.

Resets
======

Cycles after a link reset are counted from edge 0, the last clk_link edge before ``link_rst_n`` rises,
for a testbench that changes ``link_rst_n`` just after a clk_link edge. ``link_rst_n`` is then high from
cycle 0. The top samples it in a two-stage synchronizer at edges 1 and 2, loads the top's own
link-domain reset register at edge 3 and one register per partition at edge 4, where the partitions'
``rst_n`` rise. An assertion is counted in the same way from the last edge before ``link_rst_n`` falls.
In silicon the synchronizer can resolve one cycle later, which delays every cycle number of the unit
below by one.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it does to traffic in flight
     - length and first use
   * - ``link_rst_n`` alone
     - Clears every table entry, ingress line, queued snoop and response, data send, credit counter
       (both directions), counter and ``ERROR``, and ends the request hold of a GO_ERR_WritePull. Lines taken from the slices and not yet written back are
       lost, and a line on ``d2h_data`` can end after chunk 0. H2D messages that arrive during the reset
       are lost. The APB registers keep their values and ``CONFIG`` stays in force. The phase reference
       and the divided clocks keep running with regular periods.
     - At least 32 clk_link cycles low with clk_link running. From cycle 3 after assertion no H2D credit
       output is high and the top gives the partitions no ``req_ready`` or data-send ready, and from
       cycle 4 no D2H valid is high. A partition stops its slice port first: the first ``clk_slcN``
       edge after edge 5 (edge 6, 7, 8 or 9 by the phase of clk_slc) loads ``slcN_ready`` low, and the
       partition's logic enters the reset at the clk_link edge after it. A line taken at that
       ``clk_slcN`` edge enters the partition and is lost with the others. ``slcN_ready`` is low from
       cycle 9 (for the first reset after power-up see Power-up). After release see the next table.
   * - ``presetn`` alone
     - Resets ``CONFIG`` to 0xFF (a partition that software disabled is enabled again) and the pclk side
       of the crossings. An APB access in progress is abandoned, and a write that completes at the first
       pclk edge that samples ``presetn`` low is lost, because ``CONFIG`` takes its reset value at that
       edge. Link traffic, counters and ``ERROR`` are unaffected.
     - At least 2 pclk cycles low, synchronous to pclk (it is used without a synchronizer, so it must
       meet the pclk setup and hold times). The setup phase of the first access can be in
       the first pclk cycle after the edge that samples ``presetn`` high. The first link-domain read
       returns a value sampled after that read began.
   * - scan shift
     - Leaves every flop undefined, the phase reference included.
     - Both resets are needed before functional use (see Scan).

After a link reset is released:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - port
     - first use
   * - ``d2h_*_crd``
     - counted from cycle 3, the first cycle the top's link domain is out of reset. The link layer must
       return no D2H credit before cycle 16 of its own release.
   * - ``h2d_rsp_crd``, ``h2d_req_crd``
     - the first return is in cycle 24 (``CRD_START``), then one per cycle while credits are owed, 4 on
       each channel plus any consumed since. The link layer must count returns from cycle 16 of its own
       release at the latest.
   * - ``h2d_rsp_*``, ``h2d_req_*``
     - cycle 25, on the first credit
   * - ``d2h_*`` outputs
     - a credit returned in cycle c can be spent from cycle c+2, and the first request is on
       ``d2h_req`` in cycle c+4 at the earliest
   * - ``slcN_ready`` and the slice port
     - ``slcN_ready`` is high by cycle 20 (it rises only when the whole partition is out of reset). The
       first line is taken at the first ``clk_slcN`` edge at which it is high.
   * - APB link-domain registers
     - ``STATUS[0]`` clears within 3 pclk cycles after edge 3. Reads before then complete with
       ``apb_pslverr`` = 1.

The unit's and the link layer's releases may resolve up to 4 clk_link cycles apart. The cycle numbers
above keep at least 4 more cycles of margin in both directions, so no credit is lost.

Power-up
--------

At power-up every flop holds an arbitrary value, the phase reference and the partitions' dividers
included, and ``link_rst_n`` must be low at the first clk_link edge. The cycles of this first reset are
counted as for an assertion just before that edge, so the first clk_link edge is edge 1. The top's own
reset register goes low at edge 3 and the partitions' ``rst_n`` at edge 4, as in any link reset.

The ``phase_mark`` registers have no reset either and are defined from cycle 2. A partition loads its
divider at the end of every cycle in which its ``rst_n`` is low and ``phase_mark`` is high, so it is
aligned at edge 8 at the latest. Unless the divider already has the phase of ``phase_ref``, the load
moves the partition's clk_slc edges, and it can hold back the ``clk_slcN`` edge that clears
``slcN_ready`` by up to three cycles. A later link reset finds every divider aligned, so the load changes
nothing and the bound of cycle 9 in the first table of this section applies.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - output
     - in the first reset after power-up
   * - ``d2h_req_*``, ``d2h_data_*``, ``d2h_rsp_*``, ``h2d_rsp_crd``, ``h2d_req_crd``
     - arbitrary up to cycle 3. From cycle 4 no valid and no credit return is high.
   * - ``clk_slcN``
     - arbitrary phase until its partition aligns (unknown in a four-state simulation). From then on it
       rises at the edges that begin cycles with phase 0, the first of them at edge 12 at the latest.
   * - ``slcN_ready``
     - arbitrary until the first ``clk_slcN`` rising edge from edge 6 on, which clears it. That edge is
       at edge 12 at the latest, so ``slcN_ready`` is low from cycle 12.
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - arbitrary until the first pclk edge that samples ``presetn`` low
   * - ``scan_out``
     - meaningful only in shift

Every output other than ``scan_out`` is therefore defined from cycle 12 of the first reset, and the APB
outputs once ``presetn`` has been sampled low. The link reset that follows a scan shift behaves in the
same way, with edge 1 the first clk_link edge after ``scan_en`` falls. In a four-state simulation the testbench deposits any value
from 0 to 3 into the register behind ``phase_ref`` in ``wbo_top`` before the first clk_link edge, because
the phase reference has no reset.

Scan
====

With ``scan_en`` high every clock gate is open and every flop shifts on clk_link or pclk. The outputs
toggle during shift, so the link layer and the slices must ignore the unit. To return to functional mode:

1. Hold ``link_rst_n`` and ``presetn`` low. They can stay low through the shift, because the scan path
   bypasses the synchronous reset.
2. Lower ``scan_en`` and bring clk_link to its functional period (800 ps).
3. Keep ``link_rst_n`` low for at least 32 clk_link cycles and ``presetn`` low for at least 2 pclk cycles
   after ``scan_en`` falls.
4. Release both. Every port is then usable as after a link reset and an APB reset.
