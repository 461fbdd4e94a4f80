name,figure,value
bpe,bench_banked_events_per_kcycle,2000
bpe,bench_latency_cycles,10
bpe,bench_uniform_events_per_kcycle,1714
bpe,cell_area_um2,6843.53
bpe,core_area_um2,19450.1
bpe,die_area_um2,21085.4
bpe,excepted_endpoints,1612
bpe,exceptions,14
bpe,hold_slack_ns,0.00703
bpe,max_delays_ns,1.25
bpe,period_ns,1.25
bpe,power_mw,57.1552
bpe,setup_slack_ns,0.117913
bpe,synth_cells,24573
bpe,timed_endpoints,29496
bpe,wire_length_um,540069
