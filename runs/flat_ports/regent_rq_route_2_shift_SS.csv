port,setup_instance,setup_slack_ps,hold_instance,hold_slack_ps
clk,,clock,,clock
evt_valid,u_plane2,9487.9,u_plane1,40.5
link_rx_credit,u_plane2,5658.5,u_plane1,73.4
link_rx_sop,u_plane1,5664.5,u_plane2,-89.5
link_rx_valid,u_plane1,5526.2,u_plane2,-100.9
link_tx_credit,u_plane1,5650.0,u_plane2,-95.7
link_tx_sop,u_plane2,5659.8,u_plane1,68.6
link_tx_valid,u_plane2,5659.9,u_plane1,68.5
link_up,u_plane2,5649.3,u_plane1,81.4
req_ready,u_plane2,9469.1,u_plane1,65.2
req_valid,u_plane1,9258.9,u_plane2,18.6
ring_clk,,clock,,clock
ring_in_valid,u_plane2,9134.6,u_plane3,90.4
ring_out_valid,u_plane3,5207.0,u_plane3,667.8
ring_rst_n,u_plane2,9364.9,u_plane0,188.2
rst_n,u_plane0,9223.3,u_plane2,309.4
scan_en,u_plane1,4818.4,u_plane2,449.6
wr_ready,u_plane3,9231.4,u_plane2,-19.9
wr_valid,u_plane3,8793.6,u_plane1,68.0
evt_kind[1],u_plane2,9485.3,u_plane1,39.1
evt_kind[0],u_plane2,9594.2,u_plane1,73.1
evt_slot[6],u_plane2,9522.8,u_plane1,33.6
evt_slot[5],u_plane2,9537.4,u_plane1,19.6
evt_slot[4],u_plane3,9538.5,u_plane1,24.7
evt_slot[3],u_plane3,9507.9,u_plane1,36.4
evt_slot[2],u_plane2,9537.7,u_plane1,31.4
evt_slot[1],u_plane2,9538.0,u_plane1,29.4
evt_slot[0],u_plane2,9536.4,u_plane1,28.8
link_rx_crc[31],u_plane1,5664.4,u_plane2,-90.8
link_rx_crc[30],u_plane1,5660.9,u_plane2,-87.4
link_rx_crc[29],u_plane1,5658.6,u_plane2,-85.3
link_rx_crc[28],u_plane1,5663.6,u_plane2,-90.1
link_rx_crc[27],u_plane1,5663.2,u_plane2,-89.9
link_rx_crc[26],u_plane1,5662.1,u_plane2,-88.8
link_rx_crc[25],u_plane1,5659.5,u_plane2,-86.8
link_rx_crc[24],u_plane1,5660.6,u_plane2,-86.2
link_rx_crc[23],u_plane1,5660.7,u_plane2,-86.8
link_rx_crc[22],u_plane1,5661.0,u_plane2,-87.6
link_rx_crc[21],u_plane1,5661.0,u_plane2,-87.2
link_rx_crc[20],u_plane1,5662.1,u_plane2,-88.9
link_rx_crc[19],u_plane1,5660.9,u_plane2,-87.1
link_rx_crc[18],u_plane1,5657.9,u_plane2,-84.5
link_rx_crc[17],u_plane1,5658.0,u_plane2,-84.1
link_rx_crc[16],u_plane1,5659.3,u_plane2,-86.6
link_rx_crc[15],u_plane1,5660.9,u_plane2,-87.9
link_rx_crc[14],u_plane1,5660.6,u_plane2,-87.4
link_rx_crc[13],u_plane1,5656.6,u_plane2,-83.6
link_rx_crc[12],u_plane1,5657.5,u_plane2,-84.1
link_rx_crc[11],u_plane1,5661.0,u_plane2,-87.6
link_rx_crc[10],u_plane1,5655.6,u_plane2,-82.1
link_rx_crc[9],u_plane1,5659.3,u_plane2,-86.3
link_rx_crc[8],u_plane1,5657.3,u_plane2,-84.0
link_rx_crc[7],u_plane1,5655.0,u_plane2,-82.6
link_rx_crc[6],u_plane1,5655.2,u_plane2,-81.5
link_rx_crc[5],u_plane1,5660.8,u_plane2,-87.0
link_rx_crc[4],u_plane1,5659.9,u_plane2,-86.9
link_rx_crc[3],u_plane1,5656.7,u_plane2,-83.2
link_rx_crc[2],u_plane1,5649.9,u_plane2,-97.4
link_rx_crc[1],u_plane1,5657.9,u_plane2,-84.0
link_rx_crc[0],u_plane1,5652.4,u_plane2,-98.2
link_rx_flit[127],u_plane1,5653.3,u_plane2,-80.6
link_rx_flit[126],u_plane1,5657.2,u_plane2,-83.9
link_rx_flit[125],u_plane1,5660.6,u_plane2,-87.9
link_rx_flit[124],u_plane1,5656.7,u_plane2,-82.2
link_rx_flit[123],u_plane1,5659.5,u_plane2,-86.0
link_rx_flit[122],u_plane1,5655.4,u_plane2,-99.9
link_rx_flit[121],u_plane1,5658.5,u_plane2,-84.8
link_rx_flit[120],u_plane1,5663.8,u_plane2,-89.5
link_rx_flit[119],u_plane1,5655.5,u_plane2,-81.3
link_rx_flit[118],u_plane1,5659.7,u_plane2,-87.3
link_rx_flit[117],u_plane1,5658.5,u_plane2,-84.2
link_rx_flit[116],u_plane1,5658.1,u_plane2,-84.9
link_rx_flit[115],u_plane1,5662.2,u_plane2,-88.8
link_rx_flit[114],u_plane1,5661.9,u_plane2,-88.6
link_rx_flit[113],u_plane1,5659.4,u_plane2,-85.1
link_rx_flit[112],u_plane1,5658.9,u_plane2,-85.6
link_rx_flit[111],u_plane1,5655.6,u_plane2,-81.4
link_rx_flit[110],u_plane1,5658.0,u_plane2,-84.6
link_rx_flit[109],u_plane1,5661.7,u_plane2,-88.1
link_rx_flit[108],u_plane1,5660.8,u_plane2,-86.7
link_rx_flit[107],u_plane1,5656.3,u_plane2,-81.9
link_rx_flit[106],u_plane1,5653.1,u_plane2,-98.7
link_rx_flit[105],u_plane1,5654.0,u_plane2,-98.7
link_rx_flit[104],u_plane1,5655.7,u_plane2,-81.9
link_rx_flit[103],u_plane1,5662.2,u_plane2,-88.8
link_rx_flit[102],u_plane1,5656.2,u_plane2,-82.1
link_rx_flit[101],u_plane1,5661.7,u_plane2,-87.9
link_rx_flit[100],u_plane1,5655.1,u_plane2,-99.6
link_rx_flit[99],u_plane1,5655.2,u_plane2,-82.6
link_rx_flit[98],u_plane1,5655.5,u_plane2,-82.0
link_rx_flit[97],u_plane1,5662.2,u_plane2,-89.1
link_rx_flit[96],u_plane1,5660.6,u_plane2,-87.8
link_rx_flit[95],u_plane1,5657.0,u_plane2,-83.7
link_rx_flit[94],u_plane1,5651.1,u_plane2,-97.6
link_rx_flit[93],u_plane1,5659.5,u_plane2,-86.3
link_rx_flit[92],u_plane1,5651.8,u_plane2,-98.1
link_rx_flit[91],u_plane1,5662.2,u_plane2,-88.4
link_rx_flit[90],u_plane1,5659.6,u_plane2,-86.2
link_rx_flit[89],u_plane1,5652.1,u_plane2,-98.1
link_rx_flit[88],u_plane1,5651.3,u_plane2,-96.5
link_rx_flit[87],u_plane1,5655.9,u_plane2,-83.6
link_rx_flit[86],u_plane1,5657.6,u_plane2,-84.4
link_rx_flit[85],u_plane1,5660.9,u_plane2,-88.1
link_rx_flit[84],u_plane1,5655.4,u_plane2,-82.3
link_rx_flit[83],u_plane1,5657.2,u_plane2,-83.9
link_rx_flit[82],u_plane1,5651.9,u_plane2,-98.0
link_rx_flit[81],u_plane1,5655.5,u_plane2,-82.8
link_rx_flit[80],u_plane1,5660.8,u_plane2,-87.5
link_rx_flit[79],u_plane1,5658.3,u_plane2,-85.1
link_rx_flit[78],u_plane1,5659.3,u_plane2,-85.9
link_rx_flit[77],u_plane1,5656.1,u_plane2,-82.6
link_rx_flit[76],u_plane1,5656.4,u_plane2,-83.7
link_rx_flit[75],u_plane1,5657.6,u_plane2,-84.0
link_rx_flit[74],u_plane1,5659.5,u_plane2,-86.4
link_rx_flit[73],u_plane1,5660.8,u_plane2,-87.5
link_rx_flit[72],u_plane1,5659.6,u_plane2,-86.3
link_rx_flit[71],u_plane1,5659.2,u_plane2,-86.2
link_rx_flit[70],u_plane1,5658.1,u_plane2,-85.0
link_rx_flit[69],u_plane1,5664.3,u_plane2,-92.7
link_rx_flit[68],u_plane1,5663.9,u_plane2,-91.7
link_rx_flit[67],u_plane1,5661.3,u_plane2,-89.6
link_rx_flit[66],u_plane1,5660.1,u_plane2,-86.5
link_rx_flit[65],u_plane1,5662.3,u_plane2,-89.5
link_rx_flit[64],u_plane1,5663.7,u_plane2,-90.2
link_rx_flit[63],u_plane1,5655.8,u_plane2,-82.0
link_rx_flit[62],u_plane1,5656.7,u_plane2,-83.3
link_rx_flit[61],u_plane1,5652.9,u_plane2,-80.3
link_rx_flit[60],u_plane1,5658.6,u_plane2,-85.5
link_rx_flit[59],u_plane1,5657.6,u_plane2,-85.4
link_rx_flit[58],u_plane1,5659.5,u_plane2,-86.5
link_rx_flit[57],u_plane1,5663.9,u_plane2,-91.0
link_rx_flit[56],u_plane1,5659.9,u_plane2,-86.4
link_rx_flit[55],u_plane1,5660.8,u_plane2,-86.9
link_rx_flit[54],u_plane1,5659.1,u_plane2,-85.9
link_rx_flit[53],u_plane1,5655.1,u_plane2,-83.1
link_rx_flit[52],u_plane1,5659.3,u_plane2,-86.0
link_rx_flit[51],u_plane1,5656.7,u_plane2,-83.8
link_rx_flit[50],u_plane1,5657.1,u_plane2,-84.4
link_rx_flit[49],u_plane1,5658.7,u_plane2,-85.9
link_rx_flit[48],u_plane1,5653.4,u_plane2,-80.7
link_rx_flit[47],u_plane1,5664.4,u_plane2,-93.1
link_rx_flit[46],u_plane1,5664.9,u_plane2,-91.9
link_rx_flit[45],u_plane1,5659.1,u_plane2,-87.0
link_rx_flit[44],u_plane1,5660.6,u_plane2,-86.9
link_rx_flit[43],u_plane1,5666.5,u_plane2,-94.7
link_rx_flit[42],u_plane1,5665.4,u_plane2,-91.3
link_rx_flit[41],u_plane1,5664.5,u_plane2,-92.6
link_rx_flit[40],u_plane1,5667.3,u_plane2,-95.2
link_rx_flit[39],u_plane1,5665.7,u_plane2,-92.4
link_rx_flit[38],u_plane1,5667.2,u_plane2,-93.6
link_rx_flit[37],u_plane1,5665.3,u_plane2,-91.9
link_rx_flit[36],u_plane1,5666.1,u_plane2,-92.6
link_rx_flit[35],u_plane1,5666.8,u_plane2,-92.7
link_rx_flit[34],u_plane1,5666.9,u_plane2,-93.9
link_rx_flit[33],u_plane1,5667.1,u_plane2,-93.3
link_rx_flit[32],u_plane1,5666.4,u_plane2,-94.1
link_rx_flit[31],u_plane1,5667.4,u_plane2,-94.5
link_rx_flit[30],u_plane1,5669.8,u_plane2,-77.4
link_rx_flit[29],u_plane1,5666.4,u_plane2,-92.4
link_rx_flit[28],u_plane1,5668.1,u_plane2,-95.1
link_rx_flit[27],u_plane1,5665.9,u_plane2,-91.7
link_rx_flit[26],u_plane1,5667.0,u_plane2,-93.4
link_rx_flit[25],u_plane1,5668.1,u_plane2,-95.2
link_rx_flit[24],u_plane1,5667.4,u_plane2,-92.8
link_rx_flit[23],u_plane1,5670.8,u_plane2,-79.1
link_rx_flit[22],u_plane1,5668.4,u_plane2,-94.8
link_rx_flit[21],u_plane1,5670.3,u_plane2,-77.3
link_rx_flit[20],u_plane1,5668.3,u_plane2,-92.9
link_rx_flit[19],u_plane1,5670.1,u_plane2,-76.9
link_rx_flit[18],u_plane1,5672.1,u_plane2,-79.9
link_rx_flit[17],u_plane1,5669.9,u_plane2,-76.7
link_rx_flit[16],u_plane1,5672.1,u_plane2,-80.2
link_rx_flit[15],u_plane1,5671.0,u_plane2,-79.0
link_rx_flit[14],u_plane1,5671.0,u_plane2,-78.8
link_rx_flit[13],u_plane1,5673.4,u_plane2,-81.2
link_rx_flit[12],u_plane1,5670.8,u_plane2,-77.8
link_rx_flit[11],u_plane1,5670.1,u_plane2,-77.6
link_rx_flit[10],u_plane1,5673.7,u_plane2,-81.9
link_rx_flit[9],u_plane1,5671.3,u_plane2,-78.7
link_rx_flit[8],u_plane1,5672.1,u_plane2,-79.9
link_rx_flit[7],u_plane1,5671.0,u_plane2,-77.7
link_rx_flit[6],u_plane1,5673.5,u_plane2,-82.1
link_rx_flit[5],u_plane1,5672.5,u_plane2,-80.7
link_rx_flit[4],u_plane1,5673.1,u_plane2,-81.9
link_rx_flit[3],u_plane1,5671.2,u_plane2,-79.5
link_rx_flit[2],u_plane1,5672.5,u_plane2,-80.9
link_rx_flit[1],u_plane1,5672.9,u_plane2,-82.0
link_rx_flit[0],u_plane1,5672.1,u_plane2,-81.0
link_tx_crc[31],u_plane2,5693.5,u_plane1,31.6
link_tx_crc[30],u_plane2,5700.9,u_plane1,27.3
link_tx_crc[29],u_plane2,5691.2,u_plane1,34.1
link_tx_crc[28],u_plane2,5708.8,u_plane1,19.8
link_tx_crc[27],u_plane2,5700.3,u_plane1,27.3
link_tx_crc[26],u_plane2,5704.8,u_plane1,24.1
link_tx_crc[25],u_plane2,5709.2,u_plane1,19.8
link_tx_crc[24],u_plane2,5707.2,u_plane1,21.8
link_tx_crc[23],u_plane2,5691.7,u_plane1,33.8
link_tx_crc[22],u_plane2,5705.9,u_plane1,22.4
link_tx_crc[21],u_plane2,5708.8,u_plane1,19.4
link_tx_crc[20],u_plane2,5707.9,u_plane1,20.9
link_tx_crc[19],u_plane2,5692.5,u_plane1,32.6
link_tx_crc[18],u_plane2,5692.5,u_plane1,32.7
link_tx_crc[17],u_plane2,5710.0,u_plane1,17.6
link_tx_crc[16],u_plane2,5693.8,u_plane1,31.2
link_tx_crc[15],u_plane2,5693.3,u_plane1,32.1
link_tx_crc[14],u_plane2,5711.7,u_plane1,17.5
link_tx_crc[13],u_plane2,5696.5,u_plane1,28.5
link_tx_crc[12],u_plane2,5699.0,u_plane1,25.7
link_tx_crc[11],u_plane2,5697.0,u_plane1,27.6
link_tx_crc[10],u_plane2,5626.3,u_plane1,87.3
link_tx_crc[9],u_plane2,5694.6,u_plane1,30.2
link_tx_crc[8],u_plane2,5691.8,u_plane1,33.1
link_tx_crc[7],u_plane2,5704.9,u_plane1,23.9
link_tx_crc[6],u_plane2,5694.4,u_plane1,30.6
link_tx_crc[5],u_plane2,5694.2,u_plane1,30.9
link_tx_crc[4],u_plane2,5709.0,u_plane1,19.9
link_tx_crc[3],u_plane2,5709.0,u_plane1,19.7
link_tx_crc[2],u_plane2,5697.5,u_plane1,27.9
link_tx_crc[1],u_plane2,5693.9,u_plane1,30.9
link_tx_crc[0],u_plane2,5698.9,u_plane1,26.9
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
link_tx_flit[101],u_plane2,5698.8,u_plane1,25.9
link_tx_flit[100],u_plane2,5701.8,u_plane1,23.6
link_tx_flit[99],u_plane2,5705.1,u_plane1,20.8
link_tx_flit[98],u_plane2,5696.0,u_plane1,29.0
link_tx_flit[97],u_plane2,5698.8,u_plane1,26.8
link_tx_flit[96],u_plane2,5703.8,u_plane1,21.9
link_tx_flit[95],u_plane2,5700.2,u_plane1,25.2
link_tx_flit[94],u_plane2,5698.9,u_plane1,26.1
link_tx_flit[93],u_plane2,5703.9,u_plane1,21.6
link_tx_flit[92],u_plane2,5702.7,u_plane1,22.8
link_tx_flit[91],u_plane2,5701.4,u_plane1,24.0
link_tx_flit[90],u_plane2,5693.5,u_plane1,31.8
link_tx_flit[89],u_plane2,5700.8,u_plane1,24.2
link_tx_flit[88],u_plane2,5698.6,u_plane1,26.5
link_tx_flit[87],u_plane2,5701.8,u_plane1,23.5
link_tx_flit[86],u_plane2,5707.8,u_plane1,20.8
link_tx_flit[85],u_plane2,5701.6,u_plane1,23.8
link_tx_flit[84],u_plane2,5692.9,u_plane1,32.6
link_tx_flit[83],u_plane2,5702.1,u_plane1,23.5
link_tx_flit[82],u_plane2,5704.5,u_plane1,21.7
link_tx_flit[81],u_plane2,5694.9,u_plane1,30.6
link_tx_flit[80],u_plane2,5700.6,u_plane1,25.0
link_tx_flit[79],u_plane2,5695.9,u_plane1,29.6
link_tx_flit[78],u_plane2,5695.7,u_plane1,30.1
link_tx_flit[77],u_plane2,5704.4,u_plane1,21.5
link_tx_flit[76],u_plane2,5699.7,u_plane1,26.2
link_tx_flit[75],u_plane2,5702.1,u_plane1,23.5
link_tx_flit[74],u_plane2,5694.7,u_plane1,30.7
link_tx_flit[73],u_plane2,5704.1,u_plane1,22.0
link_tx_flit[72],u_plane2,5705.5,u_plane1,20.3
link_tx_flit[71],u_plane2,5703.6,u_plane1,22.3
link_tx_flit[70],u_plane2,5702.9,u_plane1,23.6
link_tx_flit[69],u_plane2,5701.5,u_plane1,24.4
link_tx_flit[68],u_plane2,5702.7,u_plane1,23.5
link_tx_flit[67],u_plane2,5703.7,u_plane1,22.3
link_tx_flit[66],u_plane2,5685.0,u_plane1,35.9
link_tx_flit[65],u_plane2,5705.0,u_plane1,21.1
link_tx_flit[64],u_plane2,5687.2,u_plane1,34.5
link_tx_flit[63],u_plane2,5704.8,u_plane1,21.2
link_tx_flit[62],u_plane2,5700.8,u_plane1,25.5
link_tx_flit[61],u_plane2,5706.3,u_plane1,19.9
link_tx_flit[60],u_plane2,5703.0,u_plane1,23.6
link_tx_flit[59],u_plane2,5704.7,u_plane1,21.3
link_tx_flit[58],u_plane2,5705.9,u_plane1,19.9
link_tx_flit[57],u_plane2,5703.9,u_plane1,22.4
link_tx_flit[56],u_plane2,5703.2,u_plane1,22.9
link_tx_flit[55],u_plane2,5701.9,u_plane1,24.2
link_tx_flit[54],u_plane2,5701.1,u_plane1,25.0
link_tx_flit[53],u_plane2,5698.5,u_plane1,27.7
link_tx_flit[52],u_plane2,5698.4,u_plane1,27.6
link_tx_flit[51],u_plane2,5706.1,u_plane1,20.2
link_tx_flit[50],u_plane2,5698.5,u_plane1,27.4
link_tx_flit[49],u_plane2,5704.8,u_plane1,21.1
link_tx_flit[48],u_plane2,5696.6,u_plane1,29.3
link_tx_flit[47],u_plane2,5703.9,u_plane1,21.5
link_tx_flit[46],u_plane2,5699.0,u_plane1,26.8
link_tx_flit[45],u_plane2,5700.7,u_plane1,25.3
link_tx_flit[44],u_plane2,5701.9,u_plane1,23.3
link_tx_flit[43],u_plane2,5696.9,u_plane1,28.6
link_tx_flit[42],u_plane2,5701.0,u_plane1,24.7
link_tx_flit[41],u_plane2,5705.1,u_plane1,21.3
link_tx_flit[40],u_plane2,5701.4,u_plane1,24.3
link_tx_flit[39],u_plane2,5694.7,u_plane1,30.5
link_tx_flit[38],u_plane2,5692.9,u_plane1,32.6
link_tx_flit[37],u_plane2,5699.8,u_plane1,25.4
link_tx_flit[36],u_plane2,5700.1,u_plane1,25.6
link_tx_flit[35],u_plane2,5700.2,u_plane1,25.6
link_tx_flit[34],u_plane2,5702.5,u_plane1,23.0
link_tx_flit[33],u_plane2,5692.9,u_plane1,32.0
link_tx_flit[32],u_plane2,5701.5,u_plane1,24.0
link_tx_flit[31],u_plane2,5699.4,u_plane1,26.3
link_tx_flit[30],u_plane2,5702.4,u_plane1,23.2
link_tx_flit[29],u_plane2,5701.0,u_plane1,24.7
link_tx_flit[28],u_plane2,5698.3,u_plane1,27.3
link_tx_flit[27],u_plane2,5699.1,u_plane1,26.5
link_tx_flit[26],u_plane2,5700.4,u_plane1,24.9
link_tx_flit[25],u_plane2,5698.8,u_plane1,26.5
link_tx_flit[24],u_plane2,5703.0,u_plane1,22.6
link_tx_flit[23],u_plane2,5702.5,u_plane1,23.0
link_tx_flit[22],u_plane2,5694.5,u_plane1,30.6
link_tx_flit[21],u_plane2,5702.7,u_plane1,22.4
link_tx_flit[20],u_plane2,5694.1,u_plane1,31.0
link_tx_flit[19],u_plane2,5697.4,u_plane1,28.0
link_tx_flit[18],u_plane2,5696.8,u_plane1,28.4
link_tx_flit[17],u_plane2,5698.1,u_plane1,27.2
link_tx_flit[16],u_plane2,5697.0,u_plane1,27.9
link_tx_flit[15],u_plane2,5693.0,u_plane1,32.0
link_tx_flit[14],u_plane2,5700.3,u_plane1,25.3
link_tx_flit[13],u_plane2,5700.1,u_plane1,25.2
link_tx_flit[12],u_plane2,5700.5,u_plane1,24.5
link_tx_flit[11],u_plane2,5697.9,u_plane1,27.6
link_tx_flit[10],u_plane2,5697.9,u_plane1,27.1
link_tx_flit[9],u_plane2,5700.2,u_plane1,25.0
link_tx_flit[8],u_plane2,5701.3,u_plane1,24.2
link_tx_flit[7],u_plane2,5701.8,u_plane1,23.2
link_tx_flit[6],u_plane2,5701.2,u_plane1,23.9
link_tx_flit[5],u_plane2,5691.0,u_plane1,33.7
link_tx_flit[4],u_plane2,5693.8,u_plane1,31.1
link_tx_flit[3],u_plane2,5700.4,u_plane1,25.0
link_tx_flit[2],u_plane2,5695.8,u_plane1,29.4
link_tx_flit[1],u_plane2,5702.2,u_plane1,22.7
link_tx_flit[0],u_plane2,5698.1,u_plane1,27.2
plane_index[1],,unconstrained,,unconstrained
plane_index[0],,unconstrained,,unconstrained
req_addr[63],u_plane0,9595.6,u_plane2,-18.4
req_addr[62],u_plane0,9629.0,u_plane2,-37.4
req_addr[61],u_plane0,9578.9,u_plane2,-32.4
req_addr[60],u_plane0,9592.0,u_plane2,-38.1
req_addr[59],u_plane0,9617.3,u_plane2,-34.0
req_addr[58],u_plane0,9626.3,u_plane2,-37.9
req_addr[57],u_plane0,9602.5,u_plane2,-26.2
req_addr[56],u_plane0,9631.4,u_plane2,-27.7
req_addr[55],u_plane0,9596.8,u_plane2,-22.3
req_addr[54],u_plane0,9603.8,u_plane2,-29.1
req_addr[53],u_plane0,9594.3,u_plane2,-23.5
req_addr[52],u_plane0,9599.7,u_plane2,-24.3
req_addr[51],u_plane0,9614.3,u_plane2,-16.2
req_addr[50],u_plane0,9600.7,u_plane2,-36.7
req_addr[49],u_plane0,9625.1,u_plane2,-28.4
req_addr[48],u_plane0,9638.3,u_plane2,-33.0
req_addr[47],u_plane0,9588.8,u_plane2,-25.6
req_addr[46],u_plane0,9633.0,u_plane2,-32.4
req_addr[45],u_plane0,9612.2,u_plane2,-32.8
req_addr[44],u_plane0,9620.6,u_plane2,-33.6
req_addr[43],u_plane0,9628.1,u_plane2,-32.2
req_addr[42],u_plane0,9630.0,u_plane2,-22.4
req_addr[41],u_plane0,9628.2,u_plane2,-30.0
req_addr[40],u_plane0,9617.7,u_plane2,-33.7
req_addr[39],u_plane0,9602.9,u_plane2,-21.5
req_addr[38],u_plane0,9619.2,u_plane2,-22.5
req_addr[37],u_plane0,9614.8,u_plane2,-14.4
req_addr[36],u_plane0,9614.5,u_plane2,-35.8
req_addr[35],u_plane0,9629.3,u_plane2,-27.1
req_addr[34],u_plane0,9638.4,u_plane2,-35.2
req_addr[33],u_plane0,9608.5,u_plane2,-33.1
req_addr[32],u_plane0,9628.5,u_plane2,-24.0
req_addr[31],u_plane0,9595.9,u_plane2,7.1
req_addr[30],u_plane3,9618.8,u_plane2,-31.7
req_addr[29],u_plane0,9543.7,u_plane2,5.6
req_addr[28],u_plane0,9598.9,u_plane2,-13.8
req_addr[27],u_plane0,9636.1,u_plane2,-37.3
req_addr[26],u_plane3,9618.6,u_plane2,-26.0
req_addr[25],u_plane0,9602.6,u_plane2,-20.8
req_addr[24],u_plane0,9639.3,u_plane2,-4.0
req_addr[23],u_plane0,9597.6,u_plane2,-23.6
req_addr[22],u_plane0,9615.8,u_plane2,-24.2
req_addr[21],u_plane3,9641.6,u_plane2,-10.7
req_addr[20],u_plane0,9656.6,u_plane2,-19.1
req_addr[19],u_plane0,9629.8,u_plane2,-21.7
req_addr[18],u_plane0,9594.6,u_plane2,-20.3
req_addr[17],u_plane0,9591.9,u_plane2,-13.8
req_addr[16],u_plane0,9623.1,u_plane2,-32.3
req_addr[15],u_plane0,9579.9,u_plane2,-9.7
req_addr[14],u_plane0,9596.3,u_plane2,-26.7
req_addr[13],u_plane0,9589.3,u_plane2,-8.5
req_addr[12],u_plane0,9624.1,u_plane2,-31.6
req_addr[11],u_plane0,9579.1,u_plane2,-30.9
req_addr[10],u_plane0,9579.7,u_plane2,-27.4
req_addr[9],u_plane0,9580.6,u_plane2,-14.5
req_addr[8],u_plane0,9575.2,u_plane2,-7.6
req_addr[7],u_plane0,9587.1,u_plane2,4.6
req_addr[6],u_plane0,9616.3,u_plane2,-1.4
req_addr[5],u_plane3,9642.9,u_plane2,-3.1
req_addr[4],u_plane0,9615.7,u_plane2,-8.2
req_addr[3],u_plane0,9570.6,u_plane2,-7.8
req_addr[2],u_plane0,9604.1,u_plane2,-0.7
req_addr[1],u_plane0,9654.2,u_plane2,-20.2
req_addr[0],u_plane0,9591.8,u_plane2,-8.7
req_len[8],u_plane0,9601.8,u_plane2,-14.1
req_len[7],u_plane3,9629.0,u_plane2,-38.2
req_len[6],u_plane3,9579.6,u_plane2,16.0
req_len[5],u_plane0,9590.4,u_plane2,-14.6
req_len[4],u_plane0,9597.9,u_plane2,-10.5
req_len[3],u_plane0,9587.4,u_plane2,-13.3
req_len[2],u_plane0,9602.7,u_plane2,-28.0
req_len[1],u_plane0,9585.7,u_plane2,-12.0
req_len[0],u_plane0,9595.9,u_plane2,-10.0
req_slot[6],u_plane0,9560.4,u_plane2,18.7
req_slot[5],u_plane0,9616.3,u_plane2,8.5
req_slot[4],u_plane0,9589.3,u_plane2,-10.6
req_slot[3],u_plane0,9562.6,u_plane2,7.6
req_slot[2],u_plane0,9593.2,u_plane2,-0.8
req_slot[1],u_plane0,9610.8,u_plane2,-11.3
req_slot[0],u_plane0,9581.2,u_plane2,6.9
ring_in_data[31],u_plane2,9211.3,u_plane3,90.0
ring_in_data[30],u_plane2,9223.5,u_plane3,79.3
ring_in_data[29],u_plane2,9269.2,u_plane3,76.2
ring_in_data[28],u_plane2,9216.9,u_plane3,104.4
ring_in_data[27],u_plane2,9224.8,u_plane3,94.0
ring_in_data[26],u_plane2,9199.3,u_plane3,133.9
ring_in_data[25],u_plane2,9216.6,u_plane3,115.2
ring_in_data[24],u_plane2,9125.2,u_plane0,124.6
ring_in_data[23],u_plane2,9518.3,u_plane3,89.5
ring_in_data[22],u_plane2,9509.7,u_plane3,96.1
ring_in_data[21],u_plane2,9538.7,u_plane3,77.6
ring_in_data[20],u_plane2,9435.0,u_plane0,130.3
ring_in_data[19],u_plane2,9523.5,u_plane3,76.3
ring_in_data[18],u_plane2,9490.7,u_plane3,98.4
ring_in_data[17],u_plane2,9495.0,u_plane3,86.5
ring_in_data[16],u_plane2,9512.1,u_plane3,83.3
ring_in_data[15],u_plane2,9413.0,u_plane3,78.8
ring_in_data[14],u_plane2,9403.7,u_plane3,96.5
ring_in_data[13],u_plane2,9407.1,u_plane3,109.3
ring_in_data[12],u_plane2,9401.2,u_plane3,101.7
ring_in_data[11],u_plane2,9433.4,u_plane3,99.3
ring_in_data[10],u_plane2,9416.0,u_plane3,92.1
ring_in_data[9],u_plane2,9433.7,u_plane3,84.5
ring_in_data[8],u_plane2,9381.0,u_plane3,89.8
ring_in_data[7],u_plane2,9420.1,u_plane3,96.5
ring_in_data[6],u_plane2,9440.9,u_plane3,69.8
ring_in_data[5],u_plane2,9430.2,u_plane3,71.7
ring_in_data[4],u_plane2,9405.5,u_plane3,97.5
ring_in_data[3],u_plane2,9421.4,u_plane3,103.6
ring_in_data[2],u_plane2,9433.1,u_plane3,82.6
ring_in_data[1],u_plane2,9429.7,u_plane3,87.5
ring_in_data[0],u_plane2,9430.8,u_plane3,91.0
ring_out_data[31],u_plane3,5254.4,u_plane3,617.3
ring_out_data[30],u_plane3,5276.4,u_plane3,609.5
ring_out_data[29],u_plane3,5292.2,u_plane3,591.8
ring_out_data[28],u_plane3,5243.2,u_plane3,631.8
ring_out_data[27],u_plane3,5227.4,u_plane3,654.6
ring_out_data[26],u_plane3,5292.9,u_plane3,590.1
ring_out_data[25],u_plane3,5218.0,u_plane3,653.1
ring_out_data[24],u_plane3,5221.5,u_plane3,647.6
ring_out_data[23],u_plane3,5259.9,u_plane3,619.6
ring_out_data[22],u_plane3,5177.7,u_plane3,697.8
ring_out_data[21],u_plane3,5282.1,u_plane3,601.7
ring_out_data[20],u_plane3,5138.8,u_plane3,729.7
ring_out_data[19],u_plane3,5263.8,u_plane3,616.7
ring_out_data[18],u_plane3,5257.1,u_plane3,613.8
ring_out_data[17],u_plane3,5239.6,u_plane3,629.1
ring_out_data[16],u_plane3,4792.9,u_plane3,1016.2
ring_out_data[15],u_plane3,5219.0,u_plane3,656.8
ring_out_data[14],u_plane3,5162.3,u_plane3,715.4
ring_out_data[13],u_plane3,5179.9,u_plane3,696.8
ring_out_data[12],u_plane3,5190.5,u_plane3,690.2
ring_out_data[11],u_plane3,5239.3,u_plane3,642.4
ring_out_data[10],u_plane3,5174.7,u_plane3,703.5
ring_out_data[9],u_plane3,5263.8,u_plane3,623.0
ring_out_data[8],u_plane3,5273.7,u_plane3,612.5
ring_out_data[7],u_plane3,5295.3,u_plane3,591.9
ring_out_data[6],u_plane3,5239.6,u_plane3,642.2
ring_out_data[5],u_plane3,5254.4,u_plane3,631.4
ring_out_data[4],u_plane3,5241.3,u_plane3,640.0
ring_out_data[3],u_plane3,5262.7,u_plane3,621.1
ring_out_data[2],u_plane3,5156.3,u_plane3,713.5
ring_out_data[1],u_plane3,5223.7,u_plane3,656.6
ring_out_data[0],u_plane3,5211.6,u_plane3,662.8
scan_in[1],u_plane2,9536.6,u_plane3,84.0
scan_in[0],u_plane3,9409.6,u_plane2,35.9
scan_out[1],u_plane3,5255.0,u_plane3,628.6
scan_out[0],u_plane2,9437.5,u_plane0,66.6
weight[7],u_plane3,9336.8,u_plane1,76.0
weight[6],u_plane3,9328.9,u_plane1,69.8
weight[5],u_plane3,9368.9,u_plane1,61.0
weight[4],u_plane3,9278.5,u_plane1,86.2
weight[3],u_plane2,9546.1,u_plane1,70.4
weight[2],u_plane3,9506.9,u_plane1,94.1
weight[1],u_plane2,9541.9,u_plane1,69.7
weight[0],u_plane3,9334.4,u_plane1,75.6
wr_data[255],u_plane2,9612.1,u_plane1,36.2
wr_data[254],u_plane2,9601.0,u_plane1,39.9
wr_data[253],u_plane2,9630.1,u_plane1,37.5
wr_data[252],u_plane2,9606.4,u_plane1,31.8
wr_data[251],u_plane2,9607.8,u_plane1,31.7
wr_data[250],u_plane2,9608.8,u_plane1,30.1
wr_data[249],u_plane2,9605.4,u_plane1,37.1
wr_data[248],u_plane2,9605.7,u_plane1,25.7
wr_data[247],u_plane2,9610.2,u_plane1,31.5
wr_data[246],u_plane2,9615.0,u_plane1,31.8
wr_data[245],u_plane2,9600.1,u_plane1,33.7
wr_data[244],u_plane2,9607.9,u_plane1,25.7
wr_data[243],u_plane2,9596.0,u_plane1,45.5
wr_data[242],u_plane2,9598.1,u_plane1,39.8
wr_data[241],u_plane2,9600.6,u_plane1,29.1
wr_data[240],u_plane2,9611.7,u_plane1,27.9
wr_data[239],u_plane2,9622.5,u_plane1,39.3
wr_data[238],u_plane2,9622.1,u_plane1,38.4
wr_data[237],u_plane2,9602.7,u_plane1,33.9
wr_data[236],u_plane2,9599.0,u_plane1,38.2
wr_data[235],u_plane2,9599.1,u_plane1,39.7
wr_data[234],u_plane2,9624.6,u_plane1,31.9
wr_data[233],u_plane2,9602.3,u_plane1,29.9
wr_data[232],u_plane2,9609.1,u_plane1,31.9
wr_data[231],u_plane2,9610.3,u_plane1,31.3
wr_data[230],u_plane2,9606.2,u_plane1,35.8
wr_data[229],u_plane2,9595.9,u_plane1,38.2
wr_data[228],u_plane2,9625.0,u_plane1,25.3
wr_data[227],u_plane2,9600.8,u_plane1,37.8
wr_data[226],u_plane2,9597.6,u_plane1,37.8
wr_data[225],u_plane2,9616.1,u_plane1,39.5
wr_data[224],u_plane2,9599.3,u_plane1,35.3
wr_data[223],u_plane2,9589.9,u_plane1,28.1
wr_data[222],u_plane2,9608.0,u_plane1,39.3
wr_data[221],u_plane2,9606.9,u_plane1,36.5
wr_data[220],u_plane2,9606.7,u_plane1,42.3
wr_data[219],u_plane2,9607.6,u_plane1,38.7
wr_data[218],u_plane2,9616.7,u_plane1,39.4
wr_data[217],u_plane2,9605.6,u_plane1,41.4
wr_data[216],u_plane2,9600.7,u_plane1,34.3
wr_data[215],u_plane2,9605.8,u_plane1,32.4
wr_data[214],u_plane2,9620.1,u_plane1,27.9
wr_data[213],u_plane2,9612.7,u_plane1,31.6
wr_data[212],u_plane2,9601.5,u_plane1,40.8
wr_data[211],u_plane2,9592.2,u_plane1,48.8
wr_data[210],u_plane2,9613.6,u_plane1,29.1
wr_data[209],u_plane2,9604.1,u_plane1,40.6
wr_data[208],u_plane2,9593.1,u_plane1,46.4
wr_data[207],u_plane2,9601.7,u_plane1,46.4
wr_data[206],u_plane2,9621.1,u_plane1,43.8
wr_data[205],u_plane2,9601.8,u_plane1,36.5
wr_data[204],u_plane2,9605.5,u_plane1,44.7
wr_data[203],u_plane2,9596.5,u_plane1,49.6
wr_data[202],u_plane2,9601.6,u_plane1,43.1
wr_data[201],u_plane2,9620.1,u_plane1,43.7
wr_data[200],u_plane2,9597.4,u_plane1,46.6
wr_data[199],u_plane2,9608.5,u_plane1,36.8
wr_data[198],u_plane2,9599.3,u_plane1,41.8
wr_data[197],u_plane2,9613.2,u_plane1,47.0
wr_data[196],u_plane2,9617.8,u_plane1,31.8
wr_data[195],u_plane2,9601.7,u_plane1,37.8
wr_data[194],u_plane2,9602.6,u_plane1,42.1
wr_data[193],u_plane2,9592.6,u_plane1,47.5
wr_data[192],u_plane2,9604.7,u_plane1,41.8
wr_data[191],u_plane2,9611.9,u_plane1,33.2
wr_data[190],u_plane2,9598.6,u_plane1,42.9
wr_data[189],u_plane2,9602.1,u_plane1,41.8
wr_data[188],u_plane2,9604.7,u_plane1,36.7
wr_data[187],u_plane2,9597.2,u_plane1,35.9
wr_data[186],u_plane2,9600.6,u_plane1,40.8
wr_data[185],u_plane2,9601.5,u_plane1,45.2
wr_data[184],u_plane2,9621.6,u_plane1,38.6
wr_data[183],u_plane2,9622.6,u_plane1,34.6
wr_data[182],u_plane2,9603.9,u_plane1,37.0
wr_data[181],u_plane2,9615.9,u_plane1,43.4
wr_data[180],u_plane2,9608.0,u_plane1,35.3
wr_data[179],u_plane2,9612.4,u_plane1,43.0
wr_data[178],u_plane2,9594.0,u_plane1,50.1
wr_data[177],u_plane2,9605.7,u_plane1,36.4
wr_data[176],u_plane2,9591.9,u_plane1,49.2
wr_data[175],u_plane2,9610.4,u_plane1,29.5
wr_data[174],u_plane2,9600.5,u_plane1,35.0
wr_data[173],u_plane2,9600.6,u_plane1,35.0
wr_data[172],u_plane2,9592.5,u_plane1,49.5
wr_data[171],u_plane2,9593.8,u_plane1,52.7
wr_data[170],u_plane2,9597.3,u_plane1,36.5
wr_data[169],u_plane2,9592.1,u_plane1,34.8
wr_data[168],u_plane2,9608.0,u_plane1,38.1
wr_data[167],u_plane2,9601.9,u_plane1,51.2
wr_data[166],u_plane2,9600.7,u_plane1,33.8
wr_data[165],u_plane2,9598.0,u_plane1,35.8
wr_data[164],u_plane2,9602.3,u_plane1,40.9
wr_data[163],u_plane2,9596.0,u_plane1,43.0
wr_data[162],u_plane2,9607.2,u_plane1,38.1
wr_data[161],u_plane2,9590.1,u_plane1,51.7
wr_data[160],u_plane2,9588.3,u_plane1,44.0
wr_data[159],u_plane2,9610.2,u_plane1,47.9
wr_data[158],u_plane2,9613.2,u_plane1,34.0
wr_data[157],u_plane2,9604.8,u_plane1,41.6
wr_data[156],u_plane2,9607.4,u_plane1,39.3
wr_data[155],u_plane2,9605.0,u_plane1,25.6
wr_data[154],u_plane2,9604.1,u_plane1,41.7
wr_data[153],u_plane2,9600.2,u_plane1,52.8
wr_data[152],u_plane2,9595.3,u_plane1,43.1
wr_data[151],u_plane2,9587.0,u_plane1,35.0
wr_data[150],u_plane2,9599.5,u_plane1,39.5
wr_data[149],u_plane2,9588.5,u_plane1,36.0
wr_data[148],u_plane2,9591.2,u_plane1,52.7
wr_data[147],u_plane2,9593.8,u_plane1,46.0
wr_data[146],u_plane2,9599.7,u_plane1,40.2
wr_data[145],u_plane2,9615.7,u_plane1,42.3
wr_data[144],u_plane2,9595.6,u_plane1,32.9
wr_data[143],u_plane2,9595.2,u_plane1,43.1
wr_data[142],u_plane2,9602.6,u_plane1,51.3
wr_data[141],u_plane2,9589.9,u_plane1,52.3
wr_data[140],u_plane2,9602.7,u_plane1,43.3
wr_data[139],u_plane2,9614.5,u_plane1,45.7
wr_data[138],u_plane2,9604.2,u_plane1,38.0
wr_data[137],u_plane2,9610.2,u_plane1,51.2
wr_data[136],u_plane2,9613.7,u_plane1,44.0
wr_data[135],u_plane2,9617.8,u_plane1,39.8
wr_data[134],u_plane2,9597.0,u_plane1,38.3
wr_data[133],u_plane2,9598.5,u_plane1,37.1
wr_data[132],u_plane2,9597.9,u_plane1,39.7
wr_data[131],u_plane2,9599.6,u_plane1,32.3
wr_data[130],u_plane2,9610.5,u_plane1,46.3
wr_data[129],u_plane2,9608.7,u_plane1,46.3
wr_data[128],u_plane2,9611.5,u_plane1,42.7
wr_data[127],u_plane2,9601.5,u_plane1,37.5
wr_data[126],u_plane2,9595.2,u_plane1,35.3
wr_data[125],u_plane2,9594.1,u_plane1,28.7
wr_data[124],u_plane2,9603.1,u_plane1,33.0
wr_data[123],u_plane2,9612.2,u_plane1,31.7
wr_data[122],u_plane2,9593.9,u_plane1,43.4
wr_data[121],u_plane2,9592.9,u_plane1,33.9
wr_data[120],u_plane2,9609.0,u_plane1,44.7
wr_data[119],u_plane2,9603.8,u_plane1,47.5
wr_data[118],u_plane2,9616.6,u_plane1,46.4
wr_data[117],u_plane2,9615.4,u_plane1,47.2
wr_data[116],u_plane2,9596.6,u_plane1,43.7
wr_data[115],u_plane2,9614.2,u_plane1,38.9
wr_data[114],u_plane2,9600.8,u_plane1,27.9
wr_data[113],u_plane2,9604.2,u_plane1,27.6
wr_data[112],u_plane2,9607.2,u_plane1,41.1
wr_data[111],u_plane2,9596.2,u_plane1,44.7
wr_data[110],u_plane2,9617.6,u_plane1,49.4
wr_data[109],u_plane2,9600.7,u_plane1,46.2
wr_data[108],u_plane2,9600.7,u_plane1,31.0
wr_data[107],u_plane2,9604.9,u_plane1,32.0
wr_data[106],u_plane2,9603.1,u_plane1,43.2
wr_data[105],u_plane2,9598.9,u_plane1,40.7
wr_data[104],u_plane2,9607.4,u_plane1,40.5
wr_data[103],u_plane2,9610.2,u_plane1,32.1
wr_data[102],u_plane2,9604.7,u_plane1,34.8
wr_data[101],u_plane2,9603.4,u_plane1,36.2
wr_data[100],u_plane2,9605.7,u_plane1,53.7
wr_data[99],u_plane2,9598.7,u_plane1,38.5
wr_data[98],u_plane2,9598.0,u_plane1,38.3
wr_data[97],u_plane2,9623.4,u_plane1,49.0
wr_data[96],u_plane2,9599.5,u_plane1,40.5
wr_data[95],u_plane2,9610.0,u_plane1,47.0
wr_data[94],u_plane2,9622.4,u_plane1,44.0
wr_data[93],u_plane2,9609.6,u_plane1,37.8
wr_data[92],u_plane2,9600.6,u_plane1,40.3
wr_data[91],u_plane2,9609.3,u_plane1,31.3
wr_data[90],u_plane2,9603.5,u_plane1,37.0
wr_data[89],u_plane2,9596.4,u_plane1,43.8
wr_data[88],u_plane2,9600.7,u_plane1,39.2
wr_data[87],u_plane2,9624.5,u_plane1,44.4
wr_data[86],u_plane2,9600.1,u_plane1,47.2
wr_data[85],u_plane2,9609.9,u_plane1,40.2
wr_data[84],u_plane2,9624.4,u_plane1,43.1
wr_data[83],u_plane2,9610.6,u_plane1,33.9
wr_data[82],u_plane2,9599.4,u_plane1,38.1
wr_data[81],u_plane2,9608.4,u_plane1,41.2
wr_data[80],u_plane2,9600.5,u_plane1,43.5
wr_data[79],u_plane2,9602.7,u_plane1,37.2
wr_data[78],u_plane2,9609.1,u_plane1,28.5
wr_data[77],u_plane2,9613.6,u_plane1,47.9
wr_data[76],u_plane2,9610.5,u_plane1,46.9
wr_data[75],u_plane2,9607.9,u_plane1,31.0
wr_data[74],u_plane2,9601.1,u_plane1,39.2
wr_data[73],u_plane2,9614.4,u_plane1,43.7
wr_data[72],u_plane2,9619.0,u_plane1,44.3
wr_data[71],u_plane2,9602.8,u_plane1,35.4
wr_data[70],u_plane2,9611.7,u_plane1,35.1
wr_data[69],u_plane2,9606.6,u_plane1,35.8
wr_data[68],u_plane2,9600.7,u_plane1,33.8
wr_data[67],u_plane2,9625.7,u_plane1,40.0
wr_data[66],u_plane2,9606.6,u_plane1,30.1
wr_data[65],u_plane2,9598.7,u_plane1,35.8
wr_data[64],u_plane2,9610.5,u_plane1,41.6
wr_data[63],u_plane2,9606.6,u_plane1,30.9
wr_data[62],u_plane2,9611.8,u_plane1,46.4
wr_data[61],u_plane2,9615.0,u_plane1,29.5
wr_data[60],u_plane2,9628.1,u_plane1,38.2
wr_data[59],u_plane2,9608.3,u_plane1,38.0
wr_data[58],u_plane2,9625.0,u_plane1,41.5
wr_data[57],u_plane2,9602.2,u_plane1,37.5
wr_data[56],u_plane2,9602.2,u_plane1,36.2
wr_data[55],u_plane2,9628.5,u_plane1,39.3
wr_data[54],u_plane2,9614.3,u_plane1,40.7
wr_data[53],u_plane2,9624.7,u_plane1,43.1
wr_data[52],u_plane2,9611.6,u_plane1,45.5
wr_data[51],u_plane2,9609.8,u_plane1,42.5
wr_data[50],u_plane2,9604.8,u_plane1,38.2
wr_data[49],u_plane2,9606.4,u_plane1,37.4
wr_data[48],u_plane2,9606.5,u_plane1,45.1
wr_data[47],u_plane2,9607.2,u_plane1,48.2
wr_data[46],u_plane2,9612.8,u_plane1,38.9
wr_data[45],u_plane2,9609.9,u_plane1,36.1
wr_data[44],u_plane2,9609.4,u_plane1,33.2
wr_data[43],u_plane2,9603.3,u_plane1,31.4
wr_data[42],u_plane2,9614.2,u_plane1,38.1
wr_data[41],u_plane2,9596.6,u_plane1,41.5
wr_data[40],u_plane2,9599.3,u_plane1,38.7
wr_data[39],u_plane2,9610.1,u_plane1,38.2
wr_data[38],u_plane2,9625.2,u_plane1,40.8
wr_data[37],u_plane2,9598.7,u_plane1,40.0
wr_data[36],u_plane2,9619.0,u_plane1,40.3
wr_data[35],u_plane2,9618.6,u_plane1,29.6
wr_data[34],u_plane2,9613.9,u_plane1,37.2
wr_data[33],u_plane2,9614.7,u_plane1,31.6
wr_data[32],u_plane2,9613.1,u_plane1,34.3
wr_data[31],u_plane2,9601.4,u_plane1,40.5
wr_data[30],u_plane2,9603.3,u_plane1,35.4
wr_data[29],u_plane2,9621.5,u_plane1,45.2
wr_data[28],u_plane2,9615.5,u_plane1,37.1
wr_data[27],u_plane2,9609.6,u_plane1,43.5
wr_data[26],u_plane2,9621.1,u_plane1,35.4
wr_data[25],u_plane2,9616.5,u_plane1,43.9
wr_data[24],u_plane2,9611.4,u_plane1,45.5
wr_data[23],u_plane2,9624.6,u_plane1,35.4
wr_data[22],u_plane2,9602.9,u_plane1,31.0
wr_data[21],u_plane2,9617.4,u_plane1,35.6
wr_data[20],u_plane2,9627.7,u_plane1,35.3
wr_data[19],u_plane2,9613.7,u_plane1,40.3
wr_data[18],u_plane2,9619.8,u_plane1,38.9
wr_data[17],u_plane2,9611.3,u_plane1,41.2
wr_data[16],u_plane2,9604.5,u_plane1,27.2
wr_data[15],u_plane2,9623.5,u_plane1,36.8
wr_data[14],u_plane2,9620.9,u_plane1,39.5
wr_data[13],u_plane2,9623.7,u_plane1,37.6
wr_data[12],u_plane2,9614.6,u_plane1,37.0
wr_data[11],u_plane2,9616.8,u_plane1,30.8
wr_data[10],u_plane2,9619.2,u_plane1,35.1
wr_data[9],u_plane2,9614.9,u_plane1,37.1
wr_data[8],u_plane2,9623.8,u_plane1,37.8
wr_data[7],u_plane2,9625.1,u_plane1,33.3
wr_data[6],u_plane2,9620.8,u_plane1,36.4
wr_data[5],u_plane2,9606.4,u_plane1,31.4
wr_data[4],u_plane2,9618.9,u_plane1,35.0
wr_data[3],u_plane2,9626.1,u_plane1,34.4
wr_data[2],u_plane2,9623.6,u_plane1,31.5
wr_data[1],u_plane2,9619.0,u_plane1,37.4
wr_data[0],u_plane2,9623.9,u_plane1,36.2
wr_slot[6],u_plane2,9621.8,u_plane1,32.7
wr_slot[5],u_plane2,9619.5,u_plane1,35.3
wr_slot[4],u_plane2,9627.9,u_plane1,29.3
wr_slot[3],u_plane2,9626.7,u_plane1,31.0
wr_slot[2],u_plane3,9127.2,u_plane1,78.5
wr_slot[1],u_plane2,9078.0,u_plane1,77.5
wr_slot[0],u_plane2,9178.0,u_plane1,90.6
wr_word[2],u_plane3,9145.7,u_plane1,129.0
wr_word[1],u_plane3,9150.1,u_plane1,131.1
wr_word[0],u_plane3,9207.5,u_plane1,79.0
