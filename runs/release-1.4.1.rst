Release 1.4.1
=============

Release 1.4.1 adds two register fields to the top (the interface, section APB registers) as a change in metal
and vias alone on release 1.4's routed and filled top:

* ``STATUS[1]`` (0x008): ``ERROR`` holds a set bit. The OR of ``ERROR``'s sticky bits is registered in clk_link,
  taken into pclk by a two-stage synchronizer and ANDed in pclk with the inverse of ``STATUS[0]``, so that it
  reads 0 while ``STATUS[0]`` reads 1. It follows ``ERROR`` one clk_link cycle and two to three pclk cycles late.
* ``ID`` (0x000) revision 0x02, so that ``ID`` reads 0x5742_4F02.

The partition does not change: its release 1.4 layout and sign-off stand.

Method
------

Release 1.4's RTL, bench, reference model and layout scripts stay as they are, so that ``make signoff`` still
rebuilds and signs off release 1.4. The change is held in ``eco/``:

* ``eco/status_rtl.patch`` and ``eco/status_bench.patch`` change a copy of the RTL, the bench and the reference
  model (``make eco-src``, in ``build/wbo_top_eco/src``). The bench gains the directed run ``status``, which reads
  ``STATUS`` every pclk cycle across link resets at 25 phases; inside the sign-off, whose bench holds twelve runs,
  it follows the reset cases of the ``resets`` run. On release 1.4's RTL that run fails ("STATUS[1] read 0 ...
  after three pclk cycles"), which ``make eco-bench-old`` requires.
* ``eco/status_error.change`` writes the change gate by gate on the spare cells' kinds: 31 gates and 3 flops
  (9 NAND3 and 3 NOR3 for the OR of 27 sticky bits, the clk_link register with the link reset, two pclk
  synchronizer stages, the AND with the inverse of ``STATUS[0]``, the address decode of a read of ``ID`` or
  ``STATUS``, and the new read-data bits 0 and 1).
* ``make spare-map`` maps it onto the nearest free spares of release 1.4's routed top before release 1.4 is signed
  off (``build/wbo_top_eco/map/map.rst``; the table is in the record Spare cells of release 1.4).
* The stage of the change (``make eco-layout``) applies the connections to release 1.4's routed and filled
  database with every cell's master and place held, and refuses any edit that would add, remove, move or resize
  a cell, fillers included. It routes the changed nets with every other net, the clocks included, held as fixed
  wiring, splices the new wiring into the database, writes the views and compares every untouched net with the
  start.
* ``signoff/wbo_top_eco.toml`` includes the locked ``signoff/wbo_top_eco.limits.toml`` and holds the change to a
  ``[frozen]`` table that starts from release 1.4's routed top, keeps pins, pin order, outline, ports, base
  layers and the clock tree, and names every layer outside the change's masks (V7, M8, V8, M9, V9, Pad). Its
  own goals are no cell added, removed, resized or moved and at most 85 nets rerouted. Four ``[[fault]]``
  patches (no synchronizer stage, no AND with ``STATUS[0]``, the OR missing a bit, the old ``ID``) must each be
  caught by the bench, and the clk_link-to-pclk crossing has its ``[[crossing]]`` entry.

The change on release 1.4's top
-------------------------------

The figures below are those of the release run, whose stage found the same layout as the record run of commit
4d99f02 (every DEF hash equal):

* The map put the 31 gates and 3 flops on spares of clusters 0, 1, 11, 27, 28 and 47 (table in the record Spare
  cells of release 1.4). The three flops are ``spare_c0_flop_link_0`` (the registered OR, clk_link) and
  ``spare_c0_flop_pclk_1`` and ``_2`` (the synchronizer), each already a sink of its clock's tree.
* The edit changed connections alone: 488,102 cells unchanged in master, place and orientation; 85 nets changed,
  of which 34 are new nets of the change, 45 existing nets that the change reads or whose loads it takes (the
  sticky bits' QN, the APB address and control ports' buffers, and the D pins of ``prdata_q[0]`` and ``[1]``),
  and 6 spare tie-low nets that lose pins.
