name,figure,value
pcs_lane,bench_flit_cycles,2
pcs_lane,bench_line_gbps,397.1
pcs_lane,cell_area_um2,2665.85
pcs_lane,core_area_um2,3969.41
pcs_lane,die_area_um2,4146.99
pcs_lane,excepted_endpoints,9705
pcs_lane,exceptions,23
pcs_lane,hold_slack_ns,0.009304
pcs_lane,max_delays_ns,0.8
pcs_lane,period_ns,0.9411
pcs_lane,power_mw,5.39476
pcs_lane,setup_slack_ns,0.022588
pcs_lane,synth_cells,9871
pcs_lane,timed_endpoints,18592
pcs_lane,wire_length_um,80914.2
pcs_lane_elastic_reset,bench_flit_cycles,2
pcs_lane_elastic_reset,bench_line_gbps,396.7
pcs_lane_elastic_reset,cell_area_um2,2665.85
pcs_lane_elastic_reset,core_area_um2,3969.41
pcs_lane_elastic_reset,die_area_um2,4146.99
pcs_lane_elastic_reset,excepted_endpoints,9705
pcs_lane_elastic_reset,exceptions,23
pcs_lane_elastic_reset,hold_slack_ns,0.009304
pcs_lane_elastic_reset,max_delays_ns,0.8
pcs_lane_elastic_reset,period_ns,0.9411
pcs_lane_elastic_reset,power_mw,5.36367
pcs_lane_elastic_reset,setup_slack_ns,0.021634
pcs_lane_elastic_reset,synth_cells,9868
pcs_lane_elastic_reset,timed_endpoints,18592
pcs_lane_elastic_reset,wire_length_um,80935.4
pcs_lane_recovery,bench_flit_cycles,2
pcs_lane_recovery,bench_line_gbps,396.7
pcs_lane_recovery,cell_area_um2,2482.17
pcs_lane_recovery,core_area_um2,3969.41
pcs_lane_recovery,die_area_um2,4146.99
pcs_lane_recovery,excepted_endpoints,9707
pcs_lane_recovery,exceptions,23
pcs_lane_recovery,hold_slack_ns,0.011122
pcs_lane_recovery,max_delays_ns,0.8
pcs_lane_recovery,period_ns,0.9411
pcs_lane_recovery,power_mw,5.09663
pcs_lane_recovery,setup_slack_ns,0.017355
pcs_lane_recovery,synth_cells,9858
pcs_lane_recovery,timed_endpoints,18728
pcs_lane_recovery,wire_length_um,85181.1
pcs_top,bench_flit_cycles,2
pcs_top,bench_line_gbps,397.1
pcs_top,cell_area_um2,9665.02
pcs_top,core_area_um2,99316.7
pcs_top,die_area_um2,105029
pcs_top,excepted_endpoints,24332
pcs_top,exceptions,19
pcs_top,hold_slack_ns,0.012314
pcs_top,max_delays_ns,1.22
pcs_top,period_ns,0.9411
pcs_top,power_mw,163.726
pcs_top,setup_slack_ns,0.036213
pcs_top,synth_cells,36360
pcs_top,timed_endpoints,53640
pcs_top,wire_length_um,955064
pcs_top_link_epoch,bench_flit_cycles,2
pcs_top_link_epoch,bench_line_gbps,396.7
pcs_top_link_epoch,cell_area_um2,9672.08
pcs_top_link_epoch,core_area_um2,99316.7
pcs_top_link_epoch,die_area_um2,105029
pcs_top_link_epoch,excepted_endpoints,24332
pcs_top_link_epoch,exceptions,19
pcs_top_link_epoch,hold_slack_ns,0.01019
pcs_top_link_epoch,max_delays_ns,1.22
pcs_top_link_epoch,period_ns,0.9411
pcs_top_link_epoch,power_mw,163.111
pcs_top_link_epoch,setup_slack_ns,0.034121
pcs_top_link_epoch,synth_cells,36409
pcs_top_link_epoch,timed_endpoints,53660
pcs_top_link_epoch,wire_length_um,955811
pcs_top_recovery,bench_flit_cycles,2
pcs_top_recovery,bench_line_gbps,396.7
pcs_top_recovery,cell_area_um2,9076.68
pcs_top_recovery,core_area_um2,99316.7
pcs_top_recovery,die_area_um2,105029
pcs_top_recovery,excepted_endpoints,24370
pcs_top_recovery,exceptions,21
pcs_top_recovery,hold_slack_ns,0.012916
pcs_top_recovery,max_delays_ns,1.22
pcs_top_recovery,period_ns,0.9411
pcs_top_recovery,power_mw,159.098
pcs_top_recovery,setup_slack_ns,0.028343
pcs_top_recovery,synth_cells,36897
pcs_top_recovery,timed_endpoints,53818
pcs_top_recovery,wire_length_um,984700
