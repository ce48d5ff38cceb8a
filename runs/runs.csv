run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow_gcells,drc,area_um2,note
synth-1,2026-12-23,pdu_slice,synthesis,+14.5,0,,,,2673,first count at 8 length decoders: 12664 cells 2171 registers
synth-2,2026-12-23,pdu_slice,synthesis,+3,0,,,,2655,12555 cells 2114 registers with the project synthesis script
synth-2,2026-12-23,conduit_pdu,synthesis,+1,0,,,,3068,18393 cells 5883 registers including 8 slice boxes
slice-1,2026-12-24,pdu_slice,eco (GDS),+3.7,0,+14.6,0,0,3173,first complete slice: 68% utilization after repair
slice-signoff-1,2026-12-24,pdu_slice,sign-off,+25.1,0,+22.6,0,0,2071,21 checks passed; IR 0.510% and clock slew 68.5 ps open
slice-2,2026-12-24,pdu_slice,eco (GDS),+3.7,0,+14.6,0,0,3173,M5 strap pitch 2.7 um and SRAM clock leaf buffers: IR 0.29% and clocks pass
top-1,2026-12-24,conduit_pdu,global route,-23.2,-23.4,+10.2,3325,,44443,soft blockages in the vertical channels; overflow in the middle channel
top-2,2026-12-24,conduit_pdu,global route,-47.7,-393.9,+1.7,4040,,44373,4672 hold buffers after the tree; middle channel short of horizontal tracks at a 25% reserve
top-3,2026-12-24,conduit_pdu,global route,-64.1,-961.8,,507,,,routing reserve 5%: every remaining gcell edge has free tracks
slice-signoff-2,2026-12-24,pdu_slice,sign-off,+23.6,0,+23.0,0,0,2048,SIGNOFF OPEN: 26 checks pass; mutants 80% of 30 (85% needed) is the one open item; IR 0.279%; clock slew 26.1 ps
top-4,2026-12-24,conduit_pdu,detailed route (stopped),,,,61,7778,,no reserve: 61 gcells over real tracks; detailed route from 22941 to 7778 violations in 8 iterations and stopped as not converging
top-early-1,2026-12-24,conduit_pdu,early sign-off of placement,,,,,,,lock placement exceptions constrained sdc pass on the placed top with the slice's views
top-5,2026-12-24,conduit_pdu,global route,-11.3,-21.4,+2.2,2636,,,clock gates cloned per column; placement for routability; crosstalk buffering off; hold repaired to zero slack
top-6,2026-12-24,conduit_pdu,global route,0.0,0,+0.4,4031,,,as top-5 with south strip 24 um and north strip 16 um
top-7,2026-12-24,conduit_pdu,global route,,,,6209,,,as top-5 with south strip 28 um and north strip 12 um: the north strip overflows too
top-8,2026-12-24,conduit_pdu,clock tree,-150.7,-15235,,,,,module fences for the spill buffer and its neighbours: the timed placement spreads logic and the pack path misses
top-9,2026-12-24,conduit_pdu,global route,-108.5,-681.6,,20000,,,fences held during placement only: load-splitting buffers crowd the vertical channels
top-10,2026-12-24,conduit_pdu,global route,0.0,0,+2.8,286,,,top-5 routed with a 10% reserve: 348 gcell edges over the reduced capacity and all with free tracks
top-11,2026-12-24,conduit_pdu,eco (GDS),0.0,0,+7.5,0,0,42449,top-5 routed with no reserve: no overflow; detailed route and ECO route without violations; 7733 hold buffers
top-signoff-1,2026-12-24,conduit_pdu,sign-off,0.0,0,+6.8,0,0,4741,"SIGNOFF FAIL on the top-11 layout: 24 checks pass (slack in all modes, DRC, LVS, IR); crossings, electrical, equiv, rtl, levels and record fail"
slice-signoff-3,2026-12-24,pdu_slice,sign-off,+23.6,0,+23.0,0,0,2048,SIGNOFF PASS: 28 checks pass; mutants 100% of 30 and 95% of 20; coverage 100% of lines and branches
top-12,2026-12-24,conduit_pdu,eco (GDS),-17.5,-105.2,+2.6,0,0,,reset selects of kit cells; chains keep synchronizer pairs; case-analysis nets repaired; 15 ps setup in hand; the detailed route moved paths by up to 45 ps
top-13,2026-12-24,conduit_pdu,eco (GDS),0.0,0,+6.0,0,0,,cloned gates' test enables on the nearest scan_en leaf: 4 pins over the slew limit in the flow's check instead of 55
top-signoff-2,2026-12-24,conduit_pdu,sign-off,0.0,0,+5.5,0,0,4978,SIGNOFF FAIL on the top-12 layout: 27 checks pass; electrical (55 scan-enable pins over the slew limit) and levels fail
top-signoff-3,2026-12-24,conduit_pdu,sign-off,0.0,0,+5.5,0,0,4779,"SIGNOFF FAIL on the top-13 layout: 26 checks pass; electrical (4 pins), clocks (port skew 50.1 ps) and levels fail; flat timing -29.8 ps"
flat-1,2026-12-24,flat,own check,-29.8,-1500,+5.5,,,,top-signoff-3 and slice-signoff-3 netlists in the router's timer: the same AO221 arc 33.2 ps in three slice copies and 47.2 to 50.4 ps in five
flat-2,2026-12-24,flat,own check,0.0,0,+5.2,,,,the same netlists and parasitics in the open timer with the slice's derates: met in four modes at SS and FF; the u_slice4 path +96.9 ps as the slice alone
top-14,2026-12-24,conduit_pdu,eco (DEF),0.0,0,+7.2,0,0,43065,chains by clock net within each column; tree of x8 and x12 buffers; 20% slew margin in design repair: port registers -17/+16 ps; 4203 hold buffers
top-15,2026-12-24,conduit_pdu,global route,,,,790,,,top-14 with a 15% global-route reserve: the middle channel overflows horizontally
top-16,2026-12-24,conduit_pdu,eco (DEF),0.0,0,+7.2,0,0,42972,hold at global route aimed at -0.1 ps: 2630 hold buffers; the ECO routed 1513 nets again; 2 enables over the slew limit
top-17,2026-12-24,conduit_pdu,eco (DEF),0.0,0,+7.2,0,0,42972,a second ECO round of repeaters on top-16; top-quick-1: 90 pins over the slew limit on the scan_en tree; port_buffers fails; slack met
top-18,2026-12-24,conduit_pdu,eco (DEF),,,,0,0,43010,reset ports buffered; scan_en and test_mode case analysis lifted for the ECO's slew report; top-quick-2: 11 pins over; setup -91.8 ps
top-19,2026-12-24,conduit_pdu,eco (DEF),,,,0,0,43089,hold padded at global route again; only scan_en lifted; top-quick-3: 1 pin over (0.385 ns); setup -98.9 ps on a scan path through a second-round repeater
top-20,2026-12-24,conduit_pdu,eco (DEF),0.0,0,+5.9,0,0,43089,second ECO round sizes drivers; top-quick-4: 2 pins over (0.341 ns); slack and port skew met; 4326 hold buffers
top-21,2026-12-24,conduit_pdu,eco (DEF),-5.4,,+5.9,0,0,43089,repeaters a quarter of the way from the driver; top-quick-5: 3 pins over (0.687 ns); slack met; dropped
slice-signoff-4,2026-12-24,pdu_slice,sign-off,+23.6,0,+23.0,0,0,2048,"SIGNOFF PASS from make signoff on a clean clone of 8f181d1; the release run (--release) also passes"
top-signoff-4,2026-12-24,conduit_pdu,sign-off,,,,0,0,,"stopped on the slice's typical view, which make signoff did not build; fixed in 0ecb98e"
top-signoff-5,2026-12-24,conduit_pdu,sign-off,0.0,0,+5.7,0,0,4628,"SIGNOFF FAIL on the same build at 0ecb98e: 27 checks pass (slack, clocks with port skew 25.6 ps, levels, DRC, LVS); ir fails (VSS 2.93%, VDD 1.91%) with the slices' power counted for the first time; electrical open (2 pins)"
top-signoff-6,2026-12-24,conduit_pdu,sign-off,0.0,0,+5.7,0,0,4628,"SIGNOFF FAIL at 9bf92ec with 25 bumps a rail, recorded: 27 checks pass; ir fails (VDD 2.63%, VSS 1.82%); electrical open (2 pins, 0.341 ns)"
own-release,2026-12-24,both,own checks,,,,,,,"on the release netlists: all pass but ir_scaled (VDD 3.64% from top-signoff-6); flat timing met in every mode and corner, hold +5.7 ps"
handoff-view,2026-12-24,pdu_slice,hand-off read-back,+22.5,0,+23.9,,,,"release slice views with each mode's constraints written at each corner and the budgets against the clock edge; the read-back had +0.5 and +17.1 with reference registers (sign-off +23.6 and +23.0); the top's read-back passes (+15.5, hold +5.9)"
mutants-slice-1,2026-12-24,pdu_slice,mutants check,,,,,,,"mutants alone on the release checkout: 93.3% of 30 and 95% of 20; control mutant 97 (mark wrapper's BIST write bit stuck at 1) survives"
mutants-slice-2,2026-12-24,pdu_slice,mutants check,,,,,,,"a transition-down run after the coupling run in slice 1's mark macro: 97 caught by test=bist; 96.7% of 30 and 100% of 20; top-mutants-1 100% and 100% as in top-signoff-6"
ir-grid-1,2026-12-24,conduit_pdu,sign-off ir only,,,,,,,"the new grid's special nets spliced into the release routing: VDD 0.86% and VSS 0.86% against 1.9% (top-signoff-6 2.63% and 1.82%); 25 VDD bumps fed, from 20"
top-22,2026-12-24,conduit_pdu,global route (10%),,,,372,,,"release placement at a 10% reserve: 1297 tracks over on 1034 edges, worst cut x = 72 um 637 of 614 tracks"
top-23,2026-12-24,conduit_pdu,global route (10%),,,,628,,,new grid and test nets repaired: 2607 tracks over on 2104 edges
top-24,2026-12-24,conduit_pdu,global route (10%),,,,,,,"spill and marks registers fenced by column: 120507 tracks over; the fill stage was pushed out of the south strip"
top-25,2026-12-24,conduit_pdu,global route (10%),,,,,,,"fences over both the strip and the channel: 204723 tracks over"
top-26,2026-12-24,conduit_pdu,eco (DEF),0.0,0,+6.9,162,0,43083,"marks registers at their slice pins: 382 tracks over on 326 edges at 10%; routed at no reserve; quick run: electrical and slack pass"
top-27,2026-12-24,conduit_pdu,global route (10%),,,,,,,"spill entries stacked above their ports: 25597 tracks over; dropped"
top-28,2026-12-24,conduit_pdu,placement,,,,,,,"partial blockage over the channel: legalization stopped on taps under it"
top-29,2026-12-24,conduit_pdu,global route (10%),,,,34,,,two free sites beside each spill entry register: 124 tracks over on 124 edges
top-30,2026-12-24,conduit_pdu,placement,,,,,,,"vertical channels blocked for placement: legalization stopped on taps under the blockage"
top-31,2026-12-24,conduit_pdu,global route (10%),,,,336,,,"no rows in the vertical channels: repair buffers moved to the die's ends, 1497 tracks over"
top-32,2026-12-24,conduit_pdu,global route (10%),,,,68,,,three free sites beside each entry register: 81 tracks over on 76 edges with free tracks
top-33,2026-12-24,conduit_pdu,global route (10%),,,,68,,,four free sites: 81 tracks over on 81 edges
top-34,2026-12-24,conduit_pdu,eco (DEF),0.0,0,+6.2,34,0,43162,"three free sites beside entry registers and read multiplexers: 11 tracks over on 11 edges at 10%; the route stage 34 gcells over the reduced capacity, none over their tracks"
top-35,2026-12-24,conduit_pdu,global route (10%),,,,68,,,four free sites beside both: 81 tracks over
top-36,2026-12-24,conduit_pdu,eco (DEF),0.0,0,+6.7,8,0,43144,"top-34 at placement density 0.45: 1 track over at 10% after the tree; the route stage 8 gcells over the reduced capacity, none over their tracks; 0 violations; the ECO changes nothing; quick run: electrical and slack pass; 4421 hold buffers"
slice-signoff-5,2026-12-24,pdu_slice,sign-off,+23.6,0,+23.0,0,0,2048,"SIGNOFF PASS from make signoff on a clean clone of de4a595, the same layout as slice-signoff-4; mutants 100% and 100%; the release run (--release) passes too"
top-signoff-7,2026-12-24,conduit_pdu,sign-off,0.0,0,+1.9,0,0,4683,"SIGNOFF PASS from the same make signoff, recorded: IR VDD 0.86% and VSS 0.86%; 0 pins over a slew limit; port skew 45.1 ps at FF; the top-36 layout"
own-1.1,2026-12-24,both,own checks,,,,,,,"on the release 1.1 netlists: all pass; ir_scaled 1.42%; flat timing met, hold +0.44 ps at FF (slice 2 read data into a spill-buffer entry); 160738 cells, SLVT 7.60%"
handoff-2,2026-12-24,both,hand-off read-back,+26.6,0,+6.5,,,,"release 1.1 views: every check passes at both levels; slice +22.5 ps setup and +23.9 ps hold at FF as in handoff-view"
eco-1,2026-12-25,conduit_pdu,functional patch,+5.3,0,+6.3,0,0,4690,"flow figures at SS (clk group, lockup latch apart) and FF; revision 2 into release 1.1's routed top by the patch stage: 22 changed sinks, 78 proved unchanged, 7 kept behind one gate; 92 cells added, 16 removed, none resized or moved; the patch's route added no gcell over the reserve (flow's own figures)"
slice-signoff-6,2026-12-25,pdu_slice,sign-off,+23.6,0,+23.0,0,0,2048,"SIGNOFF PASS from make signoff on a clean clone of 80b4590, the same DEF, LEF and views as release 1.1; the release run (--release) passes too"
top-signoff-8,2026-12-25,conduit_pdu,sign-off,0.0,0,+1.9,0,0,4690,"SIGNOFF PASS from the same make signoff, recorded, with frozen and equiv against the new synthesis: setup +16.7 ps over flops, macros and ports; port skew 45.0 ps at FF; clock-pin slew 44.0 ps; IR 0.86%"
own-1.2,2026-12-25,both,own checks,,,,,,,"on the release 1.2 netlists: all pass; flat timing met, hold +0.44 ps at FF, 708 drivers without parasitics all of no load; ir_scaled 1.42%; chains 2845 to 2857; IDCODE 32'h2C0D0001; 160814 cells, SLVT 7.61%"
handoff-3,2026-12-25,both,hand-off read-back,+18.6,0,+5.7,,,,"release 1.2 views: every check passes at both levels; slice +22.5 ps setup and +23.9 ps hold as in release 1.1"
mutants-slice-3,2026-12-25,pdu_slice,mutants check,,,,,,,"release 1.2 checkout and build at -j 4: mutant 7 proved equivalent (solver 12.96 s); 100% and 100%"
mutants-slice-4,2026-12-25,pdu_slice,mutants check,,,,,,,"the same with patience 6: the proofs kept their limits of 20 s and 14 s of processor time; 7 equivalent; configuration set back"
mutants-slice-5,2026-12-25,pdu_slice,mutants check,,,,,,,"the same as mutants-slice-3: 7 equivalent after 14.4 s of processor time; 100% and 100%"
mutants-slice-6,2026-12-25,pdu_slice,mutants check,,,,,,,"the same again: 7 and 8 stopped at their limits and survived; 93.3% and 100%"
top-37,2026-12-25,conduit_pdu,global route (10%),,,,11,,,"release 1.3: spare clusters at both levels, release 1.2's settings, the arbiter's clusters at the centre of its ports (the mouth of the first vertical channel): 2 gcells over their tracks"
top-38,2026-12-25,conduit_pdu,global route (10%),,,,28,,,"slice inner pins three tracks apart: 1 gcell over its tracks; dropped"
top-39,2026-12-25,conduit_pdu,global route (10%),,,,22,,,"top-37 with the arbiter's clusters at its cells in a trial placement: a column of gcells at x = 131.7 um, 1 over its tracks"
top-40,2026-12-25,conduit_pdu,global route (10%),,,,4,,,placement reserve 30%
top-41,2026-12-25,conduit_pdu,global route (10%),,,,0,,,placement reserve 35% (pins still placed from the new netlist)
top-42,2026-12-25,conduit_pdu,global route (10%),,,,4,,,"top-41 at placement density 0.40: 2 gcells over their tracks"
top-43,2026-12-25,conduit_pdu,global route (10%),,,,12,,,"top-41 with release 1.2's pins: a column at x = 131.7 um, 1 over its tracks"
top-44,2026-12-25,conduit_pdu,eco (DEF),,,,1,0,,"placement reserve 40%; quick sign-off: setup +41.8 ps over flops, macros and ports, hold +7.4 ps; +43.5 ps with the ECO's slew target of 230 ps (9 repeaters)"
top-45,2026-12-25,conduit_pdu,global route (10%),,,,21,,,"top-44 with no cluster within 8 um of the south and north edges; dropped"
top-46,2026-12-25,conduit_pdu,global route (10%),,,,2,,,"top-44, placement draws 2 and 3: 2 and 15 gcells over the reserve, 0 and 1 over their tracks"
slice-7,2026-12-25,pdu_slice,sign-off slack electrical clocks,,,,,,,"spare clusters: electrical fails, 38 pins of the scan-enable tree over the slew limit (0.3226 ns against 0.32) at SS"
slice-8,2026-12-25,pdu_slice,eco (DEF),,,,,,,"design repair takes the scan-enable tree with a fifth of each slew limit in hand"
top-47,2026-12-25,conduit_pdu,global route (10%),,,,1,,,"top-44 on slice-8: the gcell at the upper corner of u_slice1 (capacity 6) over its tracks"
slice-9,2026-12-25,pdu_slice,eco (DEF),,,,1,0,,"slice-8 with the inner pins 5 um from the corners; route stage stops only on a gcell over its tracks"
top-48,2026-12-25,conduit_pdu,global route (10%),,,,3,,,"top-47 on slice-9: the gcells at both upper corners of u_slice0 over their tracks"
top-49,2026-12-25,conduit_pdu,eco (DEF),,,,3,0,,"top-48 at placement draw 2, the release layout: 3 gcells over the reduced capacity by one track, none over their tracks; draw 3 gave 60 and 4"
slice-10,2026-12-25,pdu_slice,eco (DEF),,,,1,0,,"the ECO sizes every scan-enable buffer that drives a pin over the slew limit: one BUFx4f with 100 scan enables became a BUFx12f; electrical passes at sign-off"
top-50,2026-12-25,conduit_pdu,eco (DEF),,,,9,0,,"top-49 on slice-10, draws 1 to 3: 40, 9 and 57 gcells over the reserve, 3, 1 and 4 over their tracks; the route stage goes on to the detailed route, which leaves 0 violations at draw 2, the release layout"
slice-signoff-7,2026-12-25,pdu_slice,sign-off,+14.1,0,+22.5,1,0,2080,"SIGNOFF PASS from make signoff on a clean clone of bc33f05, recorded: 13 spare clusters; setup at rd_marks[24]; mutants 93.3% and 100% (7 and 8 survive); the release run (--release) passes too"
top-signoff-9,2026-12-25,conduit_pdu,sign-off,0.0,0,+6.3,9,0,4907,"SIGNOFF PASS from the same make signoff, recorded (28 checks; the release run 29): 43 spare clusters; setup +15.0 ps over flops, macros and ports at u_fill_stage.fill_check[33]; port skew 30.3 ps at FF, 31.5 at SS; clock-pin slew 28.4 ps; IR 0.86%; the release run (--release) passes too"
own-1.3,2026-12-25,both,own checks,,,,,,,"on the release 1.3 netlists: all pass but flat_timing and scan_shift, which stopped on the spare cells; after their fix (5d5fd14) scan_shift passes and flat_timing fails on hold -0.28 ps at FF (l2_fill_data[366]); spares 1.44% and 2.18%; top pins equal release 1.2's; chains 2846 to 2857; ir_scaled 1.42%; 165017 cells, SLVT 7.29%"
handoff-4,2026-12-25,both,hand-off read-back,+17.2,0,+6.3,,,,"release 1.3 views with the spare-cell reports: every check passes at both levels (87 each), after the read-back learned to note the spare flops as unclocked; slice +12.1 ps setup and +22.8 ps hold"
eco-2,2026-12-25,conduit_pdu,metal-only patch,0.0,0,+6.3,0,0,4907,"flow figures at SS and FF; revision 3 into release 1.3's routed top in the metal layers: 12 changed sinks corrected in place (window_closes_l2's readers tied low, the old loss net's 5 readers fed by an AND2, one NAND2 and one OR2 for the ID bits), every gate on a spare of its function at 13.5 to 15.5 um, 2 spare buffers for flat hold, 6 cells freed; 0 cells added, removed, resized or moved, fill included; 26 nets routed again, no gcell over the reserve added, 0 detailed-route violations"
eco-2-trial,2026-12-25,conduit_pdu,sign-off (--only),0.0,0,+6.3,,,4907,"partial sign-off runs on the development build of eco-2: frozen (base_layers, pins, pin_order, outline; 0 added, removed, resized, moved; 32 nets rerouted), equiv, rtl, structure, crossings, slack, clocks, electrical, bench, coverage, mutants and the two planted faults pass; setup over flops +15.0 ps, unchanged; a first patch with a spare buffer at fill_data[171] 27.5 um away missed setup by 2.8 ps in the flow's timer and was dropped"
flat-3,2026-12-25,both,flat timing,0.0,0,+0.08,,,,"own flat timing on eco-2's development build: hold +0.08 ps at FF (fill_data[171]), the two misses of release 1.3 closed by their spare buffers; removing a hold buffer from the A0 inputs would leave flat hold about 15 ps short (not made)"
slice-signoff-8,2026-12-25,pdu_slice,sign-off,+14.1,0,+22.5,1,0,2080,"SIGNOFF PASS from make signoff on a clean clone of b0be838, recorded: release 1.3's slice, DEF byte for byte and GDS record for record, dates apart (make slice-same); mutants 96.7% and 100% (8 survives, 7 proved equivalent); the release run (--release) passes too (28 checks)"
top-signoff-10,2026-12-25,conduit_pdu,sign-off,0.0,0,+6.3,9,0,4907,"SIGNOFF PASS from the same make signoff, recorded (30 checks): frozen against the base with keep base_layers, pins, pin_order, outline (cells added, removed, resized, moved 0; 32 nets rerouted), equiv against revision 3's synthesis, faults 2 of 2; setup +15.0 ps over flops, macros and ports; port skew 30.3 ps at FF, 31.5 at SS; clock-pin slew 28.4 ps; IR 0.86%; the release run (--release) passes too (31 checks)"
own-1.4,2026-12-25,both,own checks,,,,,,,"on the release 1.4 netlists: every own check passes; flat hold +0.08 ps at FF; chains 2846 to 2857, unchanged; scan shift; BIST and TAP with IDCODE 32'h3C0D0001; spares left 775 at the top (2.19%, 5 in use, 6 freed), 234 in the slice; top pins equal release 1.2's; ir_scaled 1.42%; 165017 cells (the top counted from its base database, equal by the frozen check), SLVT 7.29%"
handoff-5,2026-12-25,both,hand-off read-back,+17.2,0,+6.3,,,,"release 1.4 views from the patched top with conduit_pdu_spare_use.txt: every check passes at both levels (87 each); slice +12.1 ps setup and +22.8 ps hold, its views equal release 1.3's"
power-1-dev-1,2026-12-25,pdu_slice,sign-off (--only power,slack),+26.9,0,+10.4,,,,"development build: SRAM clock gated by its chip enable, slice hold margin 10 ps at the tree (was 25); workload power 17.86 -> 16.92 mW (SRAM clock pins 5.70 -> 4.73 mW), hold buffers 2121 -> 1841"
power-1-dev-2,2026-12-25,pdu_slice,sign-off (--only power,slack,electrical),+23.3,0,+10.4,,,,"development build: threshold recovery after the ECO (13,090 cells to RVT); 16.92 -> 16.46 mW (other logic 1.66 -> 1.42, registers 3.14 -> 2.95); electrical passes"
power-1-dev-3,2026-12-25,conduit_pdu,sign-off (--only power,slack,electrical),0.0,0,+8.7,,,,"development build from revision 3's RTL with threshold recovery, SLVT tree as release 1.4: the top's own logic 15.01 -> 13.95 mW; slack passes; electrical fails at TT on 4 slice pins (24.6 fF against 23.04), because the slice's output drivers had been swapped: port drivers keep their cells from then on; the stage's last report read -13 ps at the spill outputs from test-mode constraints added on top of the functional ones, +12.6 ps in a fresh session"
power-1-dev-4,2026-12-25,pdu_slice,sign-off (--only power,slack,electrical; lock,bench,coverage,mutants),+24.3,0,+10.4,,,,"development build as released: port drivers and XOR/XNOR cells kept, each test mode timed in a session of its own (119 cells put back in capture); 16.46 mW; bench 15 of 15, coverage, mutants 100% / 100%"
power-1-dev-5,2026-12-25,conduit_pdu,sign-off (--only power,slack,electrical,clocks),0.0,0,+9.4,,,,"development build with the LVT-only tree: the top's own logic 13.41 mW (tree 2.94 -> 2.65, hold buffers 5,979 -> 4,784); port skew 40.7 ps, clock-pin slew 34.2 ps; slack passes; electrical failed on a slice pin against the stale typical slice view of release 1.4 that this build had not rebuilt (the release run rebuilds it and passes); flat timing with dev-4: hold +9.44 ps at FF, setup met"
power-1-tree,2026-12-25,pdu_slice,clock tree,,,,,,,"leaves aimed at 48 ps instead of 36 ps: 121 tree buffers instead of 143, skew 26.3 ps instead of 13.7 at the tree; dropped, the hold that the skew costs takes the saving back"
slice-signoff-9,2026-12-25,pdu_slice,sign-off,+24.3,0,+10.4,,0,4777,"release 1.5: SIGNOFF PASS from make signoff --record on a clean clone of 9bb5bb3 beside the lock (28 checks, lock among them); workload power 16.46 mW (17.86); clock-pin slew 24.6 ps; IR 0.26%; mutants 100% / 100%; the release run (--release) passes too (29 checks)"
top-signoff-11,2026-12-25,conduit_pdu,sign-off,0.0,0,+9.4,60,0,61246,"release 1.5: SIGNOFF PASS from the same make signoff, recorded (30 checks, lock and the two planted faults among them); workload power 145.12 mW with the eight slices (157.92); setup 0.0 ps at a borrowing lockup latch, +6.1 ps over flops, macros and ports at u_spill_buffer.spill_data_inverse[260] (SS); port skew 40.7 ps; clock-pin slew 34.2 ps; IR 0.79%; global route 60 gcells over the reduced capacity, 5 over their tracks, 0 detailed-route violations; the release run (--release) passes too (31 checks)"
own-1.5,2026-12-25,both,own checks,,,,,,,"on the release 1.5 netlists: every own check passes; flat timing setup met, hold +9.44 ps at FF; chains 2846 to 2856 (0.35% apart), chains 0 and 1 inverted; scan shift; BIST good run and 36 fault runs; TAP 9 checks with IDCODE 32'h3C0D0001; spares slice 234 (1.46%, 15.0 um), top 774 (2.26%, 35.3 um), none in use; top pins equal release 1.2's; ir_scaled 1.31%; 162591 cells; SLVT 3.26%; make signoff took 89 min"
handoff-6,2026-12-25,both,hand-off read-back,+11.1,0,+9.5,,,,"release 1.5 views with each level's leakage in its Liberty views (slice 0.369 mW SS, 0.267 FF, 0.272 TT; top 3.489, 2.182, 2.255 mW with the slices): every check passes at both levels (87 each); slice +20.2 ps setup and +10.9 ps hold"
ci-1.5,2026-12-25,both,landing checks,,,,,,,".ci/run on a clean clone of 9bb5bb3 with an empty HOME, beside the release run: passes in 28 min 22 s"
power-1-top45,2026-12-25,conduit_pdu,sign-off (--only slack,power),0.0,0,,,,,"development build with the top's threshold target at 45 ps instead of 25 (23,224 cells swapped instead of 24,368): +9.8 ps over flops, macros and ports at u_fill_stage.fill_data[291], a path with no swapped cell, against +6.1 ps; the top's own cells 13.49 mW against 13.42; not in the release, which was already running"
ci-1.5b,2026-12-25,both,landing checks,,,,,,,".ci/run on a clean clone of 56d2822 (the records and docs of release 1.5) with an empty HOME: passes in 22 min 19 s"
margin-1-corr-15,2026-12-25,both,timing correlation,,,,,,,"make timing-correlation on release 1.5's layouts with release 1.5's flow session: top setup SS within 5 ps for 0.5% of 200 endpoints (func, capture, mbist) and 45% (shift), largest +24.7 ps at spill_data_inverse[348] (flow +38.4, sign-off +13.7); slice setup 1.5% (shift 0%), -20.5 ps at rd_marks[16]; hold FF 100% at both levels; FAIL"
margin-1-dev-1,2026-12-25,conduit_pdu,sign-off (--only slack,electrical),-17.1,-45.3,+5.2,,,,"development build: OpenROAD extraction, port budgets moved in two-corner sessions, SLVT barred in the tree (all LVT, mean arrival +36 ps at SS), hold surplus given back in the ECO (2,716 of 5,402, most put back by the repair's padding); setup fails at scan_in[0] to u_apb_regs.u_status_sync.sync_first[0]/SI and at the scan hops slice 0 to slice 1 (-12.7 ps), the west slices clocked 85 ps after the others; electrical passes"
margin-1-dev-1s,2026-12-25,pdu_slice,sign-off (--only slack,electrical),+16.4,0,+11.7,,,,"development build with the flow's timing as the sign-off's: the outputs came out at +16.4 ps with the slice's 5 ps setup margin (release 1.5: +24.3 while the flow read them 20 ps slow)"
margin-1-dev-2,2026-12-25,conduit_pdu,sign-off (--only slack,electrical),0.0,0,+6.9,,,,"development build: slices on taps of their own aimed at the top's mean less their insertion (pins 248 to 252 ps at SS), slice chains ordered after the tree, slice setup margin and threshold target 26 ps: setup over flops +1.9 ps at u_apb_regs.scratch[13]/SI from scan_in[0], +23.1 ps without it; top hold buffers 4,420 (1,878 given back, 1,915 put back by the repair's padding); correlation 100% within 5 ps but shift setup (75%)"
margin-1-dev-2s,2026-12-25,pdu_slice,sign-off (--only slack,electrical,power),+26.3,0,+10.8,,,,"development build: 16.45 mW; hold buffers 1,841 -> 1,300 (898 -> 227 on scan inputs); correlation within 5 ps for 97.5% or more in every mode"
margin-1-dev-3,2026-12-25,conduit_pdu,sign-off (--only slack,electrical,power),0.0,0,+5.6,68,,,"development build as released: top chains start on core-clock registers, the ECO's repair pads no end that meets its 10 ps margin; setup over flops +24.6 ps at u_fill_stage.fill_data[29] (capture, SS); hold +5.6 ps at u_arbiter.evict_ready_inverse from l2_evict_valid; the top's own cells 12.49 mW; hold buffers 2,620 (2,034 given back, 124 put back; 568 on scan inputs); tree 768 buffers, all LVT; global route 68 gcells over the reserve, 5 over their tracks"
margin-1-dev-3s,2026-12-25,pdu_slice,sign-off (--only slack,electrical,power),+26.2,0,+10.0,,,,"development build as released: 16.42 mW; hold buffers 983 (166 on scan inputs); correlation PASS (98.5% or more within 5 ps in every mode)"
margin-1-cand-1,2026-12-25,both,sign-off,0.0,0,+5.6,68,0,61246,"make signoff --record on a clean clone of 80f41f6 (74 min): slice SIGNOFF PASS (28, lock included), signoff run --release on the slice PASS (29); top SIGNOFF FAIL on clocks alone: port skew 51.0 ps against 47.2 (u_fetch_response.g_lane[3].bytes_inverse[9] 51 ps before the mean at SS, 92 of 2,051 port registers over); workload power 143.83 mW; own flat_timing on the same netlists: hold -3.98 ps at FF at u_arbiter.evict_ready_inverse/D from l2_evict_valid; not released"
margin-1-dev-4,2026-12-26,conduit_pdu,sign-off (--only slack,electrical,clocks,power),0.0,0,+8.4,75,0,,"development build as released: early L2 and fetch port registers get a clock buffer on their leaf (489 of 2,043 on 28 leaves); port skew 46.2 ps; setup over flops +22.9 ps at u_fill_stage.fill_index[3] (capture, SS); the top's own cells 12.51 mW; hold buffers 2,388 (1,645 given back, 120 put back; 575 on scan inputs); global route 75 gcells over the reserve, 7 over their tracks; own flat_timing hold -0.66 ps at FF at u_arbiter.evict_ready_inverse/D (the flat reference 27 ps before the top's at FF; the register 43 ps after the top's mean, its setup at +29.8 ps under the repair's 25 ps margin), every other flat item met"
margin-1-corr-16,2026-12-26,both,timing correlation,,,,,,,"make timing-correlation on the release layouts (margin-1-dev-4's top, byte for byte the release's, and the slice of margin-1-dev-3): the flow's SPEF equals the sign-off's; within 5 ps for 100% of the top's endpoints in every mode and kind but setup in shift (83.5%), the slice's 98.5% or more; largest optimistic +2.5 ps setup, +2.1 ps hold (top), +1.9 ps (slice); top FAIL on shift setup, slice PASS"
slice-signoff-10,2026-12-26,pdu_slice,sign-off,+26.2,0,+10.0,3,0,4777,"release 1.6: SIGNOFF PASS from make signoff --record on a clean clone of 796a4cd beside the lock (28 checks, lock among them; 91 min in all); workload power 16.42 mW (16.46); hold buffers 983, 166 on scan inputs; clock-pin slew 24.8 ps; IR 0.26%; mutants 100% / 100%; the release run signoff run --release: SIGNOFF PASS (29)"
top-signoff-12,2026-12-26,conduit_pdu,sign-off,0.0,0,+8.4,75,0,61246,"release 1.6: SIGNOFF PASS from the same make signoff, recorded (30 checks, lock and the two planted faults among them); workload power 143.85 mW with the eight slices (145.12); setup 0.0 ps at a borrowing lockup latch, +22.9 ps over flops, macros and ports at u_fill_stage.fill_index[3] (capture, SS); hold +8.4 ps at FF; port skew 46.2 ps; clock-pin slew 27.1 ps; IR 0.79%; hold buffers 2,388, 575 on scan inputs; tree 790 buffers, all LVT"
own-1.6,2026-12-26,both,own checks,,,,,,,"on the release 1.6 netlists: flat_timing FAILS (hold -0.66 ps at FF at u_arbiter.evict_ready_inverse/D from l2_evict_valid in func, capture and mbist; setup met in every mode; shift hold +4.99 ps); every other own check passes: chains 2,845 to 2,861 (0.56% apart), slice 264 to 265; scan shift; four-state; BIST good run and 36 fault runs; TAP 9 checks with IDCODE 32'h3C0D0001; IR at 1.25 times 1.30% VDD, 1.31% VSS; SLVT 2.88%; clock figures; 152,525 placed cells; top pins equal release 1.2's; spares slice 1.55% 14.7 um, top 2.44% 35.2 um, none in use"
handoff-7,2026-12-26,both,hand-off read-back,+23.8,0,+7.2,,,,"release 1.6 views, written in sessions of one corner and read back: every check passes at both levels (87 each); the top +23.8 ps setup at SS and +7.2 ps hold at FF, the slice +26.0 and +10.0 ps; L2 and fetch port registers at 365.7 to 421.4 ps at SS, 230.9 to 277.8 ps at FF"
ci-1.6,2026-12-26,both,landing checks,,,,,,,".ci/run on a clean clone of 796a4cd with an empty HOME, beside the release run: passes in 26 min 16 s"
release-1.6-top,2026-12-26,conduit_pdu,sign-off (--release),0.0,0,+8.4,,0,,"signoff run --release on the build of top-signoff-12: 30 of 31 checks pass; faults ERROR, the project could not be copied for the planted-fault runs (No space left on device); SIGNOFF FAIL; not run again in full (the faults check passed in top-signoff-12)"
release-1.6-faults,2026-12-26,conduit_pdu,sign-off (--only faults),,,,,,,"the top's faults check alone on the same build after disk space was freed: PASS (2 of 2 planted faults caught by the bench); SIGNOFF PARTIAL, not a release verdict"
reset-trial-4,2026-12-26,conduit_pdu,sign-off (--only slack/electrical/clocks),0.0,0,+7.3,23,0,,"repaired RTL, placement draw 4, release 1.6's tree: port skew 72.0 ps at SS (280 of 2053 port registers over 47.2 ps, the L2 fill and spill output registers late); the first reset-to-ready bound (250 ps) failed output setup in shift and capture by 595 ps; flat hold -1.27 ps at u_fill_stage.fill_data[71]"
reset-trial-7,2026-12-26,conduit_pdu,sign-off (--only slack/electrical/clocks),0.0,0,+10.1,13,0,,"draw 7, late port registers lifted at a 30 ps margin: port skew 49.1 ps (one spill entry register at the end of scan chain 1, which the flow's port list lacked); reset-to-ready bound of one period failed by 24 ps; flat hold -1.96 ps"
reset-trial-5,2026-12-26,conduit_pdu,sign-off (--only slack/electrical),0.0,0,+4.3,5,0,,"draw 5, lift margin 20 and scan ends counted: slack and electrical pass, port skew 40.8 ps in the flow's reading, flat hold -10.43 ps at FF (TNS -723 ps) at the L2 fill registers' inputs; 15 ps more input hold in the ECO's session added 141 hold buffers and stopped at the setup margin"
slice-signoff-11,2026-12-26,pdu_slice,sign-off,+26.2,0,+10.0,3,0,4777,"release 1.7: release 1.6's slice layout (DEF equal byte for byte), SIGNOFF PASS from make signoff --record on a clean clone of fe195a2 beside the lock (28 checks); workload power 16.42 mW; steady part 18.49 mW, drop 0.286% VDD / 0.279% VSS; hold buffers 983, 166 on scan inputs; mutants 100% / 100%"
top-signoff-13,2026-12-26,conduit_pdu,sign-off,0.0,0,+10.1,41,0,61246,"release 1.7: SIGNOFF PASS from the same make signoff, recorded (30 checks, lock and the two planted faults among them; 95 min in all); workload power 144.06 mW with the eight slices; steady part 161.95 mW, top drop 1.159% VDD / 0.886% VSS; setup 0.0 ps at a borrowing lockup latch, +17.3 ps over flops, macros and ports at scan_out[7] (capture, SS); hold +10.1 ps at FF; port skew 36.2 ps; clock-pin slew 45.8 ps; 3,039 hold buffers (611 on scan inputs); route 41 gcells over the reserve, 4 over tracks, 0 violations; 19,239 cells from synthesis, 32,444 placed"
own-1.7,2026-12-26,both,own checks,,,,,,,"on the release 1.7 netlists: every own check passes but scan_shift, which failed on its model of falling-edge flops (expected 22,790 cycles, 22,795 simulated with six falling-edge flops in one run on chain 7); with the check corrected (2750d2d) it passes on the same build; flat hold +0.73 ps at FF, shift +8.01 ps; chains 2,846 to 2,861 (0.53%); four-state; BIST good run and 36 fault runs; TAP 9 checks; IR at 1.25 times the steady power 1.81% VDD, 1.46% VSS; SLVT 2.62%; 153,300 placed cells; top pins equal release 1.2's; spares top 2.39% 35.3 um"
corr-17,2026-12-26,both,timing correlation,,,,,,,"make timing-correlation on the release 1.7 layouts: top 97.5% setup and 98.5% hold within 5 ps in func, capture and mbist, scan shift setup 50.5% (FAIL); largest optimistic +10.33 ps at l2_spill_check[41]; slice 98.5% or more in every mode (PASS)"
handoff-8,2026-12-26,conduit_pdu,hand-off read-back,+17.0,0,+10.1,,,,"release 1.7 top views written in sessions of one corner and read back: 87 checks pass; L2 and fetch port registers at 368.8 to 435.3 ps at SS, 231.3 to 284.6 ps at FF"
ci-1.7,2026-12-26,both,landing checks,,,,,,,".ci/run on a clean clone of ff27e21 (landing checks equal to fe195a2's) with an empty HOME, beside the release run: passes in 26 min 17 s"
ci-1.7b,2026-12-26,both,landing checks,,,,,,,".ci/run on a clean clone of c7cd5f0, the release records, with an empty HOME: passes in 25 min 13 s"
reset-count-1,2026-12-27,conduit_pdu,bench,,,,,,,"make sim and make sim-four-state on the development checkout, run reset_core then reset_core_window, reset_ready and reset_count: BENCH PASS in both simulators (window at R4+8 after the reset with the count at 7 and at 3); with the reset term of loss_count removed in a copy, BENCH FAIL in both, 26 errors, the first at R4+2 (readies 0 0 0, expected 1 0 1)"
reset-faults-1,2026-12-27,conduit_pdu,sign-off (--only faults),,,,,,,"the top's faults check with the third planted fault on the development build: FAIL, the fault's bench passed 17 of 17, since the design description's run list still stopped reset_core at its first test; SIGNOFF FAIL"
reset-fn-1,2026-12-27,both,sign-off (--only bench/coverage/mutants/faults),,,,,,,"with the whole run list in both design descriptions, on the development build: top bench 17 of 17, coverage, mutants 100% / 100% and faults 3 of 3 pass (the new fault fails the run of reset_core only); slice bench 15 of 15, coverage and mutants pass; SIGNOFF PARTIAL"
slice-signoff-12,2026-12-27,pdu_slice,sign-off,+26.2,0,+10.0,3,0,4777,"release 1.7 with the bench and run list of 60d7f63: SIGNOFF PASS from make signoff --record on a clean clone of 60d7f63 beside the lock (28 checks); every recorded figure equal to slice-signoff-11's; mutants 100% / 100% with the whole run list"
top-signoff-14,2026-12-27,conduit_pdu,sign-off,0.0,0,+10.1,41,0,61246,"release 1.7 with the bench and run list of 60d7f63: SIGNOFF PASS from the same make signoff, recorded (30 checks, lock and the three planted faults among them; 115 min in all); every recorded figure equal to top-signoff-13's (workload power 144.06 mW, steady 161.95 mW, +17.3 ps over flops, macros and ports, hold +10.1 ps, port skew 36.2 ps); mutants 100% / 100% with the whole run list"
own-1.7b,2026-12-27,both,own checks,,,,,,,"on the netlists of the same run: every own check passes; figures equal own-1.7's (flat hold +0.73 ps at FF, shift +8.01 ps; IR at 1.25 times the steady power 1.81% VDD, 1.46% VSS; 153,300 placed cells; spares top 2.39% 35.3 um)"
ci-1.7c,2026-12-27,both,landing checks,,,,,,,".ci/run on a clean clone of 60d7f63 with an empty HOME: passes in 27 min 45 s (run list check, model tests, both C2 runs, function checks of both levels with the whole run list, slice flow to global placement, equivalence, early sign-off)"
