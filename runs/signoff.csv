name,figure,value
vyatka_dfu,bench_frame_cycles,307230
vyatka_dfu,bench_node_cycles,48
vyatka_dfu,cell_area_um2,13958.6
vyatka_dfu,core_area_um2,57749.9
vyatka_dfu,die_area_um2,58799.2
vyatka_dfu,excepted_endpoints,170
vyatka_dfu,exceptions,10
vyatka_dfu,hold_slack_ns,0.004956
vyatka_dfu,max_delays_ns,0.833
vyatka_dfu,period_ns,0.833
vyatka_dfu,power_mw,108.995
vyatka_dfu,setup_slack_ns,0.018508
vyatka_dfu,synth_cells,76919
vyatka_dfu,timed_endpoints,69250
vyatka_dfu,wire_length_um,895459
vyatka_dfu-1g3,bench_frame_cycles,307230
vyatka_dfu-1g3,bench_node_cycles,48
vyatka_dfu-1g3,cell_area_um2,14419.7
vyatka_dfu-1g3,core_area_um2,57749.9
vyatka_dfu-1g3,die_area_um2,58799.2
vyatka_dfu-1g3,excepted_endpoints,170
vyatka_dfu-1g3,exceptions,10
vyatka_dfu-1g3,hold_slack_ns,0.005132
vyatka_dfu-1g3,max_delays_ns,0.769
vyatka_dfu-1g3,period_ns,0.769
vyatka_dfu-1g3,power_mw,64.3875
vyatka_dfu-1g3,setup_slack_ns,0.017067
vyatka_dfu-1g3,synth_cells,77102
vyatka_dfu-1g3,timed_endpoints,69304
vyatka_dfu-1g3,wire_length_um,936825
vyatka_dfu-minspots,bench_frame_cycles,307230
vyatka_dfu-minspots,bench_node_cycles,48
vyatka_dfu-minspots,cell_area_um2,14211
vyatka_dfu-minspots,core_area_um2,57749.9
vyatka_dfu-minspots,die_area_um2,58799.2
vyatka_dfu-minspots,excepted_endpoints,178
vyatka_dfu-minspots,exceptions,12
vyatka_dfu-minspots,hold_slack_ns,0.001642
vyatka_dfu-minspots,max_delays_ns,0.833
vyatka_dfu-minspots,multicycles,3
vyatka_dfu-minspots,period_ns,0.833
vyatka_dfu-minspots,power_mw,62.9825
vyatka_dfu-minspots,setup_slack_ns,0.017978
vyatka_dfu-minspots,synth_cells,77610
vyatka_dfu-minspots,timed_endpoints,69296
vyatka_dfu-minspots,wire_length_um,901748
vyatka_dfu-power,bench_frame_cycles,307230
vyatka_dfu-power,bench_node_cycles,48
vyatka_dfu-power,cell_area_um2,13962.9
vyatka_dfu-power,core_area_um2,57749.9
vyatka_dfu-power,die_area_um2,58799.2
vyatka_dfu-power,excepted_endpoints,170
vyatka_dfu-power,exceptions,10
vyatka_dfu-power,hold_slack_ns,0.002094
vyatka_dfu-power,max_delays_ns,0.833
vyatka_dfu-power,period_ns,0.833
vyatka_dfu-power,power_mw,62.9697
vyatka_dfu-power,setup_slack_ns,0.017981
vyatka_dfu-power,synth_cells,77385
vyatka_dfu-power,timed_endpoints,69280
vyatka_dfu-power,wire_length_um,895768
vyatka_dfu-spares,bench_frame_cycles,307230
vyatka_dfu-spares,bench_node_cycles,48
vyatka_dfu-spares,cell_area_um2,14211
vyatka_dfu-spares,core_area_um2,57749.9
vyatka_dfu-spares,die_area_um2,58799.2
vyatka_dfu-spares,excepted_endpoints,170
vyatka_dfu-spares,exceptions,10
vyatka_dfu-spares,hold_slack_ns,0.002095
vyatka_dfu-spares,max_delays_ns,0.833
vyatka_dfu-spares,period_ns,0.833
vyatka_dfu-spares,power_mw,62.9709
vyatka_dfu-spares,setup_slack_ns,0.017981
vyatka_dfu-spares,synth_cells,77385
vyatka_dfu-spares,timed_endpoints,69280
vyatka_dfu-spares,wire_length_um,897313
