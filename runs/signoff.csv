name,figure,value
allier_ecm,bench_open_accept_cycles,9
allier_ecm,bench_phy_dwords_per_kcycle,666
allier_ecm,cell_area_um2,11739.3
allier_ecm,core_area_um2,33375.4
allier_ecm,die_area_um2,34995.7
allier_ecm,excepted_endpoints,33580
allier_ecm,exceptions,23
allier_ecm,hold_slack_ns,0.009406
allier_ecm,max_delays_ns,11.111
allier_ecm,period_ns,1.111
allier_ecm,power_mw,91.6592
allier_ecm,setup_slack_ns,0.034243
allier_ecm,synth_cells,70906
allier_ecm,timed_endpoints,70973
allier_ecm,wire_length_um,601991
