name,figure,value
fsr_chip,bench_port_mbps_min,270
fsr_chip,bench_round_cycles_max,51.65
fsr_chip,cell_area_um2,778584
fsr_chip,core_area_um2,5.90429e+06
fsr_chip,die_area_um2,9.86499e+06
fsr_chip,excepted_endpoints,17273
fsr_chip,exceptions,24
fsr_chip,hold_slack_ns,0.030654
fsr_chip,max_delays_ns,8.333
fsr_chip,period_ns,8.333
fsr_chip,power_mw,124.294
fsr_chip,setup_slack_ns,0.627464
fsr_chip,synth_cells,32470
fsr_chip,timed_endpoints,42559
fsr_chip,wire_length_um,3.31458e+06
