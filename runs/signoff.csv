name,figure,value
allier_ecm,bench_open_accept_cycles,9
allier_ecm,bench_phy_dwords_per_kcycle,666
allier_ecm,cell_area_um2,11761.4
allier_ecm,core_area_um2,33375.4
allier_ecm,die_area_um2,34995.7
allier_ecm,excepted_endpoints,33518
allier_ecm,exceptions,19
allier_ecm,hold_slack_ns,0.00911
allier_ecm,max_delays_ns,11.111
allier_ecm,period_ns,1.111
allier_ecm,power_mw,91.8934
allier_ecm,setup_slack_ns,0.033626
allier_ecm,synth_cells,70700
allier_ecm,timed_endpoints,70894
allier_ecm,wire_length_um,603821
