name,figure,value
cashmere_bwa,bench_line_gbps,108.84
cashmere_bwa,cell_area_um2,10438.7
cashmere_bwa,core_area_um2,88209
cashmere_bwa,die_area_um2,91435.3
cashmere_bwa,excepted_endpoints,312
cashmere_bwa,exceptions,22
cashmere_bwa,hold_slack_ns,0.003971
cashmere_bwa,max_delays_ns,11.176
cashmere_bwa,period_ns,1.176
cashmere_bwa,power_mw,101.913
cashmere_bwa,setup_slack_ns,0.005984
cashmere_bwa,synth_cells,74951
cashmere_bwa,timed_endpoints,46311
cashmere_bwa,wire_length_um,1.00386e+06
