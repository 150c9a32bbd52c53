name,figure,value
galatea_msr,bench_link_words_per_cycle,0.5555
galatea_msr,cell_area_um2,10705.5
galatea_msr,core_area_um2,33032.4
galatea_msr,die_area_um2,34721.4
galatea_msr,excepted_endpoints,462
galatea_msr,exceptions,25
galatea_msr,hold_slack_ns,0.004907
galatea_msr,max_delays_ns,0.8
galatea_msr,period_ns,0.8888
galatea_msr,power_mw,224.114
galatea_msr,setup_slack_ns,0.003537
galatea_msr,synth_cells,69255
galatea_msr,timed_endpoints,68446
galatea_msr,wire_length_um,634098
galatea_msr_1250,bench_link_words_per_cycle,0.4998
galatea_msr_1250,cell_area_um2,10712.9
galatea_msr_1250,core_area_um2,33032.4
galatea_msr_1250,die_area_um2,34721.4
galatea_msr_1250,excepted_endpoints,462
galatea_msr_1250,exceptions,25
galatea_msr_1250,hold_slack_ns,0.005096
galatea_msr_1250,max_delays_ns,1.495
galatea_msr_1250,period_ns,0.8
galatea_msr_1250,power_mw,240.923
galatea_msr_1250,setup_slack_ns,0.002783
galatea_msr_1250,synth_cells,69255
galatea_msr_1250,timed_endpoints,68446
galatea_msr_1250,wire_length_um,634821
galatea_msr_eco,bench_link_words_per_cycle,0.5555
galatea_msr_eco,cell_area_um2,10666.1
galatea_msr_eco,core_area_um2,33032.4
galatea_msr_eco,die_area_um2,34721.4
galatea_msr_eco,excepted_endpoints,462
galatea_msr_eco,exceptions,25
galatea_msr_eco,hold_slack_ns,0.004361
galatea_msr_eco,max_delays_ns,0.8
galatea_msr_eco,period_ns,0.8888
galatea_msr_eco,power_mw,224.1
galatea_msr_eco,setup_slack_ns,0.007847
galatea_msr_eco,synth_cells,69081
galatea_msr_eco,timed_endpoints,68431
galatea_msr_eco,wire_length_um,641868
