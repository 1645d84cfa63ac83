run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
lane-place-1a,lane,place,123.8,0.0,,,,1985.2,9592,8e96bb8
lane-place-1b,lane,place,106.0,0.0,,,,2197.5,10748,8e96bb8
lane-place-2,lane,place,104.5,0.0,,,,2200.6,10752,6ad6480
lane-route-1a,lane,cts,71.3,0.0,10.0,,,2265.7,11306,752907c
lane-route-1a,lane,route,81.2,0.0,-1.8,0,0,2291.6,11614,752907c
lane-route-1b,lane,cts,70.0,0.0,10.0,,,2292.2,11624,752907c
lane-route-1b,lane,route,80.4,0.0,6.2,0,0,2313.4,11893,752907c
