name,figure,value
demod_chip,cell_area_um2,1.003e+06
demod_chip,clock_latency_ns,2.30239
demod_chip,clock_skew_ns,0.802449
demod_chip,clock_slew_ps,61.192
demod_chip,core_area_um2,3.0545e+06
demod_chip,die_area_um2,6.1055e+06
demod_chip,hold_slack_ns,0.039679
demod_chip,period_ns,7.3
demod_chip,port_skew_ns,0.141425
demod_chip,setup_slack_ns,-16.9532
demod_chip,wire_length_um,2.823e+06
ffe_lane,cell_area_um2,133172
ffe_lane,core_area_um2,251636
ffe_lane,die_area_um2,382243
ffe_lane,excepted_endpoints,0
ffe_lane,exceptions,4
ffe_lane,hold_slack_ns,0.060911
ffe_lane,period_ns,7.3
ffe_lane,power_mw,15.5364
ffe_lane,setup_slack_ns,0.719561
ffe_lane,synth_cells,6078
ffe_lane,timed_endpoints,6626
ffe_lane,wire_length_um,317853
