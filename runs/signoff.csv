name,figure,value
kdpd_slice,cell_area_um2,15308.9
kdpd_slice,core_area_um2,39461.2
kdpd_slice,die_area_um2,39922.6
kdpd_slice,excepted_endpoints,0
kdpd_slice,exceptions,2
kdpd_slice,hold_slack_ns,0.005773
kdpd_slice,period_ns,0.74
kdpd_slice,power_mw,85.7676
kdpd_slice,setup_slack_ns,-0.005978
kdpd_slice,synth_cells,89752
kdpd_slice,timed_endpoints,85581
kdpd_slice,wire_length_um,771013
