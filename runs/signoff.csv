name,figure,value
pdr_slice,bench_cycles,2560
pdr_slice,bench_sustained_beats_per_cycle,1
pdr_slice,cell_area_um2,9518.17
pdr_slice,core_area_um2,26575.3
pdr_slice,die_area_um2,28021.6
pdr_slice,excepted_endpoints,1242
pdr_slice,exceptions,14
pdr_slice,hold_slack_ns,0.009822
pdr_slice,max_delays_ns,1
pdr_slice,period_ns,1
pdr_slice,power_mw,79.7627
pdr_slice,setup_slack_ns,0.062114
pdr_slice,synth_cells,57061
pdr_slice,timed_endpoints,43649
pdr_slice,wire_length_um,420522
pdr_slice_1100,bench_cycles,2560
pdr_slice_1100,bench_sustained_beats_per_cycle,1
pdr_slice_1100,cell_area_um2,9774.23
pdr_slice_1100,core_area_um2,26575.3
pdr_slice_1100,die_area_um2,28021.6
pdr_slice_1100,excepted_endpoints,1308
pdr_slice_1100,exceptions,14
pdr_slice_1100,hold_slack_ns,0.010481
pdr_slice_1100,max_delays_ns,0.909
pdr_slice_1100,period_ns,0.909
pdr_slice_1100,power_mw,88.1888
pdr_slice_1100,setup_slack_ns,0.061611
pdr_slice_1100,synth_cells,57729
pdr_slice_1100,timed_endpoints,43928
pdr_slice_1100,wire_length_um,430209
pdr_slice_1100_eco2,bench_cycles,2560
pdr_slice_1100_eco2,bench_sustained_beats_per_cycle,1
pdr_slice_1100_eco2,cell_area_um2,9774.23
pdr_slice_1100_eco2,core_area_um2,26575.3
pdr_slice_1100_eco2,die_area_um2,28021.6
pdr_slice_1100_eco2,excepted_endpoints,1316
pdr_slice_1100_eco2,exceptions,14
pdr_slice_1100_eco2,hold_slack_ns,0.010481
pdr_slice_1100_eco2,max_delays_ns,0.909
pdr_slice_1100_eco2,period_ns,0.909
pdr_slice_1100_eco2,power_mw,88.1903
pdr_slice_1100_eco2,setup_slack_ns,0.061765
pdr_slice_1100_eco2,synth_cells,57853
pdr_slice_1100_eco2,timed_endpoints,43932
pdr_slice_1100_eco2,wire_length_um,430614
pdr_slice_compact,bench_cycles,2560
pdr_slice_compact,bench_sustained_beats_per_cycle,1
pdr_slice_compact,cell_area_um2,9649.83
pdr_slice_compact,core_area_um2,22352
pdr_slice_compact,die_area_um2,23682.6
pdr_slice_compact,excepted_endpoints,1316
pdr_slice_compact,exceptions,14
pdr_slice_compact,hold_slack_ns,0.01081
pdr_slice_compact,max_delays_ns,1
pdr_slice_compact,period_ns,1
pdr_slice_compact,power_mw,80.0697
pdr_slice_compact,setup_slack_ns,0.067248
pdr_slice_compact,synth_cells,57157
pdr_slice_compact,timed_endpoints,43908
pdr_slice_compact,wire_length_um,403797
pdr_slice_eco1,bench_cycles,2560
pdr_slice_eco1,bench_sustained_beats_per_cycle,1
pdr_slice_eco1,cell_area_um2,9546.63
pdr_slice_eco1,core_area_um2,26575.3
pdr_slice_eco1,die_area_um2,28021.6
pdr_slice_eco1,excepted_endpoints,1310
pdr_slice_eco1,exceptions,14
pdr_slice_eco1,hold_slack_ns,0.009822
pdr_slice_eco1,max_delays_ns,1
pdr_slice_eco1,period_ns,1
pdr_slice_eco1,power_mw,79.8386
pdr_slice_eco1,setup_slack_ns,0.062112
pdr_slice_eco1,synth_cells,57065
pdr_slice_eco1,timed_endpoints,43787
pdr_slice_eco1,wire_length_um,423158
pdr_slice_frame_pairs,bench_cycles,2560
pdr_slice_frame_pairs,bench_sustained_beats_per_cycle,1
pdr_slice_frame_pairs,cell_area_um2,9590.72
pdr_slice_frame_pairs,core_area_um2,22352
pdr_slice_frame_pairs,die_area_um2,23682.6
pdr_slice_frame_pairs,excepted_endpoints,1312
pdr_slice_frame_pairs,exceptions,14
pdr_slice_frame_pairs,hold_slack_ns,0.011106
pdr_slice_frame_pairs,max_delays_ns,1
pdr_slice_frame_pairs,period_ns,1
pdr_slice_frame_pairs,power_mw,87.3793
pdr_slice_frame_pairs,setup_slack_ns,0.076501
pdr_slice_frame_pairs,synth_cells,56746
pdr_slice_frame_pairs,timed_endpoints,43948
pdr_slice_frame_pairs,wire_length_um,401515
