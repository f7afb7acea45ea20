level,group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw
cpe_part,Lane CORDIC,sequential,2512,4.442068,0.821235,0.000777,5.264080
cpe_part,Lane CORDIC,combinational,12920,1.897912,2.266002,0.004472,4.168386
cpe_part,Lane phase unwrap,sequential,516,0.908456,0.080062,0.000140,0.988657
cpe_part,Lane phase unwrap,combinational,1263,0.110164,0.133022,0.000275,0.243461
cpe_part,Lane evaluators and weights,sequential,1648,2.915709,0.560370,0.000490,3.476569
cpe_part,Lane evaluators and weights,combinational,14129,2.123454,2.627797,0.005875,4.757126
cpe_part,Lane running sums,sequential,656,0.596718,0.133430,0.000189,0.730336
cpe_part,Lane running sums,combinational,3114,0.449053,0.450573,0.000737,0.900363
cpe_part,Lane other registers,clock,8,0.007739,0.005396,0.000002,0.013138
cpe_part,Lane other registers,sequential,192,0.344813,0.059531,0.000064,0.404408
cpe_part,Lane other registers,combinational,114,0.009097,0.030172,0.000022,0.039291
cpe_part,Lane history,clock,16,0.008462,0.001326,0.000005,0.009792
cpe_part,Lane history,sequential,2544,1.630647,0.112212,0.000777,1.743636
cpe_part,Lane history,combinational,7822,0.389576,0.622557,0.002553,1.014686
cpe_part,"Lane history SRAMs, Liberty",clock,8,0.007291,0.001119,0.000002,0.008412
cpe_part,"Lane history SRAMs, Liberty",macro,8,5.579082,0.076722,1.031200,6.687004
cpe_part,Reduction,clock,2,0.001056,0.000171,0.000001,0.001227
cpe_part,Reduction,sequential,354,0.061045,0.005623,0.000107,0.066774
cpe_part,Reduction,combinational,1886,0.118081,0.224347,0.000472,0.342899
cpe_part,Coefficient path,clock,2,0.001063,0.000174,0.000001,0.001237
cpe_part,Coefficient path,sequential,484,0.288617,0.010324,0.000290,0.299231
cpe_part,Coefficient path,combinational,549,0.007462,0.011302,0.000172,0.018936
cpe_part,Partition control,sequential,142,0.232731,0.021504,0.000076,0.254311
cpe_part,Partition control,combinational,212,0.005580,0.006261,0.000124,0.011966
cpe_part,Clock tree,clock,391,1.080537,2.555750,0.001310,3.637598
cpe_part,Hold and repair buffers,combinational,5941,0.648125,1.778109,0.002404,2.428637
cpe_part,Unused spare cells,combinational,560,0.000000,0.000000,0.000058,0.000058
cpe_part,"SRAMs, assumed power",assumed,8,,,,25.200000
