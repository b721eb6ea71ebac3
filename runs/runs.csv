run,commit,level,stage reached,entries,cells,area_um2,die_um,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,verdict or note
part-synth-32,f0050cb,wbo_part,placement,32,31163,4166.9,61.94x126.90,64.7,225.8,0,,,,first synthesis at the planned 32 entries
part-synth-25,ENTRIES=25,wbo_part,placement,25,25032,3361.4,55.84x114.21,,361.0,0,,,,ENTRIES set to 25 (part-entries.rst)
part-first-signoff,6b13e21,wbo_part,GDS + whole sign-off,25,30780,4301.0,55.84x114.21,72.1,388,0,9.8,0,0,FAIL: structure gatesim mutants record (part-backend.rst)
top-trial,f7162b0,wbo_top,global route,25,5371,,512.46x173.07,,45.4,0,,0,,SRAM orientation trial on a provisional abstract (top-backend.rst)
top-place,323ba29,wbo_top,placement,25,6689,,521.26x173.88,,-96.1,,,,,ideal clocks; met after the tree (top-backend.rst)
top-first-signoff,323ba29,wbo_top,GDS + whole sign-off,25,13634,,521.26x173.88,72.1,80.4,0,5.5,0,0,FAIL: bench gatesim structure crossings levels record (top-backend.rst)
part-signoff,a592c0d,wbo_part,GDS + whole sign-off,25,30550,4263.1,55.84x114.21,71.5,355,0,12.0,0,0,SIGNOFF PASS
top-pitch,2161e78,wbo_top,GDS + whole sign-off,25,,,517.21x173.88,,,,,0,0,FAIL: crossings (chain ended on a synchronizer; stopped)
top-stitch,25385e3,wbo_top,GDS + whole sign-off,25,,,517.21x173.88,,91.9,0,,0,0,FAIL: electrical (one slew pin at 352 ps)
top-eco,8b4df43,wbo_top,GDS + ECO + whole sign-off,25,14353,,517.21x173.88,72.8,91.9,0,4.7,0,0,SIGNOFF PASS (top-closing.rst)
flat,8b4df43,both,flat timing,25,,,,,91.9,0,4.7,,,FLAT PASS; skew 81.6 ps; insertion 385 ps clk_link 386 ps divided
hold-baseline,1a9bea6,both,GDS (flow rebuild),25,30550 / 14369,4263.1,,70.9,,,,,,hold buffers 4065 a partition and 1142 at the top (hold-buffers.rst)
part-hold-first,cc1d954,wbo_part,GDS + whole sign-off,25,27058,3993.4,55.84x114.21,66.4,367.2,0,3.8,0,0,FAIL: record only; 573 hold buffers
top-hold-first,cc1d954,wbo_top,GDS + ECO + whole sign-off,25,13543,,517.21x173.88,,80.9,0,5.8,0,0,FAIL: lock (shift slice entry) exceptions (constraints edited during the run) levels record
part-record,32c461a,wbo_part,whole sign-off --record,25,27058,3993.4,55.84x114.21,66.4,367.2,0,3.8,0,0,SIGNOFF PASS (layout from a clean checkout at cc1d954)
top-record,32c461a,wbo_top,whole sign-off --record,25,13543,,517.21x173.88,,80.9,0,5.8,0,0,SIGNOFF PASS (layout from a clean checkout at cc1d954)
flat-release,fd3a905,both,flat timing,25,,,,,80.9,0,3.8,,,FLAT PASS; pair skew 80.3 ps; insertion 381 ps clk_link 383 ps divided
part-release,fd3a905,wbo_part,whole sign-off --release,25,27058,3993.4,55.84x114.21,66.4,367.2,0,3.8,0,0,SIGNOFF PASS (release-1.0.rst)
top-release,fd3a905,wbo_top,whole sign-off --release,25,13543,,517.21x173.88,,80.9,0,5.8,0,0,SIGNOFF PASS (release-1.0.rst)
eco-record,270ead2,wbo_top_eco,functional ECO + whole sign-off --record,25,13603,,517.21x173.88,,80.0,0,3.1,0,0,SIGNOFF PASS; 76 cells added 0 moved; 134 nets rerouted (eco-go-err.rst)
part-release-1.1,61fd1a6,wbo_part,whole sign-off --release,25,27058,3993.4,55.84x114.21,66.4,367.2,0,3.8,0,0,SIGNOFF PASS; release 1.0 layout unchanged (release-1.1.rst)
top-release-1.1,61fd1a6,wbo_top,whole sign-off --release,25,13527,,517.21x173.88,,80.9,0,5.8,0,0,SIGNOFF PASS; release 1.0 layout unchanged (release-1.1.rst)
eco-release,61fd1a6,wbo_top_eco,ECO rebuilt + whole sign-off --release,25,13603,,517.21x173.88,,80.0,0,3.1,0,0,SIGNOFF PASS; 32 checks; 5 of 5 faults caught (release-1.1.rst)
top-reference-1.2,ec9c8f9,wbo_top,GDS + whole sign-off,25,13333,1572.5,517.21x173.88,,110.6,0,4.9,0,0,FAIL: levels (the partition's run predates the merged top RTL that its bench reads) and record; reference point of release 1.2 at 96.28 mW (power-breakdown.rst)
part-gated-1,58cecd9,wbo_part,GDS + sign-off power/slack/clocks,25,26591,3950.4,54.86x112.32,68.7,385.3,0,3.7,0,,PARTIAL: 3.44 mW (release 1.1: 5.24); 1331 hold buffers (release-1.2.rst)
top-gated-1,58cecd9,wbo_top,GDS + sign-off power/slack/clocks,25,,,508.19x171.99,,86.4,0,6.2,0,,PARTIAL: 36.6 mW with partitions unpriced; 244 snoop queue flops on no chain (chain tracer)
part-record-1.2,5e1d4ef,wbo_part,whole sign-off --record,25,26591,3950.4,54.86x112.32,68.7,385.3,0,3.7,0,0,SIGNOFF PASS; 3.44 mW against the goal of 3.61
top-record-1.2a,13d62f6,wbo_top,whole sign-off --record,25,13696,1613.8,508.19x171.99,,116.9,0,4.3,0,0,FAIL: electrical (scan_en slew 340 ps against 320 ps on 8 pins; release-1.2.rst); 64.14 mW against the goal of 65.8
top-record-1.2,61e3af8,wbo_top,whole sign-off --record,25,13697,1613.9,508.19x171.99,,116.9,0,4.3,0,0,SIGNOFF PASS; 64.14 mW against the goal of 65.8
part-release-1.2,ebe0446,wbo_part,RTL to GDS from an empty build folder + whole sign-off --release,25,26591,3950.4,54.86x112.32,68.0,385.3,0,3.7,0,0,SIGNOFF PASS; 3.44 mW (release-1.2.rst)
top-release-1.2,ebe0446,wbo_top,RTL to GDS from an empty build folder + whole sign-off --release,25,13697,1613.9,508.19x171.99,,116.8,0,4.3,0,0,SIGNOFF PASS; 64.14 mW (release-1.2.rst)
flat-release-1.2,ebe0446,both,flat timing,25,,,,,115.0,0,3.7,,,FLAT PASS; pair skew 41.3 ps; insertion 387.3 ps clk_link 394.8 ps divided
ci-1.2,87faa7d,both,CI in a fresh clone with an empty home folder,25,,,,,,,,,,12 of 12 steps passed in 811 s (release-1.2.rst)
ci-1.2b,94f499b,both,CI in a fresh clone with an empty home folder,25,,,,,,,,,,12 of 12 steps passed in 686 s with nothing else running
speed-1.2-at-800,ebe0446,both,timing session at 800 ps on release 1.2's layouts,25,,,,,-21.7,-104.3,3.7,,,flat; partition alone +248.6 ps and top alone -19.9 ps; two classes under 30 ps at the top's clk_link (speed-grade.rst)
top-r13-a,471d02d,wbo_top,global route,25,,,,,-101.5,-1367.2,,,,scan_out ports on 470 ps outside and the status counters; stopped at routing (speed-grade.rst)
part-r13-a,f5e3d4e,wbo_part,whole sign-off,25,,3942.8,54.97x112.32,,272.5,0,4.9,0,0,FAIL: goals (4.109 mW against the old goal of 3.61) and record; timing-driven tree of 309 buffers
top-r13-b,e3d3028,wbo_top,whole sign-off (stopped),25,,,,,,,,,,FAIL: crossings (32 scan_in crossings with static scan ports) and slack (shift hold -49.9 ps at scan_in[34]); stopped once the layout moved
part-r13-b,ccc7f51,wbo_part,whole sign-off --record,25,,3941.7,54.97x112.32,,294.5,0,4.7,0,0,SIGNOFF PASS; 4.021 mW against the goal of 4.05; tree for balance alone (290 buffers); outline from area alone
top-r13-c,f9001b1,wbo_top,whole sign-off (trial; stopped),25,,,,,,,,,,every check it reached passed (slack 36 of 36, crossings, clocks, power, gatesim); stopped when the partition went back to release 1.2's outline
part-r13-c,abfd501,wbo_part,whole sign-off --record,25,,3954.7,54.86x112.32,,282.9,0,3.2,0,0,FAIL: goals (4.0511 mW against 4.05); release 1.2's outline kept; 273 tree buffers
part-r13-d,b65b51f,wbo_part,whole sign-off --record,25,26748,3940.3,54.86x112.32,,160.3,0,4.9,0,0,SIGNOFF PASS; 4.0425 mW; power recovery after the setup repair
top-r13-d,e73d59a,wbo_top,whole sign-off --record,25,,1578.8,508.19x171.99,,86.1,0,3.6,0,0,FAIL: sdc (scan ports held to 470 ps in the configuration); 70.98 mW; flat skew 105.4 ps at SRAM 4
top-r13-e,e07fc8e,wbo_top,whole sign-off --record,25,,2264.6,508.19x171.99,,34.2,0,1.9,0,0,FAIL: goals (72.68 mW against 71.3; 3813 buffers from the route stage's repair) and sdc (scan ports at 0 ps); flat PASS
top-r13-f,c2499ce,wbo_top,whole sign-off --record,25,13414,1576.5,508.19x171.99,,34.9,0,5.1,0,0,SIGNOFF PASS; 71.01 mW against the goal of 71.3; 466 hold buffers
flat-r13,c2499ce,both,flat timing,25,,,,,34.9,0,4.9,,,FLAT PASS; pair skew 56.1 ps; insertion 395.8 ps clk_link 405.0 ps divided
flat-r13-941,6f0fc89,both,flat timing at 941 ps (make flat-slower),25,,,,,171.7,0,4.9,,,FLAT PASS at both corners; the 1.25 GHz layouts serve the 1.0625 GHz part
part-release-1.3,b7cb28d,wbo_part,RTL to GDS from an empty build folder (at c2499ce) + whole sign-off --release,25,26748,3940.3,54.86x112.32,68.5,160.3,0,4.9,0,0,SIGNOFF PASS; 4.043 mW (release-1.3.rst)
top-release-1.3,b7cb28d,wbo_top,RTL to GDS from an empty build folder (at c2499ce) + whole sign-off --release,25,13414,1576.5,508.19x171.99,,34.9,0,5.1,0,0,SIGNOFF PASS; 71.01 mW (release-1.3.rst)
flat-release-1.3,b7cb28d,both,flat timing,25,,,,,34.9,0,4.9,,,FLAT PASS; pair skew 56.1 ps; insertion 395.8 ps clk_link 405.0 ps divided
ci-1.3,6f0fc89,both,CI in a fresh clone with an empty home folder,25,,,,,,,,,,12 of 12 steps passed in 957 s beside the release run's top sign-off
spares-r14,0923e5a,both,placement with spares (make spare-inventory),25,,,,,,,,,,290 spares in 8 clusters (1.10%) partition; 977 in 51 (6.82%) top; farthest cell 26.9 and 26.4 um (spares.rst)
spares-power-r14,575a449,both,per-instance power of sign-off --only power runs,25,,,,,,,,,,spares 5.8 uW partition and 32.2 uW top; no clock buffer drives only spares (spares.rst)
scan-order-r14,7413554,both,release 1.3 layouts rebuilt with chains ordered by clock branch,25,,,,,,,,,,hold buffers on scan hops 981 to 60 partition and 188 to 80 top (scan-order.rst)
counters-r14,b18bb36,wbo_top,RTL proof against release 1.3 (make rtl-equiv),25,,,,,,,,,,EQUIVALENT at every register; the wrong-carry copy shows a difference; top synthesized with no margin
bench-r14,15d358f,wbo_top,top mutant draw (signoff --only mutants),25,,,,,,,,,,30 of 30 and 20 of 20 caught; mutants 25 and 28 killed; same-line case reached (bench-mutants-1.4.rst)
part-r14-a,1ffa55f,wbo_part,whole sign-off --record,25,,3874.1,54.86x112.32,,88.6,0,5.6,0,5,FAIL: drc (V0.M1.AUX.3: 5 markers on tied AOI21x1 spares from the router's M1 patches); 4.0583 mW
top-r14-a,1ffa55f,wbo_top,whole sign-off without levels/power/goals/record,25,,1706.9,508.19x171.99,,90.1,0,4.5,0,4,FAIL: drc (the partition's 4 V0.M1.AUX.3 markers in the merged GDS); 25 checks passed
part-r14-b,5c53dfa+trial,wbo_part,AOI21xp5 and OAI21xp5 spares + signoff --only drc,25,,,,,,,,,1,FAIL: drc (one V0.M1.AUX.3 marker on a logic AO21x1)
part-r14-c,5c53dfa+trial,wbo_part,detailed route from M2 + signoff --only drc routing,25,,,,,,,,,0,drc and routing PASS; no M1 patch left (73 before)
eco-r14-a,1ffa55f,wbo_top_eco,metal-only change on the dev top (make eco-layout),25,,,,,,,,,0,85 nets changed; route 16 s with 0 violations; 22998 untouched nets and 149 clock nets unchanged
top-r14-b,744edec,wbo_top,RTL to GDS (clean checkout),25,,,,,,,,,910,FAIL: route left 910 violations; the setup repair's finish at global route added 7944 buffers on nets into the partitions
top-r14-c,262a399,wbo_top,route stage with the setup repair on failing paths alone,25,,,,,67.0,0,1.0,,0,flow figures; 311 hold buffers (466 in release 1.3)
part-r14-d,4d99f02,wbo_part,RTL to GDS from an empty build folder + whole sign-off --record,25,,3874.1,54.86x112.32,62.66,93.1,0,6.2,0,0,SIGNOFF PASS; 4.0653 mW against the goal of 4.09; 392 hold buffers (81 on scan hops)
top-r14-d,4d99f02,wbo_top,RTL to GDS from an empty build folder + whole sign-off --record,25,,1631.0,508.19x171.99,,63.0,0,3.5,0,0,SIGNOFF PASS; 71.094 mW against the goal of 71.6; 311 hold buffers (35 on scan hops)
flat-r14,4d99f02,both,flat timing (make flat),25,,,,,65.1,0,3.5,,,FLAT PASS; pair skew 35.3 ps slow and 44.5 ps fast; insertion 378.9 ps clk_link 387.7 ps divided
eco-r14-b,4d99f02,wbo_top_eco,metal-only change + whole sign-off --record,25,,1631.0,508.19x171.99,,63.2,0,3.5,0,0,FAIL: crossings only (the entry named the RTL register; the netlist holds the spare flop); frozen 12 of 12; 0 cells added/removed/resized/moved; 85 nets rerouted; faults 4 of 4; 71.095 mW
eco-r14-c,9f1da56,wbo_top_eco,signoff --only crossings on the same layout,25,,,,,,,,,,crossings PASS with the spare flop named
part-release-1.4,2e585b1,wbo_part,RTL to GDS from an empty build folder + whole sign-off --release,25,,3874.1,54.86x112.32,62.66,93.1,0,6.2,0,0,SIGNOFF PASS; 4.065 mW; DEF 6f73d6e49d82 as in the record run (release-1.4.rst)
top-release-1.4,2e585b1,wbo_top,RTL to GDS from an empty build folder + whole sign-off --release,25,,1631.0,508.19x171.99,,63.0,0,3.5,0,0,SIGNOFF PASS; 71.09 mW; DEF 65e0097ddfa9 as in the record run (release-1.4.rst)
flat-release-1.4,2e585b1,both,flat timing,25,,,,,65.1,0,3.5,,,FLAT PASS; pair skew 35.3 ps slow and 44.5 ps fast; insertion 378.9 ps clk_link 387.7 ps divided
ci-1.4,2e585b1,both,CI in a fresh clone with an empty home folder,25,,,,,,,,,,13 of 13 steps passed in 717 s beside the release run's partition sign-off
eco-release-1.4.1,2e585b1,wbo_top_eco,metal-only change on release 1.4's top + whole sign-off --release (second make call),25,,1631.0,508.19x171.99,,63.2,0,3.5,0,0,SIGNOFF PASS; frozen 12 of 12; 0 cells added/removed/resized/moved; 85 nets rerouted; masks M1-M7 V1-V6; faults 4 of 4 (release-1.4.1.rst)
ci-1.4.1,2404fbf,both,CI in a fresh clone with an empty home folder,25,,,,,,,,,,13 of 13 steps passed in 606 s
top-r14-e,8204fc7,wbo_top,RTL to GDS in the record checkout with the repair option from tools/,25,,,,,,,,,0,same top DEF as the release (65e0097ddfa9)
ci-1.4.1-b,4c78fbe,both,CI in a fresh clone with an empty home folder,25,,,,,,,,,,13 of 13 steps passed in 597 s
e32-synth-first,2bcf3fc,wbo_part_e32,synthesis,32,30021,4030.8,,,,,,,,first synthesis at 32 entries: 6042 registers; +25.6% cells over the base's 23911 (derivative-first-layout.rst)
e32-outline,2bcf3fc,both (e32),floorplan,32,,4518.3,61.24x125.55,62.0,,,,,,outline derived by the base's rules: core 59.08 x 123.39 um with 12 spare clusters counted; pitch 70.848 um; top 558.90 x 185.22 um (3.02:1)
e32-place-risks,545f833,both (e32),placement,32,,,,,-19.9,,,,,worst placed path by unit: partition 0's request bus into the request arbiter -19.9 ps (79 endpoints under 50 ps); response decode +30.0 ps; tracker +122.4 ps; snoop match over 200 ps (derivative-first-layout.rst)
power-goals-e32,545f833,wbo_part_e32,power breakdown of the base's record run,32,,,,,,,,,,derived goal 4.73 mW from the base's 4.060 mW by module; goal 4.78 mW with 1% spread (plan: Power goals of the derivative)
far-host-base,90e62a8,wbo_top,bench stream2 far-host phase,25,,,,,,,,,,16.67 GB/s at a host round trip of 88 clk_link cycles: 25 lines per 120 cycles (32 own cycles measured; plan estimate 17.7)
far-host-e32,90e62a8,wbo_top_e32,bench stream2 far-host phase,32,,,,,,,,,,20.00 GB/s (goal 19.9): full rate up to 96 clk_link cycles of host round trip
part-e32-layout-checks,2bcf3fc,wbo_part_e32,GDS + sign-off layout groups,32,,,61.24x125.55,,95.3,0,5.0,0,0,FAIL: power and ir (PARAMS read 0xFFFF_FFE0 in the workload run on the netlist: signed cast; mended in 46d2077)
part-e32-first-whole,2bcf3fc with the bench before 90e62a8,wbo_part_e32,whole sign-off,32,,4835.9,61.24x125.55,,95.3,0,5.0,0,0,FAIL: gatesim (resets run from random and all-ones starts on the netlists: the bench's PARAMS read inside the link reset delayed the snoop past the first credit; the read left that case) and record (new figures)
part-e32-record,a2c01c1,wbo_part_e32,whole sign-off --record,32,,4835.9,61.24x125.55,,95.3,0,5.0,0,0,SIGNOFF PASS; 4.423 mW (goal 4.78)
part-record-1.5,a2c01c1,wbo_part,whole sign-off --record,25,,3874.1,54.86x112.32,62.66,93.1,0,6.2,0,0,SIGNOFF PASS; 4.065 mW; DEF 6f73d6e49d82 as in release 1.4
top-record-1.5,545f833,wbo_top,whole sign-off --record,25,,1618.6,508.19x171.99,,77.5,0,6.5,0,0,SIGNOFF PASS; 70.90 mW
top-e32-record,545f833,wbo_top_e32,whole sign-off --record,32,,1664.2,558.90x185.22,,58.0,0,5.8,0,0,SIGNOFF PASS; 74.07 mW; mutants 25 93 109 survived (bench-mutants-1.5.rst)
rtl-proof-1.5,d8a6afe,both,RTL proof against release 1.4.1 + ID/PARAMS patch,25,,,,,,,,,,partition and top EQUIVALENT register by register; PARAMS one entry short: difference found (make rtl-equiv rtl-equiv-bad)
release-1.5-try1,545f833,all four,RTL to GDS + whole sign-off --release,,,,,,,,,,,stopped when the bench gained pairs_either_age (bench-mutants-1.5.rst)
release-1.5-try2,b500686,all four,RTL to GDS + whole sign-off --release,,,,,,,,,,,all four levels SIGNOFF PASS; spare inventory FAIL: a cell of the derivative's band 33.0 um from a full cluster (mended in e752870)
ci-1.5-a,b500686,both configurations,CI in a fresh clone with an empty home folder,,,,,,,,,,,16 of 16 steps passed in 688 s beside the release run's top sign-offs
part-release-1.5,5d0e9fb,wbo_part,RTL to GDS from an empty build folder + whole sign-off --release,25,,3874.1,54.86x112.32,62.66,93.1,0,6.2,0,0,SIGNOFF PASS; 4.065 mW; DEF 6f73d6e49d82 (release-1.5.rst)
top-release-1.5,5d0e9fb,wbo_top,RTL to GDS from an empty build folder + whole sign-off --release,25,,1629.3,508.19x171.99,,59.2,0,6.0,0,0,SIGNOFF PASS; 70.96 mW; DEF e94f1f18905e
flat-release-1.5,5d0e9fb,both (base),flat timing,25,,,,,66.6,0,6.0,,,FLAT PASS; pair skew 42.4 ps slow 45.8 ps fast; insertion 409.3 ps clk_link 418.0 ps divided
part-e32-release-1.5,5d0e9fb,wbo_part_e32,RTL to GDS from an empty build folder + whole sign-off --release,32,,4835.9,61.24x125.55,61.99,95.3,0,5.0,0,0,SIGNOFF PASS; 4.423 mW; far host 20.00 GB/s; DEF 7e2bb626913f
top-e32-release-1.5,5d0e9fb,wbo_top_e32,RTL to GDS from an empty build folder + whole sign-off --release,32,,1667.3,558.90x185.22,,58.0,0,4.1,0,0,SIGNOFF PASS; 74.17 mW; DEF 955d9579dadd
flat-e32-release-1.5,5d0e9fb,both (derivative),flat timing,32,,,,,65.1,0,4.1,,,FLAT PASS; pair skew 48.6 ps slow 48.3 ps fast; insertion 402.3 ps clk_link 408.5 ps divided
handoff-1.5,5d0e9fb,both configurations,hand-off views and readback,,,,,,,,,,,20 of 20 readbacks passed in each configuration
ci-1.5-b,f451238,both configurations,CI in a fresh clone with an empty home folder,,,,,,,,,,,16 of 16 steps passed in 563 s on an idle machine
part-link-reset,5cab8f8,wbo_part,RTL to GDS in the development build + whole sign-off --release,25,,3853.1,54.86x112.32,62.39,86.1,0,5.8,0,0,SIGNOFF PASS; 4.015 mW; DEF 371ae312145a (link-reset.rst)
top-link-reset,5cab8f8,wbo_top,RTL to GDS in the development build + whole sign-off --release,25,,1636.1,508.19x171.99,,70.7,0,4.8,0,0,SIGNOFF PASS; 70.65 mW; faults 11 of 11; DEF ee07080d471b
flat-link-reset,5cab8f8,both (base),flat timing,25,,,,,70.7,0,4.8,,,FLAT PASS; pair skew 48.6 ps slow 48.4 ps fast; insertion 432.4 ps clk_link 433.9 ps divided
part-e32-link-reset,5cab8f8,wbo_part_e32,RTL to GDS in the development build + whole sign-off --release,32,,4829.4,,62.02,97.4,0,5.2,0,0,SIGNOFF PASS; 4.374 mW; far host 20.00 GB/s; DEF cfe949745fa0
top-e32-link-reset,5cab8f8,wbo_top_e32,RTL to GDS in the development build + whole sign-off --release,32,,1649.5,559.06x185.49,,72.8,0,5.5,0,0,SIGNOFF PASS; 73.60 mW; faults 11 of 11; DEF f75f2b2597bc
flat-e32-link-reset,5cab8f8,both (derivative),flat timing,32,,,,,72.8,0,5.2,,,FLAT PASS; pair skew 41.3 ps slow 52.1 ps fast; insertion 430.6 ps clk_link 439.3 ps divided
ci-link-reset,5cab8f8,both configurations,CI in a fresh clone with an empty home folder,,,,,,,,,,,16 of 16 steps passed in 1143 s beside a flat timing run
