name,figure,value
qbox_chip,bench_cross_latency_cycles,11
qbox_chip,bench_line_rate_pct,100
qbox_chip,cell_area_um2,2.08116e+06
qbox_chip,core_area_um2,6.33452e+06
qbox_chip,die_area_um2,1.04976e+07
qbox_chip,excepted_endpoints,41621
qbox_chip,exceptions,27
qbox_chip,hold_slack_ns,0.075997
qbox_chip,max_delays_ns,15.999
qbox_chip,period_ns,39.996
qbox_chip,setup_slack_ns,0.031492
qbox_chip,synth_cells,164097
qbox_chip,timed_endpoints,89944
qbox_chip,wire_length_um,7.21178e+06
