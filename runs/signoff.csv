name,figure,value
csi_partition,bench_lanes,3
csi_partition,bench_projection_cycles,176654
csi_partition,cell_area_um2,23552.2
csi_partition,core_area_um2,51438.2
csi_partition,die_area_um2,52478.7
csi_partition,excepted_endpoints,0
csi_partition,exceptions,4
csi_partition,hold_slack_ns,0.00139
csi_partition,period_ns,0.8138
csi_partition,power_mw,129.998
csi_partition,projection_lane_cycles,529962
csi_partition,setup_slack_ns,0.018033
csi_partition,synth_cells,117317
csi_partition,timed_endpoints,124100
csi_partition,wire_length_um,1.0646e+06
fils_csi,bench_cycles,286865
fils_csi,bench_cycles_per_report,143432
fils_csi,bench_input_beats,290
fils_csi,bench_reports,2
fils_csi,cell_area_um2,5670.02
fils_csi,core_area_um2,280888
fils_csi,die_area_um2,285768
fils_csi,excepted_endpoints,1026
fils_csi,exceptions,12
fils_csi,hold_slack_ns,0.01214
fils_csi,max_delays_ns,7.4414
fils_csi,period_ns,26.041
fils_csi,power_mw,564.13
fils_csi,setup_slack_ns,0.031365
fils_csi,synth_cells,22984
fils_csi,timed_endpoints,37996
fils_csi,wire_length_um,943356
