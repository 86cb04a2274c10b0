name,figure,value
pxa-base,bench_push_cycles,1025
pxa-base,cell_area_um2,1.61822e+06
pxa-base,core_area_um2,5.00018e+06
pxa-base,die_area_um2,5.10452e+06
pxa-base,excepted_endpoints,22069
pxa-base,exceptions,21
pxa-base,hold_slack_ns,0.072288
pxa-base,max_delays_ns,46.692
pxa-base,multicycles,3
pxa-base,period_ns,7.692
pxa-base,power_mw,56.104
pxa-base,setup_slack_ns,0.02917
pxa-base,synth_cells,82798
pxa-base,timed_endpoints,49563
pxa-base,wire_length_um,8.30052e+06
pxa-final,bench_push_cycles,1025
pxa-final,cell_area_um2,1.67065e+06
pxa-final,core_area_um2,5.00018e+06
pxa-final,die_area_um2,5.10452e+06
pxa-final,excepted_endpoints,22611
pxa-final,exceptions,21
pxa-final,hold_slack_ns,0.027563
pxa-final,max_delays_ns,46.692
pxa-final,multicycles,3
pxa-final,period_ns,7.692
pxa-final,power_mw,56.5238
pxa-final,setup_slack_ns,0.122517
pxa-final,synth_cells,88502
pxa-final,timed_endpoints,50647
pxa-final,wire_length_um,7.8042e+06
