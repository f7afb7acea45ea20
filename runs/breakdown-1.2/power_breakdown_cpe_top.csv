level,group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw
cpe_top,"Solvers, x and y",sequential,2159,2.745967,0.038678,0.000590,2.785235
cpe_top,"Solvers, x and y",combinational,5809,0.049681,0.069747,0.001070,0.120497
cpe_top,Fast loop,sequential,431,0.553915,0.013461,0.000116,0.567491
cpe_top,Fast loop,combinational,3393,0.034786,0.050275,0.001317,0.086377
cpe_top,Slow loop,sequential,617,0.793142,0.006931,0.000193,0.800266
cpe_top,Slow loop,combinational,2034,0.011033,0.020026,0.000587,0.031646
cpe_top,"Slow loop SRAM windows, Liberty",macro,2,5.922859,0.018224,0.257800,6.198883
cpe_top,Pass-through,clock,16,0.019107,0.027513,0.000004,0.046624
cpe_top,Pass-through,sequential,2050,3.108978,0.623260,0.000573,3.732811
cpe_top,Pass-through,combinational,2051,0.132038,1.012812,0.000387,1.145237
cpe_top,Register file and status,sequential,510,0.395961,0.000323,0.000134,0.396418
cpe_top,Register file and status,combinational,1597,0.000321,0.000404,0.000259,0.000983
cpe_top,Sum pairs and combine,sequential,721,0.921959,0.014528,0.000475,0.936961
cpe_top,Sum pairs and combine,combinational,2188,0.025161,0.035085,0.000664,0.060910
cpe_top,Coefficient broadcast,sequential,147,0.185706,0.002497,0.000040,0.188242
cpe_top,Coefficient broadcast,combinational,296,0.002027,0.007932,0.000077,0.010036
cpe_top,Dispersion update port,sequential,66,0.086904,0.000003,0.000018,0.086924
cpe_top,Dispersion update port,combinational,179,0.000036,0.000100,0.000083,0.000219
cpe_top,Reset,sequential,4,0.005323,0.000001,0.000001,0.005325
cpe_top,Reset,combinational,4,0.000000,0.000001,0.000001,0.000002
cpe_top,Partition and scan wiring,combinational,8,0.000000,0.000000,0.000000,0.000000
cpe_top,Clock tree,clock,416,1.373979,2.628523,0.000943,4.003445
cpe_top,Hold and repair buffers,combinational,18792,3.243256,12.128356,0.006319,15.377931
cpe_top,Unused spare cells,combinational,434,0.000000,0.000000,0.000045,0.000045
cpe_top,"SRAMs, assumed power",assumed,2,,,,6.300000
cpe_top,Partitions,partition,4,,,,334.593176
