ed9501fa478b579a38eebced08b5d756b92ee947e643db66d3133ac56f89f8e8  build/cpe_part/8_finish.def
62ac373babfe870479a8447d9ed9e1857cd9fc03ce9ee25686f1eca71fb7c029  build/cpe_top/8_finish.def
