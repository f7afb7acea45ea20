# Bump feed points of cpe_top, written by flow/cpe_top/pdn.tcl
[power]
sources.VDD = [["M9", 67.880, 2.000], ["M9", 67.880, 4.000], ["M9", 67.880, 6.000], ["M9", 67.880, 8.000], ["M9", 67.880, 10.000], ["M9", 67.880, 12.000], ["M9", 67.880, 36.560], ["M9", 67.880, 38.560], ["M9", 67.880, 40.560], ["M9", 67.880, 42.560], ["M9", 67.880, 44.560], ["M9", 67.880, 46.560], ["M9", 67.880, 71.120], ["M9", 67.880, 73.120], ["M9", 67.880, 75.120], ["M9", 67.880, 77.120], ["M9", 67.880, 79.120], ["M9", 67.880, 81.120], ["M9", 67.880, 105.680], ["M9", 67.880, 107.680], ["M9", 67.880, 109.680], ["M9", 67.880, 111.680], ["M9", 67.880, 113.680], ["M9", 67.880, 115.680], ["M9", 67.880, 140.240], ["M9", 67.880, 142.240], ["M9", 67.880, 144.240], ["M9", 67.880, 146.240], ["M9", 67.880, 148.240], ["M9", 67.880, 150.240], ["M9", 67.880, 174.800], ["M9", 67.880, 176.800], ["M9", 67.880, 178.800], ["M9", 67.880, 180.800], ["M9", 67.880, 182.800], ["M9", 67.880, 184.800], ["M9", 67.880, 209.360], ["M9", 67.880, 211.360], ["M9", 67.880, 213.360], ["M9", 67.880, 215.360], ["M9", 67.880, 217.360], ["M9", 67.880, 219.360], ["M9", 67.880, 243.920], ["M9", 67.880, 245.920], ["M9", 67.880, 247.920], ["M9", 67.880, 249.920], ["M9", 67.880, 251.920], ["M9", 67.880, 253.920], ["M9", 137.000, 27.920], ["M9", 137.000, 29.920], ["M9", 137.000, 31.920], ["M9", 137.000, 33.920], ["M9", 137.000, 35.920], ["M9", 137.000, 37.920], ["M9", 137.000, 62.480], ["M9", 137.000, 64.480], ["M9", 137.000, 66.480], ["M9", 137.000, 68.480], ["M9", 137.000, 70.480], ["M9", 137.000, 72.480], ["M9", 137.000, 97.040], ["M9", 137.000, 99.040], ["M9", 137.000, 101.040], ["M9", 137.000, 103.040], ["M9", 137.000, 105.040], ["M9", 137.000, 107.040], ["M9", 137.000, 131.600], ["M9", 137.000, 133.600], ["M9", 137.000, 135.600], ["M9", 137.000, 137.600], ["M9", 137.000, 139.600], ["M9", 137.000, 141.600], ["M9", 137.000, 166.160], ["M9", 137.000, 168.160], ["M9", 137.000, 170.160], ["M9", 137.000, 172.160], ["M9", 137.000, 174.160], ["M9", 137.000, 176.160], ["M9", 137.000, 200.720], ["M9", 137.000, 202.720], ["M9", 137.000, 204.720], ["M9", 137.000, 206.720], ["M9", 137.000, 208.720], ["M9", 137.000, 210.720], ["M9", 137.000, 235.280], ["M9", 137.000, 237.280], ["M9", 137.000, 239.280], ["M9", 137.000, 241.280], ["M9", 137.000, 243.280], ["M9", 137.000, 245.280], ["M9", 206.120, 2.000], ["M9", 206.120, 4.000], ["M9", 206.120, 6.000], ["M9", 206.120, 8.000], ["M9", 206.120, 10.000], ["M9", 206.120, 12.000], ["M9", 206.120, 36.560], ["M9", 206.120, 38.560], ["M9", 206.120, 40.560], ["M9", 206.120, 42.560], ["M9", 206.120, 44.560], ["M9", 206.120, 46.560], ["M9", 206.120, 71.120], ["M9", 206.120, 73.120], ["M9", 206.120, 75.120], ["M9", 206.120, 77.120], ["M9", 206.120, 79.120], ["M9", 206.120, 81.120], ["M9", 206.120, 105.680], ["M9", 206.120, 107.680], ["M9", 206.120, 109.680], ["M9", 206.120, 111.680], ["M9", 206.120, 113.680], ["M9", 206.120, 115.680], ["M9", 206.120, 140.240], ["M9", 206.120, 142.240], ["M9", 206.120, 144.240], ["M9", 206.120, 146.240], ["M9", 206.120, 148.240], ["M9", 206.120, 150.240], ["M9", 206.120, 174.800], ["M9", 206.120, 176.800], ["M9", 206.120, 178.800], ["M9", 206.120, 180.800], ["M9", 206.120, 182.800], ["M9", 206.120, 184.800], ["M9", 206.120, 209.360], ["M9", 206.120, 211.360], ["M9", 206.120, 213.360], ["M9", 206.120, 215.360], ["M9", 206.120, 217.360], ["M9", 206.120, 219.360], ["M9", 206.120, 243.920], ["M9", 206.120, 245.920], ["M9", 206.120, 247.920], ["M9", 206.120, 249.920], ["M9", 206.120, 251.920], ["M9", 206.120, 253.920], ["M9", 266.600, 27.920], ["M9", 266.600, 29.920], ["M9", 266.600, 31.920], ["M9", 266.600, 33.920], ["M9", 266.600, 35.920], ["M9", 266.600, 37.920], ["M9", 266.600, 62.480], ["M9", 266.600, 64.480], ["M9", 266.600, 66.480], ["M9", 266.600, 68.480], ["M9", 266.600, 70.480], ["M9", 266.600, 72.480], ["M9", 266.600, 97.040], ["M9", 266.600, 99.040], ["M9", 266.600, 101.040], ["M9", 266.600, 103.040], ["M9", 266.600, 105.040], ["M9", 266.600, 107.040], ["M9", 266.600, 131.600], ["M9", 266.600, 133.600], ["M9", 266.600, 135.600], ["M9", 266.600, 137.600], ["M9", 266.600, 139.600], ["M9", 266.600, 141.600], ["M9", 266.600, 166.160], ["M9", 266.600, 168.160], ["M9", 266.600, 170.160], ["M9", 266.600, 172.160], ["M9", 266.600, 174.160], ["M9", 266.600, 176.160], ["M9", 266.600, 200.720], ["M9", 266.600, 202.720], ["M9", 266.600, 204.720], ["M9", 266.600, 206.720], ["M9", 266.600, 208.720], ["M9", 266.600, 210.720], ["M9", 266.600, 235.280], ["M9", 266.600, 237.280], ["M9", 266.600, 239.280], ["M9", 266.600, 241.280], ["M9", 266.600, 243.280], ["M9", 266.600, 245.280], ["M9", 335.720, 2.000], ["M9", 335.720, 4.000], ["M9", 335.720, 6.000], ["M9", 335.720, 8.000], ["M9", 335.720, 10.000], ["M9", 335.720, 12.000], ["M9", 335.720, 36.560], ["M9", 335.720, 38.560], ["M9", 335.720, 40.560], ["M9", 335.720, 42.560], ["M9", 335.720, 44.560], ["M9", 335.720, 46.560], ["M9", 335.720, 71.120], ["M9", 335.720, 73.120], ["M9", 335.720, 75.120], ["M9", 335.720, 77.120], ["M9", 335.720, 79.120], ["M9", 335.720, 81.120], ["M9", 335.720, 105.680], ["M9", 335.720, 107.680], ["M9", 335.720, 109.680], ["M9", 335.720, 111.680], ["M9", 335.720, 113.680], ["M9", 335.720, 115.680], ["M9", 335.720, 140.240], ["M9", 335.720, 142.240], ["M9", 335.720, 144.240], ["M9", 335.720, 146.240], ["M9", 335.720, 148.240], ["M9", 335.720, 150.240], ["M9", 335.720, 174.800], ["M9", 335.720, 176.800], ["M9", 335.720, 178.800], ["M9", 335.720, 180.800], ["M9", 335.720, 182.800], ["M9", 335.720, 184.800], ["M9", 335.720, 209.360], ["M9", 335.720, 211.360], ["M9", 335.720, 213.360], ["M9", 335.720, 215.360], ["M9", 335.720, 217.360], ["M9", 335.720, 219.360], ["M9", 335.720, 243.920], ["M9", 335.720, 245.920], ["M9", 335.720, 247.920], ["M9", 335.720, 249.920], ["M9", 335.720, 251.920], ["M9", 335.720, 253.920], ["M9", 404.840, 27.920], ["M9", 404.840, 29.920], ["M9", 404.840, 31.920], ["M9", 404.840, 33.920], ["M9", 404.840, 35.920], ["M9", 404.840, 37.920], ["M9", 404.840, 62.480], ["M9", 404.840, 64.480], ["M9", 404.840, 66.480], ["M9", 404.840, 68.480], ["M9", 404.840, 70.480], ["M9", 404.840, 72.480], ["M9", 404.840, 97.040], ["M9", 404.840, 99.040], ["M9", 404.840, 101.040], ["M9", 404.840, 103.040], ["M9", 404.840, 105.040], ["M9", 404.840, 107.040], ["M9", 404.840, 131.600], ["M9", 404.840, 133.600], ["M9", 404.840, 135.600], ["M9", 404.840, 137.600], ["M9", 404.840, 139.600], ["M9", 404.840, 141.600], ["M9", 404.840, 166.160], ["M9", 404.840, 168.160], ["M9", 404.840, 170.160], ["M9", 404.840, 172.160], ["M9", 404.840, 174.160], ["M9", 404.840, 176.160], ["M9", 404.840, 200.720], ["M9", 404.840, 202.720], ["M9", 404.840, 204.720], ["M9", 404.840, 206.720], ["M9", 404.840, 208.720], ["M9", 404.840, 210.720], ["M9", 404.840, 235.280], ["M9", 404.840, 237.280], ["M9", 404.840, 239.280], ["M9", 404.840, 241.280], ["M9", 404.840, 243.280], ["M9", 404.840, 245.280], ["M9", 473.960, 2.000], ["M9", 473.960, 4.000], ["M9", 473.960, 6.000], ["M9", 473.960, 8.000], ["M9", 473.960, 10.000], ["M9", 473.960, 12.000], ["M9", 473.960, 36.560], ["M9", 473.960, 38.560], ["M9", 473.960, 40.560], ["M9", 473.960, 42.560], ["M9", 473.960, 44.560], ["M9", 473.960, 46.560], ["M9", 473.960, 71.120], ["M9", 473.960, 73.120], ["M9", 473.960, 75.120], ["M9", 473.960, 77.120], ["M9", 473.960, 79.120], ["M9", 473.960, 81.120], ["M9", 473.960, 105.680], ["M9", 473.960, 107.680], ["M9", 473.960, 109.680], ["M9", 473.960, 111.680], ["M9", 473.960, 113.680], ["M9", 473.960, 115.680], ["M9", 473.960, 140.240], ["M9", 473.960, 142.240], ["M9", 473.960, 144.240], ["M9", 473.960, 146.240], ["M9", 473.960, 148.240], ["M9", 473.960, 150.240], ["M9", 473.960, 174.800], ["M9", 473.960, 176.800], ["M9", 473.960, 178.800], ["M9", 473.960, 180.800], ["M9", 473.960, 182.800], ["M9", 473.960, 184.800], ["M9", 473.960, 209.360], ["M9", 473.960, 211.360], ["M9", 473.960, 213.360], ["M9", 473.960, 215.360], ["M9", 473.960, 217.360], ["M9", 473.960, 219.360], ["M9", 473.960, 243.920], ["M9", 473.960, 245.920], ["M9", 473.960, 247.920], ["M9", 473.960, 249.920], ["M9", 473.960, 251.920], ["M9", 473.960, 253.920]]
sources.VSS = [["M9", 72.200, 19.280], ["M9", 72.200, 21.280], ["M9", 72.200, 23.280], ["M9", 72.200, 25.280], ["M9", 72.200, 27.280], ["M9", 72.200, 29.280], ["M9", 72.200, 53.840], ["M9", 72.200, 55.840], ["M9", 72.200, 57.840], ["M9", 72.200, 59.840], ["M9", 72.200, 61.840], ["M9", 72.200, 63.840], ["M9", 72.200, 88.400], ["M9", 72.200, 90.400], ["M9", 72.200, 92.400], ["M9", 72.200, 94.400], ["M9", 72.200, 96.400], ["M9", 72.200, 98.400], ["M9", 72.200, 122.960], ["M9", 72.200, 124.960], ["M9", 72.200, 126.960], ["M9", 72.200, 128.960], ["M9", 72.200, 130.960], ["M9", 72.200, 132.960], ["M9", 72.200, 157.520], ["M9", 72.200, 159.520], ["M9", 72.200, 161.520], ["M9", 72.200, 163.520], ["M9", 72.200, 165.520], ["M9", 72.200, 167.520], ["M9", 72.200, 192.080], ["M9", 72.200, 194.080], ["M9", 72.200, 196.080], ["M9", 72.200, 198.080], ["M9", 72.200, 200.080], ["M9", 72.200, 202.080], ["M9", 72.200, 226.640], ["M9", 72.200, 228.640], ["M9", 72.200, 230.640], ["M9", 72.200, 232.640], ["M9", 72.200, 234.640], ["M9", 72.200, 236.640], ["M9", 132.680, 10.640], ["M9", 132.680, 12.640], ["M9", 132.680, 14.640], ["M9", 132.680, 16.640], ["M9", 132.680, 18.640], ["M9", 132.680, 20.640], ["M9", 132.680, 45.200], ["M9", 132.680, 47.200], ["M9", 132.680, 49.200], ["M9", 132.680, 51.200], ["M9", 132.680, 53.200], ["M9", 132.680, 55.200], ["M9", 132.680, 79.760], ["M9", 132.680, 81.760], ["M9", 132.680, 83.760], ["M9", 132.680, 85.760], ["M9", 132.680, 87.760], ["M9", 132.680, 89.760], ["M9", 132.680, 114.320], ["M9", 132.680, 116.320], ["M9", 132.680, 118.320], ["M9", 132.680, 120.320], ["M9", 132.680, 122.320], ["M9", 132.680, 124.320], ["M9", 132.680, 148.880], ["M9", 132.680, 150.880], ["M9", 132.680, 152.880], ["M9", 132.680, 154.880], ["M9", 132.680, 156.880], ["M9", 132.680, 158.880], ["M9", 132.680, 183.440], ["M9", 132.680, 185.440], ["M9", 132.680, 187.440], ["M9", 132.680, 189.440], ["M9", 132.680, 191.440], ["M9", 132.680, 193.440], ["M9", 132.680, 218.000], ["M9", 132.680, 220.000], ["M9", 132.680, 222.000], ["M9", 132.680, 224.000], ["M9", 132.680, 226.000], ["M9", 132.680, 228.000], ["M9", 132.680, 252.560], ["M9", 132.680, 254.560], ["M9", 132.680, 256.560], ["M9", 132.680, 258.560], ["M9", 132.680, 260.560], ["M9", 132.680, 262.560], ["M9", 201.800, 19.280], ["M9", 201.800, 21.280], ["M9", 201.800, 23.280], ["M9", 201.800, 25.280], ["M9", 201.800, 27.280], ["M9", 201.800, 29.280], ["M9", 201.800, 53.840], ["M9", 201.800, 55.840], ["M9", 201.800, 57.840], ["M9", 201.800, 59.840], ["M9", 201.800, 61.840], ["M9", 201.800, 63.840], ["M9", 201.800, 88.400], ["M9", 201.800, 90.400], ["M9", 201.800, 92.400], ["M9", 201.800, 94.400], ["M9", 201.800, 96.400], ["M9", 201.800, 98.400], ["M9", 201.800, 122.960], ["M9", 201.800, 124.960], ["M9", 201.800, 126.960], ["M9", 201.800, 128.960], ["M9", 201.800, 130.960], ["M9", 201.800, 132.960], ["M9", 201.800, 157.520], ["M9", 201.800, 159.520], ["M9", 201.800, 161.520], ["M9", 201.800, 163.520], ["M9", 201.800, 165.520], ["M9", 201.800, 167.520], ["M9", 201.800, 192.080], ["M9", 201.800, 194.080], ["M9", 201.800, 196.080], ["M9", 201.800, 198.080], ["M9", 201.800, 200.080], ["M9", 201.800, 202.080], ["M9", 201.800, 226.640], ["M9", 201.800, 228.640], ["M9", 201.800, 230.640], ["M9", 201.800, 232.640], ["M9", 201.800, 234.640], ["M9", 201.800, 236.640], ["M9", 270.920, 10.640], ["M9", 270.920, 12.640], ["M9", 270.920, 14.640], ["M9", 270.920, 16.640], ["M9", 270.920, 18.640], ["M9", 270.920, 20.640], ["M9", 270.920, 45.200], ["M9", 270.920, 47.200], ["M9", 270.920, 49.200], ["M9", 270.920, 51.200], ["M9", 270.920, 53.200], ["M9", 270.920, 55.200], ["M9", 270.920, 79.760], ["M9", 270.920, 81.760], ["M9", 270.920, 83.760], ["M9", 270.920, 85.760], ["M9", 270.920, 87.760], ["M9", 270.920, 89.760], ["M9", 270.920, 114.320], ["M9", 270.920, 116.320], ["M9", 270.920, 118.320], ["M9", 270.920, 120.320], ["M9", 270.920, 122.320], ["M9", 270.920, 124.320], ["M9", 270.920, 148.880], ["M9", 270.920, 150.880], ["M9", 270.920, 152.880], ["M9", 270.920, 154.880], ["M9", 270.920, 156.880], ["M9", 270.920, 158.880], ["M9", 270.920, 183.440], ["M9", 270.920, 185.440], ["M9", 270.920, 187.440], ["M9", 270.920, 189.440], ["M9", 270.920, 191.440], ["M9", 270.920, 193.440], ["M9", 270.920, 218.000], ["M9", 270.920, 220.000], ["M9", 270.920, 222.000], ["M9", 270.920, 224.000], ["M9", 270.920, 226.000], ["M9", 270.920, 228.000], ["M9", 270.920, 252.560], ["M9", 270.920, 254.560], ["M9", 270.920, 256.560], ["M9", 270.920, 258.560], ["M9", 270.920, 260.560], ["M9", 270.920, 262.560], ["M9", 340.040, 19.280], ["M9", 340.040, 21.280], ["M9", 340.040, 23.280], ["M9", 340.040, 25.280], ["M9", 340.040, 27.280], ["M9", 340.040, 29.280], ["M9", 340.040, 53.840], ["M9", 340.040, 55.840], ["M9", 340.040, 57.840], ["M9", 340.040, 59.840], ["M9", 340.040, 61.840], ["M9", 340.040, 63.840], ["M9", 340.040, 88.400], ["M9", 340.040, 90.400], ["M9", 340.040, 92.400], ["M9", 340.040, 94.400], ["M9", 340.040, 96.400], ["M9", 340.040, 98.400], ["M9", 340.040, 122.960], ["M9", 340.040, 124.960], ["M9", 340.040, 126.960], ["M9", 340.040, 128.960], ["M9", 340.040, 130.960], ["M9", 340.040, 132.960], ["M9", 340.040, 157.520], ["M9", 340.040, 159.520], ["M9", 340.040, 161.520], ["M9", 340.040, 163.520], ["M9", 340.040, 165.520], ["M9", 340.040, 167.520], ["M9", 340.040, 192.080], ["M9", 340.040, 194.080], ["M9", 340.040, 196.080], ["M9", 340.040, 198.080], ["M9", 340.040, 200.080], ["M9", 340.040, 202.080], ["M9", 340.040, 226.640], ["M9", 340.040, 228.640], ["M9", 340.040, 230.640], ["M9", 340.040, 232.640], ["M9", 340.040, 234.640], ["M9", 340.040, 236.640], ["M9", 400.520, 10.640], ["M9", 400.520, 12.640], ["M9", 400.520, 14.640], ["M9", 400.520, 16.640], ["M9", 400.520, 18.640], ["M9", 400.520, 20.640], ["M9", 400.520, 45.200], ["M9", 400.520, 47.200], ["M9", 400.520, 49.200], ["M9", 400.520, 51.200], ["M9", 400.520, 53.200], ["M9", 400.520, 55.200], ["M9", 400.520, 79.760], ["M9", 400.520, 81.760], ["M9", 400.520, 83.760], ["M9", 400.520, 85.760], ["M9", 400.520, 87.760], ["M9", 400.520, 89.760], ["M9", 400.520, 114.320], ["M9", 400.520, 116.320], ["M9", 400.520, 118.320], ["M9", 400.520, 120.320], ["M9", 400.520, 122.320], ["M9", 400.520, 124.320], ["M9", 400.520, 148.880], ["M9", 400.520, 150.880], ["M9", 400.520, 152.880], ["M9", 400.520, 154.880], ["M9", 400.520, 156.880], ["M9", 400.520, 158.880], ["M9", 400.520, 183.440], ["M9", 400.520, 185.440], ["M9", 400.520, 187.440], ["M9", 400.520, 189.440], ["M9", 400.520, 191.440], ["M9", 400.520, 193.440], ["M9", 400.520, 218.000], ["M9", 400.520, 220.000], ["M9", 400.520, 222.000], ["M9", 400.520, 224.000], ["M9", 400.520, 226.000], ["M9", 400.520, 228.000], ["M9", 400.520, 252.560], ["M9", 400.520, 254.560], ["M9", 400.520, 256.560], ["M9", 400.520, 258.560], ["M9", 400.520, 260.560], ["M9", 400.520, 262.560], ["M9", 469.640, 19.280], ["M9", 469.640, 21.280], ["M9", 469.640, 23.280], ["M9", 469.640, 25.280], ["M9", 469.640, 27.280], ["M9", 469.640, 29.280], ["M9", 469.640, 53.840], ["M9", 469.640, 55.840], ["M9", 469.640, 57.840], ["M9", 469.640, 59.840], ["M9", 469.640, 61.840], ["M9", 469.640, 63.840], ["M9", 469.640, 88.400], ["M9", 469.640, 90.400], ["M9", 469.640, 92.400], ["M9", 469.640, 94.400], ["M9", 469.640, 96.400], ["M9", 469.640, 98.400], ["M9", 469.640, 122.960], ["M9", 469.640, 124.960], ["M9", 469.640, 126.960], ["M9", 469.640, 128.960], ["M9", 469.640, 130.960], ["M9", 469.640, 132.960], ["M9", 469.640, 157.520], ["M9", 469.640, 159.520], ["M9", 469.640, 161.520], ["M9", 469.640, 163.520], ["M9", 469.640, 165.520], ["M9", 469.640, 167.520], ["M9", 469.640, 192.080], ["M9", 469.640, 194.080], ["M9", 469.640, 196.080], ["M9", 469.640, 198.080], ["M9", 469.640, 200.080], ["M9", 469.640, 202.080], ["M9", 469.640, 226.640], ["M9", 469.640, 228.640], ["M9", 469.640, 230.640], ["M9", 469.640, 232.640], ["M9", 469.640, 234.640], ["M9", 469.640, 236.640]]
