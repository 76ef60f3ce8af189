name,figure,value
bet_part,bench_partition_burst_rate,1.022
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
