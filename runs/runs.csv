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
