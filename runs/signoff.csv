name,figure,value
regent_rq,bench_cycles_per_1000_packets,4250
regent_rq,bench_latency_cycles,12
regent_rq,cell_area_um2,8585.04
regent_rq,core_area_um2,117484
regent_rq,die_area_um2,119001
regent_rq,excepted_endpoints,44
regent_rq,exceptions,10
regent_rq,hold_slack_ns,-0.012338
regent_rq,max_delays_ns,0.889
regent_rq,period_ns,0.889
regent_rq,power_mw,304.818
regent_rq,setup_slack_ns,-0.132873
regent_rq,synth_cells,40625
regent_rq,timed_endpoints,40934
regent_rq,wire_length_um,2.12624e+06
rq_plane,bench_cycles_per_1000_packets,4250
rq_plane,bench_latency_cycles,12
rq_plane,cell_area_um2,3154.43
rq_plane,core_area_um2,6561
rq_plane,die_area_um2,6915.59
rq_plane,excepted_endpoints,484
rq_plane,exceptions,10
rq_plane,hold_slack_ns,0.008158
rq_plane,max_delays_ns,0.889
rq_plane,period_ns,0.889
rq_plane,power_mw,32.8748
rq_plane,setup_slack_ns,0.042876
rq_plane,synth_cells,17450
rq_plane,timed_endpoints,18676
rq_plane,wire_length_um,131183
