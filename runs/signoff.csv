name,figure,value
pxa-base,bench_push_cycles,1025
pxa-base,cell_area_um2,1.62572e+06
pxa-base,core_area_um2,5.00018e+06
pxa-base,die_area_um2,5.10452e+06
pxa-base,excepted_endpoints,44065
pxa-base,exceptions,20
pxa-base,hold_slack_ns,0.045214
pxa-base,max_delays_ns,46.692
pxa-base,multicycles,3
pxa-base,period_ns,7.692
pxa-base,power_mw,59.5761
pxa-base,setup_slack_ns,0.028209
pxa-base,synth_cells,83237
pxa-base,timed_endpoints,60561
pxa-base,wire_length_um,7.30001e+06
pxa-eco1,bench_push_cycles,1025
pxa-eco1,cell_area_um2,1.70451e+06
pxa-eco1,core_area_um2,5.00018e+06
pxa-eco1,die_area_um2,5.10452e+06
pxa-eco1,excepted_endpoints,45147
pxa-eco1,exceptions,20
pxa-eco1,hold_slack_ns,0.02981
pxa-eco1,max_delays_ns,46.692
pxa-eco1,multicycles,3
pxa-eco1,period_ns,7.692
pxa-eco1,power_mw,59.812
pxa-eco1,setup_slack_ns,0.119955
pxa-eco1,synth_cells,89086
pxa-eco1,timed_endpoints,61918
pxa-eco1,wire_length_um,8.04829e+06
pxa-final,bench_push_cycles,1025
pxa-final,cell_area_um2,1.72682e+06
pxa-final,core_area_um2,5.00018e+06
pxa-final,die_area_um2,5.10452e+06
pxa-final,excepted_endpoints,45143
pxa-final,exceptions,20
pxa-final,hold_slack_ns,0.029356
pxa-final,max_delays_ns,46.692
pxa-final,multicycles,3
pxa-final,period_ns,7.692
pxa-final,power_mw,60.6805
pxa-final,setup_slack_ns,0.110366
pxa-final,synth_cells,88761
pxa-final,timed_endpoints,61913
pxa-final,wire_length_um,8.31578e+06
pxa-lp,bench_push_cycles,1025
pxa-lp,cell_area_um2,1.69889e+06
pxa-lp,core_area_um2,5.00018e+06
pxa-lp,die_area_um2,5.10452e+06
pxa-lp,excepted_endpoints,45497
pxa-lp,exceptions,20
pxa-lp,hold_slack_ns,0.043829
pxa-lp,max_delays_ns,46.692
pxa-lp,multicycles,3
pxa-lp,period_ns,7.692
pxa-lp,power_mw,44.0643
pxa-lp,setup_slack_ns,0.021926
pxa-lp,synth_cells,88458
pxa-lp,timed_endpoints,62181
pxa-lp,wire_length_um,8.57931e+06
pxa8,bench_push_cycles,2049
pxa8,cell_area_um2,1.25397e+06
pxa8,core_area_um2,4.41291e+06
pxa8,die_area_um2,4.51436e+06
pxa8,excepted_endpoints,34981
pxa8,exceptions,20
pxa8,hold_slack_ns,0.045332
pxa8,max_delays_ns,46.692
pxa8,multicycles,3
pxa8,period_ns,7.692
pxa8,power_mw,41.4965
pxa8,setup_slack_ns,0.035387
pxa8,synth_cells,63830
pxa8,timed_endpoints,48276
pxa8,wire_length_um,6.85781e+06
