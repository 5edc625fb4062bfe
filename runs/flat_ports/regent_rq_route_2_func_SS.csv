port,setup_instance,setup_slack_ps,hold_instance,hold_slack_ps
clk,,clock,,clock
evt_valid,u_plane2,376.9,u_plane1,40.5
link_rx_credit,u_plane2,231.7,u_plane1,78.4
link_rx_sop,u_plane1,249.3,u_plane2,-94.5
link_rx_valid,u_plane1,111.0,u_plane2,-105.9
link_tx_credit,u_plane1,234.8,u_plane2,-100.7
link_tx_sop,u_plane2,233.0,u_plane1,73.6
link_tx_valid,u_plane2,233.1,u_plane1,73.5
link_up,u_plane2,222.5,u_plane1,86.4
req_ready,u_plane2,358.1,u_plane1,65.2
req_valid,u_plane1,147.9,u_plane2,18.6
ring_clk,,clock,,clock
ring_in_valid,u_plane2,3134.6,u_plane3,90.4
ring_out_valid,u_plane3,1607.0,u_plane3,667.8
ring_rst_n,u_plane2,3364.9,u_plane0,188.2
rst_n,u_plane0,112.3,u_plane2,309.4
scan_en,,unconstrained,,unconstrained
wr_ready,u_plane3,120.4,u_plane2,-19.9
wr_valid,u_plane3,-317.4,u_plane1,68.0
evt_kind[1],u_plane2,374.3,u_plane1,39.1
evt_kind[0],u_plane2,483.2,u_plane1,73.1
evt_slot[6],u_plane2,411.8,u_plane1,33.6
evt_slot[5],u_plane2,426.4,u_plane1,19.6
evt_slot[4],u_plane3,427.5,u_plane1,24.7
evt_slot[3],u_plane3,396.9,u_plane1,36.4
evt_slot[2],u_plane2,426.7,u_plane1,31.4
evt_slot[1],u_plane2,427.0,u_plane1,29.4
evt_slot[0],u_plane2,425.4,u_plane1,28.8
link_rx_crc[31],u_plane1,249.2,u_plane2,-95.8
link_rx_crc[30],u_plane1,245.8,u_plane2,-92.4
link_rx_crc[29],u_plane1,243.5,u_plane2,-90.3
link_rx_crc[28],u_plane1,248.4,u_plane2,-95.1
link_rx_crc[27],u_plane1,248.0,u_plane2,-94.9
link_rx_crc[26],u_plane1,246.9,u_plane2,-93.8
link_rx_crc[25],u_plane1,244.3,u_plane2,-91.8
link_rx_crc[24],u_plane1,245.4,u_plane2,-91.2
link_rx_crc[23],u_plane1,245.5,u_plane2,-91.8
link_rx_crc[22],u_plane1,245.8,u_plane2,-92.6
link_rx_crc[21],u_plane1,245.8,u_plane2,-92.2
link_rx_crc[20],u_plane1,246.9,u_plane2,-93.9
link_rx_crc[19],u_plane1,245.7,u_plane2,-92.1
link_rx_crc[18],u_plane1,242.7,u_plane2,-89.5
link_rx_crc[17],u_plane1,242.9,u_plane2,-89.1
link_rx_crc[16],u_plane1,244.2,u_plane2,-91.6
link_rx_crc[15],u_plane1,245.8,u_plane2,-92.9
link_rx_crc[14],u_plane1,245.4,u_plane2,-92.4
link_rx_crc[13],u_plane1,241.5,u_plane2,-88.6
link_rx_crc[12],u_plane1,242.3,u_plane2,-89.1
link_rx_crc[11],u_plane1,245.8,u_plane2,-92.6
link_rx_crc[10],u_plane1,240.4,u_plane2,-87.1
link_rx_crc[9],u_plane1,244.1,u_plane2,-91.3
link_rx_crc[8],u_plane1,242.1,u_plane2,-89.0
link_rx_crc[7],u_plane1,239.8,u_plane2,-87.6
link_rx_crc[6],u_plane1,240.1,u_plane2,-86.5
link_rx_crc[5],u_plane1,245.6,u_plane2,-92.0
link_rx_crc[4],u_plane1,244.8,u_plane2,-91.9
link_rx_crc[3],u_plane1,241.5,u_plane2,-88.2
link_rx_crc[2],u_plane1,234.7,u_plane2,-102.4
link_rx_crc[1],u_plane1,242.7,u_plane2,-89.0
link_rx_crc[0],u_plane1,237.2,u_plane2,-103.2
link_rx_flit[127],u_plane1,238.1,u_plane2,-85.6
link_rx_flit[126],u_plane1,242.1,u_plane2,-89.0
link_rx_flit[125],u_plane1,245.4,u_plane2,-92.9
link_rx_flit[124],u_plane1,241.5,u_plane2,-87.2
link_rx_flit[123],u_plane1,244.3,u_plane2,-91.0
link_rx_flit[122],u_plane1,240.2,u_plane2,-104.9
link_rx_flit[121],u_plane1,243.3,u_plane2,-89.8
link_rx_flit[120],u_plane1,248.6,u_plane2,-94.5
link_rx_flit[119],u_plane1,240.4,u_plane2,-86.3
link_rx_flit[118],u_plane1,244.5,u_plane2,-92.3
link_rx_flit[117],u_plane1,243.3,u_plane2,-89.2
link_rx_flit[116],u_plane1,243.0,u_plane2,-89.9
link_rx_flit[115],u_plane1,247.0,u_plane2,-93.8
link_rx_flit[114],u_plane1,246.7,u_plane2,-93.6
link_rx_flit[113],u_plane1,244.2,u_plane2,-90.1
link_rx_flit[112],u_plane1,243.7,u_plane2,-90.6
link_rx_flit[111],u_plane1,240.4,u_plane2,-86.4
link_rx_flit[110],u_plane1,242.8,u_plane2,-89.6
link_rx_flit[109],u_plane1,246.6,u_plane2,-93.1
link_rx_flit[108],u_plane1,245.6,u_plane2,-91.7
link_rx_flit[107],u_plane1,241.1,u_plane2,-86.9
link_rx_flit[106],u_plane1,237.9,u_plane2,-103.7
link_rx_flit[105],u_plane1,238.8,u_plane2,-103.7
link_rx_flit[104],u_plane1,240.5,u_plane2,-86.9
link_rx_flit[103],u_plane1,247.0,u_plane2,-93.8
link_rx_flit[102],u_plane1,241.0,u_plane2,-87.1
link_rx_flit[101],u_plane1,246.5,u_plane2,-92.9
link_rx_flit[100],u_plane1,239.9,u_plane2,-104.6
link_rx_flit[99],u_plane1,240.0,u_plane2,-87.6
link_rx_flit[98],u_plane1,240.3,u_plane2,-87.0
link_rx_flit[97],u_plane1,247.0,u_plane2,-94.1
link_rx_flit[96],u_plane1,245.4,u_plane2,-92.8
link_rx_flit[95],u_plane1,241.8,u_plane2,-88.7
link_rx_flit[94],u_plane1,235.9,u_plane2,-102.6
link_rx_flit[93],u_plane1,244.3,u_plane2,-91.3
link_rx_flit[92],u_plane1,236.6,u_plane2,-103.1
link_rx_flit[91],u_plane1,247.1,u_plane2,-93.4
link_rx_flit[90],u_plane1,244.4,u_plane2,-91.2
link_rx_flit[89],u_plane1,236.9,u_plane2,-103.1
link_rx_flit[88],u_plane1,236.1,u_plane2,-101.5
link_rx_flit[87],u_plane1,240.7,u_plane2,-88.6
link_rx_flit[86],u_plane1,242.4,u_plane2,-89.4
link_rx_flit[85],u_plane1,245.7,u_plane2,-93.1
link_rx_flit[84],u_plane1,240.2,u_plane2,-87.3
link_rx_flit[83],u_plane1,242.0,u_plane2,-88.9
link_rx_flit[82],u_plane1,236.7,u_plane2,-103.0
link_rx_flit[81],u_plane1,240.3,u_plane2,-87.8
link_rx_flit[80],u_plane1,245.6,u_plane2,-92.5
link_rx_flit[79],u_plane1,243.1,u_plane2,-90.1
link_rx_flit[78],u_plane1,244.1,u_plane2,-90.9
link_rx_flit[77],u_plane1,240.9,u_plane2,-87.6
link_rx_flit[76],u_plane1,241.2,u_plane2,-88.7
link_rx_flit[75],u_plane1,242.4,u_plane2,-89.0
link_rx_flit[74],u_plane1,244.3,u_plane2,-91.4
link_rx_flit[73],u_plane1,245.7,u_plane2,-92.5
link_rx_flit[72],u_plane1,244.4,u_plane2,-91.3
link_rx_flit[71],u_plane1,244.0,u_plane2,-91.2
link_rx_flit[70],u_plane1,242.9,u_plane2,-90.0
link_rx_flit[69],u_plane1,249.1,u_plane2,-97.7
link_rx_flit[68],u_plane1,248.7,u_plane2,-96.7
link_rx_flit[67],u_plane1,246.1,u_plane2,-94.6
link_rx_flit[66],u_plane1,244.9,u_plane2,-91.5
link_rx_flit[65],u_plane1,247.1,u_plane2,-94.5
link_rx_flit[64],u_plane1,248.5,u_plane2,-95.2
link_rx_flit[63],u_plane1,240.6,u_plane2,-87.0
link_rx_flit[62],u_plane1,241.5,u_plane2,-88.3
link_rx_flit[61],u_plane1,237.7,u_plane2,-85.3
link_rx_flit[60],u_plane1,243.4,u_plane2,-90.5
link_rx_flit[59],u_plane1,242.4,u_plane2,-90.4
link_rx_flit[58],u_plane1,244.3,u_plane2,-91.5
link_rx_flit[57],u_plane1,248.7,u_plane2,-96.0
link_rx_flit[56],u_plane1,244.7,u_plane2,-91.4
link_rx_flit[55],u_plane1,245.6,u_plane2,-91.9
link_rx_flit[54],u_plane1,243.9,u_plane2,-90.9
link_rx_flit[53],u_plane1,239.9,u_plane2,-88.1
link_rx_flit[52],u_plane1,244.1,u_plane2,-91.0
link_rx_flit[51],u_plane1,241.5,u_plane2,-88.8
link_rx_flit[50],u_plane1,241.9,u_plane2,-89.4
link_rx_flit[49],u_plane1,243.5,u_plane2,-90.9
link_rx_flit[48],u_plane1,238.3,u_plane2,-85.7
link_rx_flit[47],u_plane1,249.2,u_plane2,-98.1
link_rx_flit[46],u_plane1,249.7,u_plane2,-96.9
link_rx_flit[45],u_plane1,244.0,u_plane2,-92.0
link_rx_flit[44],u_plane1,245.4,u_plane2,-91.9
link_rx_flit[43],u_plane1,251.3,u_plane2,-99.7
link_rx_flit[42],u_plane1,250.2,u_plane2,-96.3
link_rx_flit[41],u_plane1,249.4,u_plane2,-97.6
link_rx_flit[40],u_plane1,252.1,u_plane2,-100.2
link_rx_flit[39],u_plane1,250.5,u_plane2,-97.4
link_rx_flit[38],u_plane1,252.0,u_plane2,-98.6
link_rx_flit[37],u_plane1,250.1,u_plane2,-96.9
link_rx_flit[36],u_plane1,250.9,u_plane2,-97.6
link_rx_flit[35],u_plane1,251.6,u_plane2,-97.7
link_rx_flit[34],u_plane1,251.7,u_plane2,-98.9
link_rx_flit[33],u_plane1,251.9,u_plane2,-98.3
link_rx_flit[32],u_plane1,251.2,u_plane2,-99.1
link_rx_flit[31],u_plane1,252.2,u_plane2,-99.5
link_rx_flit[30],u_plane1,254.6,u_plane2,-82.4
link_rx_flit[29],u_plane1,251.3,u_plane2,-97.4
link_rx_flit[28],u_plane1,252.9,u_plane2,-100.1
link_rx_flit[27],u_plane1,250.7,u_plane2,-96.7
link_rx_flit[26],u_plane1,251.9,u_plane2,-98.4
link_rx_flit[25],u_plane1,252.9,u_plane2,-100.2
link_rx_flit[24],u_plane1,252.2,u_plane2,-97.8
link_rx_flit[23],u_plane1,255.6,u_plane2,-84.1
link_rx_flit[22],u_plane1,253.2,u_plane2,-99.8
link_rx_flit[21],u_plane1,255.2,u_plane2,-82.3
link_rx_flit[20],u_plane1,253.1,u_plane2,-97.9
link_rx_flit[19],u_plane1,254.9,u_plane2,-81.9
link_rx_flit[18],u_plane1,256.9,u_plane2,-84.9
link_rx_flit[17],u_plane1,254.7,u_plane2,-81.7
link_rx_flit[16],u_plane1,256.9,u_plane2,-85.2
link_rx_flit[15],u_plane1,255.8,u_plane2,-84.0
link_rx_flit[14],u_plane1,255.8,u_plane2,-83.8
link_rx_flit[13],u_plane1,258.2,u_plane2,-86.2
link_rx_flit[12],u_plane1,255.6,u_plane2,-82.8
link_rx_flit[11],u_plane1,254.9,u_plane2,-82.6
link_rx_flit[10],u_plane1,258.5,u_plane2,-86.9
link_rx_flit[9],u_plane1,256.1,u_plane2,-83.7
link_rx_flit[8],u_plane1,256.9,u_plane2,-84.9
link_rx_flit[7],u_plane1,255.8,u_plane2,-82.7
link_rx_flit[6],u_plane1,258.3,u_plane2,-87.1
link_rx_flit[5],u_plane1,257.3,u_plane2,-85.7
link_rx_flit[4],u_plane1,257.9,u_plane2,-86.9
link_rx_flit[3],u_plane1,256.1,u_plane2,-84.5
link_rx_flit[2],u_plane1,257.4,u_plane2,-85.9
link_rx_flit[1],u_plane1,257.7,u_plane2,-87.0
link_rx_flit[0],u_plane1,256.9,u_plane2,-86.0
link_tx_crc[31],u_plane2,266.7,u_plane1,36.6
link_tx_crc[30],u_plane2,274.1,u_plane1,32.3
link_tx_crc[29],u_plane2,264.4,u_plane1,39.1
link_tx_crc[28],u_plane2,281.9,u_plane1,24.8
link_tx_crc[27],u_plane2,273.5,u_plane1,32.3
link_tx_crc[26],u_plane2,277.9,u_plane1,29.1
link_tx_crc[25],u_plane2,282.4,u_plane1,24.8
link_tx_crc[24],u_plane2,280.4,u_plane1,26.8
link_tx_crc[23],u_plane2,264.9,u_plane1,38.8
link_tx_crc[22],u_plane2,279.1,u_plane1,27.4
link_tx_crc[21],u_plane2,282.0,u_plane1,24.4
link_tx_crc[20],u_plane2,281.1,u_plane1,25.9
link_tx_crc[19],u_plane2,265.7,u_plane1,37.6
link_tx_crc[18],u_plane2,265.7,u_plane1,37.7
link_tx_crc[17],u_plane2,283.1,u_plane1,22.6
link_tx_crc[16],u_plane2,267.0,u_plane1,36.2
link_tx_crc[15],u_plane2,266.4,u_plane1,37.1
link_tx_crc[14],u_plane2,284.8,u_plane1,22.5
link_tx_crc[13],u_plane2,269.7,u_plane1,33.5
link_tx_crc[12],u_plane2,272.2,u_plane1,30.7
link_tx_crc[11],u_plane2,270.1,u_plane1,32.6
link_tx_crc[10],u_plane2,199.5,u_plane1,92.3
link_tx_crc[9],u_plane2,267.7,u_plane1,35.2
link_tx_crc[8],u_plane2,265.0,u_plane1,38.1
link_tx_crc[7],u_plane2,278.1,u_plane1,28.9
link_tx_crc[6],u_plane2,267.6,u_plane1,35.6
link_tx_crc[5],u_plane2,267.4,u_plane1,35.9
link_tx_crc[4],u_plane2,282.2,u_plane1,24.9
link_tx_crc[3],u_plane2,282.1,u_plane1,24.7
link_tx_crc[2],u_plane2,270.7,u_plane1,32.9
link_tx_crc[1],u_plane2,267.1,u_plane1,35.9
link_tx_crc[0],u_plane2,272.1,u_plane1,31.9
link_tx_flit[127],,unconstrained,,unconstrained
link_tx_flit[126],,unconstrained,,unconstrained
link_tx_flit[125],,unconstrained,,unconstrained
link_tx_flit[124],,unconstrained,,unconstrained
link_tx_flit[123],,unconstrained,,unconstrained
link_tx_flit[122],,unconstrained,,unconstrained
link_tx_flit[121],,unconstrained,,unconstrained
link_tx_flit[120],,unconstrained,,unconstrained
link_tx_flit[119],,unconstrained,,unconstrained
link_tx_flit[118],,unconstrained,,unconstrained
link_tx_flit[117],,unconstrained,,unconstrained
link_tx_flit[116],,unconstrained,,unconstrained
link_tx_flit[115],,unconstrained,,unconstrained
link_tx_flit[114],,unconstrained,,unconstrained
link_tx_flit[113],,unconstrained,,unconstrained
link_tx_flit[112],,unconstrained,,unconstrained
link_tx_flit[111],,unconstrained,,unconstrained
link_tx_flit[110],,unconstrained,,unconstrained
link_tx_flit[109],,unconstrained,,unconstrained
link_tx_flit[108],,unconstrained,,unconstrained
link_tx_flit[107],,unconstrained,,unconstrained
link_tx_flit[106],,unconstrained,,unconstrained
link_tx_flit[105],,unconstrained,,unconstrained
link_tx_flit[104],,unconstrained,,unconstrained
link_tx_flit[103],,unconstrained,,unconstrained
link_tx_flit[102],,unconstrained,,unconstrained
link_tx_flit[101],u_plane2,272.0,u_plane1,30.9
link_tx_flit[100],u_plane2,275.0,u_plane1,28.6
link_tx_flit[99],u_plane2,278.2,u_plane1,25.8
link_tx_flit[98],u_plane2,269.1,u_plane1,34.0
link_tx_flit[97],u_plane2,272.0,u_plane1,31.8
link_tx_flit[96],u_plane2,276.9,u_plane1,26.9
link_tx_flit[95],u_plane2,273.4,u_plane1,30.2
link_tx_flit[94],u_plane2,272.1,u_plane1,31.1
link_tx_flit[93],u_plane2,277.1,u_plane1,26.6
link_tx_flit[92],u_plane2,275.8,u_plane1,27.8
link_tx_flit[91],u_plane2,274.6,u_plane1,29.0
link_tx_flit[90],u_plane2,266.6,u_plane1,36.8
link_tx_flit[89],u_plane2,274.0,u_plane1,29.2
link_tx_flit[88],u_plane2,271.8,u_plane1,31.5
link_tx_flit[87],u_plane2,274.9,u_plane1,28.5
link_tx_flit[86],u_plane2,281.0,u_plane1,25.8
link_tx_flit[85],u_plane2,274.7,u_plane1,28.8
link_tx_flit[84],u_plane2,266.1,u_plane1,37.6
link_tx_flit[83],u_plane2,275.3,u_plane1,28.5
link_tx_flit[82],u_plane2,277.7,u_plane1,26.7
link_tx_flit[81],u_plane2,268.1,u_plane1,35.6
link_tx_flit[80],u_plane2,273.7,u_plane1,30.0
link_tx_flit[79],u_plane2,269.1,u_plane1,34.6
link_tx_flit[78],u_plane2,268.9,u_plane1,35.1
link_tx_flit[77],u_plane2,277.6,u_plane1,26.5
link_tx_flit[76],u_plane2,272.9,u_plane1,31.2
link_tx_flit[75],u_plane2,275.3,u_plane1,28.5
link_tx_flit[74],u_plane2,267.9,u_plane1,35.7
link_tx_flit[73],u_plane2,277.3,u_plane1,27.0
link_tx_flit[72],u_plane2,278.7,u_plane1,25.3
link_tx_flit[71],u_plane2,276.8,u_plane1,27.3
link_tx_flit[70],u_plane2,276.1,u_plane1,28.6
link_tx_flit[69],u_plane2,274.7,u_plane1,29.4
link_tx_flit[68],u_plane2,275.8,u_plane1,28.5
link_tx_flit[67],u_plane2,276.9,u_plane1,27.3
link_tx_flit[66],u_plane2,258.2,u_plane1,40.9
link_tx_flit[65],u_plane2,278.2,u_plane1,26.1
link_tx_flit[64],u_plane2,260.4,u_plane1,39.5
link_tx_flit[63],u_plane2,277.9,u_plane1,26.2
link_tx_flit[62],u_plane2,274.0,u_plane1,30.5
link_tx_flit[61],u_plane2,279.5,u_plane1,24.9
link_tx_flit[60],u_plane2,276.2,u_plane1,28.6
link_tx_flit[59],u_plane2,277.9,u_plane1,26.3
link_tx_flit[58],u_plane2,279.1,u_plane1,24.9
link_tx_flit[57],u_plane2,277.1,u_plane1,27.4
link_tx_flit[56],u_plane2,276.3,u_plane1,27.9
link_tx_flit[55],u_plane2,275.1,u_plane1,29.2
link_tx_flit[54],u_plane2,274.3,u_plane1,30.0
link_tx_flit[53],u_plane2,271.6,u_plane1,32.7
link_tx_flit[52],u_plane2,271.6,u_plane1,32.6
link_tx_flit[51],u_plane2,279.3,u_plane1,25.2
link_tx_flit[50],u_plane2,271.7,u_plane1,32.4
link_tx_flit[49],u_plane2,277.9,u_plane1,26.1
link_tx_flit[48],u_plane2,269.8,u_plane1,34.3
link_tx_flit[47],u_plane2,277.1,u_plane1,26.5
link_tx_flit[46],u_plane2,272.2,u_plane1,31.8
link_tx_flit[45],u_plane2,273.9,u_plane1,30.3
link_tx_flit[44],u_plane2,275.1,u_plane1,28.3
link_tx_flit[43],u_plane2,270.1,u_plane1,33.6
link_tx_flit[42],u_plane2,274.1,u_plane1,29.7
link_tx_flit[41],u_plane2,278.3,u_plane1,26.3
link_tx_flit[40],u_plane2,274.6,u_plane1,29.3
link_tx_flit[39],u_plane2,267.9,u_plane1,35.5
link_tx_flit[38],u_plane2,266.0,u_plane1,37.6
link_tx_flit[37],u_plane2,273.0,u_plane1,30.4
link_tx_flit[36],u_plane2,273.3,u_plane1,30.6
link_tx_flit[35],u_plane2,273.4,u_plane1,30.6
link_tx_flit[34],u_plane2,275.7,u_plane1,28.0
link_tx_flit[33],u_plane2,266.1,u_plane1,37.0
link_tx_flit[32],u_plane2,274.7,u_plane1,29.0
link_tx_flit[31],u_plane2,272.6,u_plane1,31.3
link_tx_flit[30],u_plane2,275.6,u_plane1,28.2
link_tx_flit[29],u_plane2,274.2,u_plane1,29.7
link_tx_flit[28],u_plane2,271.4,u_plane1,32.3
link_tx_flit[27],u_plane2,272.3,u_plane1,31.5
link_tx_flit[26],u_plane2,273.6,u_plane1,29.9
link_tx_flit[25],u_plane2,272.0,u_plane1,31.5
link_tx_flit[24],u_plane2,276.2,u_plane1,27.6
link_tx_flit[23],u_plane2,275.7,u_plane1,28.0
link_tx_flit[22],u_plane2,267.7,u_plane1,35.6
link_tx_flit[21],u_plane2,275.8,u_plane1,27.4
link_tx_flit[20],u_plane2,267.3,u_plane1,36.0
link_tx_flit[19],u_plane2,270.6,u_plane1,33.0
link_tx_flit[18],u_plane2,270.0,u_plane1,33.4
link_tx_flit[17],u_plane2,271.2,u_plane1,32.2
link_tx_flit[16],u_plane2,270.1,u_plane1,32.9
link_tx_flit[15],u_plane2,266.2,u_plane1,37.0
link_tx_flit[14],u_plane2,273.4,u_plane1,30.3
link_tx_flit[13],u_plane2,273.3,u_plane1,30.2
link_tx_flit[12],u_plane2,273.7,u_plane1,29.5
link_tx_flit[11],u_plane2,271.1,u_plane1,32.6
link_tx_flit[10],u_plane2,271.0,u_plane1,32.1
link_tx_flit[9],u_plane2,273.4,u_plane1,30.0
link_tx_flit[8],u_plane2,274.4,u_plane1,29.2
link_tx_flit[7],u_plane2,275.0,u_plane1,28.2
link_tx_flit[6],u_plane2,274.4,u_plane1,28.9
link_tx_flit[5],u_plane2,264.2,u_plane1,38.7
link_tx_flit[4],u_plane2,267.0,u_plane1,36.1
link_tx_flit[3],u_plane2,273.6,u_plane1,30.0
link_tx_flit[2],u_plane2,269.0,u_plane1,34.4
link_tx_flit[1],u_plane2,275.4,u_plane1,27.7
link_tx_flit[0],u_plane2,271.2,u_plane1,32.2
plane_index[1],,unconstrained,,unconstrained
plane_index[0],,unconstrained,,unconstrained
req_addr[63],u_plane0,484.6,u_plane2,-18.4
req_addr[62],u_plane0,518.0,u_plane2,-37.4
req_addr[61],u_plane0,467.9,u_plane2,-32.4
req_addr[60],u_plane0,481.0,u_plane2,-38.1
req_addr[59],u_plane0,506.3,u_plane2,-34.0
req_addr[58],u_plane0,515.3,u_plane2,-37.9
req_addr[57],u_plane0,491.5,u_plane2,-26.2
req_addr[56],u_plane0,520.4,u_plane2,-27.7
req_addr[55],u_plane0,485.8,u_plane2,-22.3
req_addr[54],u_plane0,492.8,u_plane2,-29.1
req_addr[53],u_plane0,483.3,u_plane2,-23.5
req_addr[52],u_plane0,488.7,u_plane2,-24.3
req_addr[51],u_plane0,503.3,u_plane2,-16.2
req_addr[50],u_plane0,489.7,u_plane2,-36.7
req_addr[49],u_plane0,514.1,u_plane2,-28.4
req_addr[48],u_plane0,527.3,u_plane2,-33.0
req_addr[47],u_plane0,477.8,u_plane2,-25.6
req_addr[46],u_plane0,522.0,u_plane2,-32.4
req_addr[45],u_plane0,501.2,u_plane2,-32.8
req_addr[44],u_plane0,509.6,u_plane2,-33.6
req_addr[43],u_plane0,517.1,u_plane2,-32.2
req_addr[42],u_plane0,519.0,u_plane2,-22.4
req_addr[41],u_plane0,517.2,u_plane2,-30.0
req_addr[40],u_plane0,506.7,u_plane2,-33.7
req_addr[39],u_plane0,491.9,u_plane2,-21.5
req_addr[38],u_plane0,508.2,u_plane2,-22.5
req_addr[37],u_plane0,503.8,u_plane2,-14.4
req_addr[36],u_plane0,503.5,u_plane2,-35.8
req_addr[35],u_plane0,518.3,u_plane2,-27.1
req_addr[34],u_plane0,527.4,u_plane2,-35.2
req_addr[33],u_plane0,497.5,u_plane2,-33.1
req_addr[32],u_plane0,517.5,u_plane2,-24.0
req_addr[31],u_plane0,484.9,u_plane2,7.1
req_addr[30],u_plane3,507.8,u_plane2,-31.7
req_addr[29],u_plane0,432.7,u_plane2,5.6
req_addr[28],u_plane0,487.8,u_plane2,-13.8
req_addr[27],u_plane0,525.1,u_plane2,-37.3
req_addr[26],u_plane3,507.6,u_plane2,-26.0
req_addr[25],u_plane0,491.6,u_plane2,-20.8
req_addr[24],u_plane0,528.3,u_plane2,-4.0
req_addr[23],u_plane0,486.6,u_plane2,-23.6
req_addr[22],u_plane0,504.8,u_plane2,-24.2
req_addr[21],u_plane3,530.6,u_plane2,-10.7
req_addr[20],u_plane0,545.6,u_plane2,-19.1
req_addr[19],u_plane0,518.8,u_plane2,-21.7
req_addr[18],u_plane0,483.6,u_plane2,-20.3
req_addr[17],u_plane0,480.9,u_plane2,-13.8
req_addr[16],u_plane0,512.1,u_plane2,-32.3
req_addr[15],u_plane0,468.9,u_plane2,-9.7
req_addr[14],u_plane0,485.3,u_plane2,-26.7
req_addr[13],u_plane0,478.3,u_plane2,-8.5
req_addr[12],u_plane0,513.1,u_plane2,-31.6
req_addr[11],u_plane0,468.1,u_plane2,-30.9
req_addr[10],u_plane0,468.7,u_plane2,-27.4
req_addr[9],u_plane0,469.6,u_plane2,-14.5
req_addr[8],u_plane0,464.2,u_plane2,-7.6
req_addr[7],u_plane0,476.1,u_plane2,4.6
req_addr[6],u_plane0,505.3,u_plane2,-1.4
req_addr[5],u_plane3,531.9,u_plane2,-3.1
req_addr[4],u_plane0,504.7,u_plane2,-8.2
req_addr[3],u_plane0,459.6,u_plane2,-7.8
req_addr[2],u_plane0,493.1,u_plane2,-0.7
req_addr[1],u_plane0,543.2,u_plane2,-20.2
req_addr[0],u_plane0,480.8,u_plane2,-8.7
req_len[8],u_plane0,490.8,u_plane2,-14.1
req_len[7],u_plane3,518.0,u_plane2,-38.2
req_len[6],u_plane3,468.6,u_plane2,16.0
req_len[5],u_plane0,479.4,u_plane2,-14.6
req_len[4],u_plane0,486.9,u_plane2,-10.5
req_len[3],u_plane0,476.4,u_plane2,-13.3
req_len[2],u_plane0,491.7,u_plane2,-28.0
req_len[1],u_plane0,474.7,u_plane2,-12.0
req_len[0],u_plane0,484.9,u_plane2,-10.0
req_slot[6],u_plane0,449.4,u_plane2,18.7
req_slot[5],u_plane0,505.3,u_plane2,8.5
req_slot[4],u_plane0,478.3,u_plane2,-10.6
req_slot[3],u_plane0,451.6,u_plane2,7.6
req_slot[2],u_plane0,482.2,u_plane2,-0.8
req_slot[1],u_plane0,499.8,u_plane2,-11.3
req_slot[0],u_plane0,470.2,u_plane2,6.9
ring_in_data[31],u_plane2,3211.3,u_plane3,90.0
ring_in_data[30],u_plane2,3223.5,u_plane3,79.3
ring_in_data[29],u_plane2,3269.2,u_plane3,76.2
ring_in_data[28],u_plane2,3216.9,u_plane3,104.4
ring_in_data[27],u_plane2,3224.8,u_plane3,94.0
ring_in_data[26],u_plane2,3199.3,u_plane3,133.9
ring_in_data[25],u_plane2,3216.6,u_plane3,115.2
ring_in_data[24],u_plane2,3125.2,u_plane0,124.6
ring_in_data[23],u_plane2,3518.3,u_plane3,89.5
ring_in_data[22],u_plane2,3509.7,u_plane3,96.1
ring_in_data[21],u_plane2,3538.7,u_plane3,77.6
ring_in_data[20],u_plane2,3435.0,u_plane0,130.3
ring_in_data[19],u_plane2,3523.5,u_plane3,76.3
ring_in_data[18],u_plane2,3490.7,u_plane3,98.4
ring_in_data[17],u_plane2,3495.0,u_plane3,86.5
ring_in_data[16],u_plane2,3512.1,u_plane3,83.3
ring_in_data[15],u_plane2,3413.0,u_plane3,78.8
ring_in_data[14],u_plane2,3403.7,u_plane3,96.5
ring_in_data[13],u_plane2,3407.1,u_plane3,109.3
ring_in_data[12],u_plane2,3401.2,u_plane3,101.7
ring_in_data[11],u_plane2,3433.4,u_plane3,99.3
ring_in_data[10],u_plane2,3416.0,u_plane3,92.1
ring_in_data[9],u_plane2,3433.7,u_plane3,84.5
ring_in_data[8],u_plane2,3381.0,u_plane3,89.8
ring_in_data[7],u_plane2,3420.1,u_plane3,96.5
ring_in_data[6],u_plane2,3440.9,u_plane3,69.8
ring_in_data[5],u_plane2,3430.2,u_plane3,71.7
ring_in_data[4],u_plane2,3405.5,u_plane3,97.5
ring_in_data[3],u_plane2,3421.4,u_plane3,103.6
ring_in_data[2],u_plane2,3433.1,u_plane3,82.6
ring_in_data[1],u_plane2,3429.7,u_plane3,87.5
ring_in_data[0],u_plane2,3430.8,u_plane3,91.0
ring_out_data[31],u_plane3,1654.4,u_plane3,617.3
ring_out_data[30],u_plane3,1676.4,u_plane3,609.5
ring_out_data[29],u_plane3,1692.2,u_plane3,591.8
ring_out_data[28],u_plane3,1643.2,u_plane3,631.8
ring_out_data[27],u_plane3,1627.4,u_plane3,654.6
ring_out_data[26],u_plane3,1692.9,u_plane3,590.1
ring_out_data[25],u_plane3,1618.0,u_plane3,653.1
ring_out_data[24],u_plane3,1621.5,u_plane3,647.6
ring_out_data[23],u_plane3,1659.9,u_plane3,619.6
ring_out_data[22],u_plane3,1577.7,u_plane3,697.8
ring_out_data[21],u_plane3,1682.1,u_plane3,601.7
ring_out_data[20],u_plane3,1538.8,u_plane3,729.7
ring_out_data[19],u_plane3,1663.8,u_plane3,616.7
ring_out_data[18],u_plane3,1657.1,u_plane3,613.8
ring_out_data[17],u_plane3,1639.6,u_plane3,629.1
ring_out_data[16],u_plane3,1192.9,u_plane3,1016.2
ring_out_data[15],u_plane3,1619.0,u_plane3,656.8
ring_out_data[14],u_plane3,1562.3,u_plane3,715.4
ring_out_data[13],u_plane3,1579.9,u_plane3,696.8
ring_out_data[12],u_plane3,1590.5,u_plane3,690.2
ring_out_data[11],u_plane3,1639.3,u_plane3,642.4
ring_out_data[10],u_plane3,1574.7,u_plane3,703.5
ring_out_data[9],u_plane3,1663.8,u_plane3,623.0
ring_out_data[8],u_plane3,1673.7,u_plane3,612.5
ring_out_data[7],u_plane3,1695.3,u_plane3,591.9
ring_out_data[6],u_plane3,1639.6,u_plane3,642.2
ring_out_data[5],u_plane3,1654.4,u_plane3,631.4
ring_out_data[4],u_plane3,1641.3,u_plane3,640.0
ring_out_data[3],u_plane3,1662.7,u_plane3,621.1
ring_out_data[2],u_plane3,1556.3,u_plane3,713.5
ring_out_data[1],u_plane3,1623.7,u_plane3,656.6
ring_out_data[0],u_plane3,1611.6,u_plane3,662.8
scan_in[1],u_plane2,3536.6,u_plane3,84.0
scan_in[0],u_plane3,298.6,u_plane2,35.9
scan_out[1],u_plane3,2810.0,u_plane3,628.6
scan_out[0],u_plane2,326.5,u_plane0,66.6
weight[7],u_plane3,225.8,u_plane1,76.0
weight[6],u_plane3,217.9,u_plane1,69.8
weight[5],u_plane3,257.9,u_plane1,61.0
weight[4],u_plane3,167.5,u_plane1,86.2
weight[3],u_plane2,435.1,u_plane1,70.4
weight[2],u_plane3,395.9,u_plane1,94.1
weight[1],u_plane2,430.9,u_plane1,69.7
weight[0],u_plane3,223.4,u_plane1,75.6
wr_data[255],u_plane2,501.1,u_plane1,36.2
wr_data[254],u_plane2,490.0,u_plane1,39.9
wr_data[253],u_plane2,519.1,u_plane1,37.5
wr_data[252],u_plane2,495.4,u_plane1,31.8
wr_data[251],u_plane2,496.8,u_plane1,31.7
wr_data[250],u_plane2,497.8,u_plane1,30.1
wr_data[249],u_plane2,494.4,u_plane1,37.1
wr_data[248],u_plane2,494.7,u_plane1,25.7
wr_data[247],u_plane2,499.2,u_plane1,31.5
wr_data[246],u_plane2,504.0,u_plane1,31.8
wr_data[245],u_plane2,489.1,u_plane1,33.7
wr_data[244],u_plane2,496.9,u_plane1,25.7
wr_data[243],u_plane2,485.0,u_plane1,45.5
wr_data[242],u_plane2,487.1,u_plane1,39.8
wr_data[241],u_plane2,489.6,u_plane1,29.1
wr_data[240],u_plane2,500.7,u_plane1,27.9
wr_data[239],u_plane2,511.5,u_plane1,39.3
wr_data[238],u_plane2,511.1,u_plane1,38.4
wr_data[237],u_plane2,491.7,u_plane1,33.9
wr_data[236],u_plane2,488.0,u_plane1,38.2
wr_data[235],u_plane2,488.1,u_plane1,39.7
wr_data[234],u_plane2,513.6,u_plane1,31.9
wr_data[233],u_plane2,491.3,u_plane1,29.9
wr_data[232],u_plane2,498.1,u_plane1,31.9
wr_data[231],u_plane2,499.3,u_plane1,31.3
wr_data[230],u_plane2,495.2,u_plane1,35.8
wr_data[229],u_plane2,484.9,u_plane1,38.2
wr_data[228],u_plane2,514.0,u_plane1,25.3
wr_data[227],u_plane2,489.8,u_plane1,37.8
wr_data[226],u_plane2,486.6,u_plane1,37.8
wr_data[225],u_plane2,505.1,u_plane1,39.5
wr_data[224],u_plane2,488.3,u_plane1,35.3
wr_data[223],u_plane2,478.9,u_plane1,28.1
wr_data[222],u_plane2,497.0,u_plane1,39.3
wr_data[221],u_plane2,495.9,u_plane1,36.5
wr_data[220],u_plane2,495.6,u_plane1,42.3
wr_data[219],u_plane2,496.6,u_plane1,38.7
wr_data[218],u_plane2,505.7,u_plane1,39.4
wr_data[217],u_plane2,494.6,u_plane1,41.4
wr_data[216],u_plane2,489.7,u_plane1,34.3
wr_data[215],u_plane2,494.8,u_plane1,32.4
wr_data[214],u_plane2,509.1,u_plane1,27.9
wr_data[213],u_plane2,501.7,u_plane1,31.6
wr_data[212],u_plane2,490.5,u_plane1,40.8
wr_data[211],u_plane2,481.2,u_plane1,48.8
wr_data[210],u_plane2,502.6,u_plane1,29.1
wr_data[209],u_plane2,493.1,u_plane1,40.6
wr_data[208],u_plane2,482.1,u_plane1,46.4
wr_data[207],u_plane2,490.7,u_plane1,46.4
wr_data[206],u_plane2,510.1,u_plane1,43.8
wr_data[205],u_plane2,490.8,u_plane1,36.5
wr_data[204],u_plane2,494.5,u_plane1,44.7
wr_data[203],u_plane2,485.5,u_plane1,49.6
wr_data[202],u_plane2,490.6,u_plane1,43.1
wr_data[201],u_plane2,509.1,u_plane1,43.7
wr_data[200],u_plane2,486.4,u_plane1,46.6
wr_data[199],u_plane2,497.5,u_plane1,36.8
wr_data[198],u_plane2,488.3,u_plane1,41.8
wr_data[197],u_plane2,502.2,u_plane1,47.0
wr_data[196],u_plane2,506.8,u_plane1,31.8
wr_data[195],u_plane2,490.7,u_plane1,37.8
wr_data[194],u_plane2,491.6,u_plane1,42.1
wr_data[193],u_plane2,481.6,u_plane1,47.5
wr_data[192],u_plane2,493.7,u_plane1,41.8
wr_data[191],u_plane2,500.9,u_plane1,33.2
wr_data[190],u_plane2,487.6,u_plane1,42.9
wr_data[189],u_plane2,491.1,u_plane1,41.8
wr_data[188],u_plane2,493.7,u_plane1,36.7
wr_data[187],u_plane2,486.2,u_plane1,35.9
wr_data[186],u_plane2,489.6,u_plane1,40.8
wr_data[185],u_plane2,490.5,u_plane1,45.2
wr_data[184],u_plane2,510.6,u_plane1,38.6
wr_data[183],u_plane2,511.6,u_plane1,34.6
wr_data[182],u_plane2,492.9,u_plane1,37.0
wr_data[181],u_plane2,504.9,u_plane1,43.4
wr_data[180],u_plane2,497.0,u_plane1,35.3
wr_data[179],u_plane2,501.4,u_plane1,43.0
wr_data[178],u_plane2,483.0,u_plane1,50.1
wr_data[177],u_plane2,494.7,u_plane1,36.4
wr_data[176],u_plane2,480.9,u_plane1,49.2
wr_data[175],u_plane2,499.4,u_plane1,29.5
wr_data[174],u_plane2,489.5,u_plane1,35.0
wr_data[173],u_plane2,489.6,u_plane1,35.0
wr_data[172],u_plane2,481.5,u_plane1,49.5
wr_data[171],u_plane2,482.8,u_plane1,52.7
wr_data[170],u_plane2,486.3,u_plane1,36.5
wr_data[169],u_plane2,481.1,u_plane1,34.8
wr_data[168],u_plane2,497.0,u_plane1,38.1
wr_data[167],u_plane2,490.9,u_plane1,51.2
wr_data[166],u_plane2,489.7,u_plane1,33.8
wr_data[165],u_plane2,487.0,u_plane1,35.8
wr_data[164],u_plane2,491.3,u_plane1,40.9
wr_data[163],u_plane2,485.0,u_plane1,43.0
wr_data[162],u_plane2,496.2,u_plane1,38.1
wr_data[161],u_plane2,479.1,u_plane1,51.7
wr_data[160],u_plane2,477.3,u_plane1,44.0
wr_data[159],u_plane2,499.2,u_plane1,47.9
wr_data[158],u_plane2,502.2,u_plane1,34.0
wr_data[157],u_plane2,493.8,u_plane1,41.6
wr_data[156],u_plane2,496.4,u_plane1,39.3
wr_data[155],u_plane2,494.0,u_plane1,25.6
wr_data[154],u_plane2,493.1,u_plane1,41.7
wr_data[153],u_plane2,489.2,u_plane1,52.8
wr_data[152],u_plane2,484.2,u_plane1,43.1
wr_data[151],u_plane2,476.0,u_plane1,35.0
wr_data[150],u_plane2,488.5,u_plane1,39.5
wr_data[149],u_plane2,477.5,u_plane1,36.0
wr_data[148],u_plane2,480.2,u_plane1,52.7
wr_data[147],u_plane2,482.8,u_plane1,46.0
wr_data[146],u_plane2,488.7,u_plane1,40.2
wr_data[145],u_plane2,504.7,u_plane1,42.3
wr_data[144],u_plane2,484.6,u_plane1,32.9
wr_data[143],u_plane2,484.2,u_plane1,43.1
wr_data[142],u_plane2,491.6,u_plane1,51.3
wr_data[141],u_plane2,478.9,u_plane1,52.3
wr_data[140],u_plane2,491.7,u_plane1,43.3
wr_data[139],u_plane2,503.5,u_plane1,45.7
wr_data[138],u_plane2,493.2,u_plane1,38.0
wr_data[137],u_plane2,499.2,u_plane1,51.2
wr_data[136],u_plane2,502.7,u_plane1,44.0
wr_data[135],u_plane2,506.8,u_plane1,39.8
wr_data[134],u_plane2,486.0,u_plane1,38.3
wr_data[133],u_plane2,487.5,u_plane1,37.1
wr_data[132],u_plane2,486.9,u_plane1,39.7
wr_data[131],u_plane2,488.6,u_plane1,32.3
wr_data[130],u_plane2,499.5,u_plane1,46.3
wr_data[129],u_plane2,497.7,u_plane1,46.3
wr_data[128],u_plane2,500.5,u_plane1,42.7
wr_data[127],u_plane2,490.5,u_plane1,37.5
wr_data[126],u_plane2,484.2,u_plane1,35.3
wr_data[125],u_plane2,483.1,u_plane1,28.7
wr_data[124],u_plane2,492.1,u_plane1,33.0
wr_data[123],u_plane2,501.2,u_plane1,31.7
wr_data[122],u_plane2,482.9,u_plane1,43.4
wr_data[121],u_plane2,481.9,u_plane1,33.9
wr_data[120],u_plane2,498.0,u_plane1,44.7
wr_data[119],u_plane2,492.8,u_plane1,47.5
wr_data[118],u_plane2,505.6,u_plane1,46.4
wr_data[117],u_plane2,504.4,u_plane1,47.2
wr_data[116],u_plane2,485.6,u_plane1,43.7
wr_data[115],u_plane2,503.2,u_plane1,38.9
wr_data[114],u_plane2,489.8,u_plane1,27.9
wr_data[113],u_plane2,493.2,u_plane1,27.6
wr_data[112],u_plane2,496.2,u_plane1,41.1
wr_data[111],u_plane2,485.2,u_plane1,44.7
wr_data[110],u_plane2,506.6,u_plane1,49.4
wr_data[109],u_plane2,489.7,u_plane1,46.2
wr_data[108],u_plane2,489.7,u_plane1,31.0
wr_data[107],u_plane2,493.9,u_plane1,32.0
wr_data[106],u_plane2,492.1,u_plane1,43.2
wr_data[105],u_plane2,487.9,u_plane1,40.7
wr_data[104],u_plane2,496.4,u_plane1,40.5
wr_data[103],u_plane2,499.2,u_plane1,32.1
wr_data[102],u_plane2,493.7,u_plane1,34.8
wr_data[101],u_plane2,492.4,u_plane1,36.2
wr_data[100],u_plane2,494.7,u_plane1,53.7
wr_data[99],u_plane2,487.7,u_plane1,38.5
wr_data[98],u_plane2,487.0,u_plane1,38.3
wr_data[97],u_plane2,512.4,u_plane1,49.0
wr_data[96],u_plane2,488.5,u_plane1,40.5
wr_data[95],u_plane2,498.9,u_plane1,47.0
wr_data[94],u_plane2,511.4,u_plane1,44.0
wr_data[93],u_plane2,498.6,u_plane1,37.8
wr_data[92],u_plane2,489.6,u_plane1,40.3
wr_data[91],u_plane2,498.3,u_plane1,31.3
wr_data[90],u_plane2,492.5,u_plane1,37.0
wr_data[89],u_plane2,485.4,u_plane1,43.8
wr_data[88],u_plane2,489.7,u_plane1,39.2
wr_data[87],u_plane2,513.5,u_plane1,44.4
wr_data[86],u_plane2,489.1,u_plane1,47.2
wr_data[85],u_plane2,498.9,u_plane1,40.2
wr_data[84],u_plane2,513.4,u_plane1,43.1
wr_data[83],u_plane2,499.6,u_plane1,33.9
wr_data[82],u_plane2,488.4,u_plane1,38.1
wr_data[81],u_plane2,497.4,u_plane1,41.2
wr_data[80],u_plane2,489.5,u_plane1,43.5
wr_data[79],u_plane2,491.7,u_plane1,37.2
wr_data[78],u_plane2,498.1,u_plane1,28.5
wr_data[77],u_plane2,502.6,u_plane1,47.9
wr_data[76],u_plane2,499.5,u_plane1,46.9
wr_data[75],u_plane2,496.9,u_plane1,31.0
wr_data[74],u_plane2,490.1,u_plane1,39.2
wr_data[73],u_plane2,503.4,u_plane1,43.7
wr_data[72],u_plane2,508.0,u_plane1,44.3
wr_data[71],u_plane2,491.8,u_plane1,35.4
wr_data[70],u_plane2,500.7,u_plane1,35.1
wr_data[69],u_plane2,495.6,u_plane1,35.8
wr_data[68],u_plane2,489.7,u_plane1,33.8
wr_data[67],u_plane2,514.7,u_plane1,40.0
wr_data[66],u_plane2,495.6,u_plane1,30.1
wr_data[65],u_plane2,487.7,u_plane1,35.8
wr_data[64],u_plane2,499.5,u_plane1,41.6
wr_data[63],u_plane2,495.6,u_plane1,30.9
wr_data[62],u_plane2,500.8,u_plane1,46.4
wr_data[61],u_plane2,504.0,u_plane1,29.5
wr_data[60],u_plane2,517.1,u_plane1,38.2
wr_data[59],u_plane2,497.3,u_plane1,38.0
wr_data[58],u_plane2,514.0,u_plane1,41.5
wr_data[57],u_plane2,491.2,u_plane1,37.5
wr_data[56],u_plane2,491.2,u_plane1,36.2
wr_data[55],u_plane2,517.5,u_plane1,39.3
wr_data[54],u_plane2,503.3,u_plane1,40.7
wr_data[53],u_plane2,513.7,u_plane1,43.1
wr_data[52],u_plane2,500.6,u_plane1,45.5
wr_data[51],u_plane2,498.8,u_plane1,42.5
wr_data[50],u_plane2,493.8,u_plane1,38.2
wr_data[49],u_plane2,495.4,u_plane1,37.4
wr_data[48],u_plane2,495.5,u_plane1,45.1
wr_data[47],u_plane2,496.2,u_plane1,48.2
wr_data[46],u_plane2,501.8,u_plane1,38.9
wr_data[45],u_plane2,498.9,u_plane1,36.1
wr_data[44],u_plane2,498.4,u_plane1,33.2
wr_data[43],u_plane2,492.3,u_plane1,31.4
wr_data[42],u_plane2,503.2,u_plane1,38.1
wr_data[41],u_plane2,485.6,u_plane1,41.5
wr_data[40],u_plane2,488.3,u_plane1,38.7
wr_data[39],u_plane2,499.1,u_plane1,38.2
wr_data[38],u_plane2,514.2,u_plane1,40.8
wr_data[37],u_plane2,487.7,u_plane1,40.0
wr_data[36],u_plane2,508.0,u_plane1,40.3
wr_data[35],u_plane2,507.6,u_plane1,29.6
wr_data[34],u_plane2,502.9,u_plane1,37.2
wr_data[33],u_plane2,503.7,u_plane1,31.6
wr_data[32],u_plane2,502.1,u_plane1,34.3
wr_data[31],u_plane2,490.4,u_plane1,40.5
wr_data[30],u_plane2,492.3,u_plane1,35.4
wr_data[29],u_plane2,510.5,u_plane1,45.2
wr_data[28],u_plane2,504.5,u_plane1,37.1
wr_data[27],u_plane2,498.6,u_plane1,43.5
wr_data[26],u_plane2,510.1,u_plane1,35.4
wr_data[25],u_plane2,505.5,u_plane1,43.9
wr_data[24],u_plane2,500.4,u_plane1,45.5
wr_data[23],u_plane2,513.6,u_plane1,35.4
wr_data[22],u_plane2,491.9,u_plane1,31.0
wr_data[21],u_plane2,506.4,u_plane1,35.6
wr_data[20],u_plane2,516.7,u_plane1,35.3
wr_data[19],u_plane2,502.7,u_plane1,40.3
wr_data[18],u_plane2,508.8,u_plane1,38.9
wr_data[17],u_plane2,500.3,u_plane1,41.2
wr_data[16],u_plane2,493.5,u_plane1,27.2
wr_data[15],u_plane2,512.5,u_plane1,36.8
wr_data[14],u_plane2,509.9,u_plane1,39.5
wr_data[13],u_plane2,512.7,u_plane1,37.6
wr_data[12],u_plane2,503.6,u_plane1,37.0
wr_data[11],u_plane2,505.8,u_plane1,30.8
wr_data[10],u_plane2,508.2,u_plane1,35.1
wr_data[9],u_plane2,503.9,u_plane1,37.1
wr_data[8],u_plane2,512.8,u_plane1,37.8
wr_data[7],u_plane2,514.1,u_plane1,33.3
wr_data[6],u_plane2,509.8,u_plane1,36.4
wr_data[5],u_plane2,495.4,u_plane1,31.4
wr_data[4],u_plane2,507.9,u_plane1,35.0
wr_data[3],u_plane2,515.1,u_plane1,34.4
wr_data[2],u_plane2,512.6,u_plane1,31.5
wr_data[1],u_plane2,508.0,u_plane1,37.4
wr_data[0],u_plane2,512.9,u_plane1,36.2
wr_slot[6],u_plane2,510.8,u_plane1,32.7
wr_slot[5],u_plane2,508.5,u_plane1,35.3
wr_slot[4],u_plane2,516.9,u_plane1,29.3
wr_slot[3],u_plane2,515.7,u_plane1,31.0
wr_slot[2],u_plane3,16.2,u_plane1,78.5
wr_slot[1],u_plane2,-33.0,u_plane1,77.5
wr_slot[0],u_plane2,67.0,u_plane1,90.6
wr_word[2],u_plane3,34.7,u_plane1,129.0
wr_word[1],u_plane3,39.1,u_plane1,131.1
wr_word[0],u_plane3,96.5,u_plane1,79.0
