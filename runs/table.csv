run,level,stage,commit,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells
top-place-1,cpe_top,4_place,de453d6,-155.1,-16769.7,2.0,773,,,
top-place-2,cpe_top,4_place,228f8c9,-133.5,-10500.2,0.0,246,,4961.2,34860
