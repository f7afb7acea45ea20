level,group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw
cpe_top,"Solvers, x and y",clock,6,0.002612,0.000248,0.000002,0.002862
cpe_top,"Solvers, x and y",sequential,2161,0.123048,0.018502,0.000689,0.142239
cpe_top,"Solvers, x and y",combinational,6011,0.024401,0.033314,0.000985,0.058700
cpe_top,Fast loop,sequential,431,0.521394,0.005798,0.000116,0.527307
cpe_top,Fast loop,combinational,3259,0.015762,0.022610,0.000980,0.039352
cpe_top,Slow loop,sequential,617,0.753164,0.002458,0.000193,0.755815
cpe_top,Slow loop,combinational,2052,0.005160,0.008943,0.000523,0.014626
cpe_top,"Slow loop SRAM windows, Liberty",clock,2,0.000860,0.000033,0.000001,0.000894
cpe_top,"Slow loop SRAM windows, Liberty",macro,2,0.153836,0.004337,0.257800,0.415973
cpe_top,Pass-through,clock,16,0.018130,0.028430,0.000004,0.046564
cpe_top,Pass-through,sequential,2050,2.974764,0.454827,0.000573,3.430164
cpe_top,Pass-through,combinational,2050,0.101775,0.783112,0.000320,0.885207
cpe_top,Register file and status,sequential,510,0.377976,0.000091,0.000134,0.378201
cpe_top,Register file and status,combinational,1593,0.000102,0.000164,0.000264,0.000529
cpe_top,Sum pairs and combine,sequential,721,0.869520,0.005976,0.000483,0.875978
cpe_top,Sum pairs and combine,combinational,2100,0.011271,0.016664,0.000516,0.028452
cpe_top,Coefficient broadcast,sequential,147,0.175372,0.000982,0.000040,0.176393
cpe_top,Coefficient broadcast,combinational,299,0.000897,0.002621,0.000053,0.003572
cpe_top,Dispersion update port,sequential,66,0.083082,0.000001,0.000018,0.083100
cpe_top,Dispersion update port,combinational,222,0.000079,0.000305,0.000056,0.000440
cpe_top,Reset,sequential,4,0.005140,0.000001,0.000004,0.005145
cpe_top,Partition and scan wiring,combinational,8,0.000000,0.000000,0.000000,0.000000
cpe_top,Clock tree,clock,460,1.105106,1.799222,0.001371,2.905698
cpe_top,Hold and repair buffers,combinational,25298,3.632205,11.497589,0.006823,15.136617
cpe_top,Unused spare cells,combinational,434,0.000000,0.000000,0.000045,0.000045
cpe_top,"SRAMs, assumed power",assumed,2,,,,6.000000
cpe_top,Partitions,partition,4,,,,172.665655
