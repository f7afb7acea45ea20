level,group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw
cpe_part,Lane CORDIC,sequential,1256,2.126460,0.431219,0.000426,2.558104
cpe_part,Lane CORDIC,combinational,6512,0.876125,1.136801,0.001531,2.014457
cpe_part,Lane phase unwrap,sequential,258,0.424804,0.055012,0.000072,0.479888
cpe_part,Lane phase unwrap,combinational,879,0.051714,0.078493,0.000224,0.130431
cpe_part,Lane evaluators and weights,sequential,824,1.383151,0.306210,0.000281,1.689643
cpe_part,Lane evaluators and weights,combinational,7511,0.998341,1.370943,0.001794,2.371078
cpe_part,Lane running sums,sequential,340,0.293359,0.085630,0.000120,0.379110
cpe_part,Lane running sums,combinational,1755,0.222430,0.230155,0.000348,0.452933
cpe_part,Lane other registers,clock,4,0.003608,0.003007,0.000001,0.006615
cpe_part,Lane other registers,sequential,96,0.165026,0.036425,0.000045,0.201496
cpe_part,Lane other registers,combinational,63,0.004379,0.025915,0.000013,0.030307
cpe_part,Lane history,clock,16,0.006865,0.000654,0.000005,0.007525
cpe_part,Lane history,sequential,2020,0.796263,0.061132,0.000638,0.858032
cpe_part,Lane history,combinational,6386,0.226171,0.350675,0.001029,0.577874
cpe_part,"Lane history SRAMs, Liberty",clock,8,0.005043,0.000539,0.000002,0.005584
cpe_part,"Lane history SRAMs, Liberty",macro,8,2.717401,0.059947,1.031200,3.808548
cpe_part,Reduction,clock,2,0.000862,0.000081,0.000001,0.000944
cpe_part,Reduction,sequential,354,0.038866,0.003422,0.000107,0.042395
cpe_part,Reduction,combinational,923,0.040476,0.052614,0.000190,0.093280
cpe_part,Coefficient path,clock,2,0.000865,0.000082,0.000001,0.000948
cpe_part,Coefficient path,sequential,484,0.251765,0.006819,0.000252,0.258836
cpe_part,Coefficient path,combinational,536,0.003093,0.004845,0.000079,0.008017
cpe_part,Partition control,sequential,168,0.255595,0.027915,0.000112,0.283622
cpe_part,Partition control,combinational,219,0.005930,0.010976,0.000073,0.016979
cpe_part,Clock tree,clock,386,0.620709,1.374794,0.001148,1.996651
cpe_part,Hold and repair buffers,combinational,3466,0.275529,0.616327,0.001227,0.893083
cpe_part,Unused spare cells,combinational,336,0.000000,0.000000,0.000035,0.000035
cpe_part,"SRAMs, assumed power",assumed,8,,,,24.000000
