name,figure,value
turin_mvdr,bench_revision,4864
turin_mvdr,bench_segment_cycles,3472
turin_mvdr,cell_area_um2,9782.35
turin_mvdr,core_area_um2,26572
turin_mvdr,die_area_um2,28170
turin_mvdr,excepted_endpoints,0
turin_mvdr,exceptions,4
turin_mvdr,hold_slack_ns,0.010943
turin_mvdr,period_ns,1
turin_mvdr,power_mw,49.5231
turin_mvdr,setup_slack_ns,0.032228
turin_mvdr,synth_cells,53484
turin_mvdr,timed_endpoints,40388
turin_mvdr,wire_length_um,581065
turin_mvdr_2to1,bench_revision,4864
turin_mvdr_2to1,bench_segment_cycles,3472
turin_mvdr_2to1,cell_area_um2,9588.06
turin_mvdr_2to1,core_area_um2,26707.6
turin_mvdr_2to1,die_area_um2,27462.3
turin_mvdr_2to1,excepted_endpoints,0
turin_mvdr_2to1,exceptions,4
turin_mvdr_2to1,hold_slack_ns,0.011281
turin_mvdr_2to1,period_ns,1
turin_mvdr_2to1,power_mw,48.8054
turin_mvdr_2to1,setup_slack_ns,0.067404
turin_mvdr_2to1,synth_cells,53484
turin_mvdr_2to1,timed_endpoints,40388
turin_mvdr_2to1,wire_length_um,503946
turin_mvdr_2to1_850,bench_revision,4864
turin_mvdr_2to1_850,bench_segment_cycles,3472
turin_mvdr_2to1_850,cell_area_um2,9588.06
turin_mvdr_2to1_850,core_area_um2,26707.6
turin_mvdr_2to1_850,die_area_um2,27462.3
turin_mvdr_2to1_850,excepted_endpoints,0
turin_mvdr_2to1_850,exceptions,4
turin_mvdr_2to1_850,hold_slack_ns,0.011281
turin_mvdr_2to1_850,period_ns,1.1764
turin_mvdr_2to1_850,power_mw,46.2009
turin_mvdr_2to1_850,setup_slack_ns,0.243804
turin_mvdr_2to1_850,synth_cells,53484
turin_mvdr_2to1_850,timed_endpoints,40388
turin_mvdr_2to1_850,wire_length_um,503946
turin_mvdr_2to1_clipped,bench_revision,4865
turin_mvdr_2to1_clipped,bench_segment_cycles,3472
turin_mvdr_2to1_clipped,cell_area_um2,9588.06
turin_mvdr_2to1_clipped,core_area_um2,26707.6
turin_mvdr_2to1_clipped,die_area_um2,27462.3
turin_mvdr_2to1_clipped,excepted_endpoints,0
turin_mvdr_2to1_clipped,exceptions,4
turin_mvdr_2to1_clipped,hold_slack_ns,0.011281
turin_mvdr_2to1_clipped,period_ns,1
turin_mvdr_2to1_clipped,power_mw,48.7984
turin_mvdr_2to1_clipped,setup_slack_ns,0.067404
turin_mvdr_2to1_clipped,synth_cells,53084
turin_mvdr_2to1_clipped,timed_endpoints,40394
turin_mvdr_2to1_clipped,wire_length_um,504562
turin_mvdr_2to1_clipped_850,bench_revision,4865
turin_mvdr_2to1_clipped_850,bench_segment_cycles,3472
turin_mvdr_2to1_clipped_850,cell_area_um2,9588.06
turin_mvdr_2to1_clipped_850,core_area_um2,26707.6
turin_mvdr_2to1_clipped_850,die_area_um2,27462.3
turin_mvdr_2to1_clipped_850,excepted_endpoints,0
turin_mvdr_2to1_clipped_850,exceptions,4
turin_mvdr_2to1_clipped_850,hold_slack_ns,0.011281
turin_mvdr_2to1_clipped_850,period_ns,1.1764
turin_mvdr_2to1_clipped_850,power_mw,46.1949
turin_mvdr_2to1_clipped_850,setup_slack_ns,0.243804
turin_mvdr_2to1_clipped_850,synth_cells,53084
turin_mvdr_2to1_clipped_850,timed_endpoints,40394
turin_mvdr_2to1_clipped_850,wire_length_um,504562
turin_mvdr_2to1_reset_fixes,bench_revision,4866
turin_mvdr_2to1_reset_fixes,bench_segment_cycles,3472
turin_mvdr_2to1_reset_fixes,cell_area_um2,9588.06
turin_mvdr_2to1_reset_fixes,core_area_um2,26707.6
turin_mvdr_2to1_reset_fixes,die_area_um2,27462.3
turin_mvdr_2to1_reset_fixes,excepted_endpoints,0
turin_mvdr_2to1_reset_fixes,exceptions,4
turin_mvdr_2to1_reset_fixes,hold_slack_ns,0.011281
turin_mvdr_2to1_reset_fixes,period_ns,1
turin_mvdr_2to1_reset_fixes,power_mw,48.7988
turin_mvdr_2to1_reset_fixes,setup_slack_ns,0.06357
turin_mvdr_2to1_reset_fixes,synth_cells,53154
turin_mvdr_2to1_reset_fixes,timed_endpoints,40394
turin_mvdr_2to1_reset_fixes,wire_length_um,504843
turin_mvdr_2to1_reset_fixes_850,bench_revision,4866
turin_mvdr_2to1_reset_fixes_850,bench_segment_cycles,3472
turin_mvdr_2to1_reset_fixes_850,cell_area_um2,9588.06
turin_mvdr_2to1_reset_fixes_850,core_area_um2,26707.6
turin_mvdr_2to1_reset_fixes_850,die_area_um2,27462.3
turin_mvdr_2to1_reset_fixes_850,excepted_endpoints,0
turin_mvdr_2to1_reset_fixes_850,exceptions,4
turin_mvdr_2to1_reset_fixes_850,hold_slack_ns,0.011281
turin_mvdr_2to1_reset_fixes_850,period_ns,1.1764
turin_mvdr_2to1_reset_fixes_850,power_mw,46.1952
turin_mvdr_2to1_reset_fixes_850,setup_slack_ns,0.23997
turin_mvdr_2to1_reset_fixes_850,synth_cells,53154
turin_mvdr_2to1_reset_fixes_850,timed_endpoints,40394
turin_mvdr_2to1_reset_fixes_850,wire_length_um,504843
turin_mvdr_2to1_steer_refusal,bench_revision,4867
turin_mvdr_2to1_steer_refusal,bench_segment_cycles,3472
turin_mvdr_2to1_steer_refusal,cell_area_um2,9588.06
turin_mvdr_2to1_steer_refusal,core_area_um2,26707.6
turin_mvdr_2to1_steer_refusal,die_area_um2,27462.3
turin_mvdr_2to1_steer_refusal,excepted_endpoints,0
turin_mvdr_2to1_steer_refusal,exceptions,4
turin_mvdr_2to1_steer_refusal,hold_slack_ns,0.011281
turin_mvdr_2to1_steer_refusal,period_ns,1
turin_mvdr_2to1_steer_refusal,power_mw,48.7988
turin_mvdr_2to1_steer_refusal,setup_slack_ns,0.062536
turin_mvdr_2to1_steer_refusal,synth_cells,53048
turin_mvdr_2to1_steer_refusal,timed_endpoints,40394
turin_mvdr_2to1_steer_refusal,wire_length_um,504887
turin_mvdr_2to1_steer_refusal_850,bench_revision,4867
turin_mvdr_2to1_steer_refusal_850,bench_segment_cycles,3472
turin_mvdr_2to1_steer_refusal_850,cell_area_um2,9588.06
turin_mvdr_2to1_steer_refusal_850,core_area_um2,26707.6
turin_mvdr_2to1_steer_refusal_850,die_area_um2,27462.3
turin_mvdr_2to1_steer_refusal_850,excepted_endpoints,0
turin_mvdr_2to1_steer_refusal_850,exceptions,4
turin_mvdr_2to1_steer_refusal_850,hold_slack_ns,0.011281
turin_mvdr_2to1_steer_refusal_850,period_ns,1.1764
turin_mvdr_2to1_steer_refusal_850,power_mw,46.1952
turin_mvdr_2to1_steer_refusal_850,setup_slack_ns,0.238936
turin_mvdr_2to1_steer_refusal_850,synth_cells,53048
turin_mvdr_2to1_steer_refusal_850,timed_endpoints,40394
turin_mvdr_2to1_steer_refusal_850,wire_length_um,504887
turin_mvdr_850,bench_revision,4864
turin_mvdr_850,bench_segment_cycles,3472
turin_mvdr_850,cell_area_um2,9782.35
turin_mvdr_850,core_area_um2,26572
turin_mvdr_850,die_area_um2,28170
turin_mvdr_850,excepted_endpoints,0
turin_mvdr_850,exceptions,4
turin_mvdr_850,hold_slack_ns,0.010943
turin_mvdr_850,period_ns,1.1764
turin_mvdr_850,power_mw,46.8097
turin_mvdr_850,setup_slack_ns,0.208628
turin_mvdr_850,synth_cells,53484
turin_mvdr_850,timed_endpoints,40388
turin_mvdr_850,wire_length_um,581065
turin_mvdr_clipped,bench_revision,4865
turin_mvdr_clipped,bench_segment_cycles,3472
turin_mvdr_clipped,cell_area_um2,9782.35
turin_mvdr_clipped,core_area_um2,26572
turin_mvdr_clipped,die_area_um2,28170
turin_mvdr_clipped,excepted_endpoints,0
turin_mvdr_clipped,exceptions,4
turin_mvdr_clipped,hold_slack_ns,0.010943
turin_mvdr_clipped,period_ns,1
turin_mvdr_clipped,power_mw,49.5145
turin_mvdr_clipped,setup_slack_ns,0.032228
turin_mvdr_clipped,synth_cells,53084
turin_mvdr_clipped,timed_endpoints,40394
turin_mvdr_clipped,wire_length_um,581488
turin_mvdr_clipped_850,bench_revision,4865
turin_mvdr_clipped_850,bench_segment_cycles,3472
turin_mvdr_clipped_850,cell_area_um2,9782.35
turin_mvdr_clipped_850,core_area_um2,26572
turin_mvdr_clipped_850,die_area_um2,28170
turin_mvdr_clipped_850,excepted_endpoints,0
turin_mvdr_clipped_850,exceptions,4
turin_mvdr_clipped_850,hold_slack_ns,0.010943
turin_mvdr_clipped_850,period_ns,1.1764
turin_mvdr_clipped_850,power_mw,46.8023
turin_mvdr_clipped_850,setup_slack_ns,0.208628
turin_mvdr_clipped_850,synth_cells,53084
turin_mvdr_clipped_850,timed_endpoints,40394
turin_mvdr_clipped_850,wire_length_um,581488
turin_mvdr_reset_fixes,bench_revision,4866
turin_mvdr_reset_fixes,bench_segment_cycles,3472
turin_mvdr_reset_fixes,cell_area_um2,9782.35
turin_mvdr_reset_fixes,core_area_um2,26572
turin_mvdr_reset_fixes,die_area_um2,28170
turin_mvdr_reset_fixes,excepted_endpoints,0
turin_mvdr_reset_fixes,exceptions,4
turin_mvdr_reset_fixes,hold_slack_ns,0.010943
turin_mvdr_reset_fixes,period_ns,1
turin_mvdr_reset_fixes,power_mw,49.5147
turin_mvdr_reset_fixes,setup_slack_ns,0.03223
turin_mvdr_reset_fixes,synth_cells,53154
turin_mvdr_reset_fixes,timed_endpoints,40394
turin_mvdr_reset_fixes,wire_length_um,581710
turin_mvdr_reset_fixes_850,bench_revision,4866
turin_mvdr_reset_fixes_850,bench_segment_cycles,3472
turin_mvdr_reset_fixes_850,cell_area_um2,9782.35
turin_mvdr_reset_fixes_850,core_area_um2,26572
turin_mvdr_reset_fixes_850,die_area_um2,28170
turin_mvdr_reset_fixes_850,excepted_endpoints,0
turin_mvdr_reset_fixes_850,exceptions,4
turin_mvdr_reset_fixes_850,hold_slack_ns,0.010943
turin_mvdr_reset_fixes_850,period_ns,1.1764
turin_mvdr_reset_fixes_850,power_mw,46.8025
turin_mvdr_reset_fixes_850,setup_slack_ns,0.20863
turin_mvdr_reset_fixes_850,synth_cells,53154
turin_mvdr_reset_fixes_850,timed_endpoints,40394
turin_mvdr_reset_fixes_850,wire_length_um,581710
turin_mvdr_steer_refusal,bench_revision,4867
turin_mvdr_steer_refusal,bench_segment_cycles,3472
turin_mvdr_steer_refusal,cell_area_um2,9782.35
turin_mvdr_steer_refusal,core_area_um2,26572
turin_mvdr_steer_refusal,die_area_um2,28170
turin_mvdr_steer_refusal,excepted_endpoints,0
turin_mvdr_steer_refusal,exceptions,4
turin_mvdr_steer_refusal,hold_slack_ns,0.010943
turin_mvdr_steer_refusal,period_ns,1
turin_mvdr_steer_refusal,power_mw,49.5148
turin_mvdr_steer_refusal,setup_slack_ns,0.03223
turin_mvdr_steer_refusal,synth_cells,53048
turin_mvdr_steer_refusal,timed_endpoints,40394
turin_mvdr_steer_refusal,wire_length_um,581801
turin_mvdr_steer_refusal_850,bench_revision,4867
turin_mvdr_steer_refusal_850,bench_segment_cycles,3472
turin_mvdr_steer_refusal_850,cell_area_um2,9782.35
turin_mvdr_steer_refusal_850,core_area_um2,26572
turin_mvdr_steer_refusal_850,die_area_um2,28170
turin_mvdr_steer_refusal_850,excepted_endpoints,0
turin_mvdr_steer_refusal_850,exceptions,4
turin_mvdr_steer_refusal_850,hold_slack_ns,0.010943
turin_mvdr_steer_refusal_850,period_ns,1.1764
turin_mvdr_steer_refusal_850,power_mw,46.8026
turin_mvdr_steer_refusal_850,setup_slack_ns,0.20863
turin_mvdr_steer_refusal_850,synth_cells,53048
turin_mvdr_steer_refusal_850,timed_endpoints,40394
turin_mvdr_steer_refusal_850,wire_length_um,581801
