level,group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw
cpe_part,Lane CORDIC,sequential,2512,4.441616,0.823876,0.000768,5.266259
cpe_part,Lane CORDIC,combinational,12688,1.919994,2.246251,0.004417,4.170662
cpe_part,Lane phase unwrap,sequential,516,0.908241,0.081278,0.000140,0.989658
cpe_part,Lane phase unwrap,combinational,1236,0.106910,0.131867,0.000273,0.239049
cpe_part,Lane evaluators and weights,sequential,1648,2.916044,0.600427,0.000494,3.516964
cpe_part,Lane evaluators and weights,combinational,13713,2.127248,2.648037,0.006203,4.781488
cpe_part,Lane running sums,sequential,656,0.982674,0.131010,0.000178,1.113861
cpe_part,Lane running sums,combinational,2941,0.427876,0.417844,0.000712,0.846431
cpe_part,Lane other registers,sequential,192,0.344938,0.061624,0.000068,0.406630
cpe_part,Lane other registers,combinational,91,0.008027,0.020280,0.000018,0.028325
cpe_part,Lane history,sequential,2544,3.342074,0.104217,0.000743,3.447034
cpe_part,Lane history,combinational,7718,0.381916,0.488009,0.002427,0.872352
cpe_part,"Lane history SRAMs, Liberty",macro,8,23.778990,0.158273,1.031200,24.968463
cpe_part,Reduction,clock,2,0.001054,0.000169,0.000001,0.001224
cpe_part,Reduction,sequential,354,0.061167,0.006534,0.000107,0.067808
cpe_part,Reduction,combinational,1807,0.105396,0.227374,0.000469,0.333238
cpe_part,Coefficient path,clock,2,0.001060,0.000183,0.000001,0.001243
cpe_part,Coefficient path,sequential,484,0.289235,0.010029,0.000309,0.299573
cpe_part,Coefficient path,combinational,555,0.006674,0.007646,0.000221,0.014542
cpe_part,Partition control,sequential,142,0.235237,0.021176,0.000088,0.256501
cpe_part,Partition control,combinational,152,0.005581,0.006143,0.000025,0.011750
cpe_part,Clock tree,clock,360,1.152077,3.266974,0.000871,4.419922
cpe_part,Hold and repair buffers,combinational,5337,0.572230,1.820615,0.002412,2.395257
cpe_part,Unused spare cells,combinational,560,0.000000,0.000000,0.000058,0.000058
cpe_part,"SRAMs, assumed power",assumed,8,,,,25.200000
