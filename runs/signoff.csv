name,figure,value
tabora_rcb,bench_cycles,66255
tabora_rcb,bench_estimate_latency_cycles,59
tabora_rcb,bench_re_per_cycle,2
tabora_rcb,cell_area_um2,10492.1
tabora_rcb,core_area_um2,29122.6
tabora_rcb,die_area_um2,30984.4
tabora_rcb,excepted_endpoints,7532
tabora_rcb,exceptions,30
tabora_rcb,hold_slack_ns,0.010541
tabora_rcb,max_delays_ns,3.8138
tabora_rcb,period_ns,0.8138
tabora_rcb,power_mw,66.7917
tabora_rcb,setup_slack_ns,0.02767
tabora_rcb,synth_cells,44569
tabora_rcb,timed_endpoints,63792
tabora_rcb,wire_length_um,402289
tabora_rcb_fast,bench_cycles,67566
tabora_rcb_fast,bench_estimate_latency_cycles,59
tabora_rcb_fast,bench_re_per_cycle,2
tabora_rcb_fast,cell_area_um2,10745.9
tabora_rcb_fast,core_area_um2,29122.6
tabora_rcb_fast,die_area_um2,30984.4
tabora_rcb_fast,excepted_endpoints,7532
tabora_rcb_fast,exceptions,30
tabora_rcb_fast,hold_slack_ns,0.011412
tabora_rcb_fast,max_delays_ns,4.49197
tabora_rcb_fast,period_ns,0.678168
tabora_rcb_fast,power_mw,80.0993
tabora_rcb_fast,setup_slack_ns,0.010887
tabora_rcb_fast,synth_cells,44527
tabora_rcb_fast,timed_endpoints,63792
tabora_rcb_fast,wire_length_um,388972
tabora_rcb_switch,bench_cycles,67066
tabora_rcb_switch,bench_estimate_latency_cycles,59
tabora_rcb_switch,bench_re_per_cycle,2
tabora_rcb_switch,cell_area_um2,10470.6
tabora_rcb_switch,core_area_um2,29122.6
tabora_rcb_switch,die_area_um2,30984.4
tabora_rcb_switch,excepted_endpoints,7520
tabora_rcb_switch,exceptions,26
tabora_rcb_switch,hold_slack_ns,0.010361
tabora_rcb_switch,max_delays_ns,3.8138
tabora_rcb_switch,period_ns,0.8138
tabora_rcb_switch,power_mw,66.4825
tabora_rcb_switch,setup_slack_ns,0.028133
tabora_rcb_switch,synth_cells,45859
tabora_rcb_switch,timed_endpoints,63774
tabora_rcb_switch,wire_length_um,387942
