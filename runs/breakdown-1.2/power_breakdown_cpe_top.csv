level,group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw
cpe_top,"Solvers, x and y",sequential,2159,2.745967,0.038678,0.000590,2.785235
cpe_top,"Solvers, x and y",combinational,5076,0.043328,0.063882,0.000837,0.108047
cpe_top,Fast loop,sequential,431,0.553915,0.013461,0.000116,0.567491
cpe_top,Fast loop,combinational,2945,0.029066,0.043828,0.001108,0.074003
cpe_top,Slow loop,sequential,617,0.793142,0.006931,0.000193,0.800266
cpe_top,Slow loop,combinational,1644,0.007664,0.013650,0.000441,0.021755
cpe_top,"Slow loop SRAM windows, Liberty",macro,2,5.922859,0.018224,0.257800,6.198883
cpe_top,Pass-through,clock,16,0.019107,0.027513,0.000004,0.046624
cpe_top,Pass-through,sequential,2050,3.108978,0.623260,0.000573,3.732811
cpe_top,Pass-through,combinational,2050,0.132031,1.012761,0.000387,1.145179
cpe_top,Register file and status,sequential,510,0.395961,0.000323,0.000134,0.396418
cpe_top,Register file and status,combinational,1546,0.000319,0.000399,0.000251,0.000968
cpe_top,Sum pairs and combine,sequential,721,0.921959,0.014528,0.000475,0.936961
cpe_top,Sum pairs and combine,combinational,1584,0.017574,0.027699,0.000425,0.045699
cpe_top,Coefficient broadcast,sequential,147,0.185706,0.002497,0.000040,0.188242
cpe_top,Coefficient broadcast,combinational,293,0.001999,0.007885,0.000077,0.009961
cpe_top,Dispersion update port,sequential,66,0.086904,0.000003,0.000018,0.086924
cpe_top,Dispersion update port,combinational,172,0.000035,0.000095,0.000075,0.000205
cpe_top,Reset,sequential,4,0.005323,0.000001,0.000001,0.005325
cpe_top,Reset,combinational,4,0.000000,0.000001,0.000001,0.000002
cpe_top,Partition and scan wiring,combinational,8,0.000000,0.000000,0.000000,0.000000
cpe_top,Clock tree,clock,416,1.373979,2.628523,0.000943,4.003445
cpe_top,Hold and repair buffers,combinational,21029,3.266322,12.154538,0.007162,15.428022
cpe_top,Unused spare cells,combinational,434,0.000000,0.000000,0.000045,0.000045
cpe_top,"SRAMs, assumed power",assumed,2,,,,6.300000
cpe_top,Partitions,partition,4,,,,334.593176
