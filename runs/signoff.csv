name,figure,value
bet_part,bench_partition_burst_rate,1
bet_part,cell_area_um2,4510.89
bet_part,core_area_um2,8589.84
bet_part,die_area_um2,12140.1
bet_part,excepted_endpoints,0
bet_part,exceptions,4
bet_part,hold_slack_ns,0.006363
bet_part,period_ns,1.25
bet_part,power_mw,58.7519
bet_part,setup_slack_ns,0.088943
bet_part,synth_cells,23476
bet_part,timed_endpoints,24376
bet_part,wire_length_um,212999
bet_part_900,bench_partition_burst_rate,1
bet_part_900,cell_area_um2,4553.3
bet_part_900,core_area_um2,8589.84
bet_part_900,die_area_um2,12140.1
bet_part_900,excepted_endpoints,0
bet_part_900,exceptions,4
bet_part_900,hold_slack_ns,0.007853
bet_part_900,period_ns,1.111
bet_part_900,power_mw,66.0573
bet_part_900,setup_slack_ns,0.071612
bet_part_900,synth_cells,24906
bet_part_900,timed_endpoints,24376
bet_part_900,wire_length_um,217065
bet_part_compact,bench_partition_burst_rate,1
bet_part_compact,cell_area_um2,4487.37
bet_part_compact,core_area_um2,6304.11
bet_part_compact,die_area_um2,9411.1
bet_part_compact,excepted_endpoints,0
bet_part_compact,exceptions,4
bet_part_compact,hold_slack_ns,0.007096
bet_part_compact,period_ns,1.25
bet_part_compact,power_mw,58.7931
bet_part_compact,setup_slack_ns,0.0856
bet_part_compact,synth_cells,23529
bet_part_compact,timed_endpoints,24376
bet_part_compact,wire_length_um,211960
bet_part_eco,bench_partition_burst_rate,1
bet_part_eco,cell_area_um2,4511.01
bet_part_eco,core_area_um2,8589.84
bet_part_eco,die_area_um2,12140.1
bet_part_eco,excepted_endpoints,0
bet_part_eco,exceptions,4
bet_part_eco,hold_slack_ns,0.00621
bet_part_eco,period_ns,1.25
bet_part_eco,power_mw,58.818
bet_part_eco,setup_slack_ns,0.025653
bet_part_eco,synth_cells,23476
bet_part_eco,timed_endpoints,24376
bet_part_eco,wire_length_um,213002
bet_part_meco,bench_partition_burst_rate,1
bet_part_meco,cell_area_um2,4636.6
bet_part_meco,core_area_um2,8589.84
bet_part_meco,die_area_um2,12140.1
bet_part_meco,excepted_endpoints,0
bet_part_meco,exceptions,4
bet_part_meco,hold_slack_ns,0.006346
bet_part_meco,period_ns,1.25
bet_part_meco,power_mw,59.0064
bet_part_meco,setup_slack_ns,0.024182
bet_part_meco,synth_cells,23453
bet_part_meco,timed_endpoints,24612
bet_part_meco,wire_length_um,216404
bet_part_spare,bench_partition_burst_rate,1
bet_part_spare,cell_area_um2,4636.6
bet_part_spare,core_area_um2,8589.84
bet_part_spare,die_area_um2,12140.1
bet_part_spare,excepted_endpoints,0
bet_part_spare,exceptions,4
bet_part_spare,hold_slack_ns,0.006346
bet_part_spare,period_ns,1.25
bet_part_spare,power_mw,58.9791
bet_part_spare,setup_slack_ns,0.026739
bet_part_spare,synth_cells,23476
bet_part_spare,timed_endpoints,24612
bet_part_spare,wire_length_um,213827
bet_top,bench_partition_burst_rate,1
bet_top,cell_area_um2,6509.56
bet_top,core_area_um2,116386
bet_top,die_area_um2,116596
bet_top,excepted_endpoints,1004
bet_top,exceptions,11
bet_top,hold_slack_ns,0.005937
bet_top,max_delays_ns,7.5
bet_top,period_ns,1.25
bet_top,power_mw,480.876
bet_top,setup_slack_ns,0.053202
bet_top,synth_cells,30307
bet_top,timed_endpoints,40167
bet_top,wire_length_um,456195
bet_top_900,bench_partition_burst_rate,1
bet_top_900,cell_area_um2,6492.2
bet_top_900,core_area_um2,116386
bet_top_900,die_area_um2,116596
bet_top_900,excepted_endpoints,1004
bet_top_900,exceptions,11
bet_top_900,hold_slack_ns,0.010535
bet_top_900,max_delays_ns,14.722
bet_top_900,period_ns,1.111
bet_top_900,power_mw,540.273
bet_top_900,setup_slack_ns,0.031649
bet_top_900,synth_cells,30305
bet_top_900,timed_endpoints,40065
bet_top_900,wire_length_um,455168
bet_top_compact,bench_partition_burst_rate,1
bet_top_compact,cell_area_um2,6686.84
bet_top_compact,core_area_um2,91978.4
bet_top_compact,die_area_um2,92163.6
bet_top_compact,excepted_endpoints,1004
bet_top_compact,exceptions,11
bet_top_compact,hold_slack_ns,0.009631
bet_top_compact,max_delays_ns,7.5
bet_top_compact,period_ns,1.25
bet_top_compact,power_mw,481.301
bet_top_compact,setup_slack_ns,0.079702
bet_top_compact,synth_cells,30323
bet_top_compact,timed_endpoints,40171
bet_top_compact,wire_length_um,433915
bet_top_eco,bench_partition_burst_rate,1
bet_top_eco,cell_area_um2,6509.58
bet_top_eco,core_area_um2,116386
bet_top_eco,die_area_um2,116596
bet_top_eco,excepted_endpoints,1004
bet_top_eco,exceptions,11
bet_top_eco,hold_slack_ns,0.006559
bet_top_eco,max_delays_ns,7.5
bet_top_eco,period_ns,1.25
bet_top_eco,power_mw,481.54
bet_top_eco,setup_slack_ns,0.03158
bet_top_eco,synth_cells,30307
bet_top_eco,timed_endpoints,40167
bet_top_eco,wire_length_um,456202
bet_top_meco,bench_partition_burst_rate,1
bet_top_meco,cell_area_um2,6574.46
bet_top_meco,core_area_um2,116386
bet_top_meco,die_area_um2,116596
bet_top_meco,excepted_endpoints,1036
bet_top_meco,exceptions,11
bet_top_meco,hold_slack_ns,0.006042
bet_top_meco,max_delays_ns,7.5
bet_top_meco,period_ns,1.25
bet_top_meco,power_mw,483.231
bet_top_meco,setup_slack_ns,0.047345
bet_top_meco,synth_cells,30414
bet_top_meco,timed_endpoints,40235
bet_top_meco,wire_length_um,469575
bet_top_spare,bench_partition_burst_rate,1
bet_top_spare,cell_area_um2,6574.46
bet_top_spare,core_area_um2,116386
bet_top_spare,die_area_um2,116596
bet_top_spare,excepted_endpoints,1004
bet_top_spare,exceptions,11
bet_top_spare,hold_slack_ns,0.005313
bet_top_spare,max_delays_ns,7.5
bet_top_spare,period_ns,1.25
bet_top_spare,power_mw,482.995
bet_top_spare,setup_slack_ns,0.05448
bet_top_spare,synth_cells,30307
bet_top_spare,timed_endpoints,40219
bet_top_spare,wire_length_um,458524