* The route held 23,122 nets with 492,384 shapes as fixed wiring and routed the 85 changed nets in 29 s with no
  violation. Every untouched net, the 149 clock nets among them, has the same wiring as at the start, as have
  the 5,234 pins and both supply nets (``build/wbo_top_eco/layout/final/compare.txt``).
* The changed nets' wiring uses M1 (the vias' landings on pins) to M7 and the vias V1 to V6. Each changed net is
  routed again whole, so its old wiring goes from those layers too.

Masks
-----

The change costs the masks of M1, M2, M3, M4, M5, M6 and M7, and of V1, V2, V3, V4, V5 and V6: thirteen masks.
The base layers (the cells, their pins and every layer below M1) and V7, M8, V8, M9, V9 and Pad are unchanged,
as the frozen check of the release run found (12 of 12 items: pins, pin order, outline, ports, base layers,
clock tree, and each of the six layers with 0 changes).

.. image:: ../doc/images/wbo_top_eco.png
   :width: 900

The picture is the changed top around the change (``make eco-picture`` on the record run's layout, scaled down
with ImageMagick): cells and macros, with only the 85 rewired nets drawn.

Release run
-----------

Release 1.4.1 was made in the release checkout of release 1.4 (a fresh clone of commit 2e585b1, ``build`` linked to
a folder that was empty before release 1.4's run) by ``make eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5``, a second
``make`` call, since the change starts from release 1.4's routed top. It was started once release 1.4's partition
sign-off had passed, and ran beside release 1.4's top sign-off and flat timing. It made the patched sources and
their synthesis (3 s), the change on release 1.4's routed top (118 s; the changed top's DEF hash 35e73d70f46e, the
same as in the record run), the sign-off below, then flat timing and the target check of the changed top, and
beside them the scan shift simulation through every chain of the changed top, the four-state check of the patched
RTL, and the new ``status`` case on release 1.4's RTL, which must fail there and did ("STATUS[1] read 0 46.017 ns
after the OR took ERROR, after three pclk cycles").

``wbo_top_eco`` (2,996 s at 5 jobs, beside the other runs):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  frozen       12 of 12 items passed, 166 s
   PASS  rtl          6 of 6 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  parasitics   3 of 3 items passed, 317 s
   PASS  electrical   13 of 13 items passed, 318 s
   PASS  slack        36 of 36 items passed, 319 s
   PASS  corners      11 of 11 items passed, 321 s
   PASS  crossings    8 of 8 items passed, 322 s
   PASS  macros       11 of 11 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  power        4 of 4 items passed, 681 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  bench        16 of 16 items passed, 834 s
   PASS  coverage     3 of 3 items passed, 924 s
   PASS  ir           2 of 2 items passed, 1075 s
   PASS  clocks       16 of 16 items passed, 1300 s
   PASS  exceptions   3 of 3 items passed, 1301 s
   PASS  constrained  19 of 19 items passed, 1301 s
   PASS  sdc          21 of 21 items passed, 1310 s
   PASS  gatesim      24 of 24 items passed, 1311 s
   PASS  mutants      2 of 2 items passed, 2567 s
   PASS  drc          3 of 3 items passed, 2586 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 400 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wbo_top_eco: 32 passed; not applicable: antenna, rebuilt

The frozen check compared the changed top with release 1.4's routed top: pins, pin order, outline, ports, base
layers and the clock tree unchanged, and V7, M8, V8, M9, V9 and Pad with 0
changes. Its figures: 0 cells added, 0 removed, 0 resized, 0 moved, 85 nets rerouted, each within the change's
goals. The four faults were each caught by the bench: the old ``ID`` by the workload run ("apb read of 000 gave
57424f01, expected 57424f02"), and the missing AND with ``STATUS[0]``, the OR without one bit and the synchronizer
with one stage by the reset run's ``STATUS`` cases ("STATUS read 3 in read 1 of the link reset", "STATUS[1] read 0
46.017 ns after the OR took ERROR", "STATUS[1] read 1 19.617 ns after the OR took ERROR, before two pclk cycles").
The crossing check found the new clk_link-to-pclk crossing with its two-stage synchronizer (8 of 8 items).

Hold and slew on the changed nets close with the spare cells alone: the slack check's 36 items (setup, hold and
the other checks in both modes at both corners) and the electrical check's 13 pass on the whole changed top, with
the worst hold slack +3.5 ps as in release 1.4; no cell was added or resized.

