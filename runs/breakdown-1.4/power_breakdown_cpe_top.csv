level,group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw
cpe_top,"Solvers, x and y",clock,6,0.003194,0.000540,0.000002,0.003736
cpe_top,"Solvers, x and y",sequential,2161,0.247313,0.039081,0.000664,0.287057
cpe_top,"Solvers, x and y",combinational,5943,0.051548,0.072725,0.001165,0.125438
cpe_top,Fast loop,sequential,431,0.554113,0.011641,0.000121,0.565874
cpe_top,Fast loop,combinational,3464,0.034461,0.050448,0.001448,0.086357
cpe_top,Slow loop,sequential,617,0.792981,0.006339,0.000188,0.799509
cpe_top,Slow loop,combinational,2204,0.012703,0.022642,0.000566,0.035912
cpe_top,"Slow loop SRAM windows, Liberty",clock,2,0.001041,0.000068,0.000001,0.001110
cpe_top,"Slow loop SRAM windows, Liberty",macro,2,0.319268,0.008699,0.257800,0.585768
cpe_top,Pass-through,clock,16,0.018982,0.028290,0.000004,0.047275
cpe_top,Pass-through,sequential,2050,3.110340,0.563550,0.000573,3.674463
cpe_top,Pass-through,combinational,2050,0.113783,0.933629,0.000336,1.047748
cpe_top,Register file and status,sequential,510,0.396436,0.000243,0.000134,0.396813
cpe_top,Register file and status,combinational,1618,0.000344,0.000666,0.000276,0.001287
cpe_top,Sum pairs and combine,sequential,721,0.922046,0.016104,0.000489,0.938639
cpe_top,Sum pairs and combine,combinational,2185,0.023593,0.033726,0.000543,0.057862
cpe_top,Coefficient broadcast,sequential,147,0.185795,0.001950,0.000040,0.187784
cpe_top,Coefficient broadcast,combinational,297,0.001874,0.005870,0.000073,0.007818
cpe_top,Dispersion update port,sequential,66,0.086898,0.000002,0.000018,0.086918
cpe_top,Dispersion update port,combinational,181,0.000035,0.000082,0.000078,0.000196
cpe_top,Reset,sequential,4,0.005376,0.000001,0.000004,0.005381
cpe_top,Reset,combinational,4,0.000000,0.000000,0.000002,0.000002
cpe_top,Partition and scan wiring,combinational,8,0.000000,0.000000,0.000000,0.000000
cpe_top,Clock tree,clock,467,1.134391,1.932275,0.001307,3.067972
cpe_top,Hold and repair buffers,combinational,22321,3.690397,12.192794,0.007196,15.890386
cpe_top,Unused spare cells,combinational,434,0.000000,0.000000,0.000045,0.000045
cpe_top,Logic that nothing reads,combinational,4,0.000032,0.000010,0.000000,0.000042
cpe_top,"SRAMs, assumed power",assumed,2,,,,6.300000
cpe_top,Partitions,partition,4,,,,250.848878
