name,figure,value
phlox_sed,bench_cycles_per_pair,2112
phlox_sed,bench_latency_cycles,18
phlox_sed,bench_sorter_depth,48
phlox_sed,cell_area_um2,6306.37
phlox_sed,core_area_um2,27082.6
phlox_sed,cycles_per_pair_less_depth,2064
phlox_sed,die_area_um2,28553.5
phlox_sed,excepted_endpoints,0
phlox_sed,exceptions,2
phlox_sed,hold_slack_ns,0.008653
phlox_sed,period_ns,0.941
phlox_sed,power_mw,53.9818
phlox_sed,setup_slack_ns,0.040826
phlox_sed,synth_cells,43193
phlox_sed,timed_endpoints,26369
phlox_sed,wire_length_um,231370
phlox_sed_1125,bench_cycles_per_pair,2112
phlox_sed_1125,bench_latency_cycles,18
phlox_sed_1125,bench_sorter_depth,48
phlox_sed_1125,cell_area_um2,6329.43
phlox_sed_1125,core_area_um2,27082.6
phlox_sed_1125,cycles_per_pair_less_depth,2064
phlox_sed_1125,die_area_um2,28553.5
phlox_sed_1125,excepted_endpoints,0
phlox_sed_1125,exceptions,2
phlox_sed_1125,hold_slack_ns,0.009824
phlox_sed_1125,period_ns,0.888
phlox_sed_1125,power_mw,56.528
phlox_sed_1125,setup_slack_ns,0.065706
phlox_sed_1125,synth_cells,43228
phlox_sed_1125,timed_endpoints,26355
phlox_sed_1125,wire_length_um,230401
phlox_sed_compact,bench_cycles_per_pair,2112
phlox_sed_compact,bench_latency_cycles,18
phlox_sed_compact,bench_sorter_depth,48
phlox_sed_compact,cell_area_um2,6504.15
phlox_sed_compact,core_area_um2,21458.8
phlox_sed_compact,cycles_per_pair_less_depth,2064
phlox_sed_compact,die_area_um2,22810.5
phlox_sed_compact,excepted_endpoints,0
phlox_sed_compact,exceptions,2
phlox_sed_compact,hold_slack_ns,0.009369
phlox_sed_compact,period_ns,0.941
phlox_sed_compact,power_mw,55.9987
phlox_sed_compact,setup_slack_ns,0.031629
phlox_sed_compact,synth_cells,43228
phlox_sed_compact,timed_endpoints,26563
phlox_sed_compact,wire_length_um,245729
phlox_sed_eco1,bench_cycles_per_pair,2112
phlox_sed_eco1,bench_latency_cycles,18
phlox_sed_eco1,bench_sorter_depth,48
phlox_sed_eco1,cell_area_um2,6309
phlox_sed_eco1,core_area_um2,27082.6
phlox_sed_eco1,cycles_per_pair_less_depth,2064
phlox_sed_eco1,die_area_um2,28553.5
phlox_sed_eco1,excepted_endpoints,0
phlox_sed_eco1,exceptions,2
phlox_sed_eco1,hold_slack_ns,0.008719
phlox_sed_eco1,period_ns,0.941
phlox_sed_eco1,power_mw,53.362
phlox_sed_eco1,setup_slack_ns,0.038845
phlox_sed_eco1,synth_cells,43228
phlox_sed_eco1,timed_endpoints,26369
phlox_sed_eco1,wire_length_um,231603
