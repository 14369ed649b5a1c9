run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct
ffe_lane-place-1,ffe_lane,place,0.000,0.000,-0.642,,,327640,7036,64.3
ffe_lane-place-2,ffe_lane,place,0.000,0.000,-0.626,,,327640,6969,64.5
ffe_lane-route-1,ffe_lane,place,0.000,0.000,-0.394,,,327640,7184,65.1
ffe_lane-route-1,ffe_lane,cts,0.000,0.000,0.055,,,327640,7420,67.2
ffe_lane-route-1,ffe_lane,route,0.000,0.000,0.060,0,0,327640,7424,67.2
ffe_lane-route-1,ffe_lane,signoff,0.000,0.000,0.042,0,0,327640,7424,67.2
ffe_lane-record-1,ffe_lane,place,0.000,0.000,-0.363,,,327640,7093,64.5
ffe_lane-record-1,ffe_lane,route,0.000,0.000,0.077,0,0,327640,7361,66.8
ffe_lane-record-1,ffe_lane,signoff,0.000,0.000,0.060,0,0,327640,7361,66.8
demod_chip-place-1,demod_chip,place,-14.400,-14.400,-0.574,,,6831216,66389,48.2
demod_chip-cts-1,demod_chip,cts,-14.360,-20.410,0.052,,,6831216,69246,49.9
demod_chip-place-2,demod_chip,place,-14.397,-14.397,-0.396,,,6114528,55372,51.8
demod_chip-cts-2,demod_chip,cts,-14.357,-14.357,0.053,,,6114528,57309,53.3
demod_chip-route-1,demod_chip,global_route,-14.355,-14.355,-0.220,0,,6114528,57309,53.3
demod_chip-route-1,demod_chip,route,-14.350,-14.350,0.055,0,0,6114528,57738,53.5
demod_chip-route-1,ffe_lane,route,0.000,0.000,0.063,0,0,327640,7356,
demod_chip-signoff-1,demod_chip,cts,-17.100,-17.100,0.051,,,6105456,56041,52.9
demod_chip-signoff-1,demod_chip,global_route,-16.987,-16.987,-0.209,0,,6105456,56041,52.9
demod_chip-signoff-1,demod_chip,route,-16.963,-16.963,0.040,0,0,6105456,56790,53.5
demod_chip-signoff-1,demod_chip,signoff,-16.953,-16.953,0.040,0,0,6105456,56790,53.5
demod_chip-signoff-4,demod_chip,place,0.000,0.000,-0.403,,,6196176,,51.1
demod_chip-signoff-4,demod_chip,cts,0.000,0.000,0.050,,,6196176,,52.9
demod_chip-signoff-4,demod_chip,global_route,0.000,0.000,-0.060,0,,6196176,,52.9
demod_chip-signoff-4,demod_chip,route,0.000,0.000,0.047,0,0,6196176,,53.1
demod_chip-signoff-5,demod_chip,place,0.000,0.000,-0.396,,,6232464,,51.1
demod_chip-signoff-5,demod_chip,cts,0.000,0.000,0.035,,,6232464,,52.7
demod_chip-signoff-5,demod_chip,global_route,0.000,0.000,-0.042,0,,6232464,,52.7
demod_chip-signoff-5,demod_chip,route,0.000,0.000,0.049,0,,6232464,49233,53.2
demod_chip-timing-range-1,demod_chip,unit_bench,,,,,,,,
demod_chip-handoff-1,demod_chip,handoff,0.000,0.000,0.049,0,0,6232464,,53.2
demod_chip-bench-3,demod_chip,bench,,,,,,,,
demod_chip-fill-1,demod_chip,fill,0.000,0.000,0.055,0,0,6232464,,53.2
demod_chip-signoff-6,demod_chip,route,0.000,0.000,0.034,0,0,6232464,49233,53.2
ffe_lane-signoff-6,ffe_lane,route,0.000,0.000,0.061,0,0,382243,6078,52.9
demod_chip-release-1,demod_chip,release,0.000,0.000,0.034,0,0,6232464,49233,53.2
ffe_lane-release-1,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
demod_chip_2l-layout-1,demod_chip_2l,route,0.000,0.000,0.061,0,0,6867504,50460,53.1
demod_chip-bench-4,demod_chip,bench,,,,,,,,
demod_chip_2l-bench-1,demod_chip_2l,bench,,,,,,,,
demod_chip_2l-signoff-1,demod_chip_2l,route,0.000,0.000,0.050,0,0,6867504,50428,53.1
demod_chip_2l-gatesim-1,demod_chip_2l,route,0.000,0.000,0.054,0,,6867504,,52.9
demod_chip_2l-signoff-2,demod_chip_2l,release,0.000,0.000,0.046,0,0,6840288,49381,53.0
release-1.1,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
release-1.1,demod_chip,release,0.000,0.000,0.034,0,0,6232464,49233,53.2
release-1.1,demod_chip_2l,release,0.000,0.000,0.046,0,0,6840288,49381,53.0
release-1.2,ffe_lane_eco1,release,0.000,0.000,0.061,0,0,382243,6078,53.4
release-1.2,demod_chip_eco1,release,0.000,0.000,0.048,0,0,6232464,48837,53.5
release-1.2,demod_chip_2l_eco1,release,0.000,0.000,0.048,0,0,6840288,50579,53.5
revision-c-1,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
revision-c-1,demod_chip,release,0.000,0.000,0.032,0,0,6232464,49148,53.5
revision-c-1,demod_chip_2l,release,0.000,0.000,0.056,0,0,6876576,49856,53.2
revision-c-2,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
revision-c-2,demod_chip,release,0.000,0.000,0.025,0,0,6232464,49363,53.6
revision-c-2,demod_chip_2l,release,0.000,0.000,0.063,0,0,6876576,50221,53.6
revision-c-3,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
revision-c-3,demod_chip,release,0.000,0.000,0.024,0,0,6232464,49363,53.2
revision-c-3,demod_chip_2l,release,0.000,0.000,0.059,0,0,6876576,50221,53.2
revision-c-4,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
revision-c-4,demod_chip,release,0.000,0.000,0.064,0,0,6232464,50636,53.3
revision-c-4,demod_chip_2l,release,0.000,0.000,0.003,0,0,6876576,50305,53.5
revision-c-5,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
revision-c-5,demod_chip,release,0.000,0.000,0.056,0,0,6232464,50958,53.5
revision-c-5,demod_chip_2l,release,0.000,0.000,0.041,0,0,6903792,50960,53.2
revision-c-6,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
revision-c-6,demod_chip,release,0.000,0.000,0.038,0,0,6250608,49631,52.9
revision-c-6,demod_chip_2l,release,0.000,0.000,0.016,0,0,6867504,50478,53.3
revision-c-7,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
revision-c-7,demod_chip,release,0.000,0.000,0.049,0,0,6250608,50385,53.2
revision-c-7,demod_chip_2l,release,0.000,0.000,0.047,0,0,6867504,50232,53.4
revision-c-8,ffe_lane,release,0.000,0.000,0.061,0,0,382243,6078,52.9
revision-c-8,demod_chip,release,0.000,0.000,0.046,0,0,6250608,50385,53.2
revision-c-8,demod_chip_2l,release,0.000,0.000,0.045,0,0,6867504,50232,53.4
