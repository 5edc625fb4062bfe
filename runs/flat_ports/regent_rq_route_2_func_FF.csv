port,setup_instance,setup_slack_ps,hold_instance,hold_slack_ps
clk,,clock,,clock
evt_valid,u_plane2,524.9,u_plane1,20.9
link_rx_credit,u_plane2,340.5,u_plane1,23.6
link_rx_sop,u_plane1,367.7,u_plane2,-112.5
link_rx_valid,u_plane1,293.7,u_plane2,-119.3
link_tx_credit,u_plane1,361.2,u_plane2,-115.0
link_tx_sop,u_plane2,339.6,u_plane1,22.6
link_tx_valid,u_plane2,339.6,u_plane1,22.6
link_up,u_plane2,336.3,u_plane1,27.5
req_ready,u_plane2,501.4,u_plane1,51.9
req_valid,u_plane1,497.2,u_plane2,-82.5
ring_clk,,clock,,clock
ring_in_valid,u_plane2,3511.8,u_plane3,0.4
ring_out_valid,u_plane3,1873.0,u_plane3,413.2
ring_rst_n,u_plane2,3624.7,u_plane0,53.1
rst_n,u_plane0,485.9,u_plane2,76.5
scan_en,,unconstrained,,unconstrained
wr_ready,u_plane3,393.3,u_plane2,-103.2
wr_valid,u_plane3,15.9,u_plane1,49.6
evt_kind[1],u_plane2,523.7,u_plane1,20.7
evt_kind[0],u_plane2,585.0,u_plane1,40.6
evt_slot[6],u_plane2,544.7,u_plane1,20.9
evt_slot[5],u_plane2,552.0,u_plane1,13.8
evt_slot[4],u_plane2,558.4,u_plane1,14.4
evt_slot[3],u_plane3,543.1,u_plane1,22.6
evt_slot[2],u_plane2,553.0,u_plane1,19.5
evt_slot[1],u_plane2,552.3,u_plane1,19.0
evt_slot[0],u_plane2,551.9,u_plane1,16.5
link_rx_crc[31],u_plane1,366.0,u_plane2,-112.8
link_rx_crc[30],u_plane1,363.9,u_plane2,-110.6
link_rx_crc[29],u_plane1,362.5,u_plane2,-109.4
link_rx_crc[28],u_plane1,365.6,u_plane2,-112.5
link_rx_crc[27],u_plane1,365.3,u_plane2,-112.3
link_rx_crc[26],u_plane1,364.7,u_plane2,-111.7
link_rx_crc[25],u_plane1,363.2,u_plane2,-110.5
link_rx_crc[24],u_plane1,363.6,u_plane2,-109.9
link_rx_crc[23],u_plane1,363.7,u_plane2,-110.2
link_rx_crc[22],u_plane1,364.0,u_plane2,-110.9
link_rx_crc[21],u_plane1,364.1,u_plane2,-110.8
link_rx_crc[20],u_plane1,364.8,u_plane2,-111.8
link_rx_crc[19],u_plane1,364.2,u_plane2,-111.0
link_rx_crc[18],u_plane1,362.2,u_plane2,-109.1
link_rx_crc[17],u_plane1,362.3,u_plane2,-108.8
link_rx_crc[16],u_plane1,363.1,u_plane2,-110.5
link_rx_crc[15],u_plane1,364.3,u_plane2,-111.5
link_rx_crc[14],u_plane1,364.1,u_plane2,-111.1
link_rx_crc[13],u_plane1,361.6,u_plane2,-108.7
link_rx_crc[12],u_plane1,362.0,u_plane2,-108.8
link_rx_crc[11],u_plane1,363.8,u_plane2,-110.8
link_rx_crc[10],u_plane1,361.0,u_plane2,-107.8
link_rx_crc[9],u_plane1,363.2,u_plane2,-110.5
link_rx_crc[8],u_plane1,361.8,u_plane2,-108.7
link_rx_crc[7],u_plane1,360.9,u_plane2,-108.5
link_rx_crc[6],u_plane1,360.8,u_plane2,-107.4
link_rx_crc[5],u_plane1,364.2,u_plane2,-111.0
link_rx_crc[4],u_plane1,363.6,u_plane2,-110.9
link_rx_crc[3],u_plane1,361.6,u_plane2,-108.4
link_rx_crc[2],u_plane1,358.0,u_plane2,-115.9
link_rx_crc[1],u_plane1,362.4,u_plane2,-109.0
link_rx_crc[0],u_plane1,359.3,u_plane2,-116.0
link_rx_flit[127],u_plane1,359.8,u_plane2,-107.1
link_rx_flit[126],u_plane1,362.1,u_plane2,-109.3
link_rx_flit[125],u_plane1,364.0,u_plane2,-111.5
link_rx_flit[124],u_plane1,361.2,u_plane2,-107.2
link_rx_flit[123],u_plane1,362.7,u_plane2,-109.6
link_rx_flit[122],u_plane1,360.5,u_plane2,-116.3
link_rx_flit[121],u_plane1,362.8,u_plane2,-109.5
link_rx_flit[120],u_plane1,365.0,u_plane2,-111.5
link_rx_flit[119],u_plane1,360.5,u_plane2,-106.7
link_rx_flit[118],u_plane1,362.8,u_plane2,-110.3
link_rx_flit[117],u_plane1,362.1,u_plane2,-108.2
link_rx_flit[116],u_plane1,361.8,u_plane2,-108.8
link_rx_flit[115],u_plane1,364.1,u_plane2,-111.0
link_rx_flit[114],u_plane1,364.0,u_plane2,-111.0
link_rx_flit[113],u_plane1,362.6,u_plane2,-108.7
link_rx_flit[112],u_plane1,362.2,u_plane2,-109.1
link_rx_flit[111],u_plane1,360.6,u_plane2,-106.8
link_rx_flit[110],u_plane1,361.7,u_plane2,-108.7
link_rx_flit[109],u_plane1,363.9,u_plane2,-110.6
link_rx_flit[108],u_plane1,363.3,u_plane2,-109.9
link_rx_flit[107],u_plane1,360.9,u_plane2,-107.0
link_rx_flit[106],u_plane1,359.2,u_plane2,-115.9
link_rx_flit[105],u_plane1,359.6,u_plane2,-115.5
link_rx_flit[104],u_plane1,360.6,u_plane2,-107.0
link_rx_flit[103],u_plane1,364.3,u_plane2,-111.3
link_rx_flit[102],u_plane1,360.8,u_plane2,-107.1
link_rx_flit[101],u_plane1,364.0,u_plane2,-110.7
link_rx_flit[100],u_plane1,360.2,u_plane2,-116.0
link_rx_flit[99],u_plane1,360.5,u_plane2,-107.9
link_rx_flit[98],u_plane1,360.5,u_plane2,-107.1
link_rx_flit[97],u_plane1,364.4,u_plane2,-111.6
link_rx_flit[96],u_plane1,363.6,u_plane2,-110.9
link_rx_flit[95],u_plane1,361.4,u_plane2,-108.4
link_rx_flit[94],u_plane1,358.1,u_plane2,-115.3
link_rx_flit[93],u_plane1,363.2,u_plane2,-110.3
link_rx_flit[92],u_plane1,358.7,u_plane2,-115.9
link_rx_flit[91],u_plane1,364.5,u_plane2,-111.3
link_rx_flit[90],u_plane1,363.2,u_plane2,-110.2
link_rx_flit[89],u_plane1,358.7,u_plane2,-115.5
link_rx_flit[88],u_plane1,358.3,u_plane2,-114.5
link_rx_flit[87],u_plane1,360.8,u_plane2,-108.4
link_rx_flit[86],u_plane1,361.9,u_plane2,-108.9
link_rx_flit[85],u_plane1,363.7,u_plane2,-111.0
link_rx_flit[84],u_plane1,360.6,u_plane2,-107.6
link_rx_flit[83],u_plane1,361.9,u_plane2,-108.9
link_rx_flit[82],u_plane1,358.7,u_plane2,-115.6
link_rx_flit[81],u_plane1,360.9,u_plane2,-108.2
link_rx_flit[80],u_plane1,364.0,u_plane2,-110.9
link_rx_flit[79],u_plane1,362.5,u_plane2,-109.5
link_rx_flit[78],u_plane1,362.9,u_plane2,-109.7
link_rx_flit[77],u_plane1,361.3,u_plane2,-108.2
link_rx_flit[76],u_plane1,361.4,u_plane2,-108.7
link_rx_flit[75],u_plane1,362.1,u_plane2,-108.9
link_rx_flit[74],u_plane1,362.9,u_plane2,-109.9
link_rx_flit[73],u_plane1,364.0,u_plane2,-110.9
link_rx_flit[72],u_plane1,363.3,u_plane2,-110.3
link_rx_flit[71],u_plane1,363.6,u_plane2,-110.8
link_rx_flit[70],u_plane1,362.2,u_plane2,-109.3
link_rx_flit[69],u_plane1,366.5,u_plane2,-114.8
link_rx_flit[68],u_plane1,366.1,u_plane2,-114.1
link_rx_flit[67],u_plane1,364.7,u_plane2,-113.0
link_rx_flit[66],u_plane1,363.5,u_plane2,-110.3
link_rx_flit[65],u_plane1,365.6,u_plane2,-113.2
link_rx_flit[64],u_plane1,366.0,u_plane2,-113.2
link_rx_flit[63],u_plane1,360.9,u_plane2,-107.5
link_rx_flit[62],u_plane1,361.6,u_plane2,-108.5
link_rx_flit[61],u_plane1,360.0,u_plane2,-107.5
link_rx_flit[60],u_plane1,363.4,u_plane2,-110.5
link_rx_flit[59],u_plane1,362.6,u_plane2,-110.3
link_rx_flit[58],u_plane1,363.8,u_plane2,-111.0
link_rx_flit[57],u_plane1,366.7,u_plane2,-114.2
link_rx_flit[56],u_plane1,363.9,u_plane2,-110.9
link_rx_flit[55],u_plane1,364.5,u_plane2,-111.2
link_rx_flit[54],u_plane1,363.5,u_plane2,-110.6
link_rx_flit[53],u_plane1,361.2,u_plane2,-109.0
link_rx_flit[52],u_plane1,363.6,u_plane2,-110.7
link_rx_flit[51],u_plane1,362.1,u_plane2,-109.4
link_rx_flit[50],u_plane1,362.3,u_plane2,-109.6
link_rx_flit[49],u_plane1,363.2,u_plane2,-110.5
link_rx_flit[48],u_plane1,360.3,u_plane2,-107.6
link_rx_flit[47],u_plane1,366.7,u_plane2,-115.2
link_rx_flit[46],u_plane1,366.9,u_plane2,-114.3
link_rx_flit[45],u_plane1,363.7,u_plane2,-111.6
link_rx_flit[44],u_plane1,364.2,u_plane2,-111.0
link_rx_flit[43],u_plane1,367.8,u_plane2,-116.1
link_rx_flit[42],u_plane1,367.2,u_plane2,-114.1
link_rx_flit[41],u_plane1,366.5,u_plane2,-114.7
link_rx_flit[40],u_plane1,368.3,u_plane2,-116.3
link_rx_flit[39],u_plane1,367.2,u_plane2,-114.6
link_rx_flit[38],u_plane1,368.4,u_plane2,-115.5
link_rx_flit[37],u_plane1,367.3,u_plane2,-114.5
link_rx_flit[36],u_plane1,367.6,u_plane2,-114.8
link_rx_flit[35],u_plane1,368.0,u_plane2,-114.8
link_rx_flit[34],u_plane1,367.8,u_plane2,-115.3
link_rx_flit[33],u_plane1,368.2,u_plane2,-115.1
link_rx_flit[32],u_plane1,367.6,u_plane2,-115.5
link_rx_flit[31],u_plane1,368.1,u_plane2,-115.6
link_rx_flit[30],u_plane1,369.4,u_plane2,-107.0
link_rx_flit[29],u_plane1,367.7,u_plane2,-114.5
link_rx_flit[28],u_plane1,368.7,u_plane2,-116.3
link_rx_flit[27],u_plane1,367.5,u_plane2,-114.2
link_rx_flit[26],u_plane1,368.1,u_plane2,-115.3
link_rx_flit[25],u_plane1,368.6,u_plane2,-116.2
link_rx_flit[24],u_plane1,368.3,u_plane2,-114.8
link_rx_flit[23],u_plane1,370.5,u_plane2,-108.5
link_rx_flit[22],u_plane1,368.8,u_plane2,-115.8
link_rx_flit[21],u_plane1,370.1,u_plane2,-107.2
link_rx_flit[20],u_plane1,368.7,u_plane2,-114.7
link_rx_flit[19],u_plane1,369.9,u_plane2,-107.0
link_rx_flit[18],u_plane1,371.3,u_plane2,-109.1
link_rx_flit[17],u_plane1,369.7,u_plane2,-106.6
link_rx_flit[16],u_plane1,371.3,u_plane2,-109.3
link_rx_flit[15],u_plane1,370.3,u_plane2,-108.1
link_rx_flit[14],u_plane1,370.3,u_plane2,-108.0
link_rx_flit[13],u_plane1,372.0,u_plane2,-109.8
link_rx_flit[12],u_plane1,370.3,u_plane2,-107.5
link_rx_flit[11],u_plane1,369.8,u_plane2,-107.2
link_rx_flit[10],u_plane1,372.2,u_plane2,-110.2
link_rx_flit[9],u_plane1,370.7,u_plane2,-108.1
link_rx_flit[8],u_plane1,370.9,u_plane2,-108.5
link_rx_flit[7],u_plane1,370.5,u_plane2,-107.5
link_rx_flit[6],u_plane1,372.1,u_plane2,-110.4
link_rx_flit[5],u_plane1,371.1,u_plane2,-109.0
link_rx_flit[4],u_plane1,371.9,u_plane2,-110.3
link_rx_flit[3],u_plane1,370.8,u_plane2,-108.9
link_rx_flit[2],u_plane1,371.1,u_plane2,-109.1
link_rx_flit[1],u_plane1,371.8,u_plane2,-110.3
link_rx_flit[0],u_plane1,371.3,u_plane2,-109.7
link_tx_crc[31],u_plane2,359.1,u_plane1,2.7
link_tx_crc[30],u_plane2,363.3,u_plane1,-0.2
link_tx_crc[29],u_plane2,357.8,u_plane1,3.8
link_tx_crc[28],u_plane2,367.3,u_plane1,-4.2
link_tx_crc[27],u_plane2,363.1,u_plane1,-0.2
link_tx_crc[26],u_plane2,365.7,u_plane1,-2.1
link_tx_crc[25],u_plane2,367.5,u_plane1,-4.1
link_tx_crc[24],u_plane2,366.7,u_plane1,-3.2
link_tx_crc[23],u_plane2,359.4,u_plane1,3.0
link_tx_crc[22],u_plane2,366.2,u_plane1,-3.1
link_tx_crc[21],u_plane2,367.5,u_plane1,-4.4
link_tx_crc[20],u_plane2,366.6,u_plane1,-3.3
link_tx_crc[19],u_plane2,358.9,u_plane1,2.9
link_tx_crc[18],u_plane2,358.4,u_plane1,3.1
link_tx_crc[17],u_plane2,367.7,u_plane1,-4.9
link_tx_crc[16],u_plane2,359.2,u_plane1,2.4
link_tx_crc[15],u_plane2,359.4,u_plane1,2.5
link_tx_crc[14],u_plane2,368.4,u_plane1,-5.1
link_tx_crc[13],u_plane2,360.1,u_plane1,1.5
link_tx_crc[12],u_plane2,361.1,u_plane1,0.4
link_tx_crc[11],u_plane2,360.2,u_plane1,1.2
link_tx_crc[10],u_plane2,334.5,u_plane1,25.1
link_tx_crc[9],u_plane2,359.5,u_plane1,2.2
link_tx_crc[8],u_plane2,358.2,u_plane1,3.2
link_tx_crc[7],u_plane2,366.0,u_plane1,-2.4
link_tx_crc[6],u_plane2,358.9,u_plane1,2.4
link_tx_crc[5],u_plane2,359.8,u_plane1,2.1
link_tx_crc[4],u_plane2,368.2,u_plane1,-4.7
link_tx_crc[3],u_plane2,367.4,u_plane1,-4.2
link_tx_crc[2],u_plane2,361.9,u_plane1,0.2
link_tx_crc[1],u_plane2,359.0,u_plane1,2.5
link_tx_crc[0],u_plane2,362.9,u_plane1,-0.6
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
link_tx_flit[101],u_plane2,361.1,u_plane1,0.4
link_tx_flit[100],u_plane2,364.0,u_plane1,-1.9
link_tx_flit[99],u_plane2,365.8,u_plane1,-3.5
link_tx_flit[98],u_plane2,359.8,u_plane1,1.7
link_tx_flit[97],u_plane2,363.5,u_plane1,-1.0
link_tx_flit[96],u_plane2,365.1,u_plane1,-2.9
link_tx_flit[95],u_plane2,363.5,u_plane1,-1.3
link_tx_flit[94],u_plane2,361.2,u_plane1,0.4
link_tx_flit[93],u_plane2,364.6,u_plane1,-2.5
link_tx_flit[92],u_plane2,364.5,u_plane1,-2.3
link_tx_flit[91],u_plane2,363.9,u_plane1,-1.7
link_tx_flit[90],u_plane2,360.1,u_plane1,2.1
link_tx_flit[89],u_plane2,362.1,u_plane1,-0.6
link_tx_flit[88],u_plane2,360.9,u_plane1,0.6
link_tx_flit[87],u_plane2,363.6,u_plane1,-1.6
link_tx_flit[86],u_plane2,366.8,u_plane1,-3.5
link_tx_flit[85],u_plane2,363.5,u_plane1,-1.5
link_tx_flit[84],u_plane2,360.9,u_plane1,1.7
link_tx_flit[83],u_plane2,364.3,u_plane1,-2.0
link_tx_flit[82],u_plane2,366.6,u_plane1,-3.8
link_tx_flit[81],u_plane2,361.7,u_plane1,0.8
link_tx_flit[80],u_plane2,364.1,u_plane1,-1.7
link_tx_flit[79],u_plane2,361.9,u_plane1,0.5
link_tx_flit[78],u_plane2,362.5,u_plane1,0.2
link_tx_flit[77],u_plane2,366.5,u_plane1,-3.8
link_tx_flit[76],u_plane2,364.5,u_plane1,-1.8
link_tx_flit[75],u_plane2,364.7,u_plane1,-2.4
link_tx_flit[74],u_plane2,361.4,u_plane1,1.0
link_tx_flit[73],u_plane2,366.6,u_plane1,-3.8
link_tx_flit[72],u_plane2,366.6,u_plane1,-4.1
link_tx_flit[71],u_plane2,365.9,u_plane1,-3.3
link_tx_flit[70],u_plane2,365.6,u_plane1,-2.8
link_tx_flit[69],u_plane2,365.8,u_plane1,-3.0
link_tx_flit[68],u_plane2,365.9,u_plane1,-3.1
link_tx_flit[67],u_plane2,365.9,u_plane1,-3.3
link_tx_flit[66],u_plane2,357.0,u_plane1,4.1
link_tx_flit[65],u_plane2,367.1,u_plane1,-4.3
link_tx_flit[64],u_plane2,357.7,u_plane1,3.6
link_tx_flit[63],u_plane2,366.7,u_plane1,-4.0
link_tx_flit[62],u_plane2,365.3,u_plane1,-2.3
link_tx_flit[61],u_plane2,367.4,u_plane1,-4.8
link_tx_flit[60],u_plane2,366.2,u_plane1,-3.2
link_tx_flit[59],u_plane2,366.9,u_plane1,-4.1
link_tx_flit[58],u_plane2,367.3,u_plane1,-4.6
link_tx_flit[57],u_plane2,366.5,u_plane1,-3.6
link_tx_flit[56],u_plane2,366.1,u_plane1,-3.5
link_tx_flit[55],u_plane2,365.6,u_plane1,-2.9
link_tx_flit[54],u_plane2,365.2,u_plane1,-2.4
link_tx_flit[53],u_plane2,363.6,u_plane1,-0.9
link_tx_flit[52],u_plane2,363.5,u_plane1,-0.9
link_tx_flit[51],u_plane2,367.0,u_plane1,-4.2
link_tx_flit[50],u_plane2,363.5,u_plane1,-0.8
link_tx_flit[49],u_plane2,366.2,u_plane1,-3.7
link_tx_flit[48],u_plane2,362.8,u_plane1,-0.1
link_tx_flit[47],u_plane2,364.8,u_plane1,-2.6
link_tx_flit[46],u_plane2,363.4,u_plane1,-1.0
link_tx_flit[45],u_plane2,364.3,u_plane1,-1.8
link_tx_flit[44],u_plane2,363.7,u_plane1,-1.7
link_tx_flit[43],u_plane2,362.3,u_plane1,0.1
link_tx_flit[42],u_plane2,364.2,u_plane1,-1.8
link_tx_flit[41],u_plane2,366.6,u_plane1,-3.7
link_tx_flit[40],u_plane2,364.2,u_plane1,-1.9
link_tx_flit[39],u_plane2,361.0,u_plane1,1.2
link_tx_flit[38],u_plane2,360.3,u_plane1,2.1
link_tx_flit[37],u_plane2,362.8,u_plane1,-0.7
link_tx_flit[36],u_plane2,363.6,u_plane1,-1.3
link_tx_flit[35],u_plane2,363.6,u_plane1,-1.3
link_tx_flit[34],u_plane2,363.8,u_plane1,-1.8
link_tx_flit[33],u_plane2,359.7,u_plane1,2.4
link_tx_flit[32],u_plane2,364.2,u_plane1,-2.0
link_tx_flit[31],u_plane2,363.6,u_plane1,-1.1
link_tx_flit[30],u_plane2,364.9,u_plane1,-2.5
link_tx_flit[29],u_plane2,364.0,u_plane1,-1.6
link_tx_flit[28],u_plane2,362.6,u_plane1,-0.2
link_tx_flit[27],u_plane2,362.9,u_plane1,-0.6
link_tx_flit[26],u_plane2,363.0,u_plane1,-0.9
link_tx_flit[25],u_plane2,362.9,u_plane1,-0.6
link_tx_flit[24],u_plane2,364.7,u_plane1,-2.3
link_tx_flit[23],u_plane2,363.9,u_plane1,-1.7
link_tx_flit[22],u_plane2,360.5,u_plane1,1.6
link_tx_flit[21],u_plane2,364.0,u_plane1,-2.0
link_tx_flit[20],u_plane2,360.3,u_plane1,1.8
link_tx_flit[19],u_plane2,361.9,u_plane1,0.3
link_tx_flit[18],u_plane2,361.4,u_plane1,0.7
link_tx_flit[17],u_plane2,362.0,u_plane1,0.1
link_tx_flit[16],u_plane2,361.4,u_plane1,0.6
link_tx_flit[15],u_plane2,359.6,u_plane1,2.5
link_tx_flit[14],u_plane2,362.8,u_plane1,-0.9
link_tx_flit[13],u_plane2,362.7,u_plane1,-0.6
link_tx_flit[12],u_plane2,362.9,u_plane1,-0.8
link_tx_flit[11],u_plane2,361.3,u_plane1,0.3
link_tx_flit[10],u_plane2,361.8,u_plane1,0.0
link_tx_flit[9],u_plane2,362.9,u_plane1,-1.0
link_tx_flit[8],u_plane2,362.9,u_plane1,-1.3
link_tx_flit[7],u_plane2,363.3,u_plane1,-1.4
link_tx_flit[6],u_plane2,363.2,u_plane1,-1.2
link_tx_flit[5],u_plane2,358.7,u_plane1,3.4
link_tx_flit[4],u_plane2,359.9,u_plane1,2.2
link_tx_flit[3],u_plane2,362.9,u_plane1,-0.8
link_tx_flit[2],u_plane2,360.8,u_plane1,1.3
link_tx_flit[1],u_plane2,363.6,u_plane1,-1.6
link_tx_flit[0],u_plane2,361.7,u_plane1,0.3
plane_index[1],,unconstrained,,unconstrained
plane_index[0],,unconstrained,,unconstrained
req_addr[63],u_plane0,671.6,u_plane2,-90.6
req_addr[62],u_plane0,695.1,u_plane2,-101.4
req_addr[61],u_plane0,657.5,u_plane2,-98.3
req_addr[60],u_plane0,658.9,u_plane2,-101.5
req_addr[59],u_plane0,684.1,u_plane2,-98.7
req_addr[58],u_plane0,686.2,u_plane2,-102.0
req_addr[57],u_plane0,681.8,u_plane2,-93.4
req_addr[56],u_plane0,698.6,u_plane2,-96.1
req_addr[55],u_plane0,677.9,u_plane2,-93.0
req_addr[54],u_plane0,673.4,u_plane2,-96.3
req_addr[53],u_plane0,671.6,u_plane2,-92.4
req_addr[52],u_plane0,676.9,u_plane2,-92.5
req_addr[51],u_plane0,689.9,u_plane2,-89.9
req_addr[50],u_plane0,680.9,u_plane2,-100.1
req_addr[49],u_plane0,692.3,u_plane2,-96.1
req_addr[48],u_plane0,702.4,u_plane2,-98.7
req_addr[47],u_plane0,675.4,u_plane2,-94.5
req_addr[46],u_plane0,699.9,u_plane2,-97.0
req_addr[45],u_plane0,689.3,u_plane2,-97.5
req_addr[44],u_plane0,679.2,u_plane2,-99.0
req_addr[43],u_plane0,697.8,u_plane2,-97.1
req_addr[42],u_plane0,698.2,u_plane2,-92.4
req_addr[41],u_plane0,696.2,u_plane2,-97.7
req_addr[40],u_plane0,692.8,u_plane2,-97.9
req_addr[39],u_plane0,685.2,u_plane2,-92.4
req_addr[38],u_plane0,688.2,u_plane2,-93.8
req_addr[37],u_plane0,692.0,u_plane2,-91.9
req_addr[36],u_plane0,686.9,u_plane2,-100.2
req_addr[35],u_plane1,691.7,u_plane2,-96.0
req_addr[34],u_plane0,702.2,u_plane2,-99.8
req_addr[33],u_plane0,683.0,u_plane2,-99.1
req_addr[32],u_plane0,698.8,u_plane2,-93.5
req_addr[31],u_plane0,668.4,u_plane2,-79.6
req_addr[30],u_plane0,685.3,u_plane2,-97.2
req_addr[29],u_plane0,629.9,u_plane2,-78.0
req_addr[28],u_plane0,680.0,u_plane2,-89.8
req_addr[27],u_plane0,704.6,u_plane2,-101.9
req_addr[26],u_plane0,692.6,u_plane2,-93.9
req_addr[25],u_plane0,682.0,u_plane2,-93.9
req_addr[24],u_plane0,704.6,u_plane2,-80.8
req_addr[23],u_plane0,677.3,u_plane2,-93.9
req_addr[22],u_plane0,684.6,u_plane2,-95.9
req_addr[21],u_plane0,706.0,u_plane2,-86.8
req_addr[20],u_plane0,714.4,u_plane2,-91.4
req_addr[19],u_plane0,697.6,u_plane2,-93.0
req_addr[18],u_plane0,678.5,u_plane2,-92.9
req_addr[17],u_plane0,688.4,u_plane2,-87.0
req_addr[16],u_plane0,695.7,u_plane2,-97.9
req_addr[15],u_plane0,681.8,u_plane2,-86.2
req_addr[14],u_plane0,678.1,u_plane2,-96.1
req_addr[13],u_plane0,687.2,u_plane2,-84.5
req_addr[12],u_plane0,693.9,u_plane2,-99.1
req_addr[11],u_plane0,678.2,u_plane2,-97.0
req_addr[10],u_plane0,676.3,u_plane2,-96.3
req_addr[9],u_plane0,686.7,u_plane2,-89.0
req_addr[8],u_plane0,677.5,u_plane2,-84.8
req_addr[7],u_plane0,685.6,u_plane2,-81.4
req_addr[6],u_plane0,695.9,u_plane2,-85.9
req_addr[5],u_plane1,705.4,u_plane2,-83.9
req_addr[4],u_plane0,692.9,u_plane2,-87.5
req_addr[3],u_plane0,668.0,u_plane2,-87.0
req_addr[2],u_plane0,686.2,u_plane2,-82.9
req_addr[1],u_plane0,717.1,u_plane2,-95.0
req_addr[0],u_plane0,686.9,u_plane2,-87.6
req_len[8],u_plane0,678.6,u_plane2,-90.6
req_len[7],u_plane0,693.5,u_plane2,-101.6
req_len[6],u_plane0,682.6,u_plane2,-77.5
req_len[5],u_plane0,675.6,u_plane2,-91.2
req_len[4],u_plane0,681.3,u_plane2,-88.8
req_len[3],u_plane0,662.4,u_plane2,-90.0
req_len[2],u_plane0,669.6,u_plane2,-97.9
req_len[1],u_plane0,658.6,u_plane2,-89.4
req_len[0],u_plane0,669.5,u_plane2,-89.3
req_slot[6],u_plane0,671.3,u_plane2,-74.6
req_slot[5],u_plane0,698.0,u_plane2,-78.9
req_slot[4],u_plane0,684.3,u_plane2,-86.3
req_slot[3],u_plane0,671.6,u_plane2,-78.0
req_slot[2],u_plane0,687.5,u_plane2,-84.2
req_slot[1],u_plane0,696.4,u_plane2,-87.6
req_slot[0],u_plane0,682.6,u_plane2,-78.4
ring_in_data[31],u_plane2,3536.0,u_plane3,0.4
ring_in_data[30],u_plane2,3551.0,u_plane3,-2.7
ring_in_data[29],u_plane2,3567.1,u_plane3,-5.3
ring_in_data[28],u_plane2,3539.6,u_plane3,0.4
ring_in_data[27],u_plane2,3544.6,u_plane3,-3.2
ring_in_data[26],u_plane2,3535.4,u_plane0,25.7
ring_in_data[25],u_plane2,3553.7,u_plane3,19.6
ring_in_data[24],u_plane2,3506.6,u_plane0,18.6
ring_in_data[23],u_plane2,3713.1,u_plane3,2.6
ring_in_data[22],u_plane2,3706.5,u_plane3,10.7
ring_in_data[21],u_plane2,3724.0,u_plane3,-4.1
ring_in_data[20],u_plane2,3679.7,u_plane0,20.8
ring_in_data[19],u_plane2,3718.2,u_plane3,-6.6
ring_in_data[18],u_plane2,3706.2,u_plane3,6.2
ring_in_data[17],u_plane2,3708.5,u_plane3,-1.8
ring_in_data[16],u_plane2,3710.5,u_plane3,-0.8
ring_in_data[15],u_plane2,3653.6,u_plane3,-5.4
ring_in_data[14],u_plane2,3650.5,u_plane3,0.9
ring_in_data[13],u_plane2,3650.4,u_plane3,10.2
ring_in_data[12],u_plane2,3651.0,u_plane3,4.5
ring_in_data[11],u_plane2,3663.7,u_plane3,3.4
ring_in_data[10],u_plane2,3655.9,u_plane3,-0.5
ring_in_data[9],u_plane2,3665.8,u_plane3,-5.5
ring_in_data[8],u_plane2,3640.0,u_plane3,-2.5
ring_in_data[7],u_plane2,3659.9,u_plane3,1.3
ring_in_data[6],u_plane2,3670.4,u_plane3,-10.6
ring_in_data[5],u_plane2,3662.4,u_plane3,-9.1
ring_in_data[4],u_plane2,3651.6,u_plane3,2.2
ring_in_data[3],u_plane2,3658.1,u_plane3,5.7
ring_in_data[2],u_plane2,3662.4,u_plane3,-3.8
ring_in_data[1],u_plane2,3661.1,u_plane3,-2.0
ring_in_data[0],u_plane2,3664.1,u_plane3,0.1
ring_out_data[31],u_plane3,1916.8,u_plane3,376.8
ring_out_data[30],u_plane3,1904.9,u_plane3,388.8
ring_out_data[29],u_plane3,1933.9,u_plane3,365.2
ring_out_data[28],u_plane3,1904.3,u_plane3,389.7
ring_out_data[27],u_plane3,1884.5,u_plane3,402.5
ring_out_data[26],u_plane3,1932.1,u_plane3,366.5
ring_out_data[25],u_plane3,1885.2,u_plane3,403.8
ring_out_data[24],u_plane3,1894.7,u_plane3,398.9
ring_out_data[23],u_plane3,1905.8,u_plane3,388.4
ring_out_data[22],u_plane3,1828.4,u_plane3,447.4
ring_out_data[21],u_plane3,1919.2,u_plane3,378.9
ring_out_data[20],u_plane3,1840.9,u_plane3,440.6
ring_out_data[19],u_plane3,1915.1,u_plane3,377.7
ring_out_data[18],u_plane3,1915.7,u_plane3,379.4
ring_out_data[17],u_plane3,1904.8,u_plane3,390.5
ring_out_data[16],u_plane3,1480.1,u_plane3,711.0
ring_out_data[15],u_plane3,1869.4,u_plane3,415.0
ring_out_data[14],u_plane3,1824.4,u_plane3,450.2
ring_out_data[13],u_plane3,1841.6,u_plane3,437.3
ring_out_data[12],u_plane3,1841.3,u_plane3,436.9
ring_out_data[11],u_plane3,1894.4,u_plane3,399.0
ring_out_data[10],u_plane3,1828.2,u_plane3,448.5
ring_out_data[9],u_plane3,1896.9,u_plane3,393.4
ring_out_data[8],u_plane3,1915.5,u_plane3,379.4
ring_out_data[7],u_plane3,1930.5,u_plane3,368.8
ring_out_data[6],u_plane3,1877.7,u_plane3,406.5
ring_out_data[5],u_plane3,1890.4,u_plane3,397.7
ring_out_data[4],u_plane3,1889.1,u_plane3,401.8
ring_out_data[3],u_plane3,1910.1,u_plane3,383.8
ring_out_data[2],u_plane3,1818.4,u_plane3,454.6
ring_out_data[1],u_plane3,1867.2,u_plane3,415.4
ring_out_data[0],u_plane3,1866.2,u_plane3,418.3
scan_in[1],u_plane2,3719.7,u_plane3,-1.7
scan_in[0],u_plane3,520.1,u_plane2,-36.9
scan_out[1],u_plane3,3056.7,u_plane3,389.2
scan_out[0],u_plane2,471.1,u_plane0,56.9
weight[7],u_plane3,393.6,u_plane1,51.3
weight[6],u_plane3,381.2,u_plane1,46.4
weight[5],u_plane3,415.7,u_plane1,40.4
weight[4],u_plane3,353.8,u_plane1,54.0
weight[3],u_plane2,528.6,u_plane1,45.9
weight[2],u_plane2,516.8,u_plane1,63.7
weight[1],u_plane2,526.3,u_plane1,47.3
weight[0],u_plane3,396.9,u_plane1,49.6
wr_data[255],u_plane2,603.1,u_plane1,18.2
wr_data[254],u_plane2,599.6,u_plane1,19.5
wr_data[253],u_plane2,612.9,u_plane1,19.2
wr_data[252],u_plane2,601.3,u_plane1,16.6
wr_data[251],u_plane2,602.3,u_plane1,16.2
wr_data[250],u_plane2,602.9,u_plane1,15.4
wr_data[249],u_plane2,601.6,u_plane1,18.9
wr_data[248],u_plane2,601.4,u_plane1,12.3
wr_data[247],u_plane2,603.7,u_plane1,15.9
wr_data[246],u_plane2,604.6,u_plane1,15.3
wr_data[245],u_plane2,599.2,u_plane1,16.0
wr_data[244],u_plane2,600.7,u_plane1,12.4
wr_data[243],u_plane2,596.5,u_plane1,22.7
wr_data[242],u_plane2,597.7,u_plane1,19.9
wr_data[241],u_plane2,599.0,u_plane1,14.3
wr_data[240],u_plane2,602.3,u_plane1,14.4
wr_data[239],u_plane2,609.1,u_plane1,19.7
wr_data[238],u_plane2,609.3,u_plane1,18.9
wr_data[237],u_plane2,597.4,u_plane1,17.0
wr_data[236],u_plane2,597.8,u_plane1,19.5
wr_data[235],u_plane2,598.0,u_plane1,19.5
wr_data[234],u_plane2,609.8,u_plane1,16.0
wr_data[233],u_plane2,599.7,u_plane1,15.4
wr_data[232],u_plane2,602.9,u_plane1,16.2
wr_data[231],u_plane2,603.1,u_plane1,16.2
wr_data[230],u_plane2,601.9,u_plane1,18.2
wr_data[229],u_plane2,597.5,u_plane1,19.3
wr_data[228],u_plane2,610.9,u_plane1,14.6
wr_data[227],u_plane2,598.5,u_plane1,19.9
wr_data[226],u_plane2,597.7,u_plane1,19.6
wr_data[225],u_plane2,607.6,u_plane1,18.8
wr_data[224],u_plane2,599.4,u_plane1,17.7
wr_data[223],u_plane2,593.4,u_plane1,15.5
wr_data[222],u_plane2,600.4,u_plane1,21.3
wr_data[221],u_plane2,602.0,u_plane1,21.3
wr_data[220],u_plane2,601.7,u_plane1,24.2
wr_data[219],u_plane2,602.4,u_plane1,22.4
wr_data[218],u_plane2,605.2,u_plane1,22.3
wr_data[217],u_plane2,601.0,u_plane1,22.7
wr_data[216],u_plane2,598.8,u_plane1,17.8
wr_data[215],u_plane2,601.6,u_plane1,16.4
wr_data[214],u_plane2,607.6,u_plane1,15.6
wr_data[213],u_plane2,602.8,u_plane1,17.6
wr_data[212],u_plane2,599.1,u_plane1,23.9
wr_data[211],u_plane2,595.1,u_plane1,26.8
wr_data[210],u_plane2,603.5,u_plane1,15.1
wr_data[209],u_plane2,600.5,u_plane1,21.7
wr_data[208],u_plane2,595.5,u_plane1,25.7
wr_data[207],u_plane2,600.4,u_plane1,25.6
wr_data[206],u_plane2,610.1,u_plane1,24.0
wr_data[205],u_plane2,600.7,u_plane1,20.1
wr_data[204],u_plane2,602.6,u_plane1,24.7
wr_data[203],u_plane2,598.1,u_plane1,26.7
wr_data[202],u_plane2,599.9,u_plane1,23.6
wr_data[201],u_plane2,609.8,u_plane1,24.4
wr_data[200],u_plane2,598.3,u_plane1,26.0
wr_data[199],u_plane2,601.4,u_plane1,21.5
wr_data[198],u_plane2,599.3,u_plane1,21.4
wr_data[197],u_plane2,605.9,u_plane1,25.3
wr_data[196],u_plane2,605.7,u_plane1,18.1
wr_data[195],u_plane2,599.5,u_plane1,20.9
wr_data[194],u_plane2,600.6,u_plane1,23.2
wr_data[193],u_plane2,595.3,u_plane1,25.6
wr_data[192],u_plane2,601.6,u_plane1,22.9
wr_data[191],u_plane2,605.2,u_plane1,18.6
wr_data[190],u_plane2,599.5,u_plane1,23.5
wr_data[189],u_plane2,599.6,u_plane1,22.4
wr_data[188],u_plane2,600.9,u_plane1,20.4
wr_data[187],u_plane2,594.8,u_plane1,19.8
wr_data[186],u_plane2,599.1,u_plane1,22.8
wr_data[185],u_plane2,599.8,u_plane1,24.1
wr_data[184],u_plane2,609.3,u_plane1,21.4
wr_data[183],u_plane2,609.7,u_plane1,19.3
wr_data[182],u_plane2,601.0,u_plane1,20.5
wr_data[181],u_plane2,607.0,u_plane1,22.9
wr_data[180],u_plane2,602.6,u_plane1,19.7
wr_data[179],u_plane2,603.1,u_plane1,23.8
wr_data[178],u_plane2,596.9,u_plane1,26.2
wr_data[177],u_plane2,601.9,u_plane1,19.9
wr_data[176],u_plane2,595.0,u_plane1,26.0
wr_data[175],u_plane2,602.7,u_plane1,16.4
wr_data[174],u_plane2,596.4,u_plane1,18.9
wr_data[173],u_plane2,596.4,u_plane1,18.5
wr_data[172],u_plane2,594.8,u_plane1,27.1
wr_data[171],u_plane2,595.5,u_plane1,28.3
wr_data[170],u_plane2,594.7,u_plane1,19.5
wr_data[169],u_plane2,594.9,u_plane1,18.5
wr_data[168],u_plane2,602.0,u_plane1,20.9
wr_data[167],u_plane2,599.2,u_plane1,26.7
wr_data[166],u_plane2,599.1,u_plane1,18.1
wr_data[165],u_plane2,595.7,u_plane1,18.9
wr_data[164],u_plane2,599.2,u_plane1,22.6
wr_data[163],u_plane2,596.1,u_plane1,23.1
wr_data[162],u_plane2,602.5,u_plane1,20.6
wr_data[161],u_plane2,593.7,u_plane1,28.3
wr_data[160],u_plane2,592.8,u_plane1,24.1
wr_data[159],u_plane2,602.0,u_plane1,25.4
wr_data[158],u_plane2,603.6,u_plane1,19.4
wr_data[157],u_plane2,600.9,u_plane1,22.8
wr_data[156],u_plane2,602.6,u_plane1,21.2
wr_data[155],u_plane2,599.4,u_plane1,15.1
wr_data[154],u_plane2,601.0,u_plane1,21.8
wr_data[153],u_plane2,596.5,u_plane1,28.3
wr_data[152],u_plane2,596.7,u_plane1,23.2
wr_data[151],u_plane2,592.1,u_plane1,19.1
wr_data[150],u_plane2,598.3,u_plane1,20.0
wr_data[149],u_plane2,593.5,u_plane1,19.6
wr_data[148],u_plane2,594.5,u_plane1,28.0
wr_data[147],u_plane2,596.5,u_plane1,24.2
wr_data[146],u_plane2,595.8,u_plane1,22.4
wr_data[145],u_plane2,604.6,u_plane1,23.0
wr_data[144],u_plane2,597.3,u_plane1,17.7
wr_data[143],u_plane2,594.4,u_plane1,22.0
wr_data[142],u_plane2,597.2,u_plane1,27.7
wr_data[141],u_plane2,593.9,u_plane1,28.2
wr_data[140],u_plane2,599.8,u_plane1,23.4
wr_data[139],u_plane2,604.7,u_plane1,24.0
wr_data[138],u_plane2,598.1,u_plane1,20.5
wr_data[137],u_plane2,602.1,u_plane1,26.1
wr_data[136],u_plane2,603.8,u_plane1,23.0
wr_data[135],u_plane2,605.1,u_plane1,21.4
wr_data[134],u_plane2,594.2,u_plane1,20.5
wr_data[133],u_plane2,595.4,u_plane1,19.8
wr_data[132],u_plane2,596.7,u_plane1,21.2
wr_data[131],u_plane2,596.5,u_plane1,17.2
wr_data[130],u_plane2,602.8,u_plane1,23.8
wr_data[129],u_plane2,602.1,u_plane1,23.6
wr_data[128],u_plane2,603.9,u_plane1,22.1
wr_data[127],u_plane2,599.9,u_plane1,20.9
wr_data[126],u_plane2,594.3,u_plane1,20.0
wr_data[125],u_plane2,594.8,u_plane1,16.6
wr_data[124],u_plane2,600.8,u_plane1,18.9
wr_data[123],u_plane2,602.4,u_plane1,18.4
wr_data[122],u_plane2,593.0,u_plane1,24.3
wr_data[121],u_plane2,593.4,u_plane1,19.1
wr_data[120],u_plane2,601.0,u_plane1,25.3
wr_data[119],u_plane2,598.2,u_plane1,26.9
wr_data[118],u_plane2,604.2,u_plane1,25.5
wr_data[117],u_plane2,604.7,u_plane1,25.1
wr_data[116],u_plane2,594.0,u_plane1,23.3
wr_data[115],u_plane2,604.4,u_plane1,21.7
wr_data[114],u_plane2,596.9,u_plane1,15.2
wr_data[113],u_plane2,597.7,u_plane1,16.5
wr_data[112],u_plane2,599.3,u_plane1,22.1
wr_data[111],u_plane2,593.8,u_plane1,23.4
wr_data[110],u_plane2,605.5,u_plane1,26.2
wr_data[109],u_plane2,595.3,u_plane1,24.6
wr_data[108],u_plane2,595.9,u_plane1,17.1
wr_data[107],u_plane2,597.1,u_plane1,17.7
wr_data[106],u_plane2,597.3,u_plane1,23.2
wr_data[105],u_plane2,595.0,u_plane1,21.9
wr_data[104],u_plane2,599.6,u_plane1,21.4
wr_data[103],u_plane2,601.0,u_plane1,17.5
wr_data[102],u_plane2,598.2,u_plane1,19.0
wr_data[101],u_plane2,598.9,u_plane1,19.2
wr_data[100],u_plane2,600.1,u_plane1,28.7
wr_data[99],u_plane2,595.4,u_plane1,21.2
wr_data[98],u_plane2,596.0,u_plane1,20.8
wr_data[97],u_plane2,608.7,u_plane1,26.1
wr_data[96],u_plane2,595.6,u_plane1,22.2
wr_data[95],u_plane2,601.0,u_plane1,24.8
wr_data[94],u_plane2,608.1,u_plane1,23.0
wr_data[93],u_plane2,600.7,u_plane1,20.4
wr_data[92],u_plane2,596.9,u_plane1,21.3
wr_data[91],u_plane2,601.0,u_plane1,17.4
wr_data[90],u_plane2,597.8,u_plane1,19.9
wr_data[89],u_plane2,595.8,u_plane1,22.4
wr_data[88],u_plane2,596.7,u_plane1,20.4
wr_data[87],u_plane2,609.7,u_plane1,22.6
wr_data[86],u_plane2,596.3,u_plane1,24.7
wr_data[85],u_plane2,600.1,u_plane1,21.4
wr_data[84],u_plane2,608.9,u_plane1,22.4
wr_data[83],u_plane2,601.8,u_plane1,18.5
wr_data[82],u_plane2,595.2,u_plane1,19.7
wr_data[81],u_plane2,600.7,u_plane1,21.1
wr_data[80],u_plane2,596.5,u_plane1,22.8
wr_data[79],u_plane2,597.2,u_plane1,20.0
wr_data[78],u_plane2,601.3,u_plane1,15.3
wr_data[77],u_plane2,604.0,u_plane1,24.6
wr_data[76],u_plane2,602.2,u_plane1,24.2
wr_data[75],u_plane2,601.3,u_plane1,15.0
wr_data[74],u_plane2,596.6,u_plane1,20.8
wr_data[73],u_plane2,604.2,u_plane1,23.0
wr_data[72],u_plane2,606.0,u_plane1,23.6
wr_data[71],u_plane2,597.0,u_plane1,18.7
wr_data[70],u_plane2,600.8,u_plane1,18.9
wr_data[69],u_plane2,600.4,u_plane1,18.0
wr_data[68],u_plane2,595.8,u_plane1,17.5
wr_data[67],u_plane2,609.7,u_plane1,20.7
wr_data[66],u_plane2,599.0,u_plane1,15.7
wr_data[65],u_plane2,594.9,u_plane1,18.4
wr_data[64],u_plane2,600.7,u_plane1,22.0
wr_data[63],u_plane2,599.8,u_plane1,16.5
wr_data[62],u_plane2,603.0,u_plane1,23.2
wr_data[61],u_plane2,602.8,u_plane1,15.6
wr_data[60],u_plane2,610.7,u_plane1,19.9
wr_data[59],u_plane2,599.2,u_plane1,19.6
wr_data[58],u_plane2,609.2,u_plane1,21.5
wr_data[57],u_plane2,598.1,u_plane1,20.0
wr_data[56],u_plane2,597.3,u_plane1,18.5
wr_data[55],u_plane2,610.7,u_plane1,20.9
wr_data[54],u_plane2,603.1,u_plane1,21.6
wr_data[53],u_plane2,608.6,u_plane1,22.6
wr_data[52],u_plane2,602.7,u_plane1,22.7
wr_data[51],u_plane2,601.7,u_plane1,21.9
wr_data[50],u_plane2,597.9,u_plane1,19.2
wr_data[49],u_plane2,598.8,u_plane1,19.2
wr_data[48],u_plane2,599.1,u_plane1,23.1
wr_data[47],u_plane2,599.3,u_plane1,24.9
wr_data[46],u_plane2,602.6,u_plane1,20.8
wr_data[45],u_plane2,599.8,u_plane1,18.6
wr_data[44],u_plane2,599.5,u_plane1,17.2
wr_data[43],u_plane2,596.3,u_plane1,16.3
wr_data[42],u_plane2,603.1,u_plane1,19.0
wr_data[41],u_plane2,592.9,u_plane1,23.1
wr_data[40],u_plane2,594.7,u_plane1,19.9
wr_data[39],u_plane2,600.3,u_plane1,19.9
wr_data[38],u_plane2,608.3,u_plane1,20.7
wr_data[37],u_plane2,594.2,u_plane1,20.1
wr_data[36],u_plane2,604.8,u_plane1,20.4
wr_data[35],u_plane2,605.5,u_plane1,15.0
wr_data[34],u_plane2,603.7,u_plane1,19.1
wr_data[33],u_plane2,601.9,u_plane1,16.5
wr_data[32],u_plane2,601.4,u_plane1,17.5
wr_data[31],u_plane2,595.0,u_plane1,21.2
wr_data[30],u_plane2,596.1,u_plane1,18.4
wr_data[29],u_plane2,606.9,u_plane1,22.5
wr_data[28],u_plane2,601.8,u_plane1,19.3
wr_data[27],u_plane2,602.1,u_plane1,21.6
wr_data[26],u_plane2,603.9,u_plane1,18.3
wr_data[25],u_plane2,599.9,u_plane1,21.7
wr_data[24],u_plane2,600.1,u_plane1,22.7
wr_data[23],u_plane2,605.6,u_plane1,19.3
wr_data[22],u_plane2,594.2,u_plane1,16.0
wr_data[21],u_plane2,602.0,u_plane1,18.4
wr_data[20],u_plane2,604.5,u_plane1,18.1
wr_data[19],u_plane2,601.2,u_plane1,20.3
wr_data[18],u_plane2,601.4,u_plane1,20.0
wr_data[17],u_plane2,599.7,u_plane1,21.1
wr_data[16],u_plane2,594.9,u_plane1,14.5
wr_data[15],u_plane2,602.5,u_plane1,18.7
wr_data[14],u_plane2,601.4,u_plane1,20.4
wr_data[13],u_plane2,603.1,u_plane1,19.6
wr_data[12],u_plane2,601.6,u_plane1,18.8
wr_data[11],u_plane2,602.5,u_plane1,16.1
wr_data[10],u_plane2,603.4,u_plane1,17.6
wr_data[9],u_plane2,601.6,u_plane1,19.1
wr_data[8],u_plane2,603.1,u_plane1,19.7
wr_data[7],u_plane2,603.4,u_plane1,17.2
wr_data[6],u_plane2,604.1,u_plane1,19.0
wr_data[5],u_plane2,595.9,u_plane1,17.1
wr_data[4],u_plane2,603.4,u_plane1,18.3
wr_data[3],u_plane2,604.1,u_plane1,17.7
wr_data[2],u_plane2,605.0,u_plane1,16.6
wr_data[1],u_plane2,603.2,u_plane1,19.4
wr_data[0],u_plane2,602.9,u_plane1,19.4
wr_slot[6],u_plane2,601.1,u_plane1,20.9
wr_slot[5],u_plane2,600.0,u_plane1,21.6
wr_slot[4],u_plane2,601.5,u_plane1,18.8
wr_slot[3],u_plane2,601.0,u_plane1,19.7
wr_slot[2],u_plane3,333.6,u_plane1,48.2
wr_slot[1],u_plane2,237.2,u_plane1,46.7
wr_slot[0],u_plane2,299.7,u_plane1,59.3
wr_word[2],u_plane3,343.5,u_plane1,71.0
wr_word[1],u_plane3,340.3,u_plane1,75.6
wr_word[0],u_plane2,350.3,u_plane1,53.3
