name,figure,value
turin_mvdr,bench_segment_cycles,3472
turin_mvdr,cell_area_um2,9602.64
turin_mvdr,core_area_um2,26572
turin_mvdr,die_area_um2,28170
turin_mvdr,excepted_endpoints,0
turin_mvdr,exceptions,4
turin_mvdr,hold_slack_ns,0.011073
turin_mvdr,period_ns,1.1764
turin_mvdr,power_mw,46.577
turin_mvdr,setup_slack_ns,0.061733
turin_mvdr,synth_cells,52658
turin_mvdr,timed_endpoints,40384
turin_mvdr,wire_length_um,564609
