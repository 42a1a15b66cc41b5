run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01_synth_first,4ff355a,synthesis,,,,,,17130,99299,first full synthesis with three passes and four-entry queues (area with macros)
r02_floorplan_3pass,05e9f59,floorplan,-10525,,,,,20805,145244,three passes before sharing; unbuffered fanout of 730 on extrap_predict_event
r03_sweep_n2,156c708,synthesis,,,,,,13990,62801,pass-count sweep: two passes
r03_sweep_n3,156c708,synthesis,,,,,,15717,75789,pass-count sweep: three passes
r03_sweep_n4,156c708,synthesis,,,,,,17421,88731,pass-count sweep: four passes
r04_place_global_n2,a921af1,global placement,-1892,-155028,-12,,,10682,72484,two passes; timing-driven global placement before repair; worst path is an unrepaired slew into a stub-bank read enable
