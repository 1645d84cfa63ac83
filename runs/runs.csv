run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
