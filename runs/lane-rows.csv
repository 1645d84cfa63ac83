run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
lane-place-1a,lane,place,123.8,0.0,,,,1985.2,9592,8e96bb8
lane-place-1b,lane,place,106.0,0.0,,,,2197.5,10748,8e96bb8
lane-place-2,lane,place,104.5,0.0,,,,2200.6,10752,6ad6480
