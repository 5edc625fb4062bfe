port,setup_instance,setup_slack_ps,hold_instance,hold_slack_ps
clk,,clock,,clock
evt_valid,u_plane2,9635.9,u_plane1,20.9
link_rx_credit,u_plane2,5754.9,u_plane1,25.6
link_rx_sop,u_plane1,5795.3,u_plane2,-114.4
link_rx_valid,u_plane1,5721.3,u_plane2,-121.2
link_tx_credit,u_plane1,5788.7,u_plane2,-117.0
link_tx_sop,u_plane2,5754.0,u_plane1,24.6
link_tx_valid,u_plane2,5754.0,u_plane1,24.6
link_up,u_plane2,5750.8,u_plane1,29.5
req_ready,u_plane2,9612.4,u_plane1,51.9
req_valid,u_plane1,9608.2,u_plane2,-82.5
ring_clk,,clock,,clock
ring_in_valid,u_plane2,9511.8,u_plane3,0.4
ring_out_valid,u_plane3,5473.0,u_plane3,413.2
ring_rst_n,u_plane2,9624.7,u_plane0,53.1
rst_n,u_plane0,9596.9,u_plane2,76.5
scan_en,u_plane1,5261.9,u_plane2,233.0
wr_ready,u_plane3,9504.3,u_plane2,-103.2
wr_valid,u_plane3,9126.9,u_plane1,49.6
evt_kind[1],u_plane2,9634.7,u_plane1,20.7
evt_kind[0],u_plane2,9696.0,u_plane1,40.6
evt_slot[6],u_plane2,9655.7,u_plane1,20.9
evt_slot[5],u_plane2,9663.0,u_plane1,13.8
evt_slot[4],u_plane2,9669.4,u_plane1,14.4
evt_slot[3],u_plane3,9654.1,u_plane1,22.6
evt_slot[2],u_plane2,9664.0,u_plane1,19.5
evt_slot[1],u_plane2,9663.3,u_plane1,19.0
evt_slot[0],u_plane2,9662.9,u_plane1,16.5
link_rx_crc[31],u_plane1,5793.6,u_plane2,-114.8
link_rx_crc[30],u_plane1,5791.5,u_plane2,-112.6
link_rx_crc[29],u_plane1,5790.1,u_plane2,-111.3
link_rx_crc[28],u_plane1,5793.1,u_plane2,-114.4
link_rx_crc[27],u_plane1,5792.9,u_plane2,-114.3
link_rx_crc[26],u_plane1,5792.3,u_plane2,-113.7
link_rx_crc[25],u_plane1,5790.8,u_plane2,-112.5
link_rx_crc[24],u_plane1,5791.2,u_plane2,-111.9
link_rx_crc[23],u_plane1,5791.3,u_plane2,-112.2
link_rx_crc[22],u_plane1,5791.6,u_plane2,-112.9
link_rx_crc[21],u_plane1,5791.6,u_plane2,-112.7
link_rx_crc[20],u_plane1,5792.4,u_plane2,-113.8
link_rx_crc[19],u_plane1,5791.8,u_plane2,-113.0
link_rx_crc[18],u_plane1,5789.8,u_plane2,-111.0
link_rx_crc[17],u_plane1,5789.8,u_plane2,-110.8
link_rx_crc[16],u_plane1,5790.7,u_plane2,-112.4
link_rx_crc[15],u_plane1,5791.9,u_plane2,-113.5
link_rx_crc[14],u_plane1,5791.6,u_plane2,-113.0
link_rx_crc[13],u_plane1,5789.1,u_plane2,-110.7
link_rx_crc[12],u_plane1,5789.6,u_plane2,-110.7
link_rx_crc[11],u_plane1,5791.4,u_plane2,-112.8
link_rx_crc[10],u_plane1,5788.5,u_plane2,-109.7
link_rx_crc[9],u_plane1,5790.8,u_plane2,-112.4
link_rx_crc[8],u_plane1,5789.4,u_plane2,-110.6
link_rx_crc[7],u_plane1,5788.4,u_plane2,-110.4
link_rx_crc[6],u_plane1,5788.4,u_plane2,-109.4
link_rx_crc[5],u_plane1,5791.8,u_plane2,-113.0
link_rx_crc[4],u_plane1,5791.2,u_plane2,-112.8
link_rx_crc[3],u_plane1,5789.2,u_plane2,-110.4
link_rx_crc[2],u_plane1,5785.6,u_plane2,-117.9
link_rx_crc[1],u_plane1,5790.0,u_plane2,-111.0
link_rx_crc[0],u_plane1,5786.9,u_plane2,-118.0
link_rx_flit[127],u_plane1,5787.4,u_plane2,-109.1
link_rx_flit[126],u_plane1,5789.7,u_plane2,-111.2
link_rx_flit[125],u_plane1,5791.6,u_plane2,-113.4
link_rx_flit[124],u_plane1,5788.7,u_plane2,-109.2
link_rx_flit[123],u_plane1,5790.3,u_plane2,-111.6
link_rx_flit[122],u_plane1,5788.0,u_plane2,-118.2
link_rx_flit[121],u_plane1,5790.3,u_plane2,-111.5
link_rx_flit[120],u_plane1,5792.6,u_plane2,-113.5
link_rx_flit[119],u_plane1,5788.1,u_plane2,-108.6
link_rx_flit[118],u_plane1,5790.4,u_plane2,-112.3
link_rx_flit[117],u_plane1,5789.6,u_plane2,-110.2
link_rx_flit[116],u_plane1,5789.4,u_plane2,-110.8
link_rx_flit[115],u_plane1,5791.7,u_plane2,-113.0
link_rx_flit[114],u_plane1,5791.6,u_plane2,-112.9
link_rx_flit[113],u_plane1,5790.1,u_plane2,-110.7
link_rx_flit[112],u_plane1,5789.7,u_plane2,-111.1
link_rx_flit[111],u_plane1,5788.2,u_plane2,-108.8
link_rx_flit[110],u_plane1,5789.3,u_plane2,-110.6
link_rx_flit[109],u_plane1,5791.5,u_plane2,-112.6
link_rx_flit[108],u_plane1,5790.9,u_plane2,-111.9
link_rx_flit[107],u_plane1,5788.4,u_plane2,-108.9
link_rx_flit[106],u_plane1,5786.7,u_plane2,-117.9
link_rx_flit[105],u_plane1,5787.2,u_plane2,-117.5
link_rx_flit[104],u_plane1,5788.1,u_plane2,-109.0
link_rx_flit[103],u_plane1,5791.9,u_plane2,-113.3
link_rx_flit[102],u_plane1,5788.4,u_plane2,-109.1
link_rx_flit[101],u_plane1,5791.5,u_plane2,-112.6
link_rx_flit[100],u_plane1,5787.8,u_plane2,-118.0
link_rx_flit[99],u_plane1,5788.0,u_plane2,-109.9
link_rx_flit[98],u_plane1,5788.1,u_plane2,-109.1
link_rx_flit[97],u_plane1,5792.0,u_plane2,-113.5
link_rx_flit[96],u_plane1,5791.1,u_plane2,-112.8
link_rx_flit[95],u_plane1,5789.0,u_plane2,-110.4
link_rx_flit[94],u_plane1,5785.7,u_plane2,-117.3
link_rx_flit[93],u_plane1,5790.8,u_plane2,-112.2
link_rx_flit[92],u_plane1,5786.3,u_plane2,-117.9
link_rx_flit[91],u_plane1,5792.1,u_plane2,-113.2
link_rx_flit[90],u_plane1,5790.8,u_plane2,-112.1
link_rx_flit[89],u_plane1,5786.3,u_plane2,-117.4
link_rx_flit[88],u_plane1,5785.8,u_plane2,-116.4
link_rx_flit[87],u_plane1,5788.4,u_plane2,-110.4
link_rx_flit[86],u_plane1,5789.5,u_plane2,-110.9
link_rx_flit[85],u_plane1,5791.3,u_plane2,-113.0
link_rx_flit[84],u_plane1,5788.1,u_plane2,-109.5
link_rx_flit[83],u_plane1,5789.5,u_plane2,-110.9
link_rx_flit[82],u_plane1,5786.3,u_plane2,-117.6
link_rx_flit[81],u_plane1,5788.5,u_plane2,-110.1
link_rx_flit[80],u_plane1,5791.6,u_plane2,-112.9
link_rx_flit[79],u_plane1,5790.1,u_plane2,-111.4
link_rx_flit[78],u_plane1,5790.5,u_plane2,-111.7
link_rx_flit[77],u_plane1,5788.9,u_plane2,-110.2
link_rx_flit[76],u_plane1,5788.9,u_plane2,-110.7
link_rx_flit[75],u_plane1,5789.6,u_plane2,-110.8
link_rx_flit[74],u_plane1,5790.4,u_plane2,-111.9
link_rx_flit[73],u_plane1,5791.5,u_plane2,-112.9
link_rx_flit[72],u_plane1,5790.9,u_plane2,-112.3
link_rx_flit[71],u_plane1,5791.1,u_plane2,-112.8
link_rx_flit[70],u_plane1,5789.8,u_plane2,-111.2
link_rx_flit[69],u_plane1,5794.0,u_plane2,-116.7
link_rx_flit[68],u_plane1,5793.7,u_plane2,-116.0
link_rx_flit[67],u_plane1,5792.3,u_plane2,-115.0
link_rx_flit[66],u_plane1,5791.1,u_plane2,-112.2
link_rx_flit[65],u_plane1,5793.2,u_plane2,-115.1
link_rx_flit[64],u_plane1,5793.6,u_plane2,-115.1
link_rx_flit[63],u_plane1,5788.5,u_plane2,-109.5
link_rx_flit[62],u_plane1,5789.1,u_plane2,-110.5
link_rx_flit[61],u_plane1,5787.6,u_plane2,-109.4
link_rx_flit[60],u_plane1,5790.9,u_plane2,-112.4
link_rx_flit[59],u_plane1,5790.2,u_plane2,-112.3
link_rx_flit[58],u_plane1,5791.3,u_plane2,-113.0
link_rx_flit[57],u_plane1,5794.2,u_plane2,-116.1
link_rx_flit[56],u_plane1,5791.5,u_plane2,-112.8
link_rx_flit[55],u_plane1,5792.0,u_plane2,-113.2
link_rx_flit[54],u_plane1,5791.1,u_plane2,-112.6
link_rx_flit[53],u_plane1,5788.8,u_plane2,-111.0
link_rx_flit[52],u_plane1,5791.2,u_plane2,-112.6
link_rx_flit[51],u_plane1,5789.7,u_plane2,-111.4
link_rx_flit[50],u_plane1,5789.8,u_plane2,-111.6
link_rx_flit[49],u_plane1,5790.7,u_plane2,-112.5
link_rx_flit[48],u_plane1,5787.9,u_plane2,-109.6
link_rx_flit[47],u_plane1,5794.3,u_plane2,-117.2
link_rx_flit[46],u_plane1,5794.5,u_plane2,-116.3
link_rx_flit[45],u_plane1,5791.3,u_plane2,-113.5
link_rx_flit[44],u_plane1,5791.8,u_plane2,-113.0
link_rx_flit[43],u_plane1,5795.4,u_plane2,-118.1
link_rx_flit[42],u_plane1,5794.8,u_plane2,-116.0
link_rx_flit[41],u_plane1,5794.1,u_plane2,-116.6
link_rx_flit[40],u_plane1,5795.8,u_plane2,-118.3
link_rx_flit[39],u_plane1,5794.7,u_plane2,-116.5
link_rx_flit[38],u_plane1,5796.0,u_plane2,-117.5
link_rx_flit[37],u_plane1,5794.9,u_plane2,-116.5
link_rx_flit[36],u_plane1,5795.2,u_plane2,-116.7
link_rx_flit[35],u_plane1,5795.6,u_plane2,-116.8
link_rx_flit[34],u_plane1,5795.4,u_plane2,-117.3
link_rx_flit[33],u_plane1,5795.7,u_plane2,-117.1
link_rx_flit[32],u_plane1,5795.2,u_plane2,-117.4
link_rx_flit[31],u_plane1,5795.6,u_plane2,-117.6
link_rx_flit[30],u_plane1,5797.0,u_plane2,-109.0
link_rx_flit[29],u_plane1,5795.3,u_plane2,-116.5
link_rx_flit[28],u_plane1,5796.3,u_plane2,-118.2
link_rx_flit[27],u_plane1,5795.1,u_plane2,-116.2
link_rx_flit[26],u_plane1,5795.6,u_plane2,-117.2
link_rx_flit[25],u_plane1,5796.2,u_plane2,-118.2
link_rx_flit[24],u_plane1,5795.8,u_plane2,-116.8
link_rx_flit[23],u_plane1,5798.0,u_plane2,-110.5
link_rx_flit[22],u_plane1,5796.4,u_plane2,-117.8
link_rx_flit[21],u_plane1,5797.7,u_plane2,-109.2
link_rx_flit[20],u_plane1,5796.2,u_plane2,-116.7
link_rx_flit[19],u_plane1,5797.5,u_plane2,-109.0
link_rx_flit[18],u_plane1,5798.9,u_plane2,-111.0
link_rx_flit[17],u_plane1,5797.3,u_plane2,-108.6
link_rx_flit[16],u_plane1,5798.9,u_plane2,-111.2
link_rx_flit[15],u_plane1,5797.8,u_plane2,-110.0
link_rx_flit[14],u_plane1,5797.8,u_plane2,-110.0
link_rx_flit[13],u_plane1,5799.6,u_plane2,-111.8
link_rx_flit[12],u_plane1,5797.9,u_plane2,-109.4
link_rx_flit[11],u_plane1,5797.4,u_plane2,-109.1
link_rx_flit[10],u_plane1,5799.8,u_plane2,-112.2
link_rx_flit[9],u_plane1,5798.2,u_plane2,-110.0
link_rx_flit[8],u_plane1,5798.4,u_plane2,-110.5
link_rx_flit[7],u_plane1,5798.1,u_plane2,-109.5
link_rx_flit[6],u_plane1,5799.7,u_plane2,-112.3
link_rx_flit[5],u_plane1,5798.6,u_plane2,-110.9
link_rx_flit[4],u_plane1,5799.4,u_plane2,-112.2
link_rx_flit[3],u_plane1,5798.4,u_plane2,-110.9
link_rx_flit[2],u_plane1,5798.7,u_plane2,-111.0
link_rx_flit[1],u_plane1,5799.4,u_plane2,-112.3
link_rx_flit[0],u_plane1,5798.8,u_plane2,-111.6
link_tx_crc[31],u_plane2,5773.5,u_plane1,4.7
link_tx_crc[30],u_plane2,5777.7,u_plane1,1.7
link_tx_crc[29],u_plane2,5772.3,u_plane1,5.8
link_tx_crc[28],u_plane2,5781.7,u_plane1,-2.3
link_tx_crc[27],u_plane2,5777.6,u_plane1,1.8
link_tx_crc[26],u_plane2,5780.1,u_plane1,-0.1
link_tx_crc[25],u_plane2,5781.9,u_plane1,-2.2
link_tx_crc[24],u_plane2,5781.2,u_plane1,-1.2
link_tx_crc[23],u_plane2,5773.8,u_plane1,5.0
link_tx_crc[22],u_plane2,5780.7,u_plane1,-1.1
link_tx_crc[21],u_plane2,5781.9,u_plane1,-2.4
link_tx_crc[20],u_plane2,5781.0,u_plane1,-1.4
link_tx_crc[19],u_plane2,5773.4,u_plane1,4.9
link_tx_crc[18],u_plane2,5772.8,u_plane1,5.1
link_tx_crc[17],u_plane2,5782.1,u_plane1,-3.0
link_tx_crc[16],u_plane2,5773.6,u_plane1,4.4
link_tx_crc[15],u_plane2,5773.8,u_plane1,4.4
link_tx_crc[14],u_plane2,5782.9,u_plane1,-3.1
link_tx_crc[13],u_plane2,5774.6,u_plane1,3.4
link_tx_crc[12],u_plane2,5775.5,u_plane1,2.3
link_tx_crc[11],u_plane2,5774.7,u_plane1,3.2
link_tx_crc[10],u_plane2,5748.9,u_plane1,27.1
link_tx_crc[9],u_plane2,5774.0,u_plane1,4.2
link_tx_crc[8],u_plane2,5772.6,u_plane1,5.2
link_tx_crc[7],u_plane2,5780.5,u_plane1,-0.5
link_tx_crc[6],u_plane2,5773.4,u_plane1,4.4
link_tx_crc[5],u_plane2,5774.2,u_plane1,4.0
link_tx_crc[4],u_plane2,5782.6,u_plane1,-2.7
link_tx_crc[3],u_plane2,5781.8,u_plane1,-2.2
link_tx_crc[2],u_plane2,5776.3,u_plane1,2.2
link_tx_crc[1],u_plane2,5773.4,u_plane1,4.5
link_tx_crc[0],u_plane2,5777.3,u_plane1,1.4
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
link_tx_flit[101],u_plane2,5775.5,u_plane1,2.3
link_tx_flit[100],u_plane2,5778.4,u_plane1,0.1
link_tx_flit[99],u_plane2,5780.2,u_plane1,-1.5
link_tx_flit[98],u_plane2,5774.2,u_plane1,3.6
link_tx_flit[97],u_plane2,5777.9,u_plane1,1.0
link_tx_flit[96],u_plane2,5779.6,u_plane1,-0.9
link_tx_flit[95],u_plane2,5778.0,u_plane1,0.7
link_tx_flit[94],u_plane2,5775.6,u_plane1,2.3
link_tx_flit[93],u_plane2,5779.0,u_plane1,-0.6
link_tx_flit[92],u_plane2,5778.9,u_plane1,-0.3
link_tx_flit[91],u_plane2,5778.3,u_plane1,0.3
link_tx_flit[90],u_plane2,5774.5,u_plane1,4.0
link_tx_flit[89],u_plane2,5776.6,u_plane1,1.4
link_tx_flit[88],u_plane2,5775.3,u_plane1,2.6
link_tx_flit[87],u_plane2,5778.1,u_plane1,0.3
link_tx_flit[86],u_plane2,5781.2,u_plane1,-1.6
link_tx_flit[85],u_plane2,5777.9,u_plane1,0.5
link_tx_flit[84],u_plane2,5775.3,u_plane1,3.7
link_tx_flit[83],u_plane2,5778.7,u_plane1,-0.1
link_tx_flit[82],u_plane2,5781.1,u_plane1,-1.8
link_tx_flit[81],u_plane2,5776.1,u_plane1,2.8
link_tx_flit[80],u_plane2,5778.5,u_plane1,0.3
link_tx_flit[79],u_plane2,5776.4,u_plane1,2.4
link_tx_flit[78],u_plane2,5777.0,u_plane1,2.2
link_tx_flit[77],u_plane2,5780.9,u_plane1,-1.8
link_tx_flit[76],u_plane2,5778.9,u_plane1,0.2
link_tx_flit[75],u_plane2,5779.1,u_plane1,-0.4
link_tx_flit[74],u_plane2,5775.8,u_plane1,3.0
link_tx_flit[73],u_plane2,5781.0,u_plane1,-1.9
link_tx_flit[72],u_plane2,5781.0,u_plane1,-2.1
link_tx_flit[71],u_plane2,5780.3,u_plane1,-1.3
link_tx_flit[70],u_plane2,5780.1,u_plane1,-0.8
link_tx_flit[69],u_plane2,5780.2,u_plane1,-1.0
link_tx_flit[68],u_plane2,5780.4,u_plane1,-1.2
link_tx_flit[67],u_plane2,5780.4,u_plane1,-1.3
link_tx_flit[66],u_plane2,5771.4,u_plane1,6.0
link_tx_flit[65],u_plane2,5781.5,u_plane1,-2.3
link_tx_flit[64],u_plane2,5772.1,u_plane1,5.5
link_tx_flit[63],u_plane2,5781.1,u_plane1,-2.0
link_tx_flit[62],u_plane2,5779.8,u_plane1,-0.4
link_tx_flit[61],u_plane2,5781.8,u_plane1,-2.8
link_tx_flit[60],u_plane2,5780.6,u_plane1,-1.2
link_tx_flit[59],u_plane2,5781.4,u_plane1,-2.2
link_tx_flit[58],u_plane2,5781.7,u_plane1,-2.7
link_tx_flit[57],u_plane2,5780.9,u_plane1,-1.7
link_tx_flit[56],u_plane2,5780.5,u_plane1,-1.5
link_tx_flit[55],u_plane2,5780.0,u_plane1,-0.9
link_tx_flit[54],u_plane2,5779.6,u_plane1,-0.4
link_tx_flit[53],u_plane2,5778.0,u_plane1,1.1
link_tx_flit[52],u_plane2,5778.0,u_plane1,1.0
link_tx_flit[51],u_plane2,5781.4,u_plane1,-2.3
link_tx_flit[50],u_plane2,5777.9,u_plane1,1.1
link_tx_flit[49],u_plane2,5780.6,u_plane1,-1.7
link_tx_flit[48],u_plane2,5777.2,u_plane1,1.8
link_tx_flit[47],u_plane2,5779.2,u_plane1,-0.7
link_tx_flit[46],u_plane2,5777.9,u_plane1,1.0
link_tx_flit[45],u_plane2,5778.7,u_plane1,0.2
link_tx_flit[44],u_plane2,5778.1,u_plane1,0.3
link_tx_flit[43],u_plane2,5776.8,u_plane1,2.0
link_tx_flit[42],u_plane2,5778.6,u_plane1,0.1
link_tx_flit[41],u_plane2,5781.0,u_plane1,-1.8
link_tx_flit[40],u_plane2,5778.6,u_plane1,0.1
link_tx_flit[39],u_plane2,5775.4,u_plane1,3.2
link_tx_flit[38],u_plane2,5774.8,u_plane1,4.0
link_tx_flit[37],u_plane2,5777.2,u_plane1,1.3
link_tx_flit[36],u_plane2,5778.1,u_plane1,0.7
link_tx_flit[35],u_plane2,5778.1,u_plane1,0.7
link_tx_flit[34],u_plane2,5778.3,u_plane1,0.2
link_tx_flit[33],u_plane2,5774.1,u_plane1,4.4
link_tx_flit[32],u_plane2,5778.7,u_plane1,-0.0
link_tx_flit[31],u_plane2,5778.1,u_plane1,0.9
link_tx_flit[30],u_plane2,5779.3,u_plane1,-0.5
link_tx_flit[29],u_plane2,5778.4,u_plane1,0.3
link_tx_flit[28],u_plane2,5777.0,u_plane1,1.7
link_tx_flit[27],u_plane2,5777.4,u_plane1,1.3
link_tx_flit[26],u_plane2,5777.4,u_plane1,1.1
link_tx_flit[25],u_plane2,5777.3,u_plane1,1.4
link_tx_flit[24],u_plane2,5779.1,u_plane1,-0.3
link_tx_flit[23],u_plane2,5778.3,u_plane1,0.3
link_tx_flit[22],u_plane2,5775.0,u_plane1,3.6
link_tx_flit[21],u_plane2,5778.5,u_plane1,-0.0
link_tx_flit[20],u_plane2,5774.7,u_plane1,3.7
link_tx_flit[19],u_plane2,5776.3,u_plane1,2.2
link_tx_flit[18],u_plane2,5775.8,u_plane1,2.7
link_tx_flit[17],u_plane2,5776.4,u_plane1,2.1
link_tx_flit[16],u_plane2,5775.8,u_plane1,2.5
link_tx_flit[15],u_plane2,5774.0,u_plane1,4.4
link_tx_flit[14],u_plane2,5777.2,u_plane1,1.1
link_tx_flit[13],u_plane2,5777.2,u_plane1,1.3
link_tx_flit[12],u_plane2,5777.3,u_plane1,1.1
link_tx_flit[11],u_plane2,5775.7,u_plane1,2.3
link_tx_flit[10],u_plane2,5776.2,u_plane1,2.0
link_tx_flit[9],u_plane2,5777.3,u_plane1,1.0
link_tx_flit[8],u_plane2,5777.4,u_plane1,0.6
link_tx_flit[7],u_plane2,5777.7,u_plane1,0.5
link_tx_flit[6],u_plane2,5777.6,u_plane1,0.8
link_tx_flit[5],u_plane2,5773.1,u_plane1,5.3
link_tx_flit[4],u_plane2,5774.3,u_plane1,4.1
link_tx_flit[3],u_plane2,5777.3,u_plane1,1.1
link_tx_flit[2],u_plane2,5775.3,u_plane1,3.2
link_tx_flit[1],u_plane2,5778.0,u_plane1,0.3
link_tx_flit[0],u_plane2,5776.2,u_plane1,2.3
plane_index[1],,unconstrained,,unconstrained
plane_index[0],,unconstrained,,unconstrained
req_addr[63],u_plane0,9782.6,u_plane2,-90.6
req_addr[62],u_plane0,9806.1,u_plane2,-101.4
req_addr[61],u_plane0,9768.5,u_plane2,-98.3
req_addr[60],u_plane0,9769.9,u_plane2,-101.5
req_addr[59],u_plane0,9795.1,u_plane2,-98.7
req_addr[58],u_plane0,9797.2,u_plane2,-102.0
req_addr[57],u_plane0,9792.8,u_plane2,-93.4
req_addr[56],u_plane0,9809.6,u_plane2,-96.1
req_addr[55],u_plane0,9788.9,u_plane2,-93.0
req_addr[54],u_plane0,9784.4,u_plane2,-96.3
req_addr[53],u_plane0,9782.6,u_plane2,-92.4
req_addr[52],u_plane0,9787.9,u_plane2,-92.5
req_addr[51],u_plane0,9800.9,u_plane2,-89.9
req_addr[50],u_plane0,9791.9,u_plane2,-100.1
req_addr[49],u_plane0,9803.3,u_plane2,-96.1
req_addr[48],u_plane0,9813.4,u_plane2,-98.7
req_addr[47],u_plane0,9786.4,u_plane2,-94.5
req_addr[46],u_plane0,9810.9,u_plane2,-97.0
req_addr[45],u_plane0,9800.3,u_plane2,-97.5
req_addr[44],u_plane0,9790.2,u_plane2,-99.0
req_addr[43],u_plane0,9808.8,u_plane2,-97.1
req_addr[42],u_plane0,9809.2,u_plane2,-92.4
req_addr[41],u_plane0,9807.2,u_plane2,-97.7
req_addr[40],u_plane0,9803.8,u_plane2,-97.9
req_addr[39],u_plane0,9796.2,u_plane2,-92.4
req_addr[38],u_plane0,9799.2,u_plane2,-93.8
req_addr[37],u_plane0,9803.0,u_plane2,-91.9
req_addr[36],u_plane0,9797.9,u_plane2,-100.2
req_addr[35],u_plane1,9802.7,u_plane2,-96.0
req_addr[34],u_plane0,9813.2,u_plane2,-99.8
req_addr[33],u_plane0,9794.0,u_plane2,-99.1
req_addr[32],u_plane0,9809.8,u_plane2,-93.5
req_addr[31],u_plane0,9779.4,u_plane2,-79.6
req_addr[30],u_plane0,9796.3,u_plane2,-97.2
req_addr[29],u_plane0,9740.9,u_plane2,-78.0
req_addr[28],u_plane0,9791.0,u_plane2,-89.8
req_addr[27],u_plane0,9815.6,u_plane2,-101.9
req_addr[26],u_plane0,9803.6,u_plane2,-93.9
req_addr[25],u_plane0,9793.0,u_plane2,-93.9
req_addr[24],u_plane0,9815.6,u_plane2,-80.8
req_addr[23],u_plane0,9788.3,u_plane2,-93.9
req_addr[22],u_plane0,9795.6,u_plane2,-95.9
req_addr[21],u_plane0,9817.0,u_plane2,-86.8
req_addr[20],u_plane0,9825.4,u_plane2,-91.4
req_addr[19],u_plane0,9808.6,u_plane2,-93.0
req_addr[18],u_plane0,9789.5,u_plane2,-92.9
req_addr[17],u_plane0,9799.4,u_plane2,-87.0
req_addr[16],u_plane0,9806.7,u_plane2,-97.9
req_addr[15],u_plane0,9792.8,u_plane2,-86.2
req_addr[14],u_plane0,9789.1,u_plane2,-96.1
req_addr[13],u_plane0,9798.2,u_plane2,-84.5
req_addr[12],u_plane0,9804.9,u_plane2,-99.1
req_addr[11],u_plane0,9789.2,u_plane2,-97.0
req_addr[10],u_plane0,9787.3,u_plane2,-96.3
req_addr[9],u_plane0,9797.7,u_plane2,-89.0
req_addr[8],u_plane0,9788.5,u_plane2,-84.8
req_addr[7],u_plane0,9796.6,u_plane2,-81.4
req_addr[6],u_plane0,9806.9,u_plane2,-85.9
req_addr[5],u_plane1,9816.4,u_plane2,-83.9
req_addr[4],u_plane0,9803.9,u_plane2,-87.5
req_addr[3],u_plane0,9779.0,u_plane2,-87.0
req_addr[2],u_plane0,9797.2,u_plane2,-82.9
req_addr[1],u_plane0,9828.1,u_plane2,-95.0
req_addr[0],u_plane0,9797.9,u_plane2,-87.6
req_len[8],u_plane0,9789.6,u_plane2,-90.6
req_len[7],u_plane0,9804.5,u_plane2,-101.6
req_len[6],u_plane0,9793.6,u_plane2,-77.5
req_len[5],u_plane0,9786.6,u_plane2,-91.2
req_len[4],u_plane0,9792.3,u_plane2,-88.8
req_len[3],u_plane0,9773.4,u_plane2,-90.0
req_len[2],u_plane0,9780.6,u_plane2,-97.9
req_len[1],u_plane0,9769.6,u_plane2,-89.4
req_len[0],u_plane0,9780.5,u_plane2,-89.3
req_slot[6],u_plane0,9782.3,u_plane2,-74.6
req_slot[5],u_plane0,9809.0,u_plane2,-78.9
req_slot[4],u_plane0,9795.3,u_plane2,-86.3
req_slot[3],u_plane0,9782.6,u_plane2,-78.0
req_slot[2],u_plane0,9798.5,u_plane2,-84.2
req_slot[1],u_plane0,9807.4,u_plane2,-87.6
req_slot[0],u_plane0,9793.6,u_plane2,-78.4
ring_in_data[31],u_plane2,9536.0,u_plane3,0.4
ring_in_data[30],u_plane2,9551.1,u_plane3,-2.7
ring_in_data[29],u_plane2,9567.1,u_plane3,-5.3
ring_in_data[28],u_plane2,9539.6,u_plane3,0.4
ring_in_data[27],u_plane2,9544.6,u_plane3,-3.2
ring_in_data[26],u_plane2,9535.4,u_plane0,25.7
ring_in_data[25],u_plane2,9553.7,u_plane3,19.6
ring_in_data[24],u_plane2,9506.6,u_plane0,18.6
ring_in_data[23],u_plane2,9713.1,u_plane3,2.6
ring_in_data[22],u_plane2,9706.5,u_plane3,10.7
ring_in_data[21],u_plane2,9724.0,u_plane3,-4.1
ring_in_data[20],u_plane2,9679.7,u_plane0,20.8
ring_in_data[19],u_plane2,9718.2,u_plane3,-6.6
ring_in_data[18],u_plane2,9706.2,u_plane3,6.2
ring_in_data[17],u_plane2,9708.5,u_plane3,-1.8
ring_in_data[16],u_plane2,9710.5,u_plane3,-0.8
ring_in_data[15],u_plane2,9653.6,u_plane3,-5.4
ring_in_data[14],u_plane2,9650.5,u_plane3,0.9
ring_in_data[13],u_plane2,9650.4,u_plane3,10.2
ring_in_data[12],u_plane2,9651.0,u_plane3,4.5
ring_in_data[11],u_plane2,9663.7,u_plane3,3.4
ring_in_data[10],u_plane2,9655.9,u_plane3,-0.5
ring_in_data[9],u_plane2,9665.8,u_plane3,-5.5
ring_in_data[8],u_plane2,9640.0,u_plane3,-2.5
ring_in_data[7],u_plane2,9659.9,u_plane3,1.3
ring_in_data[6],u_plane2,9670.4,u_plane3,-10.6
ring_in_data[5],u_plane2,9662.4,u_plane3,-9.1
ring_in_data[4],u_plane2,9651.6,u_plane3,2.2
ring_in_data[3],u_plane2,9658.2,u_plane3,5.7
ring_in_data[2],u_plane2,9662.4,u_plane3,-3.8
ring_in_data[1],u_plane2,9661.1,u_plane3,-2.0
ring_in_data[0],u_plane2,9664.1,u_plane3,0.1
ring_out_data[31],u_plane3,5516.8,u_plane3,376.8
ring_out_data[30],u_plane3,5504.9,u_plane3,388.8
ring_out_data[29],u_plane3,5533.9,u_plane3,365.2
ring_out_data[28],u_plane3,5504.3,u_plane3,389.7
ring_out_data[27],u_plane3,5484.5,u_plane3,402.5
ring_out_data[26],u_plane3,5532.1,u_plane3,366.5
ring_out_data[25],u_plane3,5485.2,u_plane3,403.8
ring_out_data[24],u_plane3,5494.7,u_plane3,398.9
ring_out_data[23],u_plane3,5505.8,u_plane3,388.4
ring_out_data[22],u_plane3,5428.4,u_plane3,447.4
ring_out_data[21],u_plane3,5519.2,u_plane3,378.9
ring_out_data[20],u_plane3,5440.9,u_plane3,440.6
ring_out_data[19],u_plane3,5515.1,u_plane3,377.7
ring_out_data[18],u_plane3,5515.7,u_plane3,379.4
ring_out_data[17],u_plane3,5504.8,u_plane3,390.5
ring_out_data[16],u_plane3,5080.1,u_plane3,711.0
ring_out_data[15],u_plane3,5469.4,u_plane3,415.0
ring_out_data[14],u_plane3,5424.4,u_plane3,450.2
ring_out_data[13],u_plane3,5441.6,u_plane3,437.3
ring_out_data[12],u_plane3,5441.3,u_plane3,436.9
ring_out_data[11],u_plane3,5494.4,u_plane3,399.0
ring_out_data[10],u_plane3,5428.2,u_plane3,448.5
ring_out_data[9],u_plane3,5496.9,u_plane3,393.4
ring_out_data[8],u_plane3,5515.5,u_plane3,379.4
ring_out_data[7],u_plane3,5530.5,u_plane3,368.8
ring_out_data[6],u_plane3,5477.7,u_plane3,406.5
ring_out_data[5],u_plane3,5490.4,u_plane3,397.7
ring_out_data[4],u_plane3,5489.1,u_plane3,401.8
ring_out_data[3],u_plane3,5510.1,u_plane3,383.8
ring_out_data[2],u_plane3,5418.4,u_plane3,454.6
ring_out_data[1],u_plane3,5467.2,u_plane3,415.4
ring_out_data[0],u_plane3,5466.2,u_plane3,418.3
scan_in[1],u_plane2,9719.7,u_plane3,-1.7
scan_in[0],u_plane3,9631.1,u_plane2,-36.9
scan_out[1],u_plane3,5501.7,u_plane3,389.2
scan_out[0],u_plane2,9582.1,u_plane0,56.9
weight[7],u_plane3,9504.6,u_plane1,51.3
weight[6],u_plane3,9492.2,u_plane1,46.4
weight[5],u_plane3,9526.7,u_plane1,40.4
weight[4],u_plane3,9464.8,u_plane1,54.0
weight[3],u_plane2,9639.6,u_plane1,45.9
weight[2],u_plane2,9627.8,u_plane1,63.7
weight[1],u_plane2,9637.3,u_plane1,47.3
weight[0],u_plane3,9507.9,u_plane1,49.6
wr_data[255],u_plane2,9714.1,u_plane1,18.2
wr_data[254],u_plane2,9710.6,u_plane1,19.5
wr_data[253],u_plane2,9723.9,u_plane1,19.2
wr_data[252],u_plane2,9712.3,u_plane1,16.6
wr_data[251],u_plane2,9713.3,u_plane1,16.2
wr_data[250],u_plane2,9713.9,u_plane1,15.4
wr_data[249],u_plane2,9712.6,u_plane1,18.9
wr_data[248],u_plane2,9712.4,u_plane1,12.3
wr_data[247],u_plane2,9714.7,u_plane1,15.9
wr_data[246],u_plane2,9715.6,u_plane1,15.3
wr_data[245],u_plane2,9710.2,u_plane1,16.0
wr_data[244],u_plane2,9711.7,u_plane1,12.4
wr_data[243],u_plane2,9707.5,u_plane1,22.7
wr_data[242],u_plane2,9708.7,u_plane1,19.9
wr_data[241],u_plane2,9710.0,u_plane1,14.3
wr_data[240],u_plane2,9713.3,u_plane1,14.4
wr_data[239],u_plane2,9720.1,u_plane1,19.7
wr_data[238],u_plane2,9720.3,u_plane1,18.9
wr_data[237],u_plane2,9708.4,u_plane1,17.0
wr_data[236],u_plane2,9708.8,u_plane1,19.5
wr_data[235],u_plane2,9709.0,u_plane1,19.5
wr_data[234],u_plane2,9720.8,u_plane1,16.0
wr_data[233],u_plane2,9710.7,u_plane1,15.4
wr_data[232],u_plane2,9713.9,u_plane1,16.2
wr_data[231],u_plane2,9714.1,u_plane1,16.2
wr_data[230],u_plane2,9712.9,u_plane1,18.2
wr_data[229],u_plane2,9708.5,u_plane1,19.3
wr_data[228],u_plane2,9721.9,u_plane1,14.6
wr_data[227],u_plane2,9709.5,u_plane1,19.9
wr_data[226],u_plane2,9708.7,u_plane1,19.6
wr_data[225],u_plane2,9718.6,u_plane1,18.8
wr_data[224],u_plane2,9710.4,u_plane1,17.7
wr_data[223],u_plane2,9704.4,u_plane1,15.5
wr_data[222],u_plane2,9711.4,u_plane1,21.3
wr_data[221],u_plane2,9713.0,u_plane1,21.3
wr_data[220],u_plane2,9712.7,u_plane1,24.2
wr_data[219],u_plane2,9713.4,u_plane1,22.4
wr_data[218],u_plane2,9716.2,u_plane1,22.3
wr_data[217],u_plane2,9712.0,u_plane1,22.7
wr_data[216],u_plane2,9709.8,u_plane1,17.8
wr_data[215],u_plane2,9712.6,u_plane1,16.4
wr_data[214],u_plane2,9718.6,u_plane1,15.6
wr_data[213],u_plane2,9713.8,u_plane1,17.6
wr_data[212],u_plane2,9710.1,u_plane1,23.9
wr_data[211],u_plane2,9706.1,u_plane1,26.8
wr_data[210],u_plane2,9714.5,u_plane1,15.1
wr_data[209],u_plane2,9711.5,u_plane1,21.7
wr_data[208],u_plane2,9706.5,u_plane1,25.7
wr_data[207],u_plane2,9711.4,u_plane1,25.6
wr_data[206],u_plane2,9721.1,u_plane1,24.0
wr_data[205],u_plane2,9711.7,u_plane1,20.1
wr_data[204],u_plane2,9713.6,u_plane1,24.7
wr_data[203],u_plane2,9709.1,u_plane1,26.7
wr_data[202],u_plane2,9710.9,u_plane1,23.6
wr_data[201],u_plane2,9720.8,u_plane1,24.4
wr_data[200],u_plane2,9709.3,u_plane1,26.0
wr_data[199],u_plane2,9712.4,u_plane1,21.5
wr_data[198],u_plane2,9710.3,u_plane1,21.4
wr_data[197],u_plane2,9716.9,u_plane1,25.3
wr_data[196],u_plane2,9716.7,u_plane1,18.1
wr_data[195],u_plane2,9710.5,u_plane1,20.9
wr_data[194],u_plane2,9711.6,u_plane1,23.2
wr_data[193],u_plane2,9706.3,u_plane1,25.6
wr_data[192],u_plane2,9712.6,u_plane1,22.9
wr_data[191],u_plane2,9716.2,u_plane1,18.6
wr_data[190],u_plane2,9710.5,u_plane1,23.5
wr_data[189],u_plane2,9710.6,u_plane1,22.4
wr_data[188],u_plane2,9711.9,u_plane1,20.4
wr_data[187],u_plane2,9705.8,u_plane1,19.8
wr_data[186],u_plane2,9710.1,u_plane1,22.8
wr_data[185],u_plane2,9710.8,u_plane1,24.1
wr_data[184],u_plane2,9720.3,u_plane1,21.4
wr_data[183],u_plane2,9720.7,u_plane1,19.3
wr_data[182],u_plane2,9712.0,u_plane1,20.5
wr_data[181],u_plane2,9718.0,u_plane1,22.9
wr_data[180],u_plane2,9713.6,u_plane1,19.7
wr_data[179],u_plane2,9714.1,u_plane1,23.8
wr_data[178],u_plane2,9707.9,u_plane1,26.2
wr_data[177],u_plane2,9712.9,u_plane1,19.9
wr_data[176],u_plane2,9706.0,u_plane1,26.0
wr_data[175],u_plane2,9713.7,u_plane1,16.4
wr_data[174],u_plane2,9707.4,u_plane1,18.9
wr_data[173],u_plane2,9707.4,u_plane1,18.5
wr_data[172],u_plane2,9705.8,u_plane1,27.1
wr_data[171],u_plane2,9706.5,u_plane1,28.3
wr_data[170],u_plane2,9705.7,u_plane1,19.5
wr_data[169],u_plane2,9705.9,u_plane1,18.5
wr_data[168],u_plane2,9713.0,u_plane1,20.9
wr_data[167],u_plane2,9710.2,u_plane1,26.7
wr_data[166],u_plane2,9710.1,u_plane1,18.1
wr_data[165],u_plane2,9706.7,u_plane1,18.9
wr_data[164],u_plane2,9710.2,u_plane1,22.6
wr_data[163],u_plane2,9707.1,u_plane1,23.1
wr_data[162],u_plane2,9713.5,u_plane1,20.6
wr_data[161],u_plane2,9704.8,u_plane1,28.3
wr_data[160],u_plane2,9703.8,u_plane1,24.1
wr_data[159],u_plane2,9713.0,u_plane1,25.4
wr_data[158],u_plane2,9714.6,u_plane1,19.4
wr_data[157],u_plane2,9711.9,u_plane1,22.8
wr_data[156],u_plane2,9713.6,u_plane1,21.2
wr_data[155],u_plane2,9710.4,u_plane1,15.1
wr_data[154],u_plane2,9712.0,u_plane1,21.8
wr_data[153],u_plane2,9707.5,u_plane1,28.3
wr_data[152],u_plane2,9707.7,u_plane1,23.2
wr_data[151],u_plane2,9703.1,u_plane1,19.1
wr_data[150],u_plane2,9709.3,u_plane1,20.0
wr_data[149],u_plane2,9704.5,u_plane1,19.6
wr_data[148],u_plane2,9705.5,u_plane1,28.0
wr_data[147],u_plane2,9707.5,u_plane1,24.2
wr_data[146],u_plane2,9706.8,u_plane1,22.4
wr_data[145],u_plane2,9715.6,u_plane1,23.0
wr_data[144],u_plane2,9708.3,u_plane1,17.7
wr_data[143],u_plane2,9705.4,u_plane1,22.0
wr_data[142],u_plane2,9708.2,u_plane1,27.7
wr_data[141],u_plane2,9704.9,u_plane1,28.2
wr_data[140],u_plane2,9710.8,u_plane1,23.4
wr_data[139],u_plane2,9715.7,u_plane1,24.0
wr_data[138],u_plane2,9709.1,u_plane1,20.5
wr_data[137],u_plane2,9713.1,u_plane1,26.1
wr_data[136],u_plane2,9714.8,u_plane1,23.0
wr_data[135],u_plane2,9716.1,u_plane1,21.4
wr_data[134],u_plane2,9705.2,u_plane1,20.5
wr_data[133],u_plane2,9706.4,u_plane1,19.8
wr_data[132],u_plane2,9707.7,u_plane1,21.2
wr_data[131],u_plane2,9707.5,u_plane1,17.2
wr_data[130],u_plane2,9713.8,u_plane1,23.8
wr_data[129],u_plane2,9713.1,u_plane1,23.6
wr_data[128],u_plane2,9714.9,u_plane1,22.1
wr_data[127],u_plane2,9710.9,u_plane1,20.9
wr_data[126],u_plane2,9705.3,u_plane1,20.0
wr_data[125],u_plane2,9705.8,u_plane1,16.6
wr_data[124],u_plane2,9711.8,u_plane1,18.9
wr_data[123],u_plane2,9713.4,u_plane1,18.4
wr_data[122],u_plane2,9704.0,u_plane1,24.3
wr_data[121],u_plane2,9704.4,u_plane1,19.1
wr_data[120],u_plane2,9712.0,u_plane1,25.3
wr_data[119],u_plane2,9709.2,u_plane1,26.9
wr_data[118],u_plane2,9715.2,u_plane1,25.5
wr_data[117],u_plane2,9715.7,u_plane1,25.1
wr_data[116],u_plane2,9705.0,u_plane1,23.3
wr_data[115],u_plane2,9715.4,u_plane1,21.7
wr_data[114],u_plane2,9707.9,u_plane1,15.2
wr_data[113],u_plane2,9708.7,u_plane1,16.5
wr_data[112],u_plane2,9710.3,u_plane1,22.1
wr_data[111],u_plane2,9704.8,u_plane1,23.4
wr_data[110],u_plane2,9716.5,u_plane1,26.2
wr_data[109],u_plane2,9706.3,u_plane1,24.6
wr_data[108],u_plane2,9706.9,u_plane1,17.1
wr_data[107],u_plane2,9708.1,u_plane1,17.7
wr_data[106],u_plane2,9708.3,u_plane1,23.2
wr_data[105],u_plane2,9706.0,u_plane1,21.9
wr_data[104],u_plane2,9710.6,u_plane1,21.4
wr_data[103],u_plane2,9712.0,u_plane1,17.5
wr_data[102],u_plane2,9709.2,u_plane1,19.0
wr_data[101],u_plane2,9709.9,u_plane1,19.2
wr_data[100],u_plane2,9711.1,u_plane1,28.7
wr_data[99],u_plane2,9706.4,u_plane1,21.2
wr_data[98],u_plane2,9707.0,u_plane1,20.8
wr_data[97],u_plane2,9719.7,u_plane1,26.1
wr_data[96],u_plane2,9706.6,u_plane1,22.2
wr_data[95],u_plane2,9712.0,u_plane1,24.8
wr_data[94],u_plane2,9719.1,u_plane1,23.0
wr_data[93],u_plane2,9711.7,u_plane1,20.4
wr_data[92],u_plane2,9707.9,u_plane1,21.3
wr_data[91],u_plane2,9712.0,u_plane1,17.4
wr_data[90],u_plane2,9708.8,u_plane1,19.9
wr_data[89],u_plane2,9706.8,u_plane1,22.4
wr_data[88],u_plane2,9707.7,u_plane1,20.4
wr_data[87],u_plane2,9720.7,u_plane1,22.6
wr_data[86],u_plane2,9707.3,u_plane1,24.7
wr_data[85],u_plane2,9711.1,u_plane1,21.4
wr_data[84],u_plane2,9719.9,u_plane1,22.4
wr_data[83],u_plane2,9712.8,u_plane1,18.5
wr_data[82],u_plane2,9706.2,u_plane1,19.7
wr_data[81],u_plane2,9711.7,u_plane1,21.1
wr_data[80],u_plane2,9707.5,u_plane1,22.8
wr_data[79],u_plane2,9708.2,u_plane1,20.0
wr_data[78],u_plane2,9712.3,u_plane1,15.3
wr_data[77],u_plane2,9715.0,u_plane1,24.6
wr_data[76],u_plane2,9713.2,u_plane1,24.2
wr_data[75],u_plane2,9712.3,u_plane1,15.0
wr_data[74],u_plane2,9707.6,u_plane1,20.8
wr_data[73],u_plane2,9715.2,u_plane1,23.0
wr_data[72],u_plane2,9717.0,u_plane1,23.6
wr_data[71],u_plane2,9708.0,u_plane1,18.7
wr_data[70],u_plane2,9711.8,u_plane1,18.9
wr_data[69],u_plane2,9711.4,u_plane1,18.0
wr_data[68],u_plane2,9706.8,u_plane1,17.5
wr_data[67],u_plane2,9720.7,u_plane1,20.7
wr_data[66],u_plane2,9710.0,u_plane1,15.7
wr_data[65],u_plane2,9705.9,u_plane1,18.4
wr_data[64],u_plane2,9711.7,u_plane1,22.0
wr_data[63],u_plane2,9710.8,u_plane1,16.5
wr_data[62],u_plane2,9714.0,u_plane1,23.2
wr_data[61],u_plane2,9713.8,u_plane1,15.6
wr_data[60],u_plane2,9721.7,u_plane1,19.9
wr_data[59],u_plane2,9710.2,u_plane1,19.6
wr_data[58],u_plane2,9720.1,u_plane1,21.5
wr_data[57],u_plane2,9709.1,u_plane1,20.0
wr_data[56],u_plane2,9708.3,u_plane1,18.5
wr_data[55],u_plane2,9721.7,u_plane1,20.9
wr_data[54],u_plane2,9714.1,u_plane1,21.6
wr_data[53],u_plane2,9719.6,u_plane1,22.6
wr_data[52],u_plane2,9713.7,u_plane1,22.7
wr_data[51],u_plane2,9712.7,u_plane1,21.9
wr_data[50],u_plane2,9708.9,u_plane1,19.2
wr_data[49],u_plane2,9709.8,u_plane1,19.2
wr_data[48],u_plane2,9710.1,u_plane1,23.1
wr_data[47],u_plane2,9710.3,u_plane1,24.9
wr_data[46],u_plane2,9713.6,u_plane1,20.8
wr_data[45],u_plane2,9710.8,u_plane1,18.6
wr_data[44],u_plane2,9710.5,u_plane1,17.2
wr_data[43],u_plane2,9707.3,u_plane1,16.3
wr_data[42],u_plane2,9714.1,u_plane1,19.0
wr_data[41],u_plane2,9703.9,u_plane1,23.1
wr_data[40],u_plane2,9705.7,u_plane1,19.9
wr_data[39],u_plane2,9711.3,u_plane1,19.9
wr_data[38],u_plane2,9719.3,u_plane1,20.7
wr_data[37],u_plane2,9705.2,u_plane1,20.1
wr_data[36],u_plane2,9715.8,u_plane1,20.4
wr_data[35],u_plane2,9716.5,u_plane1,15.0
wr_data[34],u_plane2,9714.7,u_plane1,19.1
wr_data[33],u_plane2,9712.9,u_plane1,16.5
wr_data[32],u_plane2,9712.4,u_plane1,17.5
wr_data[31],u_plane2,9706.0,u_plane1,21.2
wr_data[30],u_plane2,9707.1,u_plane1,18.4
wr_data[29],u_plane2,9717.9,u_plane1,22.5
wr_data[28],u_plane2,9712.8,u_plane1,19.3
wr_data[27],u_plane2,9713.1,u_plane1,21.6
wr_data[26],u_plane2,9714.9,u_plane1,18.3
wr_data[25],u_plane2,9710.9,u_plane1,21.7
wr_data[24],u_plane2,9711.1,u_plane1,22.7
wr_data[23],u_plane2,9716.6,u_plane1,19.3
wr_data[22],u_plane2,9705.2,u_plane1,16.0
wr_data[21],u_plane2,9713.0,u_plane1,18.4
wr_data[20],u_plane2,9715.5,u_plane1,18.1
wr_data[19],u_plane2,9712.2,u_plane1,20.3
wr_data[18],u_plane2,9712.4,u_plane1,20.0
wr_data[17],u_plane2,9710.7,u_plane1,21.1
wr_data[16],u_plane2,9705.9,u_plane1,14.5
wr_data[15],u_plane2,9713.5,u_plane1,18.7
wr_data[14],u_plane2,9712.4,u_plane1,20.4
wr_data[13],u_plane2,9714.1,u_plane1,19.6
wr_data[12],u_plane2,9712.6,u_plane1,18.8
wr_data[11],u_plane2,9713.5,u_plane1,16.1
wr_data[10],u_plane2,9714.4,u_plane1,17.6
wr_data[9],u_plane2,9712.6,u_plane1,19.1
wr_data[8],u_plane2,9714.1,u_plane1,19.7
wr_data[7],u_plane2,9714.4,u_plane1,17.2
wr_data[6],u_plane2,9715.1,u_plane1,19.0
wr_data[5],u_plane2,9706.9,u_plane1,17.1
wr_data[4],u_plane2,9714.4,u_plane1,18.3
wr_data[3],u_plane2,9715.1,u_plane1,17.7
wr_data[2],u_plane2,9716.0,u_plane1,16.6
wr_data[1],u_plane2,9714.2,u_plane1,19.4
wr_data[0],u_plane2,9713.9,u_plane1,19.4
wr_slot[6],u_plane2,9712.1,u_plane1,20.9
wr_slot[5],u_plane2,9711.0,u_plane1,21.6
wr_slot[4],u_plane2,9712.5,u_plane1,18.8
wr_slot[3],u_plane2,9712.0,u_plane1,19.7
wr_slot[2],u_plane3,9444.6,u_plane1,48.2
wr_slot[1],u_plane2,9348.1,u_plane1,46.7
wr_slot[0],u_plane2,9410.7,u_plane1,59.3
wr_word[2],u_plane3,9454.5,u_plane1,71.0
wr_word[1],u_plane3,9451.3,u_plane1,75.6
wr_word[0],u_plane2,9461.3,u_plane1,53.3
