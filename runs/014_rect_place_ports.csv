port,direction,setup_ss_ps,hold_ff_ps
axi_araddr[0],input,untimed,untimed
axi_araddr[10],input,770.9,18.4
axi_araddr[11],input,771.8,18.0
axi_araddr[1],input,untimed,untimed
axi_araddr[2],input,766.9,20.6
axi_araddr[3],input,765.4,21.2
axi_araddr[4],input,764.0,21.7
axi_araddr[5],input,762.6,22.3
axi_araddr[6],input,761.7,22.7
axi_araddr[7],input,768.3,19.6
axi_araddr[8],input,771.3,18.3
axi_araddr[9],input,770.5,18.7
axi_arvalid,input,641.7,46.1
axi_awaddr[0],input,untimed,untimed
axi_awaddr[10],input,779.4,14.4
axi_awaddr[11],input,780.4,14.2
axi_awaddr[1],input,untimed,untimed
axi_awaddr[2],input,780.4,14.2
axi_awaddr[3],input,778.9,14.7
axi_awaddr[4],input,779.5,14.5
axi_awaddr[5],input,781.2,13.8
axi_awaddr[6],input,779.7,14.3
axi_awaddr[7],input,781.6,13.6
axi_awaddr[8],input,780.5,13.9
axi_awaddr[9],input,779.4,14.5
axi_awvalid,input,657.5,29.8
axi_bready,input,700.4,28.7
axi_rready,input,668.9,31.6
axi_wdata[0],input,772.9,17.3
axi_wdata[10],input,772.5,17.6
axi_wdata[11],input,775.4,16.4
axi_wdata[12],input,775.4,16.3
axi_wdata[13],input,774.1,17.0
axi_wdata[14],input,775.5,16.3
axi_wdata[15],input,776.1,16.0
axi_wdata[16],input,untimed,untimed
axi_wdata[17],input,untimed,untimed
axi_wdata[18],input,untimed,untimed
axi_wdata[19],input,untimed,untimed
axi_wdata[1],input,777.3,15.5
axi_wdata[20],input,untimed,untimed
axi_wdata[21],input,untimed,untimed
axi_wdata[22],input,untimed,untimed
axi_wdata[23],input,untimed,untimed
axi_wdata[24],input,untimed,untimed
axi_wdata[25],input,untimed,untimed
axi_wdata[26],input,untimed,untimed
axi_wdata[27],input,untimed,untimed
axi_wdata[28],input,untimed,untimed
axi_wdata[29],input,untimed,untimed
axi_wdata[2],input,777.6,15.4
axi_wdata[30],input,untimed,untimed
axi_wdata[31],input,untimed,untimed
axi_wdata[3],input,773.3,17.2
axi_wdata[4],input,775.4,16.5
axi_wdata[5],input,776.1,16.0
axi_wdata[6],input,774.1,17.0
axi_wdata[7],input,777.1,15.6
axi_wdata[8],input,776.4,15.9
axi_wdata[9],input,773.6,17.1
axi_wstrb[0],input,771.4,18.3
axi_wstrb[1],input,766.9,20.4
axi_wstrb[2],input,untimed,untimed
axi_wstrb[3],input,untimed,untimed
axi_wvalid,input,660.5,52.2
ctrl_phase,input,99.4,23.5
dmd_line[0],input,298.5,24.5
dmd_line[10],input,398.3,8.5
dmd_line[11],input,399.5,8.3
dmd_line[12],input,234.5,11.2
dmd_line[13],input,401.1,7.8
dmd_line[14],input,403.6,6.9
dmd_line[15],input,406.4,5.9
dmd_line[16],input,405.3,6.3
dmd_line[17],input,402.3,7.4
dmd_line[18],input,285.6,13.7
dmd_line[19],input,400.2,8.2
dmd_line[1],input,400.0,7.4
dmd_line[20],input,401.1,7.8
dmd_line[21],input,400.6,8.0
dmd_line[22],input,398.2,9.0
dmd_line[23],input,398.2,8.7
dmd_line[24],input,398.8,8.3
dmd_line[25],input,398.0,8.7
dmd_line[26],input,396.3,9.5
dmd_line[27],input,394.4,9.8
dmd_line[28],input,392.9,10.6
dmd_line[29],input,untimed,untimed
dmd_line[2],input,416.2,2.3
dmd_line[30],input,untimed,untimed
dmd_line[31],input,untimed,untimed
dmd_line[32],input,untimed,untimed
dmd_line[33],input,untimed,untimed
dmd_line[3],input,399.2,7.8
dmd_line[4],input,399.7,7.6
dmd_line[5],input,400.1,7.6
dmd_line[6],input,238.7,9.4
dmd_line[7],input,398.9,7.9
dmd_line[8],input,399.4,7.7
dmd_line[9],input,397.3,8.5
dmd_valid,input,340.5,22.4
fill_data[0],input,untimed,untimed
fill_data[100],input,281.9,15.2
fill_data[101],input,273.1,15.9
fill_data[102],input,283.1,14.6
fill_data[103],input,280.3,15.9
fill_data[104],input,279.6,16.2
fill_data[105],input,281.6,15.3
fill_data[106],input,280.6,15.7
fill_data[107],input,283.2,14.6
fill_data[108],input,275.2,15.1
fill_data[109],input,273.7,15.7
fill_data[10],input,275.0,15.3
fill_data[110],input,277.1,14.3
fill_data[111],input,275.5,14.9
fill_data[112],input,277.4,14.1
fill_data[113],input,275.1,15.0
fill_data[114],input,277.6,14.0
fill_data[115],input,275.1,15.0
fill_data[116],input,274.7,15.1
fill_data[117],input,277.3,14.1
fill_data[118],input,276.5,14.3
fill_data[119],input,277.9,13.9
fill_data[11],input,272.8,16.3
fill_data[120],input,276.3,14.6
fill_data[121],input,277.2,14.2
fill_data[122],input,275.3,14.9
fill_data[123],input,277.4,14.1
fill_data[124],input,277.8,13.9
fill_data[125],input,278.0,13.8
fill_data[126],input,277.1,14.3
fill_data[127],input,278.0,13.9
fill_data[128],input,untimed,untimed
fill_data[129],input,untimed,untimed
fill_data[12],input,275.9,14.8
fill_data[130],input,untimed,untimed
fill_data[131],input,untimed,untimed
fill_data[132],input,untimed,untimed
fill_data[133],input,untimed,untimed
fill_data[134],input,271.4,16.8
fill_data[135],input,276.0,14.6
fill_data[136],input,272.1,16.4
fill_data[137],input,272.2,16.6
fill_data[138],input,274.8,15.3
fill_data[139],input,276.7,14.5
fill_data[13],input,275.9,14.8
fill_data[140],input,275.4,15.1
fill_data[141],input,276.9,14.3
fill_data[142],input,278.5,13.6
fill_data[143],input,277.4,14.1
fill_data[144],input,275.1,15.1
fill_data[145],input,275.1,15.0
fill_data[146],input,276.2,14.6
fill_data[147],input,274.1,15.4
fill_data[148],input,271.6,16.7
fill_data[149],input,276.8,14.4
fill_data[14],input,274.1,15.7
fill_data[150],input,274.4,15.6
fill_data[151],input,274.1,15.6
fill_data[152],input,278.2,13.7
fill_data[153],input,279.0,13.4
fill_data[154],input,278.0,13.8
fill_data[155],input,278.6,13.6
fill_data[156],input,274.0,15.6
fill_data[157],input,277.1,14.2
fill_data[158],input,277.9,13.9
fill_data[159],input,276.6,14.5
fill_data[15],input,276.3,14.7
fill_data[160],input,278.6,13.6
fill_data[161],input,278.0,13.9
fill_data[162],input,278.1,13.8
fill_data[163],input,276.0,14.6
fill_data[164],input,271.8,16.7
fill_data[165],input,279.3,16.3
fill_data[166],input,282.6,15.0
fill_data[167],input,282.5,15.0
fill_data[168],input,273.7,15.8
fill_data[169],input,274.7,15.3
fill_data[16],input,272.7,16.4
fill_data[170],input,273.0,16.2
fill_data[171],input,275.8,14.8
fill_data[172],input,275.3,14.9
fill_data[173],input,276.1,14.7
fill_data[174],input,272.7,16.0
fill_data[175],input,274.5,15.4
fill_data[176],input,278.2,13.8
fill_data[177],input,278.4,13.7
fill_data[178],input,278.5,13.7
fill_data[179],input,277.2,14.2
fill_data[17],input,275.8,14.8
fill_data[180],input,279.0,13.5
fill_data[181],input,277.9,13.9
fill_data[182],input,278.1,13.9
fill_data[183],input,278.3,13.8
fill_data[184],input,277.2,14.2
fill_data[185],input,278.1,13.8
fill_data[186],input,276.3,14.5
fill_data[187],input,277.5,14.0
fill_data[188],input,274.5,15.3
fill_data[189],input,275.3,14.9
fill_data[18],input,275.9,14.9
fill_data[190],input,277.1,14.3
fill_data[191],input,275.2,15.0
fill_data[192],input,untimed,untimed
fill_data[193],input,untimed,untimed
fill_data[194],input,untimed,untimed
fill_data[195],input,untimed,untimed
fill_data[196],input,untimed,untimed
fill_data[197],input,untimed,untimed
fill_data[198],input,275.0,15.1
fill_data[199],input,274.6,15.3
fill_data[19],input,278.6,13.6
fill_data[1],input,untimed,untimed
fill_data[200],input,275.7,14.8
fill_data[201],input,276.4,14.6
fill_data[202],input,276.3,14.6
fill_data[203],input,274.9,15.2
fill_data[204],input,276.7,14.4
fill_data[205],input,273.7,15.7
fill_data[206],input,274.9,15.3
fill_data[207],input,274.4,15.5
fill_data[208],input,276.1,14.7
fill_data[209],input,275.6,14.9
fill_data[20],input,273.3,15.9
fill_data[210],input,276.1,14.6
fill_data[211],input,278.1,13.8
fill_data[212],input,278.8,13.6
fill_data[213],input,278.7,13.6
fill_data[214],input,276.8,14.4
fill_data[215],input,278.1,13.8
fill_data[216],input,274.6,15.3
fill_data[217],input,274.9,15.2
fill_data[218],input,277.5,14.1
fill_data[219],input,276.1,14.7
fill_data[21],input,276.0,14.8
fill_data[220],input,276.4,14.6
fill_data[221],input,276.7,14.4
fill_data[222],input,276.2,14.6
fill_data[223],input,275.5,14.9
fill_data[224],input,277.7,14.0
fill_data[225],input,279.1,13.4
fill_data[226],input,278.5,13.7
fill_data[227],input,277.1,14.2
fill_data[228],input,283.8,14.5
fill_data[229],input,274.8,15.3
fill_data[22],input,276.0,14.8
fill_data[230],input,283.7,14.4
fill_data[231],input,273.8,15.7
fill_data[232],input,283.1,14.7
fill_data[233],input,272.7,16.1
fill_data[234],input,274.2,15.5
fill_data[235],input,274.3,15.5
fill_data[236],input,273.7,15.8
fill_data[237],input,275.8,14.8
fill_data[238],input,273.9,15.5
fill_data[239],input,275.4,15.0
fill_data[23],input,274.8,15.3
fill_data[240],input,277.1,14.3
fill_data[241],input,277.1,14.3
fill_data[242],input,277.9,13.9
fill_data[243],input,277.7,14.0
fill_data[244],input,277.9,13.9
fill_data[245],input,278.6,13.6
fill_data[246],input,276.6,14.4
fill_data[247],input,276.8,14.3
fill_data[248],input,274.5,15.3
fill_data[249],input,278.3,13.7
fill_data[24],input,276.2,14.7
fill_data[250],input,272.9,11.9
fill_data[251],input,275.1,15.0
fill_data[252],input,279.0,13.5
fill_data[253],input,278.3,13.7
fill_data[254],input,278.4,13.7
fill_data[255],input,277.4,14.0
fill_data[256],input,untimed,untimed
fill_data[257],input,untimed,untimed
fill_data[258],input,untimed,untimed
fill_data[259],input,untimed,untimed
fill_data[25],input,278.1,13.8
fill_data[260],input,untimed,untimed
fill_data[261],input,untimed,untimed
fill_data[262],input,272.7,16.3
fill_data[263],input,273.4,15.9
fill_data[264],input,271.7,16.8
fill_data[265],input,284.0,14.4
fill_data[266],input,274.2,15.6
fill_data[267],input,274.9,15.3
fill_data[268],input,277.2,14.3
fill_data[269],input,275.1,15.2
fill_data[26],input,277.8,14.0
fill_data[270],input,278.4,13.7
fill_data[271],input,277.2,14.3
fill_data[272],input,273.5,15.9
fill_data[273],input,271.8,16.7
fill_data[274],input,276.8,14.3
fill_data[275],input,276.7,14.5
fill_data[276],input,275.4,14.9
fill_data[277],input,276.6,14.4
fill_data[278],input,276.5,14.5
fill_data[279],input,275.5,14.9
fill_data[27],input,277.6,14.0
fill_data[280],input,277.2,14.3
fill_data[281],input,277.9,14.0
fill_data[282],input,278.2,13.8
fill_data[283],input,276.1,14.7
fill_data[284],input,276.3,14.6
fill_data[285],input,278.2,13.8
fill_data[286],input,275.5,14.8
fill_data[287],input,275.8,14.9
fill_data[288],input,278.3,13.8
fill_data[289],input,278.2,13.8
fill_data[28],input,274.4,15.5
fill_data[290],input,278.1,13.9
fill_data[291],input,276.7,14.4
fill_data[292],input,282.1,15.3
fill_data[293],input,282.2,15.3
fill_data[294],input,282.0,15.1
fill_data[295],input,280.7,15.6
fill_data[296],input,281.9,15.2
fill_data[297],input,281.3,15.5
fill_data[298],input,282.6,14.9
fill_data[299],input,282.0,15.1
fill_data[29],input,275.4,15.1
fill_data[2],input,untimed,untimed
fill_data[300],input,273.1,15.9
fill_data[301],input,273.3,15.9
fill_data[302],input,275.3,15.2
fill_data[303],input,271.9,16.5
fill_data[304],input,277.6,14.1
fill_data[305],input,276.8,14.4
fill_data[306],input,276.4,14.6
fill_data[307],input,276.5,14.5
fill_data[308],input,278.5,13.7
fill_data[309],input,273.4,11.7
fill_data[30],input,276.4,14.6
fill_data[310],input,277.7,14.1
fill_data[311],input,277.0,14.3
fill_data[312],input,277.7,14.0
fill_data[313],input,272.2,12.1
fill_data[314],input,278.5,13.7
fill_data[315],input,276.7,14.3
fill_data[316],input,273.8,11.5
fill_data[317],input,278.5,13.7
fill_data[318],input,277.2,14.2
fill_data[319],input,277.9,13.9
fill_data[31],input,274.2,15.7
fill_data[320],input,untimed,untimed
fill_data[321],input,untimed,untimed
fill_data[322],input,untimed,untimed
fill_data[323],input,untimed,untimed
fill_data[324],input,untimed,untimed
fill_data[325],input,untimed,untimed
fill_data[326],input,273.5,15.9
fill_data[327],input,273.4,15.9
fill_data[328],input,273.6,16.0
fill_data[329],input,272.3,16.4
fill_data[32],input,276.2,14.7
fill_data[330],input,274.2,15.6
fill_data[331],input,281.9,15.0
fill_data[332],input,275.1,15.2
fill_data[333],input,271.1,17.0
fill_data[334],input,271.9,16.6
fill_data[335],input,277.3,14.2
fill_data[336],input,275.6,15.1
fill_data[337],input,274.3,15.5
fill_data[338],input,277.2,14.2
fill_data[339],input,277.7,14.0
fill_data[33],input,275.9,14.7
fill_data[340],input,273.7,15.9
fill_data[341],input,275.5,15.0
fill_data[342],input,275.4,15.1
fill_data[343],input,274.9,15.3
fill_data[344],input,276.3,14.6
fill_data[345],input,278.2,13.8
fill_data[346],input,277.3,14.2
fill_data[347],input,278.3,13.7
fill_data[348],input,275.1,15.3
fill_data[349],input,275.7,15.0
fill_data[34],input,275.6,15.0
fill_data[350],input,276.9,14.4
fill_data[351],input,275.4,15.0
fill_data[352],input,276.6,14.4
fill_data[353],input,277.3,14.2
fill_data[354],input,277.2,14.1
fill_data[355],input,278.3,13.7
fill_data[356],input,270.7,17.2
fill_data[357],input,274.0,15.8
fill_data[358],input,273.9,15.8
fill_data[359],input,271.9,16.6
fill_data[35],input,274.1,15.5
fill_data[360],input,274.3,15.5
fill_data[361],input,285.1,13.7
fill_data[362],input,273.3,16.0
fill_data[363],input,271.7,16.7
fill_data[364],input,275.1,15.2
fill_data[365],input,275.6,15.0
fill_data[366],input,274.4,15.5
fill_data[367],input,272.9,16.2
fill_data[368],input,278.3,13.7
fill_data[369],input,277.7,14.0
fill_data[36],input,273.5,16.0
fill_data[370],input,276.7,14.4
fill_data[371],input,275.4,14.9
fill_data[372],input,278.5,13.6
fill_data[373],input,278.2,13.8
fill_data[374],input,277.0,14.2
fill_data[375],input,273.1,11.8
fill_data[376],input,273.1,11.8
fill_data[377],input,277.0,14.3
fill_data[378],input,277.3,14.1
fill_data[379],input,271.7,12.2
fill_data[37],input,273.0,16.1
fill_data[380],input,277.2,14.1
fill_data[381],input,272.9,11.9
fill_data[382],input,272.8,11.8
fill_data[383],input,277.7,13.9
fill_data[384],input,untimed,untimed
fill_data[385],input,untimed,untimed
fill_data[386],input,untimed,untimed
fill_data[387],input,untimed,untimed
fill_data[388],input,untimed,untimed
fill_data[389],input,untimed,untimed
fill_data[38],input,274.7,15.4
fill_data[390],input,268.8,18.0
fill_data[391],input,267.8,18.5
fill_data[392],input,277.2,14.3
fill_data[393],input,275.5,15.0
fill_data[394],input,275.5,15.1
fill_data[395],input,274.4,15.6
fill_data[396],input,276.8,14.4
fill_data[397],input,275.6,15.0
fill_data[398],input,276.3,14.7
fill_data[399],input,277.4,14.1
fill_data[39],input,273.2,16.0
fill_data[3],input,untimed,untimed
fill_data[400],input,278.4,13.7
fill_data[401],input,275.2,15.2
fill_data[402],input,275.3,15.2
fill_data[403],input,278.6,13.6
fill_data[404],input,274.2,15.4
fill_data[405],input,276.6,14.6
fill_data[406],input,275.1,15.2
fill_data[407],input,274.6,15.5
fill_data[408],input,275.8,14.9
fill_data[409],input,276.3,14.7
fill_data[40],input,284.1,14.1
fill_data[410],input,275.9,14.7
fill_data[411],input,275.9,14.8
fill_data[412],input,274.7,15.4
fill_data[413],input,276.9,14.3
fill_data[414],input,274.6,15.4
fill_data[415],input,276.0,14.8
fill_data[416],input,277.5,14.1
fill_data[417],input,277.0,14.2
fill_data[418],input,276.6,14.4
fill_data[419],input,277.9,13.9
fill_data[41],input,274.8,15.3
fill_data[420],input,274.8,15.4
fill_data[421],input,274.9,15.3
fill_data[422],input,275.5,15.0
fill_data[423],input,275.1,15.2
fill_data[424],input,277.4,14.1
fill_data[425],input,277.3,14.2
fill_data[426],input,269.8,13.1
fill_data[427],input,276.9,14.3
fill_data[428],input,273.3,15.9
fill_data[429],input,273.2,16.1
fill_data[42],input,274.6,15.3
fill_data[430],input,274.3,15.4
fill_data[431],input,274.6,15.5
fill_data[432],input,277.3,14.2
fill_data[433],input,272.4,12.0
fill_data[434],input,276.9,14.4
fill_data[435],input,277.5,14.1
fill_data[436],input,288.1,12.4
fill_data[437],input,277.3,14.1
fill_data[438],input,278.4,13.7
fill_data[439],input,289.1,12.0
fill_data[43],input,274.3,15.5
fill_data[440],input,271.4,12.4
fill_data[441],input,273.3,11.7
fill_data[442],input,288.2,12.4
fill_data[443],input,286.6,13.0
fill_data[444],input,273.7,11.5
fill_data[445],input,288.8,12.1
fill_data[446],input,278.1,13.8
fill_data[447],input,272.9,11.8
fill_data[448],input,untimed,untimed
fill_data[449],input,untimed,untimed
fill_data[44],input,274.3,15.5
fill_data[450],input,untimed,untimed
fill_data[451],input,untimed,untimed
fill_data[452],input,untimed,untimed
fill_data[453],input,untimed,untimed
fill_data[454],input,275.0,15.3
fill_data[455],input,273.8,15.9
fill_data[456],input,230.7,35.1
fill_data[457],input,268.0,18.3
fill_data[458],input,275.2,15.2
fill_data[459],input,275.0,15.3
fill_data[45],input,274.6,15.3
fill_data[460],input,273.1,16.2
fill_data[461],input,276.8,14.4
fill_data[462],input,275.7,15.0
fill_data[463],input,277.4,14.1
fill_data[464],input,282.8,14.8
fill_data[465],input,274.5,15.5
fill_data[466],input,275.4,15.0
fill_data[467],input,243.9,29.7
fill_data[468],input,273.9,15.8
fill_data[469],input,273.6,15.9
fill_data[46],input,273.0,16.0
fill_data[470],input,274.2,15.6
fill_data[471],input,274.1,15.7
fill_data[472],input,273.9,15.7
fill_data[473],input,275.6,15.0
fill_data[474],input,275.3,15.0
fill_data[475],input,275.3,15.0
fill_data[476],input,274.2,15.6
fill_data[477],input,275.7,14.9
fill_data[478],input,276.4,14.6
fill_data[479],input,273.0,16.2
fill_data[47],input,275.2,15.2
fill_data[480],input,277.3,14.2
fill_data[481],input,276.8,14.4
fill_data[482],input,277.7,14.0
fill_data[483],input,275.6,14.9
fill_data[484],input,274.7,15.4
fill_data[485],input,274.5,15.5
fill_data[486],input,274.8,15.4
fill_data[487],input,272.4,16.3
fill_data[488],input,271.2,16.9
fill_data[489],input,272.3,16.5
fill_data[48],input,278.4,13.7
fill_data[490],input,272.1,16.6
fill_data[491],input,269.3,17.6
fill_data[492],input,272.1,16.6
fill_data[493],input,273.1,16.0
fill_data[494],input,270.1,17.5
fill_data[495],input,274.4,15.5
fill_data[496],input,273.0,11.9
fill_data[497],input,287.6,12.6
fill_data[498],input,272.6,12.0
fill_data[499],input,278.1,13.9
fill_data[49],input,277.0,14.2
fill_data[4],input,untimed,untimed
fill_data[500],input,286.5,13.0
fill_data[501],input,278.1,13.9
fill_data[502],input,278.6,13.6
fill_data[503],input,289.2,11.9
fill_data[504],input,276.7,14.5
fill_data[505],input,288.0,12.4
fill_data[506],input,288.0,12.4
fill_data[507],input,288.0,12.5
fill_data[508],input,289.7,11.7
fill_data[509],input,283.9,14.0
fill_data[50],input,277.8,13.9
fill_data[510],input,275.8,14.9
fill_data[511],input,273.2,11.7
fill_data[51],input,277.2,14.2
fill_data[52],input,278.1,13.8
fill_data[53],input,278.4,13.7
fill_data[54],input,278.7,13.5
fill_data[55],input,276.4,14.5
fill_data[56],input,276.4,14.6
fill_data[57],input,278.2,13.7
fill_data[58],input,272.6,11.9
fill_data[59],input,277.9,13.9
fill_data[5],input,untimed,untimed
fill_data[60],input,279.0,13.4
fill_data[61],input,277.5,14.1
fill_data[62],input,278.6,13.6
fill_data[63],input,278.6,13.5
fill_data[64],input,untimed,untimed
fill_data[65],input,untimed,untimed
fill_data[66],input,untimed,untimed
fill_data[67],input,untimed,untimed
fill_data[68],input,untimed,untimed
fill_data[69],input,untimed,untimed
fill_data[6],input,274.6,15.5
fill_data[70],input,275.6,15.0
fill_data[71],input,278.8,13.5
fill_data[72],input,276.3,14.6
fill_data[73],input,275.7,14.9
fill_data[74],input,277.4,14.1
fill_data[75],input,272.8,16.3
fill_data[76],input,275.7,14.8
fill_data[77],input,278.1,13.8
fill_data[78],input,275.9,14.8
fill_data[79],input,276.9,14.4
fill_data[7],input,276.0,14.8
fill_data[80],input,271.7,16.7
fill_data[81],input,274.8,15.3
fill_data[82],input,277.7,14.0
fill_data[83],input,276.5,14.4
fill_data[84],input,274.6,15.4
fill_data[85],input,276.8,14.4
fill_data[86],input,275.0,15.2
fill_data[87],input,273.9,15.6
fill_data[88],input,274.6,15.3
fill_data[89],input,278.0,13.8
fill_data[8],input,277.2,14.2
fill_data[90],input,276.5,14.5
fill_data[91],input,275.1,14.9
fill_data[92],input,273.7,15.6
fill_data[93],input,278.4,13.6
fill_data[94],input,277.5,14.1
fill_data[95],input,276.5,14.6
fill_data[96],input,277.2,14.2
fill_data[97],input,278.3,13.7
fill_data[98],input,278.5,13.6
fill_data[99],input,277.5,14.0
fill_data[9],input,272.6,16.4
fill_paddr[0],input,untimed,untimed
fill_paddr[10],input,115.0,103.0
fill_paddr[11],input,119.8,100.5
fill_paddr[12],input,122.8,104.3
fill_paddr[13],input,101.0,100.3
fill_paddr[14],input,155.9,91.2
fill_paddr[15],input,95.4,101.7
fill_paddr[16],input,134.5,100.5
fill_paddr[17],input,102.5,99.7
fill_paddr[18],input,120.0,109.3
fill_paddr[19],input,95.4,100.6
fill_paddr[1],input,untimed,untimed
fill_paddr[20],input,173.7,86.3
fill_paddr[21],input,101.1,101.7
fill_paddr[22],input,145.4,90.9
fill_paddr[23],input,135.3,93.5
fill_paddr[24],input,123.3,103.4
fill_paddr[25],input,137.7,92.0
fill_paddr[26],input,97.7,103.1
fill_paddr[27],input,101.0,106.6
fill_paddr[28],input,122.5,95.0
fill_paddr[29],input,131.4,88.0
fill_paddr[2],input,untimed,untimed
fill_paddr[30],input,100.9,98.1
fill_paddr[31],input,121.0,102.2
fill_paddr[32],input,146.8,88.5
fill_paddr[33],input,165.9,76.1
fill_paddr[34],input,127.4,86.4
fill_paddr[35],input,154.4,80.1
fill_paddr[36],input,90.8,96.2
fill_paddr[37],input,131.7,87.9
fill_paddr[38],input,143.9,88.8
fill_paddr[39],input,168.7,80.5
fill_paddr[3],input,untimed,untimed
fill_paddr[4],input,untimed,untimed
fill_paddr[5],input,untimed,untimed
fill_paddr[6],input,134.1,100.8
fill_paddr[7],input,100.4,95.7
fill_paddr[8],input,120.8,100.0
fill_paddr[9],input,130.1,96.1
fill_sig[0],input,237.8,34.0
fill_sig[1],input,219.4,36.4
fill_sig[2],input,255.6,24.2
fill_sig[3],input,257.6,22.2
fill_sig[4],input,258.1,23.1
fill_sig[5],input,255.6,24.2
fill_sig[6],input,258.6,22.9
fill_sig[7],input,267.2,22.1
fill_valid,input,81.9,63.8
fill_vpage[0],input,untimed,untimed
fill_vpage[10],input,untimed,untimed
fill_vpage[11],input,untimed,untimed
fill_vpage[12],input,untimed,untimed
fill_vpage[13],input,untimed,untimed
fill_vpage[14],input,untimed,untimed
fill_vpage[15],input,untimed,untimed
fill_vpage[16],input,untimed,untimed
fill_vpage[17],input,untimed,untimed
fill_vpage[18],input,untimed,untimed
fill_vpage[19],input,untimed,untimed
fill_vpage[1],input,untimed,untimed
fill_vpage[20],input,untimed,untimed
fill_vpage[21],input,untimed,untimed
fill_vpage[22],input,untimed,untimed
fill_vpage[23],input,untimed,untimed
fill_vpage[24],input,255.5,19.5
fill_vpage[25],input,270.0,20.8
fill_vpage[26],input,259.0,22.6
fill_vpage[27],input,254.1,20.2
fill_vpage[28],input,265.8,19.1
fill_vpage[29],input,265.5,19.6
fill_vpage[2],input,untimed,untimed
fill_vpage[30],input,264.5,19.6
fill_vpage[31],input,265.3,19.7
fill_vpage[32],input,259.5,17.8
fill_vpage[33],input,262.9,20.7
fill_vpage[34],input,263.4,20.6
fill_vpage[35],input,265.5,19.5
fill_vpage[3],input,untimed,untimed
fill_vpage[4],input,untimed,untimed
fill_vpage[5],input,untimed,untimed
fill_vpage[6],input,untimed,untimed
fill_vpage[7],input,untimed,untimed
fill_vpage[8],input,untimed,untimed
fill_vpage[9],input,untimed,untimed
pf_ready,input,95.6,63.2
scan_en,input,untimed,untimed
scan_in[0],input,197.8,15.5
scan_in[10],input,80.4,74.6
scan_in[11],input,108.7,62.5
scan_in[12],input,59.4,96.5
scan_in[13],input,60.4,96.3
scan_in[14],input,132.2,54.4
scan_in[15],input,150.6,46.0
scan_in[1],input,83.5,71.6
scan_in[2],input,118.0,59.4
scan_in[3],input,134.8,48.9
scan_in[4],input,147.1,37.2
scan_in[5],input,143.6,44.6
scan_in[6],input,106.0,65.9
scan_in[7],input,114.1,64.5
scan_in[8],input,154.3,38.8
scan_in[9],input,108.6,67.6
tlb_req_ready,input,90.1,34.3
tlb_resp_fault,input,225.1,4.5
tlb_resp_ppage[0],input,232.3,1.9
tlb_resp_ppage[10],input,228.1,3.4
tlb_resp_ppage[11],input,229.0,3.1
tlb_resp_ppage[12],input,229.3,3.0
tlb_resp_ppage[13],input,229.7,2.8
tlb_resp_ppage[14],input,231.8,2.1
tlb_resp_ppage[15],input,232.3,1.9
tlb_resp_ppage[16],input,231.3,2.2
tlb_resp_ppage[17],input,231.2,2.3
tlb_resp_ppage[18],input,231.9,2.0
tlb_resp_ppage[19],input,231.5,2.2
tlb_resp_ppage[1],input,232.1,1.9
tlb_resp_ppage[20],input,229.8,2.8
tlb_resp_ppage[21],input,229.2,3.0
tlb_resp_ppage[22],input,229.6,2.9
tlb_resp_ppage[23],input,229.9,2.7
tlb_resp_ppage[24],input,230.1,2.7
tlb_resp_ppage[25],input,231.1,2.3
tlb_resp_ppage[26],input,230.8,2.4
tlb_resp_ppage[27],input,227.3,3.7
tlb_resp_ppage[2],input,231.1,2.3
tlb_resp_ppage[3],input,230.3,2.6
tlb_resp_ppage[4],input,232.0,2.0
tlb_resp_ppage[5],input,231.8,2.1
tlb_resp_ppage[6],input,229.5,2.9
tlb_resp_ppage[7],input,230.5,2.5
tlb_resp_ppage[8],input,230.8,2.4
tlb_resp_ppage[9],input,229.0,3.0
tlb_resp_valid,input,112.5,16.9
tlb_resp_vpage[0],input,222.4,5.5
tlb_resp_vpage[10],input,224.3,4.8
tlb_resp_vpage[11],input,225.4,4.4
tlb_resp_vpage[12],input,224.4,4.7
tlb_resp_vpage[13],input,226.5,4.0
tlb_resp_vpage[14],input,224.1,4.9
tlb_resp_vpage[15],input,225.5,4.4
tlb_resp_vpage[16],input,224.7,4.6
tlb_resp_vpage[17],input,224.1,4.8
tlb_resp_vpage[18],input,225.6,4.3
tlb_resp_vpage[19],input,223.8,5.0
tlb_resp_vpage[1],input,223.6,5.0
tlb_resp_vpage[20],input,225.2,4.4
tlb_resp_vpage[21],input,227.3,3.7
tlb_resp_vpage[22],input,226.8,3.9
tlb_resp_vpage[23],input,223.4,5.1
tlb_resp_vpage[24],input,225.5,4.4
tlb_resp_vpage[25],input,226.4,4.0
tlb_resp_vpage[26],input,226.9,3.8
tlb_resp_vpage[27],input,225.5,4.3
tlb_resp_vpage[28],input,225.6,4.3
tlb_resp_vpage[29],input,226.6,4.0
tlb_resp_vpage[2],input,221.5,5.8
tlb_resp_vpage[30],input,223.5,5.1
tlb_resp_vpage[31],input,226.0,4.2
tlb_resp_vpage[32],input,224.5,4.7
tlb_resp_vpage[33],input,228.4,3.3
tlb_resp_vpage[34],input,226.2,4.1
tlb_resp_vpage[35],input,226.8,3.9
tlb_resp_vpage[3],input,224.5,4.7
tlb_resp_vpage[4],input,225.0,4.5
tlb_resp_vpage[5],input,221.8,5.7
tlb_resp_vpage[6],input,220.7,6.1
tlb_resp_vpage[7],input,224.3,4.8
tlb_resp_vpage[8],input,222.4,5.5
tlb_resp_vpage[9],input,223.9,4.9
axi_arready,output,699.0,63.0
axi_awready,output,673.8,64.5
axi_bresp[0],output,735.3,53.4
axi_bresp[1],output,741.9,50.2
axi_bvalid,output,670.0,62.4
axi_rdata[0],output,713.2,63.8
axi_rdata[10],output,716.9,62.2
axi_rdata[11],output,724.1,59.2
axi_rdata[12],output,741.6,51.7
axi_rdata[13],output,719.5,61.0
axi_rdata[14],output,738.9,52.7
axi_rdata[15],output,741.4,51.7
axi_rdata[16],output,738.9,52.7
axi_rdata[17],output,738.5,52.9
axi_rdata[18],output,738.9,52.6
axi_rdata[19],output,738.6,52.9
axi_rdata[1],output,711.8,64.4
axi_rdata[20],output,738.9,52.7
axi_rdata[21],output,739.6,52.5
axi_rdata[22],output,738.5,52.9
axi_rdata[23],output,741.4,51.7
axi_rdata[24],output,741.0,51.9
axi_rdata[25],output,739.2,52.6
axi_rdata[26],output,739.1,52.6
axi_rdata[27],output,741.1,51.8
axi_rdata[28],output,739.6,52.4
axi_rdata[29],output,741.6,51.6
axi_rdata[2],output,709.0,65.1
axi_rdata[30],output,740.3,52.0
axi_rdata[31],output,705.5,66.7
axi_rdata[3],output,744.0,50.4
axi_rdata[4],output,708.9,65.6
axi_rdata[5],output,708.8,65.6
axi_rdata[6],output,710.8,65.1
axi_rdata[7],output,709.9,65.2
axi_rdata[8],output,711.3,64.9
axi_rdata[9],output,739.9,52.3
axi_rresp[0],output,725.2,57.7
axi_rresp[1],output,732.5,54.8
axi_rvalid,output,699.9,59.6
axi_wready,output,690.7,65.3
pf_line[0],output,348.5,45.1
pf_line[10],output,349.0,44.8
pf_line[11],output,350.1,44.3
pf_line[12],output,350.4,44.1
pf_line[13],output,349.8,44.4
pf_line[14],output,350.7,44.0
pf_line[15],output,342.0,47.6
pf_line[16],output,339.7,48.6
pf_line[17],output,341.8,47.8
pf_line[18],output,343.3,47.0
pf_line[19],output,334.7,50.7
pf_line[1],output,344.3,46.6
pf_line[20],output,338.5,49.1
pf_line[21],output,334.1,51.1
pf_line[22],output,269.5,74.8
pf_line[23],output,332.6,51.8
pf_line[24],output,339.8,48.6
pf_line[25],output,339.5,48.5
pf_line[26],output,331.7,52.0
pf_line[27],output,337.2,49.8
pf_line[28],output,340.0,48.6
pf_line[29],output,268.8,75.7
pf_line[2],output,347.6,45.5
pf_line[30],output,337.9,49.4
pf_line[31],output,334.8,50.7
pf_line[32],output,333.7,51.0
pf_line[33],output,333.5,51.4
pf_line[3],output,346.5,45.7
pf_line[4],output,343.6,47.2
pf_line[5],output,349.5,44.6
pf_line[6],output,347.9,45.3
pf_line[7],output,349.1,44.7
pf_line[8],output,352.4,43.3
pf_line[9],output,352.3,43.4
pf_valid,output,180.7,121.4
scan_out[0],output,59.5,109.8
scan_out[10],output,68.3,104.2
scan_out[11],output,54.9,124.0
scan_out[12],output,43.8,123.7
scan_out[13],output,52.2,104.8
scan_out[14],output,84.3,94.4
scan_out[15],output,75.2,97.5
scan_out[1],output,63.0,105.1
scan_out[2],output,85.5,91.9
scan_out[3],output,141.9,61.5
scan_out[4],output,81.8,90.4
scan_out[5],output,74.9,106.3
scan_out[6],output,67.1,117.8
scan_out[7],output,123.6,72.3
scan_out[8],output,72.4,105.2
scan_out[9],output,59.1,112.0
tlb_req_valid,output,60.2,84.4
tlb_req_vpage[0],output,152.5,49.8
tlb_req_vpage[10],output,155.8,48.5
tlb_req_vpage[11],output,156.3,48.2
tlb_req_vpage[12],output,146.0,52.7
tlb_req_vpage[13],output,158.4,47.3
tlb_req_vpage[14],output,159.5,46.9
tlb_req_vpage[15],output,159.4,46.9
tlb_req_vpage[16],output,156.8,47.9
tlb_req_vpage[17],output,158.3,47.4
tlb_req_vpage[18],output,158.3,47.4
tlb_req_vpage[19],output,156.6,48.0
tlb_req_vpage[1],output,124.8,61.9
tlb_req_vpage[20],output,160.5,46.3
tlb_req_vpage[21],output,158.4,47.3
tlb_req_vpage[22],output,160.3,46.5
tlb_req_vpage[23],output,160.8,46.2
tlb_req_vpage[24],output,159.0,47.0
tlb_req_vpage[25],output,156.6,48.0
tlb_req_vpage[26],output,155.5,48.7
tlb_req_vpage[27],output,156.9,47.9
tlb_req_vpage[28],output,152.6,49.7
tlb_req_vpage[29],output,157.6,47.5
tlb_req_vpage[2],output,154.6,49.2
tlb_req_vpage[30],output,156.0,48.2
tlb_req_vpage[31],output,157.5,47.5
tlb_req_vpage[32],output,152.1,50.0
tlb_req_vpage[33],output,155.6,48.7
tlb_req_vpage[34],output,156.6,48.0
tlb_req_vpage[35],output,152.4,49.9
tlb_req_vpage[3],output,154.3,49.1
tlb_req_vpage[4],output,156.1,48.2
tlb_req_vpage[5],output,156.1,48.3
tlb_req_vpage[6],output,154.9,48.8
tlb_req_vpage[7],output,155.6,48.5
tlb_req_vpage[8],output,158.3,47.4
tlb_req_vpage[9],output,157.9,47.5
tlb_resp_ready,output,44.8,70.0
