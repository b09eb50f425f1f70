run,commit,stage reached,cells,area_um2,WNS_ps,TNS_ps,hold_WNS_ps,overflow,DRC,record
