run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-25,sce_gfmul,place,171,0,,,,2571,"multiplier alone, BASE_WIDTH 8, ideal clocks, 150 ps product budget"
002,2026-12-25,sce_gfmul,place,219,0,,,,2841,"multiplier alone, BASE_WIDTH 16, ideal clocks, 150 ps product budget"
003,2026-12-25,sce_gfmul,synth,,,,,,3399,"multiplier alone, BASE_WIDTH 32, synthesis only"
004,2026-12-25,sce_part,synth,,,,,,10432,"BASE_WIDTH 8: 36,709 cells, 34,618 logic; chosen"
005,2026-12-25,sce_part,synth,,,,,,10940,"BASE_WIDTH 16: 41,082 cells, 38,061 logic"
006,2026-12-25,sce_part,synth,,,,,,11649,"BASE_WIDTH 32: 47,279 cells, 42,805 logic"
007,2026-12-25,sce_part,place,32,0,-5,0,,10653,"BASE_WIDTH 8, first floorplan; ideal clocks, reg-to-reg worst +41 ps in u_unpack; global route 0 overflow"
008,2026-12-25,sce_part,pin access,,,,,,,"rd_out[0] of every turned SRAM has no access point (DRT-0073); detailed route blocked"
009,2026-12-25,sce_part,global place,,,,,,10659,"ci-part-place: 8 min 49 s on 8 threads; every check passes but the unstitched scan chains"
010,2026-12-25,sce_part,pin access,,,,,,,"run-time SRAM abstract: M4 obstruction and 200 supply bars 96 nm from the pin edge; all 4,888 pins accessed"
011,2026-12-25,sce_part,place,-5,-84,,,,11037,"SDFH swap of 5,137 flops, four chains of 1284/1284/1284/1285; worst path scan_en into SE at one period"
012,2026-12-25,sce_part,cts,-15,-47,-116,,,,"SRAM clocks on far leaf nets: 636 ps slew at hi banks; hold unrepaired"
012,2026-12-25,sce_part,cts,2,0,10,,,11608,"own buffer per SRAM clock, scan_en multicycle in flow SDC; 5,812 hold buffers, SLVT 19.0%"
013,2026-12-25,sce_part,detailed route,5,0,10,4,1740,11696,"global route 0 overflow (4 gcells over by 1 after the antenna reroute); detailed route stopped in pass 2 at 1,740 violations"
100,2026-12-25,sce_top,synth,,,,,,3918,"28,609 cells against about 17,000 (ceiling 34,000); partitions as black boxes from the run 007 abstract; ci-top-synth 1 min 57 s on 4 threads"
101,2026-12-25,sce_top,floorplan,,,,,,,"first grid lost the bottom rail's vias at the die edge (PDN-0195), made M6 pins at the die edge and missed the bumps by 0.8 um; core inset and strap offsets fixed"
102,2026-12-25,sce_top,global place,,,,,,,"routability-driven placement diverged after its loop (overflow 0.22 back to 0.92, wirelength 20 times); stopped"
103,2026-12-25,sce_top,place,70,0,6,0,,4074,"func at SS, ideal clocks; placer reverted at overflow 0.146; flow hold at FF -5 ps; 7 slew misses in row stations; trial global route 0 overflow"
014,2026-12-26,sce_part,route,-16,-16,1,0,0,6078,"detailed route from run 013 in 7 passes (1 h 49 min) to 0 violations; GDS; whole signoff FAIL on slack, clocks, electrical, record; IR 0.790%, 42.2 mW"
104,2026-12-26,sce_top,cts,2,0,5,9083,,,"trial tree on the 4_cts partition abstract: registers 490-610 ps, 6,324 hold buffers, 2,447 of them in the spine's south end; global route overflow 9,083"
015,2026-12-26,sce_part,eco,26,0,10,,634,,"scan_out buffers, 16 clock sinks to nearer leaves, slew, setup and hold repaired on the routed SPEF; incremental detailed route stopped on DRT-1231 in pass 3; not used"
105,2026-12-26,sce_top,cts,-84,-18367,5,0,,,"views of the routed partition as written: registers 624-783 ps after the port; func at SS -108 ps; stopped"
106,2026-12-26,sce_top,detailed route,-23,-1342,5,0,0,,"views' clock-tree paths at the partition's mean port-register latency; 2,567+127 hold buffers; detailed route clean after 13 passes (2 h 26 min); not yet judged by signoff"
016,2026-12-26,sce_part,eco,,,,,295,,"run 015 with unchanged cells locked (617 nets unrouted); 295 violations after pass 2, stopped on DRT-1231 in pass 3; retry found no pin (log_begin captured nothing); not used"
017,2026-12-26,sce_part,eco,,,,,,,"run 016 with a 5 ps hold margin and neighbour nets unrouted; retry after DRT-1231 at u_accum/sum_inf[25]/SI was in its first pass when the build machine was replaced; lost"
108,2026-12-26,sce_top,eco,5.0,0,5.0,,,,"mesh, slew, setup and hold sessions on run 107's extraction (flow figures); lost in detailed route with the build machine"
018,2026-12-26,sce_part,route,18.9,0,-0.4,0,0,6146,"rebuilt from the checkout; scan-out buffers and far sinks in the tree step; 7 passes (40 min); whole signoff FAIL on hold (1 endpoint), port skew (3 registers), slew (11 pins)"
109,2026-12-26,sce_top,global place,,,,,,,"views of the partition's floorplan database: RSZ-2008 in timing-driven placement; stopped"
110,2026-12-26,sce_top,route,-40.6,-636,-11.8,0,0,,"rebuilt on the partition's 4_cts and 5_1_grt views; 7 passes (54 min); flow figures with the routed partition's views"
019,2026-12-26,sce_part,eco,,,,,1200,,"9 port registers to other leaves, 14 slew and 8 hold buffers; incremental route stopped on DRT-1231 twice and the retry stuck at 1,200 violations; not used"
020,2026-12-26,sce_part,eco,-96.5,,3.9,,0,,"run 019's edits with every signal net routed again (7 passes, 51 min): clean, but flow setup -96.5 ps and slew 534.5 ps on the new slew buffers' nets; not used"
111,2026-12-26,sce_top,eco,5.4,,5.0,,457,,"mesh straps; func, shift and mbist sessions on sign-off extraction met +5 ps (flow); route of the changes stuck at 457 violations in the spine's south end; final top is run 110 with the mesh alone"
112,2026-12-26,sce_top,signoff,-40.4,-504,-10.5,0,3853,4985,"final top (run 110 with the mesh) and partition run 018: whole signoff FAIL on equiv, drc (M4.W.3 at the grid's M2-M5 vias), slack, clocks, electrical; ir, rtl, levels open; 46 min"
021,2026-12-26,sce_part,signoff,0.58,0,7.9,0,0,6269,"port registers moved on a trial global route, hold margin 15 ps, slew margin 20% (commit ff471b6): hold met, port skew 47.3 ps (one register), 10 slew pins, IR 0.844%; SIGNOFF FAIL; flow taken back"
022,2026-12-26,sce_part,signoff,18.9,0,-0.43,0,0,6146,"partition part of make signoff in one piece (run 113), commit 9543f81: same figures as run 018; SIGNOFF OPEN"
113,2026-12-26,sce_top,signoff,-38.6,-261,-11.9,0,3853,4952,"make signoff in one piece from a clean clone at commit 9543f81, top on the routed partition's views; 8 passes (64 min); whole signoff FAIL (hold at TT and SS outside the row), 65 min"
114,2026-12-26,sce_top,signoff,-38.6,-261,-11.9,0,3853,4952,"whole signoff of run 113's top again at commit b112dd0 with the hold row over every corner: SIGNOFF OPEN, 22 pass; drc and ir tool rows tried again, same figures; 52 min"
023,2026-12-27,sce_part,signoff,5.08,0,2.53,0,0,6098,"new build machine; hold cells from the HB delay cells in the tree step (hold buffers alone overflowed the global route at the ld_data inputs), hold margin 12 ps, slew margin 40%, port registers moved on a trial global route, tree buffers padded; routed base setup -64.6 ps on HB4 cells of SRAM write-data paths; threshold-voltage ECO (28 swaps) to +5.08 ps; whole signoff FAIL on ir alone (0.808% VDD at two stacked trunk clock buffers)"
024,2026-12-27,sce_part,signoff,13.74,0,4.70,0,0,6098,"run 023 base with make part-eco as committed: the 28 setup swaps and two trunk clock buffers at the IR hot spot to BUFx12 (R); whole signoff PASS (27 checks), IR 0.762% VDD, port skew 28.7 ps, clock slew 38.9 ps; 22 min"
115,2026-12-27,sce_top,eco,9.2,0,4.1,0,0,,"sce_dma zero flag (RTL), hold margin 20 ps, slew margin 40%, far clock sinks moved (33); placed and routed on the partition's global-route views of run 023 (14 passes, 76 min); routed base setup -75.9 ps in func behind an HB4 hold cell on u_dist/width_q; make top-eco: mesh straps and threshold-voltage ECO (16 swaps); slack figures from run 116's sign-off"
116,2026-12-27,sce_top,signoff,9.2,0,4.1,0,3853,5483,"whole signoff of run 115's top on the partition of run 024: SIGNOFF OPEN, 25 pass; open only equiv (15 scan_in pins), rtl (name pairing), drc and ir (tool rows); setup, hold, port skew, clock slew, slew and levels met; own checks pass but the whole-top RTL four-state run; 71 min"
117,2026-12-27,sce_top,place,56.35,0,-92.27,,,4557,"stitch on the RTL's partition scan pins (top flops before scan_out, pclk on chain 9 behind a DLLx1 lockup latch), chains 2,821 to 2,972 (was 252 to 5,137); synthesis keeps every flop and maps u_dist.credit per word (28,421 cells, was 28,554); trial equiv and rtl prove every point on the placed top (rtl 1,164 of 6,325 unproved on the earlier flow); hold before the tree"
025,2026-12-27,sce_part,signoff,5.81,0,5.05,0,0,6074,"make signoff in a clean clone of fa346f9 (run 118): SRAM-grid vias with odd M4 enclosures, trunk clock buffers beside the M5 straps, no named IR relief; routed base setup -67.04 ps on HB4 cells of SRAM write data, make part-eco 21 swaps; whole signoff PASS (29 checks, die-area goal among them), IR 0.600% VDD and 0.759% VSS, port skew 24.2 ps, clock slew 32.5 ps; 34 min on 4 threads beside the top's build"
026,2026-12-27,sce_part,route,22.00,0,1.98,0,0,,"trial on run 023's placement: SRAM clocks tapped to the registers' mean arrival with a repeater every 40 um; HB cells 2,937 (run 025: 3,552), none into SRAM inputs (11); setup +10.72 ps at global route (+0.11); routed base +22.00 ps before any ECO (run 025: -67.04); flow report only, not signed off"
118,2026-12-27,sce_top,signoff,-23.5,-217,5.2,0,0,5506,"make signoff started at fa346f9, clone moved to 71a4988 before the top (scan stitch on the RTL's partition pins, register names kept, south-edge VDD straps), partition of run 025; top routed in 10 passes (65 min); SIGNOFF FAIL, 25 pass: drc (no M4.W.3), ir (1.30%/1.50% on the abstract's supply pieces), macros, levels, die area pass, equiv and rtl fail only on stale pending rows; misses setup -23.5 ps from m_axi_rvalid (ECO read the written SDC's port reference), 66 slew pins on one scan_en net, record; 67 min"
120,2026-12-27,sce_top,grt,-1.81,-3.48,,0,,,"trial of the scan-enable split (commit fe51a08) from run 118's placement and partition views (run 025), 4 threads: 322 BUFx4f added in the tree step; after the global-route repair no slew violation is left (run 118: 41, RSZ-0034 found 436 against 505 before repair), setup -1.81 ps (run 118: -54.97 ps), overflow 0; detailed route stopped in its second pass to leave the machine to make signoff (run 119), so no routed figure"
027,2026-12-27,sce_part,signoff,17.41,0,-6.23,0,0,6043,"partition of make signoff run 119 (clone of 9f98dcf, 11 threads): SRAM clock taps of run 026, recoded multiplier (36,528 cells); routed clean in 5 passes (37 min); routed base setup -18.71 ps at u_bank_a_hi addr_in[1], make part-eco 3 swaps to +17.41 ps; 3,096 HB cells (run 025: 3,552); whole signoff FAIL, 25 pass: hold -6.23 ps at FF on 3 input paths, clock-pin slew 67.7 ps at TT (6 pins on one leaf that the port-skew moves loaded with 13 registers), one slew pin 325.5 ps (a BUFx2 over 91 um); IR 0.554% VDD and 0.614% VSS, port skew 24.4 ps, power 42.34 mW, record passed; 25 min on 6 threads"
028,2026-12-27,sce_part,signoff,12.21,,-14.29,0,,,"trial from run 027's placement with the port-skew moves bounded (commit c2d0316: new leaf within 20 um, four a leaf, second trial route) and the slew ECO (896127a), 4 threads: 7 registers moved, none undone; routed clean in 7 passes; ECO 1 swap, no slew pin; signoff --only parasitics,slack,clocks,electrical: clocks PASS (clock-pin slew 26.3 ps, port skew 22.4 ps), electrical PASS, slack FAIL on hold -14.29 ps at FF (16 endpoints) and -6.95 ps at TT, all from input ports into u_io registers"
119,2026-12-27,sce_top,signoff,5.90,0,6.18,0,0,5481,"make signoff in one piece in a clean clone of 9f98dcf, empty build/ and HOME, 4 h 12 min (11/8/6 threads); partition run 027 SIGNOFF FAIL; top: scan-enable split 299 BUFx4f, no slew violation after global route (run 118: 41), routed clean in 28 passes (71 min), ECO 165 mesh straps and no swap; SIGNOFF FAIL with 27 pass, failed only levels (partition) and record (excepted endpoints 2,064 vs 2,028, moved by design; timing figures recorded again after the run); setup +5.90 ps, hold +6.18 ps, port skew 44.0 ps, clock slew 31.4 ps, IR 1.195%/1.340%, drc pass, power 348.6 mW; own checks pass but check-sram-strip (3 shapes) and check-flat (-9.1 ps on the same AXI path); IR at 1.25x summed 2.179%/2.437%; 51 min"
029,2026-12-27,sce_part,signoff,11.18,0,5.15,0,,,"trial from run 027's placement with the bounded port-skew moves (c2d0316), the slew ECO (896127a) and the flow's 20 ps input hold margin (51e9eda), 6 threads: no port register moved; routed clean in 7 passes; ECO no swap; signoff --only parasitics,slack,clocks,electrical: every item met (each fails only on the pending row of run 027 that nothing fails under): setup +11.18 ps, hold +5.15 ps at FF (was -6.23 ps in run 027 and -14.29 ps in run 028), port skew 25.4 ps, clock-pin slew 24.3 ps, no slew pin; 3,103 HB cells; not a whole sign-off run and not make signoff"
030,2026-12-27,sce_part,signoff,11.18,0,5.15,0,0,6029,"partition of make signoff run 121 (clean clone of 2ea8d9e, 11 threads), with the bounded port-skew moves, the slew ECO and the flow's 20 ps input hold margin: no port register moved; 3,103 HB cells; routed clean in 7 passes (26 min, 19.8 GB); ECO no swap; whole sign-off SIGNOFF PASS, 28 checks passed, 16 min on 6 threads: setup +11.18 ps, hold +5.15 ps at FF, port skew 25.4 ps, clock-pin slew 24.3 ps, no slew pin, IR 0.547% VDD and 0.608% VSS, power 42.30 mW; check-sram-strip FAIL afterwards, 2 M4 shapes of u_bank_a_hi/sram_address[5] at the pinless west end of u_bank_a_lo/u_sram's pin edge"
031,2026-12-27,sce_part,droute,,,,,2094,,"trial of an SRAM abstract whose freed M4 strip is obstructed again in every gap between pins up to 72 nm of the landings' enclosures (267 pieces a macro), from run 029's tree, 4 threads: detailed routing held about 2,100 violations from its 5th pass (1,029 M4 spacing and 1,029 end-of-line keep-out at pin landings against the new pieces, 36 minimum area), since a landing's M4 needs 84 nm for its minimum area; stopped"
121,2026-12-27,sce_top,droute,,,,0,2,,"make signoff in a clean clone of 2ea8d9e, empty build/ and HOME (11/8/6 threads): partition run 030 SIGNOFF PASS; top: scan-enable split 311 BUFx4f, 4,750 hold buffers in the tree step (run 119: 3,016), setup +0.21 ps after global route with no overflow; detailed routing 15,157 ... 47, 3, then 2 M3 spacing violations (net535 of the port buffer input536 against the VDD M2-M5 stack at 348.3, 1.6 um) from pass 12 to pass 48; pass 49 ran over 20 min on one region and the run was stopped at 20:21 after 2 h 35 min; no top sign-off, own checks or hand-off"
122,2026-12-27,sce_top,eco,,,,,436,,"the top's steps of make signoff again from run 121's global route, at commits a76b704 and 8c21265 (8 threads), not a make signoff in one piece: routing stopped after 30 passes with the same 2 violations (56 min); top-eco's DRC step moved input536 7 sites west clear of both stacks and 8 neighbours to make room (18 nets rerouted); the router on the routed database read 436 violations after its first pass and 351 after its second, stopped on DRT-1231 (g_row[1].u_row_station/chal[126]/D), and its fallback full route was stopped at 21:43 for time; no sign-off"
032,2026-12-27,sce_part,signoff,2.31,0,-0.65,0,0,,"trial of the SRAM abstract with the freed strip obstructed again only beyond 132 nm of every pin (4 pieces a macro: the pinless end of the pin edge and the three wide gaps; sce_part_sram_lef.py --obstruct-strip-ends), from run 029's tree with the master's obstructions edited in the database, 4 threads: global route and detailed routing again, clean in 7 passes (12,955, 1,825, 945, 61, 2, 2, 0); make check-sram-strip PASS on all four SRAMs (run 030: 2 shapes); signoff --only parasitics,slack,routing,clocks,electrical on the base variant: routing, electrical, parasitics and clocks pass, setup +2.31 ps at SS before any ECO (run 030: +11.18 ps), slack fails on hold -0.65 ps at FF on bist_pattern[1] to u_io/bist_pattern_q[1] (1 endpoint); so the option stays off in the flow"
124,2026-12-27,sce_top,grt,-15.03,-630.6,20.01,0,,,"trial of the stack blockages (9c4b9e6) from run 121's partition views, 4 threads, stopped after global route: 7 placement blockages under the 7 M5 strap pairs (6 in the spine); no overflow; 5,624 hold buffers in the tree step (run 121: 4,750); the flow's worst setup -15.03 ps is its own 937 ps scan_en budget into u_apb_regs scan enables (sce_top_scan.sdc), which sign-off's modes hold constant; make signoff run 123 then read the same figures on 8 threads"
125,2026-12-28,sce_top,eco,,,,,0,,"top DRC step with the clock tree's non-default rules cleared on nets not routed again (c2a752c), on run 122's routed top (2 violations at input536), 4 threads: a no-move router pass read 2 violations with the rules cleared (270 with them, 268 on clock-tree nets); the step moved input536 7 sites west and 8 neighbours, routed 18 nets again and ended clean in 9 passes (177, 83, 57, 57, 2, 2, 1, 1, 0) in 27.5 min; not signed off"
033,2026-12-27,sce_part,signoff,11.18,0,5.15,0,0,6029,"partition of make signoff run 123 (clean clone of 9c4b9e6, 11 threads): the same partition files as run 030, and the same figures to the last digit; routed clean in 7 passes; ECO no swap; whole sign-off SIGNOFF PASS, 28 checks passed, 19 min on 6 threads; check-sram-strip FAIL as in run 030 (2 shapes)"
123,2026-12-28,sce_top,signoff,6.74,0,6.74,0,0,5470,"make signoff in a clean clone of 9c4b9e6 (top stack blockages), empty build/ and HOME, 11/8/6 threads, 3 h 30 min: partition run 033 SIGNOFF PASS; top: 7 blockages, 5,624 hold buffers, no overflow, routed clean in 8 passes (14,139 ... 1, 0), DRC step nothing to move, 14 VT swaps; sign-off SIGNOFF FAIL, 26 passed, failed clocks (port skew 51.6 ps at SS, limit 46.85: the last flops of scan chains 14 and 7 on g_row[2]'s early sum chain) and lvs (1,519 n-wells with no tap: no fillers in the blockages); setup +6.74 ps, hold +6.74 ps FF, clock slew 34.9 ps, IR 1.340%, power 348.2 mW, drc pass; own checks pass but check-sram-strip; handoff 90 files, 636 MB"
126,2026-12-28,sce_top,lvs,,,,,,,"run 123's routed top with the strap-pair blockages removed before the fillers (de8891d), 4 threads: fillers placed again, finish and top-eco as in make signoff; signoff --only lvs: PASS, 7 of 7 items (run 123: 1,519 n-wells with no tap)"
127,2026-12-28,sce_top,signoff,4.65,0,11.62,0,0,,"trial from run 123's placement with the scan-tail step (259e9b6) and the blockages removed before the fillers (de8891d), 4 threads to global route, 8 after: 9 chains took another last flop, every end within 23.5 ps of the flow's mean at global route, check-scan PASS (16 chains flushed) on that netlist; routed clean in 17 passes (46.9 min, 20.3 GB); top-eco 10 VT swaps; signoff --only parasitics,slack,clocks,lvs,routing: all five pass, port skew 34.3 ps (run 123: 51.6), clock-pin slew 34.8 ps, setup +4.65 ps, hold +11.62 ps, lvs 7 of 7; whole signoff (12 threads, 53 min): SIGNOFF FAIL, 27 passed, failed levels (no partition report in the trial clone, which links run 123's partition build) and record (power 9.79 mW without the partitions' reports, 348.2 with them in run 123); not a make signoff"
036,2026-12-28,sce_part,eco,,,,,,,"trial of a router ECO for check-sram-strip on run 033's routed partition (run 123's clone), 4 threads: the one net off its pins (u_bank_a_hi/sram_address[5]) lost its wires, the strip pieces were obstructed on M4, global route and detailed route again; the router's first pass stopped on u_accum/sum_inf[35]$_SDFF_PP0_/SE with no access point (DRT-1231) alone, with pin_access first, and with 3,792 nets within 10 um routed again; the full-route fallback was stopped each time; not kept"
037,2026-12-28,sce_part,eco,11.18,0,5.15,,,,"the VT ECO's new hold pass (slower flavour on paths under 2 ps of hold in the flow's view) on run 033's routed partition, 2 threads: flow view hold -2.06 to +0.57 ps, 5 input buffers BUFx2 L to R, no setup swap; signoff --only slack,electrical,parasitics PASS, setup +11.18 ps, hold +5.15 ps (run 033's figures)"
038,2026-12-28,sce_part,eco,6.50,0,2.16,0,0,,"fresh partition build of 1dc5625 with PART_SRAM_STRIP_ENDS=1, 4 threads, and part-eco with the hold pass: detailed route 12,955 ... 2, 2, 0 (trial 032's counts); base slack: setup +2.31, hold -0.65 ps at FF on bist_pattern[1] (trial 032's); ECO 18 hold swaps (input buffers L to R) and 1 setup swap; signoff --only slack PASS (setup +6.50, hold +2.16 ps), lvs, electrical, parasitics, routing, clocks and drc PASS; make check-sram-strip PASS on all four SRAMs"
034,2026-12-28,sce_part,signoff,11.18,0,5.15,0,0,6029,"partition of make signoff run 128 (clean clone of 1dc5625, 11 threads, 58 min beside trials): run 030's figures to the last digit; SIGNOFF PASS, 28 checks, 21 min on 6 threads; its release run (signoff --release -j 3, from a clone of 1dc5625 with build/ linked to run 128's): SIGNOFF PASS, 29 checks passed, lock 2 of 2"
128,2026-12-28,sce_top,route,,,,,,,"make signoff in a clean clone of 1dc5625, 11/8/6 threads: partition run 034 SIGNOFF PASS; the top's detailed route was killed by the out-of-memory killer in its third pass (20.2 GB) while trial 038's partition route (16.8 GB) and the partition's release run ran beside it; every later step failed for want of the top; not a verdict on the flow"
035,2026-12-28,sce_part,signoff,11.18,0,5.15,0,0,6029,"partition of make signoff run 129 (clean clone of 1dc5625, 11 threads, 73 min): detailed route 12,967, 1,654, 961, 16, 5, 5, 0 as run 030; ECO no swap; SIGNOFF PASS, 28 checks, 24 min on 6 threads, run 030's figures to the last digit"
129,2026-12-28,sce_top,signoff,4.65,0,11.62,0,0,5470,"make signoff in a clean clone of 1dc5625, 11/8/6 threads: partition run 035 SIGNOFF PASS (28); top SIGNOFF PASS, 29 checks, record 19 of 19 within 2%; own checks all pass but check-sram-strip; timing record no failing endpoint; check-ir summed 2.119% VDD, 2.407% VSS at 1.25x; handoff 91 files, 636 MB"
039,2026-12-28,sce_part,signoff,6.50,0,2.16,0,0,6040,"partition of make signoff run 130 (clean clone of f12c088, strip ends obstructed, ECO hold pass; 11 threads, 64 min): detailed route 12,955, 1,825, 945, 61, 2, 2, 0 (trial 038's counts); ECO 18 hold swaps and 1 setup swap (trial 038's); signoff --release -j 6: SIGNOFF PASS, 29 checks (lock 2 of 2), 22 min; record 18 of 18 within 2%; make check-sram-strip PASS on all four SRAMs"
131,2026-12-28,sce_top,release,4.65,0,11.62,0,0,5471,"signoff --release -j 4 on run 129's top (commit 1dc5625) from a clone of that commit with build/ linked to run 129's: SIGNOFF PASS, 30 checks (lock 2 of 2, levels 1 of 1, record 19 of 19), 121 min"
130,2026-12-28,sce_top,signoff,7.22,0,12.21,0,0,5460,"make signoff in a clean clone of f12c088, 11/8/6 threads, 3 h 47 min: partition run 039 SIGNOFF PASS (release, 29); top SIGNOFF PASS, 30 checks, record 19 of 19; own checks all pass but check-flat (hold -0.2 ps at fast on u_part_1 st_credit, 1 endpoint); check-ir summed 2.141% VDD, 2.502% VSS at 1.25x; handoff 91 files, 640 MB"
132,2026-12-28,sce_top,release,7.22,0,12.21,0,0,5460,"signoff --release -j 4 on run 130's top (commit f12c088) from a clone of that commit with build/ linked to run 130's, beside run 130's top sign-off: SIGNOFF PASS, 30 checks (lock 2 of 2, levels 1 of 1, record 19 of 19), 106 min"
040,2026-12-28,sce_part,signoff,6.50,0,2.16,0,0,6040,"partition of make signoff run 133 (clean clone of 516ce39, whose partition inputs are run 039's; 11 threads, 51 min): run 039's figures (wire 455,560 um); signoff --release -j 6: SIGNOFF PASS, 29 checks (lock 2 of 2), 18 min; record 18 of 18 within 2%; check-sram-strip PASS"
133,2026-12-28,sce_top,signoff,7.89,0,6.04,0,0,5457,"make signoff in a clean clone of 516ce39 (partitions' clk pins take 25 ps more hold uncertainty), 11/8/6 threads, --record at the top, 3 h 16 min: partition run 040 SIGNOFF PASS (release, 29); top SIGNOFF PASS, 29 checks (record not applicable); tree step 3,672 hold buffers; every own check passes, check-flat hold +2.0 ps fast, boundary +25 ps; check-ir summed 2.079% VDD, 2.501% VSS at 1.25x; handoff 91 files, 641 MB"
134,2026-12-28,sce_top,release,7.89,0,6.04,0,0,5457,"signoff --release -j 8 on run 133's top from a clone of 17fe75f (run 133's recorded figures) with build/ linked to run 133's, own --out: SIGNOFF PASS, 30 checks (lock 2 of 2, levels 1 of 1, record 19 of 19), 51 min"
041,2026-12-29,sce_part,signoff,6.50,0,2.16,0,0,6040,"partition of make signoff run 135 (clean clone of 14ff265; partition inputs unchanged, run 040's figures), 11 threads, 53 min; signoff --record -j 6 at the new power-virus window: SIGNOFF FAIL on ir alone (1.019% VDD, 0.982% VSS against 0.8%, 55.60 mW), 26 checks passed, 26 min"
135,2026-12-30,sce_top,signoff,5.15,0,9.26,0,0,5482,"make signoff in a clean clone of 14ff265 (crossings keep held answers across a core reset; testbench window streams every cycle), 11/8/6 threads, --record at both levels, 4 h 0 min: top SIGNOFF FAIL on ir (2.054% VDD, 2.363% VSS against 1.6%, 460.4 mW) and levels; tree step 4,854 hold buffers; own checks pass but check-ir (3.829% VDD, 4.173% VSS at 1.25x) and check-ir-top; check-flat +2.0 ps, boundary hold +28 ps"
042,2026-12-30,sce_part,signoff,6.50,0,2.16,0,0,6040,"signoff run -j 12 on run 135's partition (run 041) from the same clone at b0a28d6 (pending rows for ir; design inputs of 14ff265): SIGNOFF OPEN, 27 checks passed, open ir (1.019% VDD, 0.982% VSS), record 18 of 18, 13 min; top --only levels then reads levels open"
043,2026-12-30,sce_part,signoff,12.62,0,4.61,0,0,6058,"partition of make signoff run 136 (clean clone of cdd6cb2: M5 straps at 5.4 um), 11 threads, 72 min; signoff --record -j 6: SIGNOFF FAIL on electrical (u_bank_b_hi/_1321_/A2 331 ps against 320 at SS) and on ir's pending row alone (0.569% VDD, 0.556% VSS against 0.8%, 55.85 mW), 25 checks passed, 20 min"
136,2026-12-30,sce_top,eco,5.90,0,7.39,,,,"make signoff in a clean clone of cdd6cb2 (partition M5, top M5 to M7 straps at 5.4 um), 11/8/6 threads, --record at both levels; stopped after top-eco for the partition's slew ECO: top built in 82 min, tree step 4,504 hold buffers and 132 at global route; figures are the flow's view after the top's ECO, not sign-off's"
044,2026-12-30,sce_part,signoff,12.51,0,5.01,0,0,6058,"partition of make signoff run 137 (clone at 568bb48, run 136's partition build reused; part-eco with the slew ECO, 27 min): signoff --record -j 6: SIGNOFF PASS, 27 checks; IR 0.569% VDD, 0.556% VSS, 55.85 mW; worst slew 304.4 ps; 17 min"
137,2026-12-30,sce_top,signoff,3.77,0,7.60,0,0,5457,"make signoff SIGNOFF_REUSE='part-build top-build' in run 136's clone at 568bb48, 11/8/6 threads, --record at both levels: partition run 044 SIGNOFF PASS; top SIGNOFF FAIL on ir's pending row alone (0.813% VDD, 1.112% VSS against 1.6%, 462.4 mW), 27 checks passed, 58 min; every own check passes, check-ir summed 1.726% VDD, 2.081% VSS at 1.25x; check-flat setup +1.0 ps, hold +7.0 ps, boundary +19 ps; handoff 90 files, 666 MB"
045,2026-12-30,sce_part,signoff,6.13,0,2.97,0,0,6052,"partition of make signoff run 138 (clean clone of 61f3fae, 11 threads): signoff --record -j 6: SIGNOFF PASS, 27 checks, with run 046's figures; the run was cut off during the top's build when its machine was shut down"
046,2026-12-30,sce_part,signoff,6.13,0,2.97,0,0,6052,"partition of make signoff run 139 (clean clone of 31a29a1, nothing reused), 11 threads, build 55 min, ECO 22 min (no slew buffer needed): signoff --record -j 6: SIGNOFF PASS, 27 checks; IR 0.571% VDD, 0.558% VSS, 55.83 mW; worst slew 273.0 ps; 18 min"
139,2026-12-31,sce_top,signoff,5.83,0,8.52,0,0,5470,"make signoff in a clean clone of 31a29a1 with empty build/ and HOME, nothing reused, 11/8/6 threads, --record at both levels, 3 h 57 min: partition run 046 SIGNOFF PASS; top SIGNOFF FAIL on clocks alone (clock-pin slew 61.5 ps against 60 ps at TT on u_dist/g_lane[1].lane_word[0], 1 of 6403 pins), 27 checks passed, IR 0.796% VDD, 1.095% VSS, 462.4 mW; tree step 6,662 hold buffers; every own check passes, check-ir summed 1.698% VDD, 2.062% VSS at 1.25x; check-flat setup +1.0 ps, hold +3.0 ps, boundary +23 ps"
140,2026-12-31,sce_top,signoff,6.35,0,8.48,0,0,5470,"trial: the clock slew step (205e0a3) by make top-stage, 4 threads, on run 139's top after its threshold-voltage ECO, then do-6_report do-gds and signoff run -j 8 with its own --out: SIGNOFF PASS, 29 checks; worst clock-pin edge 45.25 ps at TT (61.5 ps in run 139); IR 0.796% VDD, 1.095% VSS; 54 min"
047,2026-12-31,sce_part,signoff,10.09,0,4.92,0,0,6056,"partition of make signoff run 141 (clean clone of 68a13d8, nothing reused), 11 threads beside .ci/run at 4 for 41 min, build 104 min, ECO 6 min: signoff --record -j 6: SIGNOFF PASS, 27 checks; IR 0.571% VDD, 0.556% VSS, 55.84 mW; same figures when run again in the resumed run; run 046 read +6.13/+2.97 ps from the same inputs, cause not read"
141,2026-12-31,sce_top,grt,4.54,0,18.01,0,,,"make signoff in a clean clone of 68a13d8 (partitions' clk pins carry 28 ps setup beside 33 ps hold uncertainty), 11/8/6 threads: top global route stopped on 1 overflow (25 wires on 24 M4 tracks at the die's south edge, 19.54% in use); resumed at 6464b67 (23% layer adjustment) with part-build, part-eco and top-views reused: global route 0 overflow, 19.38% in use; figures are the flow's estimate on the global-route database (into partitions: setup +216.19 ps, hold +20.37 ps); detailed routing then clean after 27 passes, make top-eco setup +6.39/hold +9.17 ps on the flow's extraction, clock slew step found no pin over; top sign-off cut off when its session stopped, after coverage at 1,239 s; at 20:03 (21 items passed, slack 54 of 54 with worst setup +7.2 ps, hold +9.5 ps; routing, drc, lvs, ir, levels, goals, record pending), no verdict"
048,2026-12-31,sce_part,signoff,10.09,0,4.92,0,0,6056,"partition of make signoff run 142 (clean clone of 201bbac, nothing reused), 11 threads, build 125 min, ECO 7 min: signoff --record -j 6: SIGNOFF PASS, 27 checks; clock-pin edge 26.6 ps; IR 0.571% VDD, 0.556% VSS, 55.84 mW; run 047's figures to the last digit"
142,2027-01-01,sce_top,signoff,7.18,0,9.47,0,0,5453,"make signoff in a clean clone of 201bbac (clock slew step, 28 ps setup and 33 ps hold uncertainty on the partitions' clk pins, 23% global-route layer adjustment) with empty build/ and HOME under env -i, nothing reused, 11/8/6 threads, --record at both levels, 7 h 17 min: partition run 048 SIGNOFF PASS 27 checks; top SIGNOFF PASS 28 checks: clock-pin edge 31.9 ps at TT (0 of 6403 over), shift setup +164.84 ps, IR 0.815% VDD, 1.081% VSS, 462.2 mW; detailed route clean after 27 passes (2 h 3 min); clock slew step found no pin over; every own check passes, check-ir summed 1.732% VDD, 2.043% VSS at 1.25x; check-flat setup +6 ps, hold +5 ps, boundary hold +23 ps"
