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
