name,figure,value
cashmere_bwa,bench_line_gbps,108.84
cashmere_bwa,cell_area_um2,10533.5
cashmere_bwa,core_area_um2,88209
cashmere_bwa,die_area_um2,91435.3
cashmere_bwa,excepted_endpoints,312
cashmere_bwa,exceptions,22
cashmere_bwa,hold_slack_ns,0.003698
cashmere_bwa,max_delays_ns,11.176
cashmere_bwa,period_ns,1.176
cashmere_bwa,power_mw,102.251
cashmere_bwa,setup_slack_ns,0.012804
cashmere_bwa,synth_cells,75909
cashmere_bwa,timed_endpoints,46363
cashmere_bwa,wire_length_um,997522
