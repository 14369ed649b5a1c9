name,figure,value
demod_chip,bench_cycles,133012
demod_chip,bench_sustained_msym_s,5.4436
demod_chip,cell_area_um2,1.02521e+06
demod_chip,core_area_um2,3.15615e+06
demod_chip,die_area_um2,6.25061e+06
demod_chip,excepted_endpoints,566
demod_chip,exceptions,21
demod_chip,hold_slack_ns,0.048717
demod_chip,max_delays_ns,7.3
demod_chip,multicycles,2
demod_chip,period_ns,7.3
demod_chip,power_mw,119.902
demod_chip,setup_slack_ns,0.242206
demod_chip,synth_cells,50385
demod_chip,timed_endpoints,43752
demod_chip,wire_length_um,2.94342e+06
demod_chip_2l,bench_cycles,126603
demod_chip_2l,bench_pre_echo_mer_db,30.2
demod_chip_2l,bench_sustained_msym_s,5.4458
demod_chip_2l,cell_area_um2,1.02964e+06
demod_chip_2l,core_area_um2,3.58798e+06
demod_chip_2l,die_area_um2,6.8675e+06
demod_chip_2l,excepted_endpoints,530
demod_chip_2l,exceptions,21
demod_chip_2l,hold_slack_ns,0.044706
demod_chip_2l,max_delays_ns,7.3
demod_chip_2l,multicycles,2
demod_chip_2l,period_ns,7.3
demod_chip_2l,power_mw,132.739
demod_chip_2l,setup_slack_ns,0.11504
demod_chip_2l,synth_cells,50232
demod_chip_2l,timed_endpoints,43916
demod_chip_2l,wire_length_um,3.18505e+06
demod_chip_2l_eco1,bench_cycles,81997
demod_chip_2l_eco1,bench_pre_echo_mer_db,30.6
demod_chip_2l_eco1,bench_sustained_msym_s,5.4441
demod_chip_2l_eco1,cell_area_um2,1.02377e+06
demod_chip_2l_eco1,core_area_um2,3.56892e+06
demod_chip_2l_eco1,die_area_um2,6.84029e+06
demod_chip_2l_eco1,excepted_endpoints,570
demod_chip_2l_eco1,exceptions,21
demod_chip_2l_eco1,hold_slack_ns,0.048387
demod_chip_2l_eco1,max_delays_ns,7.3
demod_chip_2l_eco1,multicycles,2
demod_chip_2l_eco1,period_ns,7.3
demod_chip_2l_eco1,power_mw,131.753
demod_chip_2l_eco1,setup_slack_ns,0.047308
demod_chip_2l_eco1,synth_cells,50579
demod_chip_2l_eco1,timed_endpoints,43438
demod_chip_2l_eco1,wire_length_um,3.19226e+06
demod_chip_eco1,bench_cycles,76257
demod_chip_eco1,bench_sustained_msym_s,5.4461
demod_chip_eco1,cell_area_um2,1.02018e+06
demod_chip_eco1,core_area_um2,3.14345e+06
demod_chip_eco1,die_area_um2,6.23246e+06
demod_chip_eco1,excepted_endpoints,530
demod_chip_eco1,exceptions,21
demod_chip_eco1,hold_slack_ns,0.047843
demod_chip_eco1,max_delays_ns,7.3
demod_chip_eco1,multicycles,2
demod_chip_eco1,period_ns,7.3
demod_chip_eco1,power_mw,117.99
demod_chip_eco1,setup_slack_ns,0.132848
demod_chip_eco1,synth_cells,48837
demod_chip_eco1,timed_endpoints,43273
demod_chip_eco1,wire_length_um,2.94762e+06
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
ffe_lane_eco1,cell_area_um2,134315
ffe_lane_eco1,core_area_um2,251636
ffe_lane_eco1,die_area_um2,382243
ffe_lane_eco1,excepted_endpoints,0
ffe_lane_eco1,exceptions,4
ffe_lane_eco1,hold_slack_ns,0.060911
ffe_lane_eco1,period_ns,7.3
ffe_lane_eco1,power_mw,15.5369
ffe_lane_eco1,setup_slack_ns,0.719614
ffe_lane_eco1,synth_cells,6078
ffe_lane_eco1,timed_endpoints,6626
ffe_lane_eco1,wire_length_um,318540
