level,group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw
cpe_top,"Solvers, x and y",clock,6,0.002612,0.000248,0.000002,0.002862
cpe_top,"Solvers, x and y",sequential,2161,0.123047,0.018519,0.000689,0.142255
cpe_top,"Solvers, x and y",combinational,6011,0.024400,0.033290,0.000985,0.058676
cpe_top,Fast loop,sequential,431,0.521394,0.005748,0.000116,0.527258
cpe_top,Fast loop,combinational,3259,0.015762,0.022613,0.000980,0.039355
cpe_top,Slow loop,sequential,617,0.753165,0.002457,0.000193,0.755815
cpe_top,Slow loop,combinational,2052,0.005159,0.008943,0.000523,0.014625
cpe_top,"Slow loop SRAM windows, Liberty",clock,2,0.000860,0.000033,0.000001,0.000894
cpe_top,"Slow loop SRAM windows, Liberty",macro,2,0.153836,0.004337,0.257800,0.415973
cpe_top,Pass-through,clock,16,0.018130,0.028429,0.000004,0.046563
cpe_top,Pass-through,sequential,2050,2.974693,0.454093,0.000573,3.429359
cpe_top,Pass-through,combinational,2050,0.101764,0.783125,0.000320,0.885208
cpe_top,Register file and status,sequential,510,0.377978,0.000091,0.000134,0.378203
cpe_top,Register file and status,combinational,1593,0.000102,0.000163,0.000264,0.000529
cpe_top,Sum pairs and combine,sequential,721,0.869518,0.005972,0.000483,0.875973
cpe_top,Sum pairs and combine,combinational,2100,0.011274,0.016524,0.000516,0.028314
cpe_top,Coefficient broadcast,sequential,147,0.175372,0.000989,0.000040,0.176400
cpe_top,Coefficient broadcast,combinational,299,0.000897,0.002621,0.000053,0.003571
cpe_top,Dispersion update port,sequential,66,0.083082,0.000001,0.000018,0.083100
cpe_top,Dispersion update port,combinational,222,0.000079,0.000305,0.000056,0.000440
cpe_top,Reset,sequential,4,0.005140,0.000001,0.000004,0.005145
cpe_top,Partition and scan wiring,combinational,8,0.000000,0.000000,0.000000,0.000000
cpe_top,Clock tree,clock,460,1.105098,1.798202,0.001371,2.904671
cpe_top,Hold and repair buffers,combinational,24667,3.587074,11.478366,0.006824,15.072264
cpe_top,Unused spare cells,combinational,434,0.000000,0.000000,0.000045,0.000045
cpe_top,"SRAMs, assumed power",assumed,2,,,,6.000000
cpe_top,Partitions,partition,4,,,,172.665655
