run,design,stage,cells,core_um,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
slice-01,eri_slice,4_place,54666,143.8 x 167.7,52.9,-1070.3,-2092458.8,12.1,not run,not routed,scan_en timed as 1.25 ns data in the impl mode
synth-02,eri_slice,1_synth,,,,,,,,,eri_fma did not elaborate in read_slang
slice-02,eri_slice,4_place,54666,143.8 x 167.7,52.9,-10.3,-181.1,19.4,not run,not routed,test pins cut in the impl mode; netlist of slice-01
slice-03,eri_slice,4_place,54666,143.8 x 167.7,52.9,-10.3,-181.1,19.4,0,not routed,global stage legalizes; trial global route WNS -59.5 ps
slice-04,eri_slice,4_place,43362,138.1 x 160.9,53.1,94.5,0.0,10.6,0,not routed,current RTL with clock gates; ICGs kept by scan
slice-05,eri_slice,4_place_groute,43362,138.1 x 160.9,53.1,55.8,0.0,12.2,0,not routed,trial global route of slice-04: 24% usage and no overflow
top-01,eri_cluster,4_place,139964,421.6 x 285.1,82.0,-323.0,-20800.0,,923,not routed,old RTL and a 120 x 140 um slice stand-in; spine widened to 181 um after GPL-0301 at 90 um
top-02,eri_cluster,4_place,78252,398.6 x 336.4,51.1,-315.3,-8846.0,1.3,,not routed,current RTL on the placed slice's views (ideal clocks); spine 113.6 um from its cell area at 62%
top-03,eri_cluster,4_place_groute,78252,398.6 x 336.4,51.1,-239.0,-18204.0,13.0,7088,not routed,trial global route of top-02 (3 rip-up iterations); overflow beside the PLL halo and along the south pins
slice-06,eri_slice,4_place,44056,138.1 x 160.9,53.0,89.0,0.0,8.8,not run,not routed,RTL of commit b934dbc (after the drain change); placed views for the top runs below
top-04,eri_cluster,4_place,82376,400.8 x 336.4,,-159.3,-2169.0,3.9,not run,not routed,first three path fixes (engine decode read; outbound port register; APB command copy); floorplan of top-02
top-05,eri_cluster,4_place,72584,411.8 x 336.4,,-201.5,-14469.8,-27.6,2009,not routed,roots carry split; spine scan chains in; macro channels and rows cut beside the halo
top-06,eri_cluster,4_place,72584,409.2 x 336.4,,-45.1,-613.0,-19.8,not run,not routed,collector grant; port register enable; one-hot engine read; done event registered
top-07,eri_cluster,4_place,72584,409.2 x 336.4,59.8,-40.8,-1994.4,-14.3,1773,not routed,every north pin west of the halo; pins clear of M7 straps; trial global route WNS -83.8 ps
slice-07,eri_slice,7_final,50110,138.3 x 161.2,56.2,27.0,0.0,9.8,0,0,clock tree (SS 265 to 308 ps; skew 43 ps); detailed route clean; GDS and views from the final database
top-08,eri_cluster,4_place,72584,409.2 x 336.4,,-57.5,-1247.4,-18.0,not run,not routed,canonical top on the routed slice views; first clock tree: trunk 290 to 383 ps at SS and then DPL-0036 on trunk repeaters over the tables
slice-08,eri_slice,7_final,50112,138.3 x 161.2,56.4,16.2,0.0,10.7,0,0,SLVT clock buffers (SS 224 to 261 ps; skew 37 ps); RTL of 3632c12 without FSM recoding; sign-off: gatesim and rtl pass; clock pin slew 60.2 ps at TT over 60
top-09,eri_cluster,4_place,72782,409.2 x 336.4,,-50.4,-504.3,-18.6,not run,not routed,RTL of 3632c12; slice channel rows cut back to the spine
top-10,eri_cluster,6_1_groute,87939,409.2 x 336.4,,-16.5,-252.4,-100.2,1145,not routed,L-shaped SLVT trunk and padded branches (core registers 457 to 520 ps at SS before routing); repair at global route; slice-08 views
slice-09,eri_slice,7_final,49347,138.3 x 161.2,56.0,30.8,0.0,6.5,0,0,leaf clusters of 16 (SS 217 to 258 ps; skew 41 ps); worst clock pin slew 71.5 ps at SS after routing
slice-10,eri_slice,7_final,50112,138.3 x 161.2,56.4,16.4,0.0,10.5,0,0,leaf drivers over 52 ps of clock slew at global route upsized (5); SS 226 to 261 ps; worst clock pin slew 57.5 ps at SS; sign-off: clocks pass; two data pins 0.7 and 4.1 ps over the slew limit
top-11,eri_cluster,7_final,177561,409.4 x 336.7,,-36.9,-392.5,-71.2,1113,49142,one detailed-route pass on the top-10 global route; GDS with slice-10; sign-off: 9 groups pass (bench; coverage; mutants; sdc; exceptions; constrained; design; goals; lock); flat insertion 651.1 ps at SS; skew 199 ps; IR 4.2/5.3%
slice-11,eri_slice,7_final,50126,138.3 x 161.2,55.6,13.4,0.0,10.4,0,0,repair at global route 10% under the slew and capacitance limits; worst data pin slew 308.6 ps at SS; sign-off: SIGNOFF PASS (28 groups) once the stale electrical pending row was removed
top-12,eri_cluster,7_final,178151,409.4 x 336.7,,-36.7,-126.1,-20.9,1070,12195,three detailed-route passes; placed and routed on slice-11 abstracts from before its routing; GDS with slice-11; sign-off: 18 groups pass; flat insertion 593.1 ps at SS (passes); skew 148.4 ps; IR 3.48/4.00%
top-13,eri_cluster,6_1_groute,89123,409.4 x 336.7,,3.5,0.0,-35.8,1159,not routed,rebuilt on the routed slice views with the beat register change; register file spread by a partial blockage at 50%; trunk balanced at mid arrivals (target 470.6 ps); stopped at global route
top-14,eri_cluster,6_route,89081,409.4 x 336.7,,2.0,0.0,-53.3,0,16735,no top obstruction over the slices: overflow 0 (first route and after repair); timing figures at global route after repair; detailed route stopped after two passes (50406; 16735); register file word-gate subtrees 120 ps a stage at FF
top-14a,eri_cluster,6_route,89541,409.4 x 336.7,,-7.3,-42.7,-20.2,0,62060,trial from top-14 grid: register file flops placed as an array (one word a row); first route hold -21.8 ps (top-14 -79.8); worst hold after repair at a crossing SRAM read address; detailed route pass 0 62060; pass 1 stopped at 70% with 39971; timing figures at global route after repair
top-15,eri_cluster,6_route,87284,409.4 x 336.7,,-34.3,-507.6,-44.8,6,3006,register file read sets (189 to 129 select terms) and M8/M9 mesh of 2 um every 5 um; flops left to the placer; timing figures at global route after repair; detailed route passes 41749; 10088; 8749; 3006 (fifth pass unfinished at the record)
slice-12,eri_slice,7_final,50126,138.3 x 161.2,56.1,12.7,0.0,10.4,0,0,rebuilt from an empty build folder on afc074b content; the flow's own figures equal slice-11's (setup +13.4 ps SS and hold +10.4 ps FF at 7_final); the figures in this row are sign-off's; sign-off: SIGNOFF PASS (29 groups) in 1436 s
top-16,eri_cluster,6_route,87284,409.4 x 336.7,,-34.3,-507.6,-44.8,6,10088,rebuilt from an empty build folder on the slice-12 views; every stage equals top-15; timing figures at global route after repair; detailed route stopped after pass 1 (41749; 10088) with its report: 5992 of 10088 over the register file (x 200-260 y 60-100) and 829 over the program ROM logic
top-16b,eri_cluster,6_route,87782,409.4 x 336.7,,-48.2,-664.7,-26.1,6,49,trial from top-16's clock tree database: global router keeps half of M2 and M3 and 0.6 of M4 over the register file (box from its flops); hold repair at global route stopped after 8 buffers (RSZ-0064); timing figures at global route after repair; detailed route passes 40952; 6863; 5152; 387; 49; setting taken into the flow as b14f950
top-16c,eri_cluster,6_1_groute,85963,409.4 x 336.7,,not reached,not reached,not reached,not reached,not routed,trial from top-16's clock tree database: the setting of top-16b over the register file and also over the program ROM's logic (box 88 x 37 um from the program counter's fanout); first global route ran nine rounds of extra iterations against overflow in 43 min on one thread and was stopped as not converging
top-17,eri_cluster,6_1_groute,87340,409.4 x 336.7,,-13.2,-50.0,-46.9,1,not routed,make from the clock tree (backend.mk changed by b14f950) on commit 2b398e7: tree figures equal top-16's but its database differs in bytes; first route -109.9 / -54.1 ps overflow 1; timing figures at global route after repair; hold repair stopped after 71 buffers (RSZ-0064); detailed route not run
top-17 trial sign-off,eri_cluster,7_final,87782,409.4 x 336.7,,-91.1,-2351.9,-28.1,not run,44,top-16b's routed database (49 router violations) through the final stage and GDS as probes without ECO; sign-off without bench coverage mutants rebuilt faults: crossings rtl macros ir pass but for their pending rows (IR 1.77% VDD 1.58% VSS 0.04% VDDPLL); 553 slew pins; 44 routing violations; flat skew 132.2 ps SS; insertion 558.2 ps SS; the ECO's first run on this database was killed by the memory limit in its router's second attempt
top-17a,eri_cluster,6_1_groute,88423,409.4 x 336.7,,-39.0,-253.7,-30.1,0,not routed,trial from make's placement: the register file's 64 word gates on a tree of their own driven and padded as a trunk branch; at global route the file's registers 460 to 512 ps SS but the spine's own tree 459 to 548 ps (before 430 to 527); not taken
top-17b,eri_cluster,6_1_groute,88026,409.4 x 336.7,,-115.7,-11772.7,-51.7,not reached,not routed,trial from make's tree database: 2063 BUFx4 delay buffers ahead of 779 early clock leaves and slice pins towards the latest leaf (538 ps SS) then a new global route: leaves 463 to 580 ps SS; timing figures after the new route before repair; repair stopped with EST-0104; not taken
top-17c,eri_cluster,6_1_groute,87805,409.4 x 336.7,,-38.4,-313.1,-15.3,1,not routed,trial of the global-route stage now in the flow: setup repair then a second global route then hold repair then a third route; from make's tree database; timing figures at global route after repair (make's one-route stage: -13.2 / -46.9 ps)
top-18a,eri_cluster,6_1_groute,85963,409.4 x 336.7,,-111.7,-6242.8,-35.8,491,not routed,probe of the first route only from top-17's tree database: M2 to M5 closed over the slices; 421 of the overflows on M7 in the rows of the slices' M6 straps which the global router copies onto its top layer; not taken alone
top-18b,eri_cluster,6_1_groute,85963,409.4 x 336.7,,-114.3,-7305.8,-58.9,0,not routed,probe of the first route only from top-17's tree database: M2 to M5 closed over the slices and M8 on top at no capacity; M7 capacity 2532449 to 2625541; taken (5bd90be)
top-18c,eri_cluster,6_1_groute,87849,409.4 x 336.7,,-14.2,-70.0,-8.6,8,not routed,probe of the whole global-route stage from top-17's tree database with clock nets on M5 to M7 (top-17c: -38.4 / -15.3 ps overflow 1); overflow over the register file; taken (468c56e)
top-18,eri_cluster,6_1_groute,88051,409.4 x 336.7,,-39.1,-551.4,-53.3,20,not routed,make from the floorplan on commit 468c56e (slices closed below M6 with M8 on top; south pins out of the crossing channels; clock nets M5 to M7); first route -291.7 / -126.7 ps overflow 0; hold repair stopped after 75 buffers (RSZ-0064); spine clock 430.9 to 550.2 ps SS; overflow over the register file
top-18 route,eri_cluster,6_route (stopped),88051,409.4 x 336.7,,not read,not read,not read,20,252,detailed route of top-18's global route on eleven threads ended with the session in pass 4 (passes 0 to 3: 40773 / 6661 / 5129 / 252 violations; top-16b 40952 / 6863 / 5152 / 387); 7 violations over the slices after pass 1 and none after pass 3; no routed database written
top-19 route,eri_cluster,6_route,88051,409.4 x 336.7,,not read,not read,not read,20,19,make continued top-18 on commit 7fd6849 (flow of 468c56e): five detailed-route passes 40773 / 6661 / 5129 / 252 / 19 in 2 h 12 min on fourteen threads with a 35.8 GB peak; none over a slice; ten over the register file (x 220 to 240 um y 60 to 80 um)
top-19a,eri_cluster,6_1_groute,86401,409.4 x 336.7,,-88.4,-4696.3,-51.3,not read,not routed,probe of a clock balance at global route from top-18's tree database: delay pads in front of early leaves written into the database; 531 pads in three rounds; figures after the balance; the repair after it stopped with EST-0104; not taken
top-19b,eri_cluster,6_1_groute,86354,409.4 x 336.7,,-256.3,-12281.4,-110.3,not read,not routed,probe as top-19a with the pads behind the leaves' drivers: 484 pads; every leaf under the 560 ps cap within 480.0 to 560.0 ps; unpadded leaves unchanged; eleven main-tree leaves and one word gate's leaves at 572 to 612 ps set the figures; stopped in the repair to start top-19c
top-19 eco,eri_cluster,6_eco,91145,409.4 x 336.7,,-31.5,-94.7,-8.8,not read,1500,ECO stage on top-19's route (make top-eco): before -39.5 / -460.9 / -72.2 ps with 553 slew violators; 2342 hold buffers for 1576 endpoints; router stopped once with DRT-1231 and ran again (passes 10937 / 3018 / 2748 / 1706 / 1500); after: 9 setup and 11 hold violators and 412 slew; at least 1078 violations over the register file; final stage and sign-off not run
top-19c,eri_cluster,6_1_groute (stopped),86354,409.4 x 336.7,,-256.3,-12281.4,-110.3,not read,not routed,probe as top-19b with the late leaves' tree nets routed again first (13 nets; arrivals unchanged) and the repairs inside an incremental route; repair_design had not reported its first iteration after 66 minutes; stopped with the session; figures after the balance
top-19 sign-off,eri_cluster,7_final,91145,408.1 x 336.7,,-31.5,-94.7,-8.8,not read,35,make top-final top-gds on top-19's ECO database then signoff run (85 min): 23 groups pass (ir 1.56% VDD; power 345.5 mW; size; bench; coverage; mutants); open routing (35 violations with 5 shorts in the register file window x 228 to 235 um y 78 to 84 um) drc (9 markers in 3 rules there) lvs (4 shorts) slack (setup -31.5 ps SS; hold -8.8 ps FF) clocks (pin slew 134.0 ps TT on 113 pins) electrical (342 pins over 320 ps at SS); record off; flat timing -38.0 ps setup SS into a slice and -33.6 ps hold FF out of a slice
top-20,eri_cluster,6_1_groute,87340,408.1 x 336.7,,-29.6,-120.4,-25.4,0,not routed,make from the tree stage on commit e38cebc: every clock tree net routed again on its own after each full route (first route core leaves 427.1 to 602.3 ps at SS became 432.0 to 506.2 ps; no delay pad needed); 870 hold buffers at global route; stage in 30 min
top-20 route,eri_cluster,6_route,87340,408.1 x 336.7,,not read,not read,not read,0,18,make top-route on commit e38cebc: five passes 34176 / 5241 / 3774 / 160 / 18 in 48 min on fourteen threads (peak 29.4 GB); no short; none over a slice
top-20 eco,eri_cluster,6_eco (failed),89067,408.1 x 336.7,,-19.5,-88.1,-54.5,not read,not routed,ECO on top-20's route: before -19.5 / -54.5 ps with 12 setup 449 hold and 303 slew violators; 1711 hold buffers for 1261 endpoints; the incremental detailed route stopped three times with DRT-1231 on untouched flop pins and the stage wrote no database
top-20 sign-off,eri_cluster,7_final,89067,408.1 x 336.7,,-6.5,-9.8,-3.9,0,4,make top-final top-gds on commit be98338 (ECO routes the whole top again: 4 router violations; own extraction -3.2 / -3.9 ps) then signoff run -j 12: 23 groups pass (ir 1.56% VDD; power 345.4 mW; bench; coverage; mutants; gatesim); open routing (4 violations; 1 short on M2) lvs (1 short) slack (setup -6.5 ps SS on scan inputs; hold -3.9 ps FF) clocks (pin slew 109.4 ps TT on 13 pins) electrical (173 pins at SS; worst 413 ps) record (excepted endpoints); drc clean; flat insertion 565.6 ps and skew 127.4 ps at SS; flat timing -136.7 ps setup SS (scan inputs into the slices) and -28.7 ps hold FF
slice-13,eri_slice,7_final,50126,138.3 x 161.2,56.1,12.7,0.0,10.4,0,0,"make slice-final from an empty build folder on a new build machine (views made by the top's make run), slice inputs as at a192c2f (unchanged since afc074b), eight threads, 75 min to GDS; every sign-off figure equals slice-12's; sign-off: SIGNOFF PASS (29 groups)"
top-21,eri_cluster,6_1_groute,89045,408.1 x 336.7,,-1.8,-1.8,-15.8,0,not routed,"make top-final top-gds from synthesis on commit 3b3a938 (mended reset handling of 64a5cf5, flow of be98338 unchanged), twelve threads, on slice-13: first route -55.1 / -60.3 ps; clock nets again -55.4 / -47.3 ps with core leaves 426.8 to 543.0 ps at SS and 127 delay pads; 1319 hold buffers; stage 57 min"
top-21 route,eri_cluster,6_route,89045,408.1 x 336.7,,not read,not read,not read,0,19,"same make run: five passes 35059 / 4964 / 3881 / 129 / 19 in 60 min on twelve threads (28.9 GB resident when read at the second pass); one short"
top-21 eco,eri_cluster,6_eco,89721,408.1 x 336.7,,4.9,0.0,2.1,not read,16,"same make run, ECO of be98338 (whole top routed again along its guides) on fourteen threads, 74 min: before -9.1 / -22.2 ps with 25 setup 93 hold and 225 slew violators; 648 hold buffers for 582 endpoints; router 34794 / 5129 / 4205 / 170 / 16 (one short); after +4.9 / +2.1 ps on its own extraction, no setup or hold violator, 155 slew violators"
top-21 sign-off,eri_cluster,7_final,89721,408.6 x 336.7,,4.9,0.0,2.1,0,10,"make top-final top-gds on commit 3b3a938 then signoff run -j 14 (49 min): 24 groups pass (setup +4.9 ps SS and hold +2.1 ps FF in every mode; lvs passes; drc; ir 1.66% VDD; power 345.9 mW; crossings with the new synchronisers; bench, coverage, mutants with the reset bench); lvs and slack fail only on their pending rows; open routing (10, one short on M4 at a slice edge), clocks (146.3 ps TT on 44 pins), electrical (82 pins SS, worst 407.2 ps), record (excepted_endpoints 1018); own checks: insertion 562.4 ps SS, skew 103.0 / 97.5 / 109.9 ps, IR split 2.24 / 2.42%, SLVT 2.8%, latency pass; flat timing not run"
slice-14,eri_slice,7_final,50126,138.3 x 161.2,56.1,12.7,0.0,10.4,0,0,"make slice-final slice-views from an empty build folder on a new build machine, slice inputs unchanged since afc074b, eight threads, 67 min to GDS; router 1 / 1 / 0 in its last passes; sign-off (signoff run -j 3): SIGNOFF PASS (29 groups), setup +12.65 ps, hold +10.4 ps, 44164 synthesised cells, 65.311 mW, equal to slice-13"
top-22,eri_cluster,6_1_groute,88413,408.1 x 336.7,,0.8,0.0,-17.5,0,not routed,"make top-final top-gds from synthesis on commit 2a0ecf7 (RTL of top-21; flow of top-21 with up to 30 ECO router passes), twelve threads, on slice-14: first route -57.3 / -94.3 ps; clock nets again -59.4 / -47.6 ps; 41 delay pads; setup repair -1.8 / -43.8 ps; 46 hold buffers; stage 57 min"
top-22 route,eri_cluster,6_route,88413,408.1 x 336.7,,not read,not read,not read,0,8,"same make run: five passes 34517 / 5272 / 4141 / 206 / 8 in 51 min on twelve threads (peak 29.4 GB); one short on M3 to VSS"
top-22 eco,eri_cluster,6_eco,89149,408.1 x 336.7,,11.2,0.0,0.9,not read,2,"same make run, ECO (whole top routed again along its guides, up to 30 router passes), 65 min: before -25.0 / -22.4 ps with 55 setup 83 hold and 258 slew violators; 710 hold buffers for 608 endpoints; router 34997 / 5347 / 4094 / 186 / 13 then 2 from the sixth pass to the 28th (M4 spacing at two table SRAMs' rd_out[0] pins, 48 nm from the abutting SRAM below); after +11.2 / +0.9 ps on its own extraction, 137 slew violators"
top-22 sign-off,eri_cluster,7_final,89149,408.6 x 336.7,,9.8,0.0,1.1,0,2,"make top-final top-gds on commit 2a0ecf7 then signoff run -j 10 (45 min): SIGNOFF OPEN, 26 groups pass (setup +9.8 ps SS and hold +1.1 ps FF in every mode; lvs; drc on 279 of 1394 windows; ir 1.66% VDD; power 345.6 mW; slack; bench, coverage, mutants); open routing (2 M4 spacings at table SRAM pins), clocks (149.7 ps TT on 75 pins), electrical (77 pins SS, worst 389.7 ps), record (excepted_endpoints 1018); own metal spacing check: 0 gaps under 18 nm on M1 to M3 over both whole GDS files"