Flat timing of the changed top with the partition (``make eco-flat``, 986 s, parasitics of the release run's
sign-off of each level) ended in FLAT PASS:

.. code-block:: text

   session      setup wns  hold wns  insertion, latest        largest pair skew
   func_slow       +65.3     +17.8   clk_link 378.9 ps,       34.2 ps within clk_link,
                                     clk_trk 387.7 ps         35.2 ps clk_link to clk_trk
   func_fast      +217.1      +3.5   clk_link 231.5 ps        44.4 ps within clk_link
   shift_slow     +323.2     +17.8
   shift_fast     +537.7      +3.5

The target check of the changed top (``make eco-targets``) passed every item, with the same figures as release
1.4's and the streaming run of release 1.4.1's sign-off bench at 20.00, 20.00 and 40.00 GB/s. The scan shift
simulation passed through all 36 chains of the changed top (the change's three flops are on none), and the
four-state check of the patched RTL passed. Every step of ``make eco`` passed (9 of 9).

Hand-off
--------

``make handoff-eco`` ran in the release checkout after ``make eco`` had passed, once the checkout was brought
to commit d22e278, which adds the hand-off of release 1.4.1 (``make handoff-eco``), the records and the README to
2e585b1; no layout stage's input differs between the two. Every view of release 1.4's partition and of the
changed top was read back (``build/handoff_eco/READBACK.txt``: 20 of 20 readbacks pass). Its head, without the line
of the router's version, which ``tools/README.rst`` gives:

.. code-block:: text

   Jacana-WBO hand-off views

   commit d22e278, tree clean

   wbo_part layout 8fd2ef909541
     database build/wbo_part/final/wbo_part.odb sha256 8fd2ef909541f75195602d871f64a240ae4cdc096fcfe96331271c910deb73f6
     DEF      build/wbo_part/final/wbo_part.def sha256 6f73d6e49d824dce4500e1d6ed92c0b457bc972f688045dfe4f7bc32d19de1d3
     GDS      build/wbo_part/final/wbo_part.gds sha256 b7083eaf4df384d6f0509298ea5ad0ee99b0f63f64dadfcf1585edafcda2231d
     sign-off: the last run under build/signoff/wbo_part judged this layout, verdict PASS

   wbo_top layout 3a77d7cff6ff
     database build/wbo_top_eco/layout/final/wbo_top.odb sha256 3a77d7cff6ffb1528c8e2c838143ff89da11bd1a14cfcc7cc5fa659b556c903c
     DEF      build/wbo_top_eco/layout/final/wbo_top.def sha256 35e73d70f46eb8dc61dc1c77085e140076f6d637bf0c592c0616175abf8b2f3b
     GDS      build/wbo_top_eco/layout/final/wbo_top.gds sha256 61b8cfa4b8c350093bd4a4561c8482000a44ee0f16792f61722f4b02ad3d7de4
     sign-off: the last run under build/signoff/wbo_top_eco judged this layout, verdict PASS

Open
----

* The change's three flops are spare flops, which sit on no scan chain, so they are not scan-tested.
* Each changed net is routed again whole, so the change costs every layer that its 85 nets use (M1 to M7 and V1
  to V6), not the few that a change held to fewer layers would.
* Release 1.4.1 was made by a second ``make`` call in the build folder of release 1.4's run, beside that run's
  top sign-off, as its method asks, not from a build folder of its own.
* Inside the sign-off the ``STATUS`` cases run within the ``resets`` run, since the sign-off's bench holds twelve
  runs; ``make eco-bench`` runs them as a thirteenth run of their own.
* The crossing entry names the spare flop that the map gives the registered OR (``spare_c0_flop_link_0``); a
  later map that picks another flop must name it there.
