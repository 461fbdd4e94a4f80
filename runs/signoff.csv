name,figure,value
bpe,bench_banked_events_per_kcycle,2000
bpe,bench_latency_cycles,10
bpe,bench_uniform_events_per_kcycle,1714
bpe,cell_area_um2,6666.7
bpe,core_area_um2,19450.1
bpe,die_area_um2,21085.4
bpe,excepted_endpoints,1612
bpe,exceptions,14
bpe,hold_slack_ns,0.009519
bpe,max_delays_ns,1.25
bpe,period_ns,1.25
bpe,power_mw,56.6164
bpe,setup_slack_ns,0.077583
bpe,synth_cells,24848
bpe,timed_endpoints,29496
bpe,wire_length_um,550544
bpe_eco1,bench_banked_events_per_kcycle,2000
bpe_eco1,bench_latency_cycles,10
bpe_eco1,bench_uniform_events_per_kcycle,1714
bpe_eco1,cell_area_um2,6850.12
bpe_eco1,core_area_um2,19450.1
bpe_eco1,die_area_um2,21085.4
bpe_eco1,excepted_endpoints,1612
bpe_eco1,exceptions,14
bpe_eco1,hold_slack_ns,0.00703
bpe_eco1,max_delays_ns,1.25
bpe_eco1,period_ns,1.25
bpe_eco1,power_mw,57.1668
bpe_eco1,setup_slack_ns,0.114887
bpe_eco1,synth_cells,24848
bpe_eco1,timed_endpoints,29496
bpe_eco1,wire_length_um,542090
bpe_eco2,bench_banked_events_per_kcycle,2000
bpe_eco2,bench_latency_cycles,10
bpe_eco2,bench_uniform_events_per_kcycle,1714
bpe_eco2,cell_area_um2,6665.95
bpe_eco2,core_area_um2,19450.1
bpe_eco2,die_area_um2,21085.4
bpe_eco2,excepted_endpoints,1620
bpe_eco2,exceptions,14
bpe_eco2,hold_slack_ns,0.009519
bpe_eco2,max_delays_ns,1.25
bpe_eco2,period_ns,1.25
bpe_eco2,power_mw,56.6167
bpe_eco2,setup_slack_ns,0.081036
bpe_eco2,synth_cells,24736
bpe_eco2,timed_endpoints,29508
bpe_eco2,wire_length_um,550783
bpe_eco3,bench_banked_events_per_kcycle,2000
bpe_eco3,bench_latency_cycles,10
bpe_eco3,bench_uniform_events_per_kcycle,1714
bpe_eco3,cell_area_um2,6666.7
bpe_eco3,core_area_um2,19450.1
bpe_eco3,die_area_um2,21085.4
bpe_eco3,excepted_endpoints,1620
bpe_eco3,exceptions,14
bpe_eco3,hold_slack_ns,0.009519
bpe_eco3,max_delays_ns,1.25
bpe_eco3,period_ns,1.25
bpe_eco3,power_mw,56.6204
bpe_eco3,setup_slack_ns,0.077587
bpe_eco3,synth_cells,24800
bpe_eco3,timed_endpoints,29512
bpe_eco3,wire_length_um,551087
