name,figure,value
conduit_pdu,bench_fill_to_marks_cycles,10
conduit_pdu,bench_fill_to_marks_cycles_fwd_dis,12
conduit_pdu,bench_lines_per_cycle,1
conduit_pdu,bench_steady_end_ns,443.397
conduit_pdu,bench_steady_start_ns,75.237
conduit_pdu,cell_area_um2,4756.14
conduit_pdu,core_area_um2,60129.9
conduit_pdu,die_area_um2,61246.4
conduit_pdu,excepted_endpoints,2321
conduit_pdu,exceptions,37
conduit_pdu,hold_slack_ns,0.01007
conduit_pdu,max_delays_ns,98.5852
conduit_pdu,period_ns,0.9434
conduit_pdu,power_mw,144.063
conduit_pdu,setup_slack_ns,0
conduit_pdu,synth_cells,19239
conduit_pdu,timed_endpoints,66518
conduit_pdu,wire_length_um,665575
pdu_slice,bench_fill_to_marks_cycles,10
pdu_slice,bench_fill_to_marks_cycles_fwd_dis,12
pdu_slice,bench_lines_per_cycle,1
pdu_slice,bench_steady_end_ns,443.397
pdu_slice,bench_steady_start_ns,75.237
pdu_slice,cell_area_um2,2003.2
pdu_slice,core_area_um2,4619.38
pdu_slice,die_area_um2,4776.55
pdu_slice,excepted_endpoints,0
pdu_slice,exceptions,5
pdu_slice,hold_slack_ns,0.01003
pdu_slice,period_ns,0.9434
pdu_slice,power_mw,16.4173
pdu_slice,setup_slack_ns,0.026154
pdu_slice,synth_cells,12694
pdu_slice,timed_endpoints,19276
pdu_slice,wire_length_um,104464
