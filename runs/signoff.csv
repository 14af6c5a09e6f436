name,figure,value
prs_antenna,bench_resource_cycles,2955
prs_antenna,cell_area_um2,8909.11
prs_antenna,core_area_um2,18663.8
prs_antenna,die_area_um2,19058
prs_antenna,excepted_endpoints,16
prs_antenna,exceptions,11
prs_antenna,hold_slack_ns,0.00286
prs_antenna,period_ns,0.709
prs_antenna,power_mw,43.5143
prs_antenna,setup_slack_ns,0.007557
prs_antenna,synth_cells,55641
prs_antenna,timed_endpoints,63675
prs_antenna,wire_length_um,369703
vaduz_prs,bench_resource_cycles,2955
vaduz_prs,cell_area_um2,3278.33
vaduz_prs,core_area_um2,92914.1
vaduz_prs,die_area_um2,94254.6
vaduz_prs,die_aspect,1.4
vaduz_prs,excepted_endpoints,2279
vaduz_prs,exceptions,20
vaduz_prs,hold_slack_ns,0.01009
vaduz_prs,max_delays_ns,0.709
vaduz_prs,period_ns,0.709
vaduz_prs,power_mw,183.611
vaduz_prs,setup_slack_ns,0.039319
vaduz_prs,synth_cells,19400
vaduz_prs,timed_endpoints,27310
vaduz_prs,wire_length_um,227578
vaduz_prs_eco,bench_resource_cycles,3290
vaduz_prs_eco,cell_area_um2,3299.8
vaduz_prs_eco,core_area_um2,92914.1
vaduz_prs_eco,die_area_um2,94254.6
vaduz_prs_eco,die_aspect,1.4
vaduz_prs_eco,excepted_endpoints,2279
vaduz_prs_eco,exceptions,20
vaduz_prs_eco,hold_slack_ns,0.010751
vaduz_prs_eco,max_delays_ns,0.709
vaduz_prs_eco,period_ns,0.709
vaduz_prs_eco,power_mw,185.483
vaduz_prs_eco,setup_slack_ns,0.013038
vaduz_prs_eco,synth_cells,19350
vaduz_prs_eco,timed_endpoints,27307
vaduz_prs_eco,wire_length_um,230458
