name,figure,value
pxa-base,bench_push_cycles,1025
pxa-base,cell_area_um2,1.60948e+06
pxa-base,core_area_um2,6.10933e+06
pxa-base,die_area_um2,6.22154e+06
pxa-base,excepted_endpoints,22069
pxa-base,exceptions,21
pxa-base,hold_slack_ns,0.070095
pxa-base,max_delays_ns,46.692
pxa-base,multicycles,3
pxa-base,period_ns,7.692
pxa-base,power_mw,56.9583
pxa-base,setup_slack_ns,0.239463
pxa-base,synth_cells,82798
pxa-base,timed_endpoints,49563
pxa-base,wire_length_um,8.21588e+06
