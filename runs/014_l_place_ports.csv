port,direction,setup_ss_ps,hold_ff_ps
axi_araddr[0],input,untimed,untimed
axi_araddr[10],input,772.4,17.8
axi_araddr[11],input,771.9,18.0
axi_araddr[1],input,untimed,untimed
axi_araddr[2],input,766.9,20.1
axi_araddr[3],input,770.6,18.7
axi_araddr[4],input,768.8,19.5
axi_araddr[5],input,767.7,19.9
axi_araddr[6],input,766.5,20.4
axi_araddr[7],input,768.8,19.2
axi_araddr[8],input,771.3,18.3
axi_araddr[9],input,770.2,18.8
axi_arvalid,input,647.7,45.1
axi_awaddr[0],input,untimed,untimed
axi_awaddr[10],input,779.8,14.4
axi_awaddr[11],input,778.1,15.1
axi_awaddr[1],input,untimed,untimed
axi_awaddr[2],input,772.6,17.3
axi_awaddr[3],input,773.9,16.8
axi_awaddr[4],input,777.9,15.2
axi_awaddr[5],input,778.8,14.8
axi_awaddr[6],input,779.9,14.4
axi_awaddr[7],input,780.8,13.9
axi_awaddr[8],input,780.2,14.1
axi_awaddr[9],input,781.3,13.8
axi_awvalid,input,647.1,30.7
axi_bready,input,701.5,28.5
axi_rready,input,670.3,31.3
axi_wdata[0],input,770.8,18.4
axi_wdata[10],input,774.9,16.7
axi_wdata[11],input,774.7,16.6
axi_wdata[12],input,775.7,16.2
axi_wdata[13],input,775.2,16.4
axi_wdata[14],input,775.7,16.3
axi_wdata[15],input,776.0,16.1
axi_wdata[16],input,untimed,untimed
axi_wdata[17],input,untimed,untimed
axi_wdata[18],input,untimed,untimed
axi_wdata[19],input,untimed,untimed
axi_wdata[1],input,777.0,15.7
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
axi_wdata[2],input,771.0,18.5
axi_wdata[30],input,untimed,untimed
axi_wdata[31],input,untimed,untimed
axi_wdata[3],input,770.2,18.6
axi_wdata[4],input,771.5,18.1
axi_wdata[5],input,774.3,16.9
axi_wdata[6],input,772.3,17.8
axi_wdata[7],input,772.3,17.7
axi_wdata[8],input,774.1,17.0
axi_wdata[9],input,772.8,17.6
axi_wstrb[0],input,770.7,18.6
axi_wstrb[1],input,727.6,33.6
axi_wstrb[2],input,untimed,untimed
axi_wstrb[3],input,untimed,untimed
axi_wvalid,input,599.9,32.1
ctrl_phase,input,99.0,24.6
dmd_line[0],input,303.9,30.0
dmd_line[10],input,398.4,8.4
dmd_line[11],input,408.4,5.1
dmd_line[12],input,281.1,5.0
dmd_line[13],input,414.9,2.7
dmd_line[14],input,413.6,3.2
dmd_line[15],input,415.9,2.4
dmd_line[16],input,415.9,2.4
dmd_line[17],input,416.6,2.1
dmd_line[18],input,326.8,8.6
dmd_line[19],input,414.9,2.8
dmd_line[1],input,375.7,17.3
dmd_line[20],input,410.7,4.3
dmd_line[21],input,409.7,4.7
dmd_line[22],input,417.3,1.9
dmd_line[23],input,414.4,2.9
dmd_line[24],input,414.3,2.9
dmd_line[25],input,410.1,4.5
dmd_line[26],input,408.9,4.9
dmd_line[27],input,404.6,6.5
dmd_line[28],input,400.0,8.3
dmd_line[29],input,untimed,untimed
dmd_line[2],input,379.5,15.4
dmd_line[30],input,untimed,untimed
dmd_line[31],input,untimed,untimed
dmd_line[32],input,untimed,untimed
dmd_line[33],input,untimed,untimed
dmd_line[3],input,385.4,13.6
dmd_line[4],input,387.6,12.7
dmd_line[5],input,415.4,2.5
dmd_line[6],input,262.6,11.6
dmd_line[7],input,397.1,9.3
dmd_line[8],input,400.5,7.9
dmd_line[9],input,402.9,7.2
dmd_valid,input,328.1,21.1
fill_data[0],input,untimed,untimed
fill_data[100],input,283.2,14.6
fill_data[101],input,271.9,16.7
fill_data[102],input,271.6,16.8
fill_data[103],input,273.3,16.1
fill_data[104],input,273.3,16.1
fill_data[105],input,272.9,16.1
fill_data[106],input,283.2,14.4
fill_data[107],input,272.7,16.1
fill_data[108],input,286.3,13.1
fill_data[109],input,285.8,13.3
fill_data[10],input,285.8,13.4
fill_data[110],input,286.1,13.2
fill_data[111],input,287.0,12.9
fill_data[112],input,289.3,11.8
fill_data[113],input,288.9,12.0
fill_data[114],input,289.3,11.9
fill_data[115],input,285.8,13.3
fill_data[116],input,289.6,11.7
fill_data[117],input,288.7,12.1
fill_data[118],input,288.4,12.2
fill_data[119],input,288.0,12.3
fill_data[11],input,271.9,20.0
fill_data[120],input,276.7,14.4
fill_data[121],input,288.1,12.3
fill_data[122],input,289.4,11.8
fill_data[123],input,288.2,12.3
fill_data[124],input,278.8,13.5
fill_data[125],input,288.4,12.1
fill_data[126],input,290.3,11.4
fill_data[127],input,289.8,11.6
fill_data[128],input,untimed,untimed
fill_data[129],input,untimed,untimed
fill_data[12],input,285.5,13.6
fill_data[130],input,untimed,untimed
fill_data[131],input,untimed,untimed
fill_data[132],input,untimed,untimed
fill_data[133],input,untimed,untimed
fill_data[134],input,286.7,12.9
fill_data[135],input,285.6,13.5
fill_data[136],input,290.0,11.5
fill_data[137],input,285.7,13.4
fill_data[138],input,274.9,15.2
fill_data[139],input,273.6,15.8
fill_data[13],input,279.2,16.7
fill_data[140],input,287.7,12.6
fill_data[141],input,285.6,13.4
fill_data[142],input,290.0,11.5
fill_data[143],input,287.2,12.8
fill_data[144],input,288.1,12.4
fill_data[145],input,289.3,11.8
fill_data[146],input,288.0,12.3
fill_data[147],input,289.6,11.6
fill_data[148],input,277.0,14.3
fill_data[149],input,289.6,11.6
fill_data[14],input,275.7,18.3
fill_data[150],input,288.4,12.2
fill_data[151],input,284.5,13.8
fill_data[152],input,289.7,11.6
fill_data[153],input,288.1,12.4
fill_data[154],input,288.8,12.1
fill_data[155],input,289.6,11.7
fill_data[156],input,286.5,13.0
fill_data[157],input,288.9,11.9
fill_data[158],input,289.8,11.6
fill_data[159],input,288.6,12.1
fill_data[15],input,283.7,14.4
fill_data[160],input,289.5,11.7
fill_data[161],input,289.1,11.9
fill_data[162],input,288.5,12.2
fill_data[163],input,288.7,12.0
fill_data[164],input,286.9,12.9
fill_data[165],input,287.3,12.7
fill_data[166],input,288.1,12.3
fill_data[167],input,287.2,12.7
fill_data[168],input,285.8,13.5
fill_data[169],input,287.6,12.6
fill_data[16],input,287.7,12.6
fill_data[170],input,286.3,13.1
fill_data[171],input,285.3,13.5
fill_data[172],input,286.3,13.2
fill_data[173],input,285.4,13.6
fill_data[174],input,287.6,12.6
fill_data[175],input,287.1,12.8
fill_data[176],input,288.5,12.1
fill_data[177],input,288.8,12.0
fill_data[178],input,289.2,11.8
fill_data[179],input,290.0,11.5
fill_data[17],input,285.5,13.6
fill_data[180],input,289.0,11.9
fill_data[181],input,287.6,12.5
fill_data[182],input,288.5,12.1
fill_data[183],input,288.1,12.3
fill_data[184],input,288.2,12.3
fill_data[185],input,288.6,12.1
fill_data[186],input,289.5,11.7
fill_data[187],input,289.1,11.9
fill_data[188],input,289.2,11.8
fill_data[189],input,289.8,11.6
fill_data[18],input,278.2,17.2
fill_data[190],input,287.5,12.6
fill_data[191],input,287.5,12.5
fill_data[192],input,untimed,untimed
fill_data[193],input,untimed,untimed
fill_data[194],input,untimed,untimed
fill_data[195],input,untimed,untimed
fill_data[196],input,untimed,untimed
fill_data[197],input,untimed,untimed
fill_data[198],input,285.3,13.4
fill_data[199],input,287.3,12.7
fill_data[19],input,286.1,13.2
fill_data[1],input,untimed,untimed
fill_data[200],input,289.2,11.8
fill_data[201],input,285.8,13.4
fill_data[202],input,289.0,11.9
fill_data[203],input,288.4,12.2
fill_data[204],input,289.2,11.9
fill_data[205],input,287.9,12.4
fill_data[206],input,283.4,14.5
fill_data[207],input,286.8,12.9
fill_data[208],input,287.6,12.5
fill_data[209],input,288.3,12.3
fill_data[20],input,262.8,21.1
fill_data[210],input,286.8,13.0
fill_data[211],input,288.2,12.3
fill_data[212],input,287.1,12.8
fill_data[213],input,284.5,14.0
fill_data[214],input,287.1,12.8
fill_data[215],input,286.1,13.3
fill_data[216],input,288.3,12.3
fill_data[217],input,288.4,12.2
fill_data[218],input,288.3,12.2
fill_data[219],input,286.8,12.9
fill_data[21],input,278.8,16.8
fill_data[220],input,287.3,12.7
fill_data[221],input,287.0,12.8
fill_data[222],input,287.5,12.6
fill_data[223],input,284.4,14.0
fill_data[224],input,286.0,13.3
fill_data[225],input,288.3,12.3
fill_data[226],input,288.0,12.4
fill_data[227],input,286.2,13.2
fill_data[228],input,283.2,14.6
fill_data[229],input,283.7,14.4
fill_data[22],input,278.9,16.9
fill_data[230],input,284.2,14.1
fill_data[231],input,283.5,14.5
fill_data[232],input,283.4,14.2
fill_data[233],input,283.6,14.4
fill_data[234],input,283.9,14.3
fill_data[235],input,283.3,14.6
fill_data[236],input,280.7,15.7
fill_data[237],input,280.3,15.8
fill_data[238],input,281.9,15.2
fill_data[239],input,281.2,15.5
fill_data[23],input,265.7,19.8
fill_data[240],input,288.6,12.1
fill_data[241],input,289.7,11.6
fill_data[242],input,287.8,12.4
fill_data[243],input,287.9,12.4
fill_data[244],input,288.5,12.1
fill_data[245],input,289.7,11.6
fill_data[246],input,243.9,26.6
fill_data[247],input,287.9,12.3
fill_data[248],input,286.5,12.9
fill_data[249],input,288.7,12.0
fill_data[24],input,286.0,13.3
fill_data[250],input,285.4,10.3
fill_data[251],input,288.0,12.3
fill_data[252],input,289.5,11.6
fill_data[253],input,288.7,12.0
fill_data[254],input,289.5,11.7
fill_data[255],input,289.7,11.6
fill_data[256],input,untimed,untimed
fill_data[257],input,untimed,untimed
fill_data[258],input,untimed,untimed
fill_data[259],input,untimed,untimed
fill_data[25],input,285.9,13.3
fill_data[260],input,untimed,untimed
fill_data[261],input,untimed,untimed
fill_data[262],input,282.6,14.8
fill_data[263],input,284.3,14.0
fill_data[264],input,288.1,12.3
fill_data[265],input,282.8,14.8
fill_data[266],input,287.5,12.5
fill_data[267],input,288.5,12.1
fill_data[268],input,288.1,12.3
fill_data[269],input,287.5,12.6
fill_data[26],input,284.8,13.7
fill_data[270],input,289.2,11.8
fill_data[271],input,286.7,12.9
fill_data[272],input,287.9,12.4
fill_data[273],input,288.0,12.4
fill_data[274],input,289.5,11.7
fill_data[275],input,289.7,11.6
fill_data[276],input,288.9,12.0
fill_data[277],input,288.6,12.1
fill_data[278],input,288.7,12.1
fill_data[279],input,289.7,11.6
fill_data[27],input,288.0,12.4
fill_data[280],input,289.0,11.9
fill_data[281],input,288.5,12.1
fill_data[282],input,289.1,11.9
fill_data[283],input,289.3,11.8
fill_data[284],input,288.4,12.2
fill_data[285],input,289.5,11.7
fill_data[286],input,288.4,12.2
fill_data[287],input,289.6,11.7
fill_data[288],input,289.5,11.7
fill_data[289],input,289.1,11.8
fill_data[28],input,275.0,18.6
fill_data[290],input,288.9,12.0
fill_data[291],input,289.2,11.9
fill_data[292],input,286.2,13.2
fill_data[293],input,288.1,12.4
fill_data[294],input,287.2,12.7
fill_data[295],input,288.1,12.4
fill_data[296],input,289.7,11.7
fill_data[297],input,287.9,12.5
fill_data[298],input,287.0,12.8
fill_data[299],input,288.5,12.2
fill_data[29],input,266.8,19.3
fill_data[2],input,untimed,untimed
fill_data[300],input,289.3,11.8
fill_data[301],input,288.1,12.3
fill_data[302],input,286.4,13.1
fill_data[303],input,288.5,12.2
fill_data[304],input,288.0,12.3
fill_data[305],input,289.5,11.7
fill_data[306],input,288.4,12.1
fill_data[307],input,288.7,12.1
fill_data[308],input,289.1,11.8
fill_data[309],input,286.2,10.0
fill_data[30],input,279.4,16.5
fill_data[310],input,289.9,11.5
fill_data[311],input,287.3,12.6
fill_data[312],input,287.4,12.6
fill_data[313],input,286.0,10.1
fill_data[314],input,289.2,11.8
fill_data[315],input,289.2,11.8
fill_data[316],input,285.1,10.5
fill_data[317],input,289.3,11.7
fill_data[318],input,289.5,11.7
fill_data[319],input,289.0,11.9
fill_data[31],input,276.7,17.8
fill_data[320],input,untimed,untimed
fill_data[321],input,untimed,untimed
fill_data[322],input,untimed,untimed
fill_data[323],input,untimed,untimed
fill_data[324],input,untimed,untimed
fill_data[325],input,untimed,untimed
fill_data[326],input,285.8,13.4
fill_data[327],input,287.6,12.6
fill_data[328],input,289.1,12.0
fill_data[329],input,286.0,13.3
fill_data[32],input,288.9,12.0
fill_data[330],input,289.0,12.0
fill_data[331],input,285.8,13.4
fill_data[332],input,286.0,13.3
fill_data[333],input,288.3,12.3
fill_data[334],input,286.0,13.3
fill_data[335],input,290.1,11.5
fill_data[336],input,287.8,12.5
fill_data[337],input,287.8,12.5
fill_data[338],input,289.1,11.9
fill_data[339],input,287.7,12.6
fill_data[33],input,286.3,13.2
fill_data[340],input,288.9,12.0
fill_data[341],input,289.0,12.0
fill_data[342],input,288.6,12.2
fill_data[343],input,286.1,13.3
fill_data[344],input,285.6,13.6
fill_data[345],input,288.9,12.0
fill_data[346],input,286.9,13.0
fill_data[347],input,287.5,12.7
fill_data[348],input,288.7,12.1
fill_data[349],input,288.1,12.4
fill_data[34],input,287.7,12.5
fill_data[350],input,287.7,12.6
fill_data[351],input,288.0,12.4
fill_data[352],input,288.8,12.0
fill_data[353],input,288.6,12.1
fill_data[354],input,288.5,12.2
fill_data[355],input,288.7,12.1
fill_data[356],input,286.7,12.9
fill_data[357],input,288.6,12.2
fill_data[358],input,289.1,11.9
fill_data[359],input,287.8,12.6
fill_data[35],input,286.8,12.9
fill_data[360],input,287.2,12.8
fill_data[361],input,288.7,12.1
fill_data[362],input,288.0,12.4
fill_data[363],input,288.1,12.4
fill_data[364],input,289.5,11.7
fill_data[365],input,289.5,11.7
fill_data[366],input,287.8,12.5
fill_data[367],input,288.6,12.2
fill_data[368],input,289.9,11.6
fill_data[369],input,288.5,12.1
fill_data[36],input,283.1,14.8
fill_data[370],input,288.0,12.3
fill_data[371],input,288.0,12.3
fill_data[372],input,289.7,11.6
fill_data[373],input,289.0,11.9
fill_data[374],input,289.7,11.6
fill_data[375],input,285.3,10.4
fill_data[376],input,284.8,10.7
fill_data[377],input,289.6,11.6
fill_data[378],input,289.2,11.8
fill_data[379],input,283.5,11.2
fill_data[37],input,284.4,14.1
fill_data[380],input,289.6,11.6
fill_data[381],input,285.3,10.5
fill_data[382],input,285.7,10.3
fill_data[383],input,289.4,11.7
fill_data[384],input,untimed,untimed
fill_data[385],input,untimed,untimed
fill_data[386],input,untimed,untimed
fill_data[387],input,untimed,untimed
fill_data[388],input,untimed,untimed
fill_data[389],input,untimed,untimed
fill_data[38],input,284.6,14.1
fill_data[390],input,286.4,13.2
fill_data[391],input,285.1,13.8
fill_data[392],input,288.5,12.2
fill_data[393],input,286.2,13.2
fill_data[394],input,287.7,12.5
fill_data[395],input,288.0,12.4
fill_data[396],input,286.4,13.0
fill_data[397],input,286.8,12.9
fill_data[398],input,288.4,12.2
fill_data[399],input,288.3,12.2
fill_data[39],input,286.6,13.0
fill_data[3],input,untimed,untimed
fill_data[400],input,288.4,12.2
fill_data[401],input,286.8,13.0
fill_data[402],input,288.5,12.2
fill_data[403],input,288.5,12.2
fill_data[404],input,286.4,13.1
fill_data[405],input,289.1,11.9
fill_data[406],input,285.9,13.4
fill_data[407],input,286.2,13.1
fill_data[408],input,287.4,12.7
fill_data[409],input,287.9,12.5
fill_data[40],input,277.2,17.5
fill_data[410],input,287.9,12.4
fill_data[411],input,284.1,14.2
fill_data[412],input,289.1,11.8
fill_data[413],input,288.1,12.3
fill_data[414],input,288.5,12.2
fill_data[415],input,289.4,11.8
fill_data[416],input,284.5,14.0
fill_data[417],input,286.3,13.2
fill_data[418],input,287.4,12.6
fill_data[419],input,286.6,13.0
fill_data[41],input,276.0,18.1
fill_data[420],input,286.8,12.9
fill_data[421],input,288.3,12.2
fill_data[422],input,285.8,13.4
fill_data[423],input,286.6,12.9
fill_data[424],input,287.3,12.6
fill_data[425],input,286.3,13.1
fill_data[426],input,280.5,12.6
fill_data[427],input,286.3,13.1
fill_data[428],input,281.6,15.3
fill_data[429],input,282.1,15.1
fill_data[42],input,275.7,18.2
fill_data[430],input,282.9,14.7
fill_data[431],input,282.5,14.9
fill_data[432],input,288.3,12.2
fill_data[433],input,284.7,10.7
fill_data[434],input,288.4,12.1
fill_data[435],input,289.2,11.7
fill_data[436],input,289.3,11.7
fill_data[437],input,289.5,11.6
fill_data[438],input,288.1,12.3
fill_data[439],input,284.9,13.6
fill_data[43],input,275.3,18.3
fill_data[440],input,285.3,10.5
fill_data[441],input,285.7,10.3
fill_data[442],input,289.1,11.8
fill_data[443],input,287.7,12.4
fill_data[444],input,286.5,10.0
fill_data[445],input,288.8,11.9
fill_data[446],input,289.2,11.8
fill_data[447],input,286.4,10.0
fill_data[448],input,untimed,untimed
fill_data[449],input,untimed,untimed
fill_data[44],input,268.9,17.8
fill_data[450],input,untimed,untimed
fill_data[451],input,untimed,untimed
fill_data[452],input,untimed,untimed
fill_data[453],input,untimed,untimed
fill_data[454],input,268.2,21.6
fill_data[455],input,286.9,12.8
fill_data[456],input,211.4,45.6
fill_data[457],input,215.9,43.7
fill_data[458],input,218.6,42.3
fill_data[459],input,214.0,44.4
fill_data[45],input,285.7,13.5
fill_data[460],input,286.3,13.1
fill_data[461],input,219.6,41.9
fill_data[462],input,219.5,41.9
fill_data[463],input,207.1,48.6
fill_data[464],input,205.2,49.6
fill_data[465],input,216.7,43.1
fill_data[466],input,268.0,21.6
fill_data[467],input,217.2,42.9
fill_data[468],input,216.4,43.4
fill_data[469],input,223.1,40.6
fill_data[46],input,284.6,14.0
fill_data[470],input,219.6,41.9
fill_data[471],input,217.2,43.0
fill_data[472],input,218.0,42.5
fill_data[473],input,214.9,43.9
fill_data[474],input,212.5,46.1
fill_data[475],input,210.4,46.5
fill_data[476],input,212.9,44.8
fill_data[477],input,215.4,43.6
fill_data[478],input,213.6,44.6
fill_data[479],input,209.7,46.9
fill_data[47],input,285.5,13.7
fill_data[480],input,225.9,39.0
fill_data[481],input,222.9,40.5
fill_data[482],input,221.7,41.0
fill_data[483],input,221.8,40.9
fill_data[484],input,211.2,45.6
fill_data[485],input,211.9,45.3
fill_data[486],input,212.7,44.9
fill_data[487],input,211.8,45.3
fill_data[488],input,211.4,45.5
fill_data[489],input,211.5,45.5
fill_data[48],input,289.3,11.8
fill_data[490],input,209.3,46.3
fill_data[491],input,206.2,47.6
fill_data[492],input,208.1,46.9
fill_data[493],input,207.9,47.1
fill_data[494],input,206.7,47.6
fill_data[495],input,206.7,47.5
fill_data[496],input,285.3,10.5
fill_data[497],input,288.7,12.0
fill_data[498],input,284.0,11.0
fill_data[499],input,289.6,11.6
fill_data[49],input,288.8,12.0
fill_data[4],input,untimed,untimed
fill_data[500],input,287.1,12.7
fill_data[501],input,287.6,12.5
fill_data[502],input,289.1,11.8
fill_data[503],input,287.5,12.5
fill_data[504],input,288.5,12.1
fill_data[505],input,287.4,12.6
fill_data[506],input,288.9,11.9
fill_data[507],input,288.2,12.2
fill_data[508],input,287.6,12.5
fill_data[509],input,289.3,11.7
fill_data[50],input,287.7,12.5
fill_data[510],input,288.3,12.2
fill_data[511],input,284.9,10.6
fill_data[51],input,289.1,11.9
fill_data[52],input,289.1,11.9
fill_data[53],input,289.5,11.7
fill_data[54],input,288.6,12.0
fill_data[55],input,289.0,11.9
fill_data[56],input,290.0,11.5
fill_data[57],input,288.4,12.1
fill_data[58],input,284.6,10.6
fill_data[59],input,286.4,13.1
fill_data[5],input,untimed,untimed
fill_data[60],input,289.9,11.5
fill_data[61],input,288.3,12.2
fill_data[62],input,288.9,12.0
fill_data[63],input,288.5,12.2
fill_data[64],input,untimed,untimed
fill_data[65],input,untimed,untimed
fill_data[66],input,untimed,untimed
fill_data[67],input,untimed,untimed
fill_data[68],input,untimed,untimed
fill_data[69],input,untimed,untimed
fill_data[6],input,259.5,22.6
fill_data[70],input,288.5,12.2
fill_data[71],input,288.2,12.3
fill_data[72],input,276.3,14.6
fill_data[73],input,277.5,14.1
fill_data[74],input,287.8,12.5
fill_data[75],input,289.2,11.9
fill_data[76],input,288.7,12.1
fill_data[77],input,287.3,12.7
fill_data[78],input,287.3,12.7
fill_data[79],input,275.5,15.0
fill_data[7],input,284.8,13.9
fill_data[80],input,275.8,14.9
fill_data[81],input,277.0,14.3
fill_data[82],input,289.5,11.8
fill_data[83],input,288.2,12.3
fill_data[84],input,287.7,12.5
fill_data[85],input,275.5,15.0
fill_data[86],input,274.0,15.6
fill_data[87],input,285.8,13.4
fill_data[88],input,289.4,11.8
fill_data[89],input,289.0,12.0
fill_data[8],input,284.5,14.0
fill_data[90],input,289.6,11.7
fill_data[91],input,276.2,14.6
fill_data[92],input,275.2,15.2
fill_data[93],input,288.6,12.2
fill_data[94],input,287.6,12.6
fill_data[95],input,287.3,12.7
fill_data[96],input,278.5,13.6
fill_data[97],input,288.9,12.0
fill_data[98],input,289.0,12.0
fill_data[99],input,288.8,12.1
fill_data[9],input,284.7,13.9
fill_paddr[0],input,untimed,untimed
fill_paddr[10],input,167.0,73.7
fill_paddr[11],input,155.0,73.2
fill_paddr[12],input,188.9,69.3
fill_paddr[13],input,170.8,65.3
fill_paddr[14],input,49.9,107.0
fill_paddr[15],input,97.1,92.7
fill_paddr[16],input,100.6,97.1
fill_paddr[17],input,160.1,72.0
fill_paddr[18],input,80.6,105.5
fill_paddr[19],input,142.9,74.6
fill_paddr[1],input,untimed,untimed
fill_paddr[20],input,89.3,101.7
fill_paddr[21],input,91.6,94.0
fill_paddr[22],input,144.3,73.9
fill_paddr[23],input,145.4,73.6
fill_paddr[24],input,161.5,77.1
fill_paddr[25],input,150.6,71.5
fill_paddr[26],input,146.9,72.5
fill_paddr[27],input,151.3,78.8
fill_paddr[28],input,176.4,69.0
fill_paddr[29],input,117.7,79.6
fill_paddr[2],input,untimed,untimed
fill_paddr[30],input,146.3,68.7
fill_paddr[31],input,137.7,78.4
fill_paddr[32],input,141.9,70.4
fill_paddr[33],input,168.6,64.7
fill_paddr[34],input,142.4,71.6
fill_paddr[35],input,149.3,71.5
fill_paddr[36],input,134.7,72.8
fill_paddr[37],input,136.8,73.9
fill_paddr[38],input,172.7,70.8
fill_paddr[39],input,161.2,69.4
fill_paddr[3],input,untimed,untimed
fill_paddr[4],input,untimed,untimed
fill_paddr[5],input,untimed,untimed
fill_paddr[6],input,121.9,87.7
fill_paddr[7],input,104.8,88.2
fill_paddr[8],input,128.9,79.1
fill_paddr[9],input,60.6,101.8
fill_sig[0],input,255.9,26.6
fill_sig[1],input,244.6,27.6
fill_sig[2],input,237.2,34.2
fill_sig[3],input,211.2,37.5
fill_sig[4],input,233.6,35.7
fill_sig[5],input,231.0,36.9
fill_sig[6],input,219.1,39.8
fill_sig[7],input,237.0,34.3
fill_valid,input,59.4,75.3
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
fill_vpage[24],input,244.7,27.0
fill_vpage[25],input,268.1,21.7
fill_vpage[26],input,266.1,22.3
fill_vpage[27],input,243.5,27.3
fill_vpage[28],input,233.5,28.4
fill_vpage[29],input,241.1,30.7
fill_vpage[2],input,untimed,untimed
fill_vpage[30],input,247.6,25.8
fill_vpage[31],input,250.8,28.5
fill_vpage[32],input,248.2,25.6
fill_vpage[33],input,240.0,31.1
fill_vpage[34],input,249.8,28.9
fill_vpage[35],input,251.0,28.4
fill_vpage[3],input,untimed,untimed
fill_vpage[4],input,untimed,untimed
fill_vpage[5],input,untimed,untimed
fill_vpage[6],input,untimed,untimed
fill_vpage[7],input,untimed,untimed
fill_vpage[8],input,untimed,untimed
fill_vpage[9],input,untimed,untimed
pf_ready,input,54.1,45.8
scan_en,input,untimed,untimed
scan_in[0],input,192.0,17.7
scan_in[10],input,96.3,68.6
scan_in[11],input,115.0,68.6
scan_in[12],input,126.6,53.1
scan_in[13],input,136.2,48.2
scan_in[14],input,100.6,66.1
scan_in[15],input,72.1,88.3
scan_in[1],input,178.8,23.1
scan_in[2],input,159.8,33.2
scan_in[3],input,92.8,77.4
scan_in[4],input,188.9,18.9
scan_in[5],input,186.9,19.6
scan_in[6],input,94.7,64.3
scan_in[7],input,127.7,56.9
scan_in[8],input,141.8,50.2
scan_in[9],input,146.3,43.3
tlb_req_ready,input,84.7,35.8
tlb_resp_fault,input,229.6,2.9
tlb_resp_ppage[0],input,232.3,1.9
tlb_resp_ppage[10],input,229.2,3.0
tlb_resp_ppage[11],input,227.9,3.4
tlb_resp_ppage[12],input,230.8,2.4
tlb_resp_ppage[13],input,228.9,3.1
tlb_resp_ppage[14],input,228.9,3.1
tlb_resp_ppage[15],input,230.2,2.6
tlb_resp_ppage[16],input,230.6,2.5
tlb_resp_ppage[17],input,230.9,2.4
tlb_resp_ppage[18],input,231.4,2.2
tlb_resp_ppage[19],input,230.7,2.4
tlb_resp_ppage[1],input,231.8,2.1
tlb_resp_ppage[20],input,230.1,2.7
tlb_resp_ppage[21],input,230.8,2.4
tlb_resp_ppage[22],input,229.8,2.8
tlb_resp_ppage[23],input,229.2,3.0
tlb_resp_ppage[24],input,227.8,3.5
tlb_resp_ppage[25],input,229.1,3.0
tlb_resp_ppage[26],input,226.8,3.8
tlb_resp_ppage[27],input,224.9,4.6
tlb_resp_ppage[2],input,232.1,1.9
tlb_resp_ppage[3],input,231.0,2.3
tlb_resp_ppage[4],input,231.0,2.3
tlb_resp_ppage[5],input,231.6,2.1
tlb_resp_ppage[6],input,232.4,1.8
tlb_resp_ppage[7],input,230.4,2.6
tlb_resp_ppage[8],input,228.9,3.1
tlb_resp_ppage[9],input,230.2,2.6
tlb_resp_valid,input,128.8,22.4
tlb_resp_vpage[0],input,223.8,5.0
tlb_resp_vpage[10],input,223.8,4.9
tlb_resp_vpage[11],input,224.5,4.7
tlb_resp_vpage[12],input,222.7,5.4
tlb_resp_vpage[13],input,224.7,4.6
tlb_resp_vpage[14],input,225.7,4.2
tlb_resp_vpage[15],input,225.7,4.2
tlb_resp_vpage[16],input,224.8,4.6
tlb_resp_vpage[17],input,227.1,3.7
tlb_resp_vpage[18],input,223.5,5.1
tlb_resp_vpage[19],input,225.5,4.3
tlb_resp_vpage[1],input,223.6,5.0
tlb_resp_vpage[20],input,222.9,5.3
tlb_resp_vpage[21],input,224.3,4.8
tlb_resp_vpage[22],input,225.7,4.3
tlb_resp_vpage[23],input,226.2,4.1
tlb_resp_vpage[24],input,226.5,4.0
tlb_resp_vpage[25],input,227.0,3.8
tlb_resp_vpage[26],input,224.2,4.8
tlb_resp_vpage[27],input,225.6,4.3
tlb_resp_vpage[28],input,223.8,5.0
tlb_resp_vpage[29],input,224.4,4.7
tlb_resp_vpage[2],input,225.1,4.5
tlb_resp_vpage[30],input,224.3,4.8
tlb_resp_vpage[31],input,227.6,3.5
tlb_resp_vpage[32],input,224.9,4.5
tlb_resp_vpage[33],input,227.7,3.5
tlb_resp_vpage[34],input,225.0,4.5
tlb_resp_vpage[35],input,227.6,3.5
tlb_resp_vpage[3],input,225.1,4.5
tlb_resp_vpage[4],input,223.5,5.1
tlb_resp_vpage[5],input,224.4,4.7
tlb_resp_vpage[6],input,224.6,4.6
tlb_resp_vpage[7],input,225.7,4.2
tlb_resp_vpage[8],input,226.3,4.0
tlb_resp_vpage[9],input,223.9,4.9
axi_arready,output,701.0,62.9
axi_awready,output,617.6,65.3
axi_bresp[0],output,744.1,49.7
axi_bresp[1],output,744.0,49.3
axi_bvalid,output,615.7,61.6
axi_rdata[0],output,732.8,55.5
axi_rdata[10],output,728.3,57.3
axi_rdata[11],output,729.5,56.7
axi_rdata[12],output,738.4,53.0
axi_rdata[13],output,727.3,57.6
axi_rdata[14],output,737.2,53.4
axi_rdata[15],output,733.2,55.4
axi_rdata[16],output,737.0,53.4
axi_rdata[17],output,736.8,53.7
axi_rdata[18],output,739.6,52.5
axi_rdata[19],output,739.4,52.6
axi_rdata[1],output,732.9,55.4
axi_rdata[20],output,736.8,53.4
axi_rdata[21],output,738.2,53.0
axi_rdata[22],output,738.5,52.7
axi_rdata[23],output,738.7,52.7
axi_rdata[24],output,738.1,52.9
axi_rdata[25],output,741.3,51.8
axi_rdata[26],output,737.3,53.3
axi_rdata[27],output,734.7,54.4
axi_rdata[28],output,739.8,52.5
axi_rdata[29],output,732.4,55.3
axi_rdata[2],output,732.2,55.5
axi_rdata[30],output,736.4,53.7
axi_rdata[31],output,684.5,74.7
axi_rdata[3],output,732.2,55.6
axi_rdata[4],output,733.4,55.2
axi_rdata[5],output,730.4,56.2
axi_rdata[6],output,733.1,55.3
axi_rdata[7],output,730.2,56.3
axi_rdata[8],output,733.4,55.2
axi_rdata[9],output,731.0,56.1
axi_rresp[0],output,707.7,65.0
axi_rresp[1],output,732.4,54.8
axi_rvalid,output,703.1,58.6
axi_wready,output,695.5,64.2
pf_line[0],output,343.2,47.1
pf_line[10],output,330.6,52.7
pf_line[11],output,328.2,52.8
pf_line[12],output,322.1,55.2
pf_line[13],output,329.6,52.6
pf_line[14],output,327.4,53.2
pf_line[15],output,338.1,49.7
pf_line[16],output,336.9,50.1
pf_line[17],output,337.8,49.8
pf_line[18],output,335.0,50.6
pf_line[19],output,333.2,51.2
pf_line[1],output,338.9,49.0
pf_line[20],output,335.1,50.3
pf_line[21],output,340.9,48.5
pf_line[22],output,340.6,48.6
pf_line[23],output,338.8,49.1
pf_line[24],output,339.3,48.9
pf_line[25],output,337.3,49.8
pf_line[26],output,334.0,51.1
pf_line[27],output,333.3,51.5
pf_line[28],output,336.4,50.3
pf_line[29],output,336.7,50.0
pf_line[2],output,340.1,48.7
pf_line[30],output,336.4,50.3
pf_line[31],output,337.2,49.8
pf_line[32],output,295.7,66.1
pf_line[33],output,338.8,48.7
pf_line[3],output,338.8,49.2
pf_line[4],output,340.1,48.7
pf_line[5],output,337.3,49.8
pf_line[6],output,342.0,47.8
pf_line[7],output,336.5,50.1
pf_line[8],output,332.6,51.5
pf_line[9],output,328.0,53.0
pf_valid,output,135.6,137.5
scan_out[0],output,116.3,69.8
scan_out[10],output,82.1,104.1
scan_out[11],output,104.5,92.9
scan_out[12],output,70.0,97.7
scan_out[13],output,81.7,111.2
scan_out[14],output,36.5,125.6
scan_out[15],output,53.7,115.7
scan_out[1],output,94.1,81.1
scan_out[2],output,47.2,120.3
scan_out[3],output,115.1,70.7
scan_out[4],output,94.2,79.9
scan_out[5],output,101.4,96.0
scan_out[6],output,88.6,93.2
scan_out[7],output,71.2,94.5
scan_out[8],output,109.0,82.1
scan_out[9],output,78.0,101.5
tlb_req_valid,output,47.5,99.4
tlb_req_vpage[0],output,154.9,48.8
tlb_req_vpage[10],output,156.6,48.1
tlb_req_vpage[11],output,157.9,47.5
tlb_req_vpage[12],output,155.0,48.7
tlb_req_vpage[13],output,153.7,49.4
tlb_req_vpage[14],output,157.5,47.7
tlb_req_vpage[15],output,160.0,46.7
tlb_req_vpage[16],output,156.7,48.0
tlb_req_vpage[17],output,159.7,46.7
tlb_req_vpage[18],output,157.9,47.5
tlb_req_vpage[19],output,158.8,47.2
tlb_req_vpage[1],output,135.2,57.6
tlb_req_vpage[20],output,160.1,46.6
tlb_req_vpage[21],output,158.0,47.6
tlb_req_vpage[22],output,158.2,47.6
tlb_req_vpage[23],output,156.0,48.4
tlb_req_vpage[24],output,159.9,46.6
tlb_req_vpage[25],output,155.7,48.6
tlb_req_vpage[26],output,156.2,48.2
tlb_req_vpage[27],output,154.5,49.0
tlb_req_vpage[28],output,155.8,48.5
tlb_req_vpage[29],output,156.9,48.0
tlb_req_vpage[2],output,154.5,49.1
tlb_req_vpage[30],output,159.4,46.8
tlb_req_vpage[31],output,157.2,47.8
tlb_req_vpage[32],output,157.5,47.7
tlb_req_vpage[33],output,156.2,48.4
tlb_req_vpage[34],output,157.4,47.8
tlb_req_vpage[35],output,156.6,48.0
tlb_req_vpage[3],output,156.9,48.0
tlb_req_vpage[4],output,155.3,48.8
tlb_req_vpage[5],output,155.0,48.8
tlb_req_vpage[6],output,154.4,49.0
tlb_req_vpage[7],output,142.8,54.1
tlb_req_vpage[8],output,157.0,48.1
tlb_req_vpage[9],output,157.2,47.9
tlb_resp_ready,output,83.7,59.5
