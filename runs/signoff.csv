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
turin_mvdr_rev1,bench_revision,4609
turin_mvdr_rev1,bench_segment_cycles,3472
turin_mvdr_rev1,cell_area_um2,9602.64
turin_mvdr_rev1,core_area_um2,26572
turin_mvdr_rev1,die_area_um2,28170
turin_mvdr_rev1,excepted_endpoints,0
turin_mvdr_rev1,exceptions,4
turin_mvdr_rev1,hold_slack_ns,0.011073
turin_mvdr_rev1,period_ns,1.1764
turin_mvdr_rev1,power_mw,46.5616
turin_mvdr_rev1,setup_slack_ns,0.061733
turin_mvdr_rev1,synth_cells,52515
turin_mvdr_rev1,timed_endpoints,40386
turin_mvdr_rev1,wire_length_um,565054
