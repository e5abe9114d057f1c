run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
place-1,place,-32.9,-153.7,-9.3,0,,6804.5,44906,first full-size RTL; outline sized from its synthesis
place-2,place,-142.2,-1181.7,-9.2,0,,6792.7,44839,synthesis input digest cbc229e2f013; repair_design only
place-3,place,44.4,0.0,-9.2,0,,6806.6,44903,synthesis input digest cbc229e2f013; repair_timing at 60 ps margin added; rebuilt from clean with the same figures
cts-1,cts (stopped),-543.6,,,,,,,SRAM clock pins on one branch net of the register tree (1128.9 ps latency at a bank register); setup before repair; stopped
cts-2,cts (stopped),30.5,,,,,,,one buffer a SRAM at 70 ps ahead of the register mean; 7736 hold buffers; stopped by a script error before writing
cts-3,cts,30.4,0.0,15.0,,,7712.2,55334,SRAM buffers at 100 ps ahead; trees matched to 3.3 ps at SS; 123 SLVT swaps; 7456 hold buffers; placement estimates
grt-1,global_route,-122.9,-608.9,14.7,0,,7772.0,55990,global-route parasitics; A1 read data to the selector zero flags has 360 ps of wire
route-1,detail_route (running),,,,0,9,7772.0,55990,markers after iteration 10; six are read_data[0] of W2 to W7 against the bank below; no database written in the session
place-4 (stopped),global_place,,,,,,,,scan stitching found no synchronous-reset flop on an ungated clock in chain 7; stopped before writing
place-5,place,54.0,0.0,-10.0,0,,6736.6,44470,synthesis input digest cbc229e2f013; banks 2.16 um apart; activation SRAMs R180 and MX; chains end on reset flops
cts-4 (stopped),cts (stopped),,,,,,,,port buffers before the tree; CTS-0105 skipped the ungated clk net; register mean 505.5 ps
cts-5 (stopped),cts (stopped),,,,,,,,port buffers before the SRAM hookup; A0 clocked 32.7 ps after the register mean of 301.2 ps
cts-6 (stopped),cts (stopped),,,,,,,,port buffers after the SRAM hookup; A0 still 32.6 ps after the register mean; its clock pin is at the south end of the channel
cts-7,cts,24.3,0.0,5.0,,,7278.9,49969,late SRAMs hung again earlier; BUFx12f at both clock ports; trees 1.6 ps apart at SS; 21 SLVT swaps; 3608 hold buffers at 5 ps margin; placement estimates before legalization
grt-2,global_route,3.4,0.0,5.0,0,,7298.1,50146,global-route parasitics; worst SRAM read path +235.5 ps; 133 hold buffers
place-6,place,,,,,,,,rows kept down to 5 um so that the side gaps have rows; activation loader write registers moved into the gaps
cts-8 (stopped),cts (stopped),,,,,,,,clock slew pass handed whole nets to a BUFx6f; 64 pins still over 55 ps at SS after three passes
cts-9 (stopped),cts (stopped),,,,,,,,clock drivers made stronger by swapMaster; EST-0104 inconsistent parasitics state
cts-10 (stopped),cts (stopped),,,,,,,,clock drivers made stronger by replace_cell; EST-0104 again
cts-11,cts,,,,,,,,stale slews after insert_buffer; up to four slew buffers in a row; global route stopped
cts-12,cts,,,,,,,,timing update after each pass; insert_buffer ignored -location; four buffers in a row at the clk root; global route stopped
cts-13,cts,,,,,,,,slew buffers moved to the midpoint by script; a lone pin took the far-half rule; same stack; global route stopped
cts-14,cts,30.9,0.0,5.0,,,,,17 clock slew buffers at a 70 ps limit at SS; 4424 hold buffers
grt-3,global_route,1.6,0.0,-0.3,0,,,,TT clock slew worst 104.7 ps with 25 pins over 60 ps; SRAM feed detoured 176 um over the bank column
place-7 (stopped),place (stopped),,,,,,,,hard blockages over the side gaps; an inverter over A1 found no site within the legalizer's default reach (DPL-0036)
place-8 (stopped),place (stopped),,,,,,,,rows taps and endcaps under the side-gap blockages failed the legalizer's check (DPL-0004)
place-9 (stopped),place (stopped),,,,,,,,12 endcaps of rows covered in part by a blockage (DPL-0004)
place-10,place,,,,,,6641.7,41862,side gaps blocked but for two windows each; blockage edges on row edges; cells without taps
cts-15,cts,32.3,0.0,5.0,,,,50439,36 clock slew buffers at a 55 ps limit at SS; SRAM feeds and repeaters in the gap windows; 7504 hold buffers; cells without taps
grt-4,global_route,16.5,0.0,4.8,0,,7442.7,50776,TT clock slew worst 72.4 ps with 15 of 9175 pins over 60 ps; hold +12.1 ps at SS; cells without taps
route-2,detail_route,,,,0,3,,50776,grt-4 routed in 53.7 min at 8 threads (peak 37.5 GB); three M3 markers against VSS via stacks
final-1 (stopped),final (stopped),,,,,,,,DPL-0050: no SLVT fillers for the two SLVT cells
final-2,final,4.7,0.0,-19.0,,3,7519.6,53413,own extraction; hold -16.8 ps at SS; cells with taps
signoff-1,signoff,4.7,0.0,-20.3,,3,7442.7,50776,SIGNOFF FAIL on final-2; misses in runs/signoff_route2.rst
eco-1 (stopped),eco (stopped),,,,,,,,the router took every net from its guides over the existing wires (1.5 million markers at 60%); stage left out
place-11,place,,,,,,6699.1,42575,RTL of c63f7ca (synthesis 36971 cells); rows kept under the side-gap blockages without taps; buffer_ports on every input and output; cells without taps
cts-16,cts,14.0,0.0,5.0,,,,,20 clock slew buffers; 4250 hold buffers
grt-5,global_route,4.9,0.0,4.2,0,,7377.1,49843,902 hold buffers on paths from input ports; hold +11.3 ps at SS; TT clock slew worst 91.7 ps with 3 of 9161 pins over 60 ps; cells without taps
route-3,detail_route,,,,0,2,,49843,grt-5 routed in 71.8 min at 8 threads (peak 27.9 GB); two M3 markers against grid via stacks (one spacing and one short)
final-3,final,-18.9,-18.9,-6.0,,2,7454.0,52480,own extraction; setup miss from r_ready to a clock gate enable; hold +6.8 ps at SS; cells with taps
signoff-2,signoff,-19.2,-19.2,-6.1,,2,7377.1,49843,SIGNOFF FAIL on final-3; open: routing drc lvs slack clocks electrical; IR drop 2.72%; clock-pin slew 38.0 ps at TT; records in runs/signoff_route3.rst
place-12,place,59.0,0.0,-7.7,0,,6723.7,46159,"RTL c63f7ca, r_data and data_second without clock gate (synthesis 37,110 cells); taps kept in the side-gap rows (signoff --early placement passes); soft windows; scan_en tree of 374 leaf, 30 branch and 6 trunk buffers after 174 placement buffers taken off, worst SE arrival 452.2 ps at SS; selector loop 66.8 ps"
cts-17 (stopped),cts,,,,,,,,"hold repair stopped at 9,447 buffers (RSZ-0060), hold WNS -147.6 ps at FF before repair: four slew buffers stacked in front of one leaf of the clock gates' tree"
cts-18 (stopped),cts,,,,,,,,"one slew buffer per pin; still RSZ-0060 at 9,445 buffers, hold WNS -118.6 ps before repair: SRAM feeds hung on the clock gates' leaves"
cts-19,cts,13.7,,5.0,,,,,"SRAM feeds on tap buffers; free registers 16.8 ps early, two buffers bring them to -5.9 ps; 13 clock slew buffers; hold endpoints under 5 ps before repair at FF: scan input 1616, data 386, port 400, SRAM 10; 4624 hold buffers"
grt-6,global_route,-10.5,-10.5,5.0,0,,,,"63 hold buffers; 835 port hold buffers, none skipped for setup; setup miss r_valid from r_ready; TT clock slew worst 72.4 ps at act_store.activation[2] clock pin, 1 of 9152 over 60 ps"
route-4,detail_route,,,,0,0,,,"grt-6 routed to zero markers in seven passes (13322 after the first); 70.7 min at 8 threads, of which about 18 min paused for another session; peak 25.3 GB"
eco-2 (stopped),eco,,,,,375,,,"reroute test on route-3: one flop resized, 5 nets; the router's first pass covered the whole block (13.1 min, 25.9 GB)"
eco-3 (stopped),eco,10.0,,4.0,,,,52733,"repair with new cells on the SPEF of route-3, stopped after legalization: 14 slew, 1 setup and 226 hold buffers, 7 resized"
eco-4 (stopped),eco,,,,,399,,52733,"eco-3 rerouted, 511 nets: 1264 then 399 markers, DRT-1231 on a pin of an untouched net in the third pass"
eco-5 (killed),eco,,,,,397,,52733,"eco-4 with that net as well: 397 markers at 40% of the third pass, killed at 28.2 GB while route-4 ran"
eco-6,eco,6.0,0.0,3.0,,,,52480,"threshold swaps on route-3: 174 swaps (14 SLVT, 160 RVT), no rerouting, 99 s; 0 pins over 320 ps; partial signoff passes slack and electrical"
eco-7,eco,7.4,0.0,3.0,,0,,52951,"threshold swaps on route-4: 175 swaps (27 SLVT, 148 RVT, 57 of them registers), 127 s; from setup -7.18 ps, hold -5.06 ps at FF and 10 pins over 320 ps"
final-4,final,7.4,0.0,3.0,,0,7367.4,52951,"own extraction of eco-7 with filler; hold +3.3 ps at SS; selector loop 91.1 ps; clk insertion 311.9 ps mean, spread 73.4 ps (148.3 in final-3)"
signoff-3,signoff,7.4,0.0,3.0,,0,7256.4,49146,"make signoff on final-4: every check passes; SIGNOFF FAIL only on pending rows that nothing fails under, and on record against route-3's figures; own checks pass (selector loop 91.1 ps, trees 321.7 and 336.4 ps at SS)"
signoff-4,signoff,7.4,0.0,3.0,,0,7256.4,49146,"SIGNOFF PASS on final-4 with the pending list empty, figures recorded (--record); port skew 20.2 ps, clock-pin slew 32.0 ps at TT, IR drop 2.62% VDD and 2.31% VSS, 0 DRC and router markers, 112.09 mW"
drc-seed7,signoff,,,,,0,,,"signoff run --only drc --seed 7 on final-4: PASS on another draw of 94 of the 468 windows"
signoff-5,signoff,5.8,0.0,2.8,,0,7256.4,49146,"make signoff in a clean clone of dbe5bd1 with an empty HOME, every stage from synthesis (route 0 markers after seven passes, eco 175 swaps): SIGNOFF PASS, record within its limits; own checks and port trace pass (selector loop 89.1 ps, trees 321.7 and 336.4 ps)"
pause-1,eco,,,,,,,,"pause ECO, new cells in the ECO squares, plain detailed_route: stopped, the router reworked every net (23 GB, 318 markers at 40% of its first pass)"
pause-2,eco,,,,,,,,"every other net held as special wires: DRT-0218 and DRT-0222 (old guides on held nets, one-pin nets left by dead cells)"
pause-3,eco,,,,,2,,,"guides of held nets cleared, dead cells swept: 2 markers in 5 min, then the router crashed writing access points back"
pause-4,eco,20.3,,-28.3,,2,,,"base access points cleared first: held nets came back without their wires; setup and hold before repair, from missing wires"
pause-5,eco,-78.9,,-7.4,,2,,,"held wires detached during routing, nets within 0.2 um of new cells rerouted: 2 markers; before repair (three gates on the stall term)"
pause-7,eco,6.0,0.0,-3.3,,0,,,"1 um release margin, stall term in one level: 1 short cleared by a second round; after 131 swaps, hold miss on a rerouted scan input"
pause-8,eco,7.2,0.0,3.0,,0,7375.6,53034,"first make eco-final: sign-off structure found 3 undriven pins (scan insertion moved new flops' outputs); Icarus refused the RTL patch"
pause-9,eco,-13.8,-18.8,3.0,,0,7373.6,53015,"chain through the flop's own output: setup -171.8 ps before repair; pause_seen 35 um from its readers"
pause-10,eco,5.8,0.0,3.0,,0,,,"new flops placed by their readers: sign-off failed equivalence on the pause register and found 54 corner-spacing markers and 5 shorts"
pause-11,eco,6.2,0.0,3.0,,4,,,"patches from the DEF, held nets over new cells rerouted: LVS and equivalence pass; sign-off found 170 corner-spacing markers the router had not reported, and drt::check_drc over the die 191 beyond the base's own"
release-1,signoff,5.8,0.0,2.8,,0,7256.4,49146,"make signoff in a clean clone of 2e7b361 (base stages built from synthesis in signoff-5, inputs unchanged): base SIGNOFF PASS with --release, own checks and port trace pass (selector loop 89.1 ps)"
release-1-eco,signoff,5.0,0.0,2.9,,57,7263.0,49212,"same clone, ECO level: 71 cells added, 0 moved, 295 nets routed, 311 swaps; SIGNOFF FAIL on routing (158 markers, open), DRC (57 corner spacing) and LVS (16 shorts); 25 checks pass incl. equivalence, frozen, gatesim, slack; own checks pass (selector loop 60.4 ps)"
pause-12,eco,6.9,0.0,3.0,,0,7263.0,49212,"global router ECO round on the changed nets and the detailed router over the whole block: 0 router markers, 631 nets rerouted; after 323 swaps; ECO sign-off with --release SIGNOFF PASS (30 checks); own checks pass (selector loop 75.9 ps)"
release-2,signoff,5.8,0.0,2.8,,0,7256.4,49146,"make signoff in a clean clone of b91e437 (base stages built from synthesis in signoff-5, inputs unchanged): base SIGNOFF PASS with --release (28 checks), own checks pass (selector loop 89.1 ps)"
release-2-eco,signoff,6.2,0.0,2.7,,0,7263.0,49212,"same clone, ECO level: detailed routing stopped twice with DRT-1231 and ended with 0 markers on the third attempt; 71 cells added, 0 moved, 571 nets rerouted, 320 swaps; SIGNOFF PASS with --release (29 checks); own checks pass (selector loop 80.1 ps)"
holdstep-1,route,,,-5.8,,,,52963,"make hold-steps on the base databases of release-2: hold loss at FF from placement and global-route estimates to route.spef, P99 7.6 and 7.5 ps on scan inputs, 8.9 and 10.4 on data, 20.1 and 15.6 on SRAM pins, 6.9 and 9.9 on input ports (scan_in chain heads up to 32.0); threshold swaps move 2% of endpoints; runs/hold_steps.rst"
holdstep-2,global_route,-10.3,,13.0,,,,56167,"hold repair by kind in rounds on global_route.odb of release-2 (global-route estimates, 4 threads), margins 37 chain heads, 21 SRAM, 16 data, 15 ports, 13 scan: 3204 buffers, no endpoint left under its margin, SDC unchanged after; flat 13 ps on the same database: 2604 buffers; no database written"
handoff-3,handoff,,,,,,,,"write_timing_model on the release-2 base at SS and FF from the SDC with and without derates and uncertainty (and with 100/50 ps): models equal byte for byte; set_load in the SDC counted twice in output arcs (r_valid 515.0 ps at 10 fF against 488.7 flat)"
handoff-4,handoff,,,,,,,,"make handoff on the release-2 databases, models without set_load, flat port timing per corner: figures to add at SS up to 68.5 ps setup (w_ready) and 61.5 ps hold (r_valid), clock tree late 18.1 ps; ECO figures at most 1.2 ps above the base's; r_valid clock-to-output 464.2/339.4/269.1 ps at SS/TT/FF (1.44 fF); check passes for both levels"
ecoa-1,eco,,,,,,,,"release-2's ECO place.odb routed again as its first attempt: DRT-1231 on the same SE pin (gemv_datapath.g_lane[10]...code[0]) at 50-60% of the first pass after 14.5 min, 26.0 GB"
ecoa-2,eco,6.6,0.0,2.7,,0,,,"release-2's ECO place.odb, the 77 nets whose base wire is split on a pin released before routing: one attempt, 0 markers, 41 min, 26.9 GB; setup -91.5 ps at SS before repair, 324 swaps"
ecoa-3,eco,21.1,0.0,2.6,,0,,,"SDFHx4 stall flops, INVx4, gated bits and cone taps buffered (127 cells added, 0 moved, 5 removed), median placement, and the check of ecoa-2: one attempt, 0 markers; setup -24.7 ps at SS before repair (12 endpoints), 85 swaps; selector loop 52.4 ps; not signed off"
place-13,place,53.6,0.0,-7.5,0,,6754.5,46539,"selector ECO square moved in the floorplan to just east of where release-2's global placement put the loop: the loop moved 40 um south, to (45.6, 150.4) um, 50.2 um from the square; loop 56.5 ps"
place-14 (stopped),global_place,,,,,,,,"square set after global placement at the loop, cells inside unplaced, global_placement -incremental: HPWL 607k to 675k um (+11%), stopped"
place-15,place,-146.0,-6970.5,-9.6,0,,,46258,"16 um hard blockage on the loop after global placement, cleared by the legalizer: DPL-0033 first (the square covered 61 row end caps at x 36.3 um), then loop -146.0 ps at placement"
place-16,place,-7.7,-12.7,-9.3,0,,,46258,"8 um hard blockage on the loop: loop -7.7 ps at placement"
place-17,place,47.3,0.0,-9.3,0,,,,"control: place-16's global placement without the square: loop 61.3 ps"
place-18,place,35.9,0.0,-9.3,0,,,46258,"8 um hard square at the nearest spot that covers none of the cells on the loop's 50 worst paths (flow/eco_room.tcl): square at (52.8, 180.7) um, 10.0 um from the loop's registers; loop 61.5 ps"
cts-20,cts,11.9,,5.0,,,,,"test on place-13: free tree root hung on the gated trunk (178 ps), 7 delay buffers removed; scan chains restitched by leaf, 5824 to 621 links between leaves, 27146 to 22231 um; FF endpoints under 5 ps before repair: scan input 126, data 249, port 391, SRAM 236; 1996 hold buffers at a flat 5 ps"
cts-21 (stopped),cts,12.0,,8.1,,,,,"place-18, hold margins by kind in rounds: 2441 hold buffers; chain 0 ended on selector.reserved, and one BUFx2 took the free/gated gap from +10.9 to -11.4 ps"
cts-22,cts,31.2,,8.1,,,,,"place-18, HB1xp67 to HB4xp67 freed for hold repair, no chain end on a selector register, gap under 11 ps kept: 1228 hold buffers; 623 of 8020 scan links change leaf (5783 by location), 21777 um (27443)"
grt-7,global_route,20.8,0.0,8.0,0,,,,"cts-22 routed globally, hold by kind (chain heads 37, SRAM 16, port 11, data 9, scan input 8 ps): 44 hold buffers, no port pass (835 in grt-6); TT clock slew worst 65.5 ps at activation[2]'s clock pin on these estimates"
route-5,detail_route,,,,,0,,,"grt-7 routed to zero markers in eight passes (13463 after the first); 54 min at 8 threads, peak 24.5 GB"
eco-8,eco,18.0,0.0,2.0,,0,,48604,"threshold swaps on route-5 aiming at 17 ps setup and 6 ps hold: from setup +0.42 ps (release-2: -6.32 ps) and hold -0.50 ps at FF; 254 swaps (246 SLVT, 8 RVT); one scan link left at +2.0 ps at FF, its launch flop on the worst setup path"
final-5,final,18.0,0.0,2.0,,0,7081.1,48604,"own extraction of eco-8 with filler: selector loop 109.0 ps; worst setup path common to clkbuf_1_1__f_clk (114 ps), CRPR 19.0 ps; clk mean insertion 307.5 ps at SS, skew 93.1 ps; 1,272 hold buffers, all HB cells"
signoff-6,signoff,18.0,0.0,2.0,,0,6970.1,44799,"signoff --release on final-5: every check passes but record (cell area 6970.1 against 7256.4, wire length 749.8 against 770.3 mm); port skew 35.1 ps, clock-pin slew 38.5 ps, IR 2.29%, 111.84 mW (standard cells 18.23 mW)"
signoff-7,signoff,18.0,0.0,2.0,,0,6970.1,44799,"signoff --record on final-5: SIGNOFF PASS, runs/signoff.csv renewed for the base"
signoff-8,signoff,18.0,0.0,2.0,,0,6970.1,44799,"signoff --release on final-5 after the record: SIGNOFF PASS (29 checks); own checks and port trace pass (selector loop 109.0 ps, trees 307.5 and 319.3 ps at SS)"
pause-13,eco,19.3,0.0,2.9,,0,7091.8,48724,"pause ECO on final-5: 124 cells added, 0 moved, 121 aimed at the ECO squares; 92 nets cut on a pin released before routing, one detailed-routing attempt, 0 markers; setup -22.85 ps at SS before 98 swaps (96 SLVT), +19.34 ps after; selector loop 62.4 ps"
signoff-9,signoff,19.3,0.0,2.9,,0,6980.8,44919,"ECO signoff --release on pause-13: every check passes but record (against release-2's ECO figures); frozen 124 added, 0 moved, 4 removed, 96 resized, 697 nets rerouted; port skew 34.7 ps, IR 2.29%, 111.86 mW"
signoff-10,signoff,19.3,0.0,2.9,,0,6980.8,44919,"ECO signoff --record on pause-13: SIGNOFF PASS, runs/signoff.csv renewed for the ECO level"
handoff-5,handoff,,,,,,,,"make handoff-doc RUN=handoff-5, then make handoff, on final-5 and pause-13: the integration notes' port figures written again, the ECO's at most 0.7 ps above the base's; hand-off check passes on both levels (r_valid clock-to-output SS/TT/FF 433.7/317.2/250.6 ps base, 435.1/318.4/251.8 ps ECO)"
signoff-11,signoff,19.3,0.0,2.9,,0,6980.8,44919,"ECO signoff --release on pause-13 after the record, with the two project rows in tb/pending: SIGNOFF PASS (30 checks)"
holdstep-3,hold,,,,,,,,"scripts/hold_steps.tcl on final-5's base: global-route estimate against route.spef at FF, scan inputs lose P99 2.7 ps and at most 12.9 ps; the +2.0 ps link had +12.2 ps at global route; 19 scan inputs under 25 ps have under 50 ps of setup through their launch register"
grt-8 (stopped),global_route,21.2,,8.0,0,,,,"working build, global route with scan_critical at 20 ps: 19 scan inputs marked, 11 repaired, 55 hold buffers (44 in grt-7); stopped at the start of detailed routing, since release-3 ran the same stages"
release-3,signoff,17.1,0.0,6.2,,0,6971.2,44810,"make signoff in a clean clone of 0fb0f9c with an empty build folder and HOME, every stage from synthesis, exit 0 after 210 min: base SIGNOFF PASS with --release (28 checks; lock not applicable, no locked limits beside the clone); 1,228 + 55 hold buffers; detailed routing 66 min to 0 markers; swaps from -6.25 ps (284, 275 SLVT); hold +6.2 ps at FF; own checks and port trace pass (selector loop 108.3 ps, trees 307.5 and 319.2 ps at SS)"
release-3-eco,signoff,20.4,0.0,6.1,,0,6981.9,44930,"same clone, ECO level: 124 cells added, 0 moved, 4 removed, 71 resized, 686 nets rerouted; 91 nets cut on a pin released, one detailed-routing attempt, 0 markers; setup -16.38 ps at SS before 73 swaps, +20.35 ps after; SIGNOFF PASS with --release (29 checks; lock not applicable); own checks pass (selector loop 44.8 ps)"
signoff-12,signoff,17.1,0.0,6.2,,0,6971.2,44810,"signoff --record on release-3's base in the same clone at 0fb0f9c, with the locked limits beside it: SIGNOFF PASS (28 checks, lock included), runs/signoff.csv renewed for the base"
signoff-13,signoff,20.4,0.0,6.1,,0,6981.9,44930,"signoff --record on release-3's ECO level in the same clone at 6d13ea0: SIGNOFF PASS (29 checks, lock included), runs/signoff.csv renewed for the ECO level"
handoff-6,handoff,,,,,,,,"make handoff-doc RUN=release-3 in the clone at 0fb0f9c, then make handoff at 6d13ea0, whose integration notes carry those figures: hand-off check passes on both levels (r_valid clock-to-output SS/TT/FF 433.5/317.1/250.6 ps base, 433.8/317.4/250.8 ps ECO; ECO figures within 0.6 ps of the base's)"
signoff-14,signoff,17.1,0.0,6.2,,0,6971.2,44810,"signoff --release on release-3's base in the same clone at 6d13ea0 with the renewed record and the locked limits beside it: SIGNOFF PASS (29 checks, lock included)"
signoff-15,signoff,20.4,0.0,6.1,,0,6981.9,44930,"signoff --release on release-3's ECO level, same clone and commit: SIGNOFF PASS (30 checks, lock included)"
mutproof-1,formal,,,,,,,,"make mutant-proofs at b5e928b from an empty build/mutant_proofs: mutants 3 and 105 proved equivalent to the RTL at the ports of weight_loader and crossbar, inputs free, no reset assumed, same free power-up state in both copies (sby abc pdr 0.8 s and 3.0 s); 6.5 s wall"
mutproof-2,formal,,,,,,,,"make test-mutant-proofs at b5e928b: caught mutants 22 (weight_loader) and 4 (crossbar) end in counterexamples at step 1 on weight_write and slot_weight, as they must; 4.6 s wall"
mutproof-3,formal,,,,,,,,"make mutant-proofs MUTANT_SRC=build/gemv_engine_eco/src at b5e928b, on the pause ECO's patched copy: mutants 3 and 105 proved (abc pdr 0.5 s and 3.1 s); 6.3 s wall"
mutproof-4,mutants,,,,,,,,"signoff run signoff/gemv_engine_metal.toml --only mutants -j 4 at d3f1abb on the metal copy: PASS, 179 s; survivors 3, 105 and 20 (revision_id.sv:21, revision_bit[5].low stuck at 0 at pin A of its read_gate); set aside 11, 18, 108"
mutproof-5,formal,,,,,,,,"make mutant-proofs-metal at d3f1abb from an empty build/mutant_proofs and build/mutant_proofs_metal, on build/gemv_engine_metal/src: the metal draw's survivors 3, 105 and 20 (revision_id bit 5's low stuck at 0 at its read gate) proved at the ports of weight_loader, crossbar and revision_id, kit cells from sim_cells.py (sby abc pdr 1.7 s, 6.2 s, 0.5 s); 12.4 s wall, about 3.5 s of it the cell models"
mutproof-6,formal,,,,,,,,"make test-mutant-proofs at d3f1abb: caught mutants 22 and 4 on the RTL and metal_bit0_low (bit 0's read gate on its tie-low, REVISION 0x00) on the metal copy all end in counterexamples (weight_write step 1, slot_weight step 1, revision), as they must; 8.7 s wall. mutant-proofs-metal with metal_bit0_low listed as a survivor exits 2"
mutproof-7,formal,,,,,,,,"by hand at d3f1abb: metal_20 on a cell file whose TIELOx1 output is undriven fails with a counterexample; the metal bench (Verilator, sim_cells.py models) with metal_bit0_low fails +test=axi at clk edge 23 (INFO reads 00000010, REVISION 00, expected 01), and passes on the unchanged metal copy"
mutproof-8,mutants,,,,,,,,"signoff run signoff/gemv_engine_eco.toml --only mutants -j 4 at 6d28949 on the stepping's copy: PASS, 181 s; survivors 3 and 105, set aside 11, 19, 108; revision_id mutant 16 (bit 1's low stuck at 1) caught by test=mixed,seed=2"
mutproof-9,formal,,,,,,,,"make mutant-proofs MUTANT_SRC=build/gemv_engine_eco/src MUTANT_PROOFS=build/mutant_proofs_eco at d3f1abb: 3 and 105 proved on the stepping's copy (abc pdr 1.6 s and 8.7 s); 13.7 s wall with the cell models"
place-19 (stopped),place,56.2,0.0,-8.1,0,,6812.4,46733,"working build at 86bd5f6: spare cells after global placement, 41 clusters and 660 cells (1.54% of 42,940 placed cells); stopped at the tree stage, since the selector's ECO square stood wholly over bank W6 and its halo"
spare-1,final,21.7,0.0,6.2,,0,7098.6,45619,"working build at bcbc6a2: make final with spare cells and the revision ID, ECO square kept off macros (at (42.8, 200.2) um, 11.8 um from the loop); 1,494 + 54 hold buffers; detailed routing 60 min to 0 markers; swaps from -16.04 ps (733, 727 SLVT); selector loop 97.1 ps; spares 1.45% of 45,631 placed cells, farthest site 21.9 um"
signoff-16,signoff,21.7,0.0,6.2,,0,7098.6,45619,"signoff run on spare-1's base in the working build: SIGNOFF PASS (29 checks, lock included, record matched); port skew 30.8 ps, clock-pin slew 51.8 ps, IR 2.81%, power 112.21 mW; mutants 28 of 30 and 19 of 20 (3 and 12 survive, and 105 in control logic; 12 is the revision ID's read_info inverted at bit 6's read gate, which reads the tie-low)"
mutproof-10,formal,,,,,,,,"make mutant-proofs with MUTANTS_SURVIVED 3 105 12 on the base sources at the spare-1 RTL: 3, 105 and 12 (revision ID read_info inverted at bit 6's read gate, which reads the tie-low) proved by abc pdr in 1.9, 9.9 and 0.4 s; 17.2 s wall with the cell models"
metal-1,metal,21.4,0.0,-4.1,,0,7098.6,45619,"working build at da94154: make metal-final on spare-1's final database: 19 spare gates and 3 spare flops, 61 connections, 47 nets touched, one spare delay cell on global-route timing; detailed routing 54 min over the whole block with 99 cut nets released, 0 markers; hold -4.1 ps at FF on r_ready into the set event's flop (estimated +27.9 ps); M6 and M7 differ on 35 and 12 nets (attempt 1 at holding them)"
metal-2,metal,21.4,0.0,5.1,,0,7098.6,45619,"working build at f448bec: metal-place timed on the base's SPEF (12 ps margin), 5 spare delay cells in front of 4 endpoints in two rounds; detailed routing 0 markers; the fix's endpoints at least +132.4 ps setup at SS and +23.2 ps hold at FF extracted; worst hold at FF +5.1 ps on a base path; M6 and M7 differ on 34 and 11 nets"
signoff-17,signoff,21.4,0.0,5.1,,0,7098.6,45619,"signoff run on metal-2 in the working build: SIGNOFF FAIL, 28 checks pass (frozen with base_layers, clock_tree, pins, pin_order and outline; equiv, rtl, lvs, drc, slack, gatesim, mutants among them); electrical fails on port_buffers (s_axi_wdata[12] and s_axi_wstrb[1] tapped ahead of their port buffers; patch fixed in 951d2c6, not rebuilt), and record has no row for the new level yet"
ci-14,ci,,,,,,,,".ci/run on a clean clone of a4056b9 with an empty HOME: exit 0 in 13 min 46 s, a detailed route running beside it"
ci-15,ci,,,,,,,,".ci/run on a clean clone of e7285e0 with an empty HOME: exit 0 in 11 min 36 s"
ci-16,ci,,,,,,,,".ci/run on a clean clone of 191a41e with an empty HOME: exit 0 in 9 min 44 s"
metal-3 (placement only),metal,,,,,,,,"working build at 267e513: metal-place with the patch that matches only driven nets: the clear reads net12142 and net14179 behind the port buffers, 4 spare delay cells in front of 4 endpoints; on the base SPEF the endpoints have at least +152.6 ps setup at SS and +15.0 ps hold at FF; not routed"
mutproof-11,mutants,,,,,,,,"working tree on 7a2c6bd's RTL (reset registers): signoff --only mutants on the base, metal and stepping copies left 3, 107 (the crossbar mutant, 105 in earlier draws) and 12 on the base, 3 and 107 on the other two; make mutant-proofs (3, 107, 12), mutant-proofs-metal (3, 107, metal_20) and test-mutant-proofs (22, 4, metal_bit0_low fail) pass, 29 s"
spare-2,final,17.8,0.0,3.9,0,0,7105.6,45907,"clean clone of 7a2c6bd (registered resets), empty build and HOME: make final from synthesis in 97 min; 37,168 synthesized cells; 1,347 + 121 hold buffers; global route +21.0 ps setup, +8.1 ps hold at FF, no overflow; detailed routing 59 min to 0 markers; swaps from -0.76 ps (350, 323 SLVT); selector loop 81.8 ps"
signoff-18,signoff,17.8,0.0,4.0,,0,7105.6,45907,"signoff run --record on spare-2: SIGNOFF FAIL, 26 checks pass (size with the 48,000-cell limit among them); electrical fails on slew at _57968_/A (329.3 ps, limit 320) and clocks on port skew (act_write_data[12] 61.9 ps at SS and 49.8 ps at TT after the mean, limit 45.5 ps); own checks fail on the port trace, reset-x-rtl and spares-final, each corrected in the checks (6f3a430)"
ci-17,ci,,,,,,,,".ci/run on a clean clone of 6f3a430 with an empty HOME: exit 0 in 11 min 42 s, a detailed route running beside it (reset-take and test-reset-take now in make ci)"
basefix-1,final,17.3,0.0,3.7,,0,7105.5,45907,"same clone at 6f3a430: the closing ECO on spare-2's swapped database (a BUFx4f halfway along _57968_'s wire, clock_slew_buffer12828 taken out), 79 cut nets released, detailed routing 35 min to 0 markers; selector loop 81.8 ps"
signoff-19,signoff,17.3,0.0,3.7,,0,7105.5,45907,"signoff run --record on basefix-1 in the clean clone at 6f3a430, locked limits beside it: SIGNOFF PASS, 28 checks (size with the 48,000-cell limit, electrical, clocks among them); port skew 39.4 ps, clock-pin slew 52.5 ps, IR 2.74%, power 112.20 mW (93.61 mW macros); mutants 93.3% and 95.0%; own checks, port trace and mutant proofs pass"
metal-4,metal,17.3,0.0,3.6,,0,,,"clean clone at 6f3a430: make metal-final on basefix-1 with M6 and M7 held for cut nets (36 cut nets released, 33 kept); 18 spare gates, 3 spare flops and 5 spare delay cells, 0 cells added, removed, moved or resized; detailed routing 35 min to 0 markers; fix's endpoints at least +102.4 ps setup and +44.3 ps hold on extracted wires; M6 differs on 9 nets (7 of the fix, 2 neighbours), V6 and M7 as in the base"
signoff-20,signoff,17.3,0.0,3.7,,0,7105.5,45907,"signoff run --release on basefix-1 in the clean clone, with signoff-19's record: SIGNOFF PASS, 29 checks (lock and record included)"
signoff-21,signoff,17.3,0.0,3.7,,0,7105.5,45907,"signoff run --record on metal-4: SIGNOFF FAIL, 27 checks pass (frozen with base_layers, clock_tree, pins, pin_order and outline; lvs, drc, slack, gatesim, mutants among them); equiv and rtl fail on one register, s_axi_rdata[12], whose patched read of STATUS bit 12 took two address-decode nets that two random draws could not tell from the right ones (ebca57b matches registers and ports only); the record rows of this run were not kept"
handoff-7,handoff,,,,,,,,"clean clone at ebca57b: make handoff-views LEVEL=gemv_engine on basefix-1, make handoff-doc RUN=handoff-7 HANDOFF_LEVELS=gemv_engine, then handoff-views again: HANDOFF PASS, 585 signal pins agree in LEF, pin order, netlist and 3 Liberty views; r_valid clock-to-output SS 511.0, TT 389.1, FF 319.5 ps; port figures at most 68.7 ps setup (s_axi_wdata[5]) and 179.5 ps hold (w_ready) at SS; the metal fix's and the stepping's views not built"
metal-5,metal,-142.5,-246.6,3.9,,0,,,"clean clone at ebca57b: metal patch with cones copied down to registers and ports only; 89 spare gates (77 for s_axi_rdata[12]) and 3 spare flops; detailed routing to 0 markers; setup -142.5 ps at SS from s_axi_awaddr[4] through spares in five clusters into axi_regfile.clear_held; not signed off"
ci-18,ci,,,,,,,,".ci/run on a clean clone of a193f4f with an empty HOME: exit 0 in 13 min 4 s, a detailed route running beside it"
size-1,signoff,,,,,,,,"signoff run --only size on the stepping's synthesized netlist in the clean clone (limit 48,000 planned cells): PASS, 37,139 cells"
metal-6,metal,17.3,0.0,3.6,,0,7105.5,45907,"clean clone at d851006: make metal-final on basefix-1; 18 spare gates, 3 spare flops, 5 spare delay cells, 0 cells added, removed, moved or resized; detailed routing 40 min to 0 markers; fix's endpoints at least +102.3 ps setup and +44.3 ps hold on extracted wires; M6 differs on 8 nets (6 of the fix), V6 and M7 as in the base"
signoff-22,signoff,17.3,0.0,3.6,,0,7105.5,45907,"signoff run --record on metal-6: SIGNOFF PASS, 29 checks (frozen, equiv, rtl, size with 37,085 synthesized cells among them); port skew 39.5 ps, clock-pin slew 52.5 ps, IR 2.74%, power 112.20 mW; mutants 96.7% and 95.0%; metal own checks (REVISION 0x01), port trace of the metal copy (19,827 cycles, no difference) and mutant-proofs-metal pass"
signoff-23,signoff,17.3,0.0,3.6,,0,7105.5,45907,"signoff run --release on metal-6 in the clean clone, with signoff-22's record: SIGNOFF PASS, 30 checks (lock and record included)"
pause-14,eco,17.1,0.0,2.9,,0,7225.9,49817,"clean clone at ada2be7 (the first make eco-final at 64cbf77 stopped in the final stage with ORD-0007 on fix/route.odb): the stepping on metal-6; patch 114 cells added, 19 readers moved, 9 removed, checked on two draws; detailed routing 38 min to 0 markers, 69 cut nets released; swaps from -40.10 ps (133, 128 SLVT); selector loop 76.6 ps"
signoff-24,signoff,17.1,0.0,2.8,,0,7225.9,49817,"signoff run --record on pause-14: SIGNOFF FAIL, 27 checks pass (frozen, lvs, drc, slack, gatesim, mutants among them); equiv and rtl fail on one register, gemv_datapath.selector.block_open, whose copied cone took a base net that matched on two draws only; the record rows of this run were not kept"
metal-7,metal,17.3,0.0,3.6,,0,7105.5,45907,"same clone at 7cbf0f3: the metal stages again, since the metal patch stage reads scripts/eco_patch.py; synthesized netlist, patch, final database, DEF, netlist, SPEF and GDS byte-identical to metal-6 (SHA-256), so signoff-22 and signoff-23 stand"
pause-15,eco,17.0,0.0,2.9,,0,7226.7,49826,"same clone at 7cbf0f3: the stepping on metal-7; patch 123 cells added, 19 readers moved, 9 removed, matched on 18 draws; 363 nets released by the global router; detailed routing 37 min to 0 markers, 69 cut nets released; swaps from -55.65 ps at _63070_/ENA (146, 139 SLVT); selector loop 68.2 ps; own checks (REVISION 0x10) and port trace of its copy pass"
signoff-25,signoff,17.0,0.0,2.9,,0,7115.8,46021,"signoff run --record on pause-15 in the clean clone: SIGNOFF PASS, 29 checks (frozen with 123 cells added and 0 moved, equiv, rtl, size with 37,139 synthesized cells among them); port skew 40.1 ps, clock-pin slew 52.5 ps, IR 2.74%, power 112.22 mW; mutants 96.7% and 95.0%; 487 nets rerouted against the metal fix"
handoff-8,handoff,,,,,,,,"clean clone at 7cbf0f3: make handoff-views for gemv_engine_metal (on metal-6's files, which metal-7 equals) and gemv_engine_eco (pause-15), handoff_margins.py over the three levels with --run handoff-8, then the check of each level: HANDOFF PASS on all three, 585 signal pins agree; r_valid clock-to-output at SS 511.0 (base), 500.6 (metal fix), 505.3 ps (stepping); the metal fix's figures at most 10.5 ps and the stepping's at most 13.2 ps above the base's"
signoff-26,signoff,17.0,0.0,2.9,,0,7115.8,46021,"signoff run --release on pause-15 in the clean clone, with signoff-25's record: SIGNOFF PASS, 30 checks (lock and record included), 20 min"
ci-19,ci,,,,,,,,".ci/run on a clean clone of 51c1da2 with an empty HOME: exit 0 in 13 min 49 s, a sign-off run beside it"
