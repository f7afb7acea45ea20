d30214a829fe78232e88c208b340fd35b11c4687438964c67b6698a4318a06c6  build/eco1/cpe_top/cpe_top_eco1.def
