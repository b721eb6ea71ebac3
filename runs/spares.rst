Spare cells of release 1.4
==========================

Release 1.4 places spare clusters at both levels after timing-driven placement (``flow/lib/spares.tcl``, called
from each level's ``place.tcl``), in the kit's lowest-leakage flavour (``_SRAM``), and locks them. The figures
below are from the layouts of the record runs of release 1.4 (commit 4d99f02's flow, built from an empty build
folder on 2026-12-21), which the release run rebuilds with the same hashes; ``make spare-inventory`` prints them.
The first layouts of the day (commit 7f08f3b's flow) had 51 top clusters with 977 spares (6.82%); the partition's
route from M2 changed its timing views, and with them the top's placement.

Inventory
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - partition
     - top
   * - clusters
     - 8, on a 2 by 4 grid over the core
     - 50: 2 richer ones at the APB and status registers, 32 on the grid of the band, 10 on the strip, and 6
       more where a cell was still out of reach
   * - spare cells, share of the level's standard cells
     - 290 of 26,266 (1.10%)
     - 961 of 14,446 (6.65%)
   * - gate sets a cluster
     - 2
     - 1, the two richer clusters 2
   * - spare flops and their clocks
     - 10: 6 clk_trk, 4 clk_slc
     - 27: 3 pclk and 24 clk_link
   * - farthest standard cell from a full cluster
     - 26.9 um
     - 26.5 um
   * - richer clusters (APB, status and response-input registers)
     - n/a
     - 14 clusters cover them, with 3 pclk and 14 clk_link flops and 16 gate sets

The partition's south clusters hold clk_trk flops, not clk_link ones: the registers within 27 um of them are
mostly the table's, which run on clk_trk, and clk_link's registers make up less than a fifth there. The top's
strip above the partitions holds only the slice ports' buffers (4,600 cells and no register), so its ten clusters
hold no flop, and neither do the band's clusters beside the outer SRAMs, where no register stands within reach.

``scripts/spare_inventory.py`` fails on release 1.3's routed top ("FAIL spares present: 0 spare cells in 0
clusters") and on ``tests/cases/spares_out_of_reach.def``. It fails the top of the first 1.4 layouts too: the grid
dropped its points on the SRAMs, and repair later put buffers above the outer SRAMs, 41.3 um from the nearest
cluster. A grid point on a macro now moves to the channel above it.

Power
-----

The spares' power is that of the spare cells and of the clock buffers that drive only spares, from the
per-instance power of the record runs of release 1.4 (``make signoff SIGNOFF_FLAGS=--record``, folders
``signoff/wbo_part`` and ``signoff/wbo_top``, read by ``scripts/spare_power.py``). The goals were raised from runs
on the first layouts of the day (``signoff run ... --only power``), which gave 5.8 and 32.2 uW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - spares' power
     - 5.8 uW
     - 35.2 uW
   * - of which leakage
     - 0.01 uW
     - 0.02 uW
   * - clock buffers that drive only spares
     - none
     - none
   * - goal of release 1.3, raised
     - 4.05 to 4.09 mW (0.006 mW spares, 0.034 mW spread)
     - 71.3 to 71.6 mW (0.035 mW spares, 0.265 mW spread)

Almost all of it is the spare flops' clock pins. No clock buffer drives only spares, so no branch of the trees
was built for them alone.

What the spares broke
---------------------

Three faults of the first layouts were met and mended in the flow, each with its figure in the stage or sign-off
log of that build:

* The partition's power recovery takes out buffers of nets under case analysis. In the first layout it left one
  BUFx4 driving 1,318 scan enables (sign-off: 542 pins over the 0.32 ns slew limit). ``scan_en``'s tree is now
  repaired again after recovery, and once more at global route with 20 ps of slew margin (208 pins at 0.40 ns
  before that second repair, none after).
* At the top, the stage that repairs limits on extracted wires put one buffer halfway to a net's loads, which
  moved a 93-load violation of ``scan_en``'s tree onto that buffer's own output (94 pins at up to 0.55 ns). It now
  splits the loads into groups of 16 by place, each with its own buffer halfway to the driver.
* Release 1.3's floorplan check counted every plain flop outside the chains, so it failed on the spare flops
  ("10 plain flops outside"). It now counts them apart.

The map of release 1.4.1's change
---------------------------------

``make spare-map`` maps ``eco/status_error.change`` onto the free spares of release 1.4's routed top, nearest to
the mean place of each gate's inputs. All 31 gates and 3 flops found a spare of their kind, every one within
29 um of its inputs, in clusters 0, 1, 11, 27, 28 and 47 at the south centre. The map of the layouts above:

::

  gate                spare                                from inputs (um)   RTL register
  any_0 .. any_8      9 NAND3x1 of clusters 0, 1, 27, 28   6.4 to 28.6
  none_0 .. none_2    3 NOR3x1 of clusters 1, 27           1.0 to 9.3
  any                 spare_c0_nand3x1_0                   17.1
  any_n               spare_c0_invx1_1                      2.8
  error_any_d         spare_c0_nor2x1_3                     6.0
  error_any           spare_c0_flop_link_0                  1.1          u_status.error_any_q
  error_sync_d0       spare_c0_invx1_3                      3.8
  error_sync0         spare_c0_flop_pclk_1                  1.7          u_apb.u_error_sync.stage[0]
  error_sync_d1       spare_c0_invx1_0                      1.1
  error_sync1         spare_c0_flop_pclk_2                  3.2          u_apb.u_error_sync.stage[1]
  status1, status1_n  spare_c0_nor2x1_0, spare_c0_invx1_2   0.6, 1.1
  local_0 .. local_3  NOR3x1 and NOR2x1 of clusters 11, 47  16.2 to 21.1
  read_n0, read_n1    spare_c11_nand3x1_0, _1               7.0, 11.9
  id_read             spare_c0_nor3x1_2                    17.5
  status1_read        spare_c0_nor3x1_3                    10.4
  prdata0_old_n, _d   spare_c11_invx1_1, spare_c11_nor2x1_0 14.3, 5.6
  prdata1_n, _d       spare_c0_nor3x1_0, spare_c1_invx1_3   5.4, 12.8

The whole table, gate by gate, is ``build/wbo_top_eco/map/map.rst`` of each run. After the change, cluster 0
keeps 24 of its 39 spares (one pclk flop among them, and no clk_link flop), cluster 1 keeps 30 of 37 with both
of its clk_link flops, clusters 11, 27, 28 and 47 give 7, 3, 1 and 1 of their 18 or 19, and the other 44 top
clusters keep all of theirs. The first map of the day, on the layouts of commit 7f08f3b's flow, used clusters 0,
1, 11, 27, 28 and 45 with the same kinds.
