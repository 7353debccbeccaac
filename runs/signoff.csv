name,figure,value
aldc_dre,bench_encode_mbps,155.015
aldc_dre,bench_peak_end_ns,13418.1
aldc_dre,bench_peak_start_ns,13314.9
aldc_dre,cell_area_um2,3.01824e+06
aldc_dre,core_area_um2,6.49241e+06
aldc_dre,die_area_um2,6.58927e+06
aldc_dre,excepted_endpoints,3124
aldc_dre,exceptions,10
aldc_dre,hold_slack_ns,0.078355
aldc_dre,max_delays_ns,6.451
aldc_dre,period_ns,6.451
aldc_dre,power_mw,244.73
aldc_dre,setup_slack_ns,0.234491
aldc_dre,synth_cells,121640
aldc_dre,timed_endpoints,124018
aldc_dre,wire_length_um,1.18004e+07
