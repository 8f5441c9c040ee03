name,figure,value
argus_pdc,bench_cycles,6433
argus_pdc,bench_window_rate_pct,100
argus_pdc,cell_area_um2,11520.5
argus_pdc,core_area_um2,49990
argus_pdc,die_area_um2,50980.5
argus_pdc,excepted_endpoints,0
argus_pdc,exceptions,2
argus_pdc,hold_slack_ns,0.006264
argus_pdc,period_ns,1.111
argus_pdc,power_mw,81.78
argus_pdc,setup_slack_ns,0.01809
argus_pdc,synth_cells,69646
argus_pdc,timed_endpoints,47744
argus_pdc,wire_length_um,648910
argus_pdc_b0,bench_cycles,6433
argus_pdc_b0,bench_window_rate_pct,100
argus_pdc_b0,cell_area_um2,11273.4
argus_pdc_b0,core_area_um2,49990
argus_pdc_b0,die_area_um2,50980.5
argus_pdc_b0,excepted_endpoints,0
argus_pdc_b0,exceptions,2
argus_pdc_b0,hold_slack_ns,0.00238
argus_pdc_b0,period_ns,1.111
argus_pdc_b0,power_mw,81.0382
argus_pdc_b0,setup_slack_ns,0.004988
argus_pdc_b0,synth_cells,70422
argus_pdc_b0,timed_endpoints,47724
argus_pdc_b0,wire_length_um,647685
argus_pdc_eco2,bench_cycles,6433
argus_pdc_eco2,bench_window_rate_pct,100
argus_pdc_eco2,cell_area_um2,11522.6
argus_pdc_eco2,core_area_um2,49990
argus_pdc_eco2,die_area_um2,50980.5
argus_pdc_eco2,excepted_endpoints,0
argus_pdc_eco2,exceptions,2
argus_pdc_eco2,hold_slack_ns,0.006259
argus_pdc_eco2,period_ns,1.111
argus_pdc_eco2,power_mw,81.7834
argus_pdc_eco2,setup_slack_ns,0.015428
argus_pdc_eco2,synth_cells,69025
argus_pdc_eco2,timed_endpoints,47748
argus_pdc_eco2,wire_length_um,649823
