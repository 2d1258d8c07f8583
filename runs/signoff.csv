name,figure,value
turin_mvdr,bench_segment_cycles,3472
turin_mvdr,cell_area_um2,10318.3
turin_mvdr,core_area_um2,28576.8
turin_mvdr,die_area_um2,30233.1
turin_mvdr,excepted_endpoints,0
turin_mvdr,exceptions,4
turin_mvdr,hold_slack_ns,0.008211
turin_mvdr,period_ns,1.1764
turin_mvdr,power_mw,74.1793
turin_mvdr,setup_slack_ns,0.019778
turin_mvdr,synth_cells,59309
turin_mvdr,timed_endpoints,45100
turin_mvdr,wire_length_um,582962
