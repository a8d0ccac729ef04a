name,figure,value
cashmere_bwa,bench_line_gbps,108.84
cashmere_bwa,cell_area_um2,10148.1
cashmere_bwa,core_area_um2,88209
cashmere_bwa,die_area_um2,91435.3
cashmere_bwa,excepted_endpoints,312
cashmere_bwa,exceptions,22
cashmere_bwa,hold_slack_ns,-0.080589
cashmere_bwa,max_delays_ns,11.176
cashmere_bwa,period_ns,1.176
cashmere_bwa,power_mw,100.857
cashmere_bwa,setup_slack_ns,-0.104347
cashmere_bwa,synth_cells,72495
cashmere_bwa,timed_endpoints,45539
cashmere_bwa,wire_length_um,958103
