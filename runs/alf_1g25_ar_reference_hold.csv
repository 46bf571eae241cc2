# Each reference input on release 2.4's layout: hold slack at FF (ps) and wire capacitance from the pin
# to its port buffer (fF), with the global-route estimate and after extraction
# Written by make ar-reference-hold (scripts/reference_hold.tcl); do not edit
port,hold_global_route_ps,hold_extracted_ps,wire_global_route_ff,wire_extracted_ff
ref_in_data[0],23.6,26.1,6.49,5.96
ref_in_data[1],27.2,36.4,8.18,11.21
ref_in_data[2],39.2,40.6,12.24,11.22
ref_in_data[3],20.6,9.6,13.37,8.29
ref_in_data[4],23.5,23.5,9.85,7.83
ref_in_data[5],35.2,25.1,13.37,10.09
ref_in_data[6],26.9,18.8,11.58,6.61
ref_in_data[7],32.9,26.5,9.91,4.59
ref_in_data[8],22.4,19.6,11.21,8.02
ref_in_data[9],20.8,21.2,9.78,7.93
ref_in_data[10],23.1,27.4,12.09,12.79
ref_in_data[11],18.8,18.2,9.29,7.80
ref_in_data[12],18.8,26.6,9.81,11.74
ref_in_data[13],28.5,28.6,13.35,11.04
ref_in_data[14],24.5,28.7,13.37,12.78
ref_in_data[15],18.8,24.0,7.85,9.75
ref_in_data[16],22.3,26.4,10.79,11.21
ref_in_data[17],19.5,25.4,9.66,11.16
ref_in_data[18],18.7,25.1,10.06,11.08
ref_in_data[19],23.5,19.9,11.95,8.63
ref_in_data[20],22.4,19.5,11.08,8.29
ref_in_data[21],27.2,22.6,12.26,8.55
ref_in_data[22],27.6,24.1,12.77,8.88
ref_in_data[23],28.8,25.2,12.60,9.78
ref_in_data[24],35.9,35.1,12.08,10.19
ref_in_data[25],24.7,23.5,12.07,10.20
ref_in_data[26],25.4,19.5,13.04,9.21
ref_in_data[27],19.3,20.6,10.14,9.58
ref_in_data[28],32.1,44.1,10.86,14.81
ref_in_data[29],19.8,20.3,10.15,8.35
ref_in_data[30],23.8,26.8,10.63,10.56
ref_in_data[31],20.1,25.3,9.92,11.17
ref_in_data[32],27.2,24.0,11.83,8.68
ref_in_data[33],29.1,35.0,13.28,14.51
ref_in_data[34],21.2,18.1,10.52,8.04
ref_in_data[35],22.2,19.0,10.82,8.17
ref_in_data[36],19.5,24.1,10.80,10.83
ref_in_data[37],23.9,30.9,11.63,14.09
ref_in_data[38],21.3,30.7,11.03,14.16
ref_in_data[39],27.0,22.0,11.52,8.06
ref_in_data[40],22.8,27.4,11.74,12.00
ref_in_data[41],16.0,25.1,9.35,11.21
ref_in_data[42],29.6,26.8,9.75,6.71
ref_in_data[43],19.1,22.8,10.21,10.21
ref_in_data[44],35.6,38.3,10.64,10.96
ref_in_data[45],33.9,29.2,10.04,7.07
ref_in_data[46],23.7,18.9,11.74,7.85
ref_in_data[47],26.1,29.7,10.60,11.13
ref_in_data[48],28.3,33.7,9.15,10.12
ref_in_data[49],19.6,15.7,10.24,7.06
ref_in_data[50],31.4,33.0,10.55,9.93
ref_in_data[51],35.9,29.7,10.80,6.30
ref_in_data[52],20.1,21.4,10.41,9.85
ref_in_data[53],30.0,43.1,9.09,13.60
ref_in_data[54],29.9,36.3,10.35,11.19
ref_in_data[55],24.0,21.7,11.51,7.88
ref_in_data[56],23.7,26.2,11.99,11.86
ref_in_data[57],19.1,19.0,10.42,8.55
ref_in_data[58],27.3,29.9,12.00,12.05
ref_in_data[59],23.5,31.9,12.03,14.27
ref_in_data[60],24.0,18.7,12.18,8.75
ref_in_data[61],22.8,28.3,11.93,12.77
ref_in_data[62],34.8,38.6,11.48,11.85
ref_in_data[63],19.7,14.6,10.40,7.07
ref_in_data[64],19.1,23.0,10.60,10.68
ref_in_data[65],30.3,35.4,9.82,10.74
ref_in_data[66],30.4,34.9,10.11,10.88
ref_in_data[67],20.6,27.9,10.44,12.58
ref_in_data[68],19.7,21.6,10.37,9.02
ref_in_data[69],21.7,24.7,10.98,11.53
ref_in_data[70],19.0,27.1,10.32,12.43
ref_in_data[71],24.0,26.1,11.66,11.77
ref_in_data[72],18.7,29.0,10.44,13.62
ref_in_data[73],21.4,28.5,10.52,12.94
ref_in_data[74],23.3,28.9,11.45,13.29
ref_in_data[75],22.0,24.2,10.48,10.73
ref_in_data[76],18.8,15.1,10.29,7.16
ref_in_data[77],20.9,18.3,10.63,8.22
ref_in_data[78],19.1,19.2,10.28,8.35
ref_in_data[79],16.6,22.1,9.46,10.22
ref_in_data[80],24.8,29.8,11.38,11.77
ref_in_data[81],19.9,12.8,10.07,6.32
ref_in_data[82],29.8,35.1,9.40,9.86
ref_in_data[83],38.1,44.8,10.63,12.81
ref_in_data[84],19.2,19.0,10.46,8.01
ref_in_data[85],18.1,25.0,9.91,11.24
ref_in_data[86],28.8,35.7,9.29,10.22
ref_in_data[87],28.8,27.2,8.38,6.53
ref_in_data[88],36.7,36.3,9.76,7.95
ref_in_data[89],17.7,30.2,9.79,13.88
ref_in_data[90],29.0,27.5,9.12,6.91
ref_in_data[91],28.1,31.4,9.13,8.60
ref_in_data[92],38.2,34.8,10.26,8.21
ref_in_data[93],19.5,16.1,10.73,7.61
ref_in_data[94],18.6,25.9,10.04,11.60
ref_in_data[95],18.9,29.8,10.07,13.65
ref_in_data[96],19.2,23.3,9.87,10.33
ref_in_data[97],23.3,23.8,11.67,10.78
ref_in_data[98],16.8,22.5,9.18,9.70
ref_in_data[99],21.8,16.5,11.06,7.09
ref_in_data[100],19.3,25.8,10.46,11.44
ref_in_data[101],16.3,30.1,8.77,13.57
ref_in_data[102],34.2,34.0,10.84,9.65
ref_in_data[103],26.1,28.1,11.54,11.71
ref_in_data[104],34.7,43.4,10.18,12.67
ref_in_data[105],29.9,38.8,8.61,11.16
ref_in_data[106],31.0,38.4,10.26,11.79
ref_in_data[107],22.0,19.2,10.63,8.18
ref_in_data[108],23.4,21.3,11.83,9.91
ref_in_data[109],17.1,18.8,9.38,8.18
ref_in_data[110],21.5,26.7,10.56,11.55
ref_in_data[111],21.4,17.1,10.84,8.22
ref_in_data[112],34.0,34.9,10.89,10.08
ref_in_data[113],19.5,27.9,10.15,12.54
ref_in_data[114],35.5,40.0,11.35,12.45
ref_in_data[115],18.6,29.5,10.06,13.49
ref_in_data[116],19.7,26.5,10.56,11.62
ref_in_data[117],21.8,14.0,11.27,6.71
ref_in_data[118],33.4,40.0,10.87,13.03
ref_in_data[119],23.0,19.6,11.03,8.14
ref_in_data[120],23.0,17.7,11.31,8.12
ref_in_data[121],19.9,24.6,10.64,10.99
ref_in_data[122],22.6,24.5,11.54,11.22
ref_in_data[123],22.9,33.5,10.67,13.87
ref_in_data[124],30.1,34.5,9.60,10.14
ref_in_data[125],17.2,26.6,9.29,11.65
ref_in_data[126],18.0,14.6,10.03,6.73
ref_in_data[127],35.7,35.2,11.67,10.67
ref_in_data[128],24.0,21.4,9.25,6.69
ref_in_data[129],21.0,16.7,11.20,8.88
ref_in_data[130],23.3,34.3,8.61,12.24
ref_in_data[131],30.4,25.3,10.55,7.04
ref_in_data[132],25.9,34.1,8.90,10.96
ref_in_data[133],31.6,27.0,10.74,7.58
ref_in_data[134],28.0,29.6,9.25,8.08
ref_in_data[135],29.3,31.3,9.09,9.15
ref_in_data[136],30.0,26.6,10.13,7.51
ref_in_data[137],29.1,29.0,9.82,8.68
ref_in_data[138],17.1,23.1,10.45,11.56
ref_in_data[139],30.5,29.4,10.38,8.98
ref_in_data[140],33.8,33.1,11.74,10.33
ref_in_data[141],31.3,41.0,10.74,13.93
ref_in_data[142],20.4,25.3,10.94,12.47
ref_in_data[143],30.2,31.2,9.96,9.61
ref_in_data[144],23.9,22.5,8.83,6.84
ref_in_data[145],16.7,20.2,9.97,10.62
ref_in_data[146],29.3,37.6,10.05,12.11
ref_in_data[147],26.4,23.3,9.09,6.47
ref_in_data[148],17.5,23.9,10.38,11.41
ref_in_data[149],20.6,22.4,11.04,11.07
ref_in_data[150],30.7,24.1,10.12,6.26
ref_in_data[151],31.8,29.5,10.71,8.35
ref_in_data[152],30.1,29.7,9.36,8.10
ref_in_data[153],18.5,23.1,10.19,11.11
ref_in_data[154],26.6,32.7,9.34,10.30
ref_in_data[155],32.6,28.9,10.66,7.96
ref_in_data[156],23.8,30.3,8.89,10.02
ref_in_data[157],29.1,38.1,10.31,12.75
ref_in_data[158],30.7,35.6,10.24,10.80
ref_in_data[159],29.4,31.3,10.20,9.82
ref_in_data[160],29.1,30.1,9.23,8.55
ref_in_data[161],15.7,28.3,9.76,14.03
ref_in_data[162],27.1,27.6,9.92,8.85
ref_in_data[163],32.1,35.1,11.51,11.28
ref_in_data[164],33.1,38.0,11.46,12.77
ref_in_data[165],21.1,17.7,11.09,9.17
ref_in_data[166],22.0,26.7,11.42,12.57
ref_in_data[167],18.4,28.2,10.94,13.66
ref_in_data[168],18.1,12.9,10.06,6.72
ref_in_data[169],19.1,26.2,11.19,12.92
ref_in_data[170],21.5,21.2,11.49,9.93
ref_in_data[171],29.2,38.3,10.15,12.82
ref_in_data[172],31.7,31.7,10.88,9.45
ref_in_data[173],33.7,28.5,11.99,8.52
ref_in_data[174],33.1,36.4,11.47,12.06
ref_in_data[175],25.1,23.0,11.50,9.12
ref_in_data[176],21.8,22.4,11.59,11.28
ref_in_data[177],29.1,29.7,10.33,9.19
ref_in_data[178],29.6,36.1,10.37,11.60
ref_in_data[179],22.3,25.0,12.10,12.57
ref_in_data[180],20.0,15.1,10.95,7.54
ref_in_data[181],29.5,36.1,10.26,12.11
ref_in_data[182],22.6,28.4,11.77,13.99
ref_in_data[183],25.1,20.0,11.82,8.98
ref_in_data[184],15.9,20.7,9.70,10.20
ref_in_data[185],15.3,25.6,9.64,12.69
ref_in_data[186],18.9,21.7,10.65,10.51
ref_in_data[187],20.4,18.3,11.25,8.81
ref_in_data[188],21.7,18.1,11.41,8.52
ref_in_data[189],37.0,37.7,12.71,12.17
ref_in_data[190],20.8,24.1,10.89,11.50
ref_in_data[191],19.4,27.6,9.61,11.54
ref_in_data[192],21.2,17.5,11.70,9.14
ref_in_data[193],29.2,25.9,10.42,7.30
ref_in_data[194],18.1,14.8,10.59,7.55
ref_in_data[195],26.9,30.7,9.51,9.74
ref_in_data[196],20.0,18.6,11.29,9.19
ref_in_data[197],25.0,31.7,12.01,14.35
ref_in_data[198],21.6,23.4,11.66,11.66
ref_in_data[199],21.9,22.6,11.83,11.09
ref_in_data[200],18.5,18.7,10.65,9.66
ref_in_data[201],28.0,27.9,10.02,8.54
ref_in_data[202],23.6,19.6,11.57,8.47
ref_in_data[203],19.2,15.0,10.76,7.62
ref_in_data[204],30.0,33.1,10.30,10.12
ref_in_data[205],16.0,14.8,9.98,7.56
ref_in_data[206],20.3,25.9,10.86,12.62
ref_in_data[207],35.8,30.5,12.00,9.12
ref_in_data[208],20.2,22.2,11.31,11.00
ref_in_data[209],18.6,27.1,10.79,13.61
ref_in_data[210],30.9,31.3,10.11,8.10
ref_in_data[211],17.4,17.9,9.47,8.79
ref_in_data[212],27.5,33.3,9.47,10.36
ref_in_data[213],25.4,34.6,9.74,12.41
ref_in_data[214],22.0,22.2,11.76,10.74
ref_in_data[215],22.0,22.8,11.69,11.25
ref_in_data[216],31.1,31.1,10.82,9.16
ref_in_data[217],20.4,15.9,10.77,7.87
ref_in_data[218],34.2,40.1,11.93,14.14
ref_in_data[219],30.2,24.9,10.62,6.72
ref_in_data[220],21.1,23.8,11.68,11.60
ref_in_data[221],32.3,29.2,10.67,7.85
ref_in_data[222],20.2,12.9,11.45,7.24
ref_in_data[223],32.5,36.4,11.21,12.24
ref_in_data[224],27.6,22.8,10.55,7.09
ref_in_data[225],26.2,39.9,8.60,13.53
ref_in_data[226],30.3,32.2,9.91,9.01
ref_in_data[227],26.2,28.1,9.58,9.08
ref_in_data[228],24.3,21.8,8.79,6.12
ref_in_data[229],28.8,26.5,9.69,7.30
ref_in_data[230],27.3,27.8,9.31,7.82
ref_in_data[231],13.7,20.9,8.89,10.59
ref_in_data[232],29.2,26.1,9.48,7.00
ref_in_data[233],19.3,23.7,10.51,11.54
ref_in_data[234],26.5,23.6,8.66,6.11
ref_in_data[235],20.3,23.1,11.05,11.49
ref_in_data[236],19.1,17.1,10.21,8.13
ref_in_data[237],31.7,24.9,10.92,7.29
ref_in_data[238],29.7,25.7,9.85,7.07
ref_in_data[239],27.8,39.7,9.92,13.98
ref_in_data[240],26.7,24.2,9.49,7.00
ref_in_data[241],16.2,16.1,9.77,7.93
ref_in_data[242],18.6,16.0,10.59,8.31
ref_in_data[243],27.1,23.9,8.99,6.30
ref_in_data[244],29.1,32.2,10.04,10.41
ref_in_data[245],18.0,15.5,9.82,7.59
ref_in_data[246],26.6,24.1,9.37,6.88
ref_in_data[247],27.5,33.1,9.72,10.72
ref_in_data[248],30.2,38.8,10.82,13.91
ref_in_data[249],27.8,38.9,9.89,13.62
ref_in_data[250],31.4,39.3,10.59,13.78
ref_in_data[251],28.0,38.5,9.84,13.33
ref_in_data[252],28.8,36.4,9.47,11.32
ref_in_data[253],26.9,27.3,9.35,7.71
ref_in_data[254],27.1,26.5,9.44,7.46
ref_in_data[255],27.4,24.2,9.68,6.86
ref_in_data[256],29.2,28.6,10.35,8.00
ref_in_data[257],28.9,24.7,8.92,6.50
ref_in_data[258],18.2,25.0,10.69,11.75
ref_in_data[259],29.4,33.6,10.71,10.68
ref_in_data[260],32.5,26.8,11.29,8.07
ref_in_data[261],26.8,31.4,8.94,9.67
ref_in_data[262],32.2,40.4,11.34,13.71
ref_in_data[263],20.8,26.7,11.26,12.54
ref_in_data[264],27.3,25.1,9.84,7.46
ref_in_data[265],31.1,35.7,10.82,10.88
ref_in_data[266],29.1,39.6,10.37,13.41
ref_in_data[267],22.6,22.8,11.71,10.09
ref_in_data[268],30.0,27.1,10.54,8.02
ref_in_data[269],28.6,25.3,9.53,7.33
ref_in_data[270],17.8,14.0,10.57,7.71
ref_in_data[271],19.6,24.3,10.85,12.25
ref_in_data[272],29.3,26.7,10.04,8.14
ref_in_data[273],24.3,29.4,9.41,10.15
ref_in_data[274],17.1,19.0,10.11,9.05
ref_in_data[275],31.0,37.5,10.70,11.96
ref_in_data[276],19.6,18.9,10.68,9.67
ref_in_data[277],26.0,32.9,9.26,10.50
ref_in_data[278],30.7,35.0,10.35,11.12
ref_in_data[279],29.4,30.9,10.07,10.14
ref_in_data[280],34.3,36.1,10.76,11.15
ref_in_data[281],24.7,25.8,9.46,7.80
ref_in_data[282],25.3,22.4,9.15,6.19
ref_in_data[283],26.3,25.5,9.41,7.03
ref_in_data[284],20.6,20.5,11.40,9.37
ref_in_data[285],21.5,14.1,11.20,7.20
ref_in_data[286],27.1,26.7,9.73,7.37
ref_in_data[287],17.6,16.8,9.59,8.09
ref_in_data[288],32.5,31.4,10.60,9.39
ref_in_data[289],18.6,21.6,9.86,10.16
ref_in_data[290],27.1,24.6,9.91,7.12
ref_in_data[291],18.7,15.8,10.84,7.77
ref_in_data[292],16.8,15.4,9.31,7.29
ref_in_data[293],26.3,29.2,9.98,9.68
ref_in_data[294],18.2,22.2,10.77,10.66
ref_in_data[295],17.0,25.7,10.06,12.53
ref_in_data[296],29.9,33.0,10.49,10.02
ref_in_data[297],32.4,27.6,10.62,7.66
ref_in_data[298],18.7,23.9,10.76,11.49
ref_in_data[299],18.3,16.4,10.45,8.16
ref_in_data[300],13.8,27.9,8.89,13.69
ref_in_data[301],22.2,24.8,11.81,11.73
ref_in_data[302],24.5,33.0,8.62,10.46
ref_in_data[303],29.1,27.3,9.92,7.51
ref_in_data[304],26.5,26.6,9.13,7.60
ref_in_data[305],20.7,23.7,10.85,11.18
ref_in_data[306],15.1,13.8,9.10,6.96
ref_in_data[307],15.1,29.9,9.17,14.60
ref_in_data[308],29.0,33.5,9.38,10.83
ref_in_data[309],21.7,15.8,11.43,8.00
ref_in_data[310],17.2,17.9,9.67,8.23
ref_in_data[311],19.3,16.8,10.38,8.21
ref_in_data[312],21.2,22.5,10.88,11.35
ref_in_data[313],34.7,30.7,11.88,8.60
ref_in_data[314],14.8,16.6,9.30,8.27
ref_in_data[315],35.3,27.5,12.05,7.71
ref_in_data[316],16.0,17.8,9.68,8.57
ref_in_data[317],29.5,26.3,10.53,7.21
ref_in_data[318],24.1,15.1,12.28,7.49
ref_in_data[319],30.7,38.3,10.82,12.28
ref_in_data[320],30.1,33.1,10.84,10.53
ref_in_data[321],22.2,21.5,8.65,6.46
ref_in_data[322],29.7,38.5,11.23,13.65
ref_in_data[323],28.1,30.8,11.07,10.79
ref_in_data[324],28.8,26.7,10.39,6.99
ref_in_data[325],27.3,27.7,10.05,8.10
ref_in_data[326],30.0,26.7,11.10,7.71
ref_in_data[327],27.0,23.8,10.67,7.32
ref_in_data[328],31.2,28.8,11.59,8.62
ref_in_data[329],31.9,25.5,11.18,6.62
ref_in_data[330],27.1,33.9,10.84,11.64
ref_in_data[331],30.5,26.9,11.25,7.97
ref_in_data[332],29.2,26.1,10.75,7.52
ref_in_data[333],35.2,32.8,11.74,8.80
ref_in_data[334],17.2,23.6,11.23,12.30
ref_in_data[335],28.3,28.0,10.48,8.85
ref_in_data[336],31.4,34.8,11.41,11.46
ref_in_data[337],28.1,34.8,11.01,12.00
ref_in_data[338],26.5,31.2,9.90,9.78
ref_in_data[339],32.1,30.4,11.85,9.80
ref_in_data[340],27.2,33.4,9.71,10.30
ref_in_data[341],27.9,34.1,9.94,11.07
ref_in_data[342],30.6,26.4,11.54,8.09
ref_in_data[343],28.3,26.4,10.46,8.14
ref_in_data[344],28.6,24.1,11.03,7.54
ref_in_data[345],25.5,35.0,10.81,12.88
ref_in_data[346],25.4,23.5,10.37,7.55
ref_in_data[347],24.9,32.5,10.10,11.30
ref_in_data[348],25.0,33.2,10.43,11.41
ref_in_data[349],29.4,33.0,10.71,10.78
ref_in_data[350],32.4,29.5,10.91,8.07
ref_in_data[351],32.5,29.2,11.15,7.84
ref_in_data[352],20.9,22.3,12.38,11.78
ref_in_data[353],20.4,21.9,12.28,11.60
ref_in_data[354],32.2,33.7,11.76,10.70
ref_in_data[355],29.2,26.4,10.71,8.13
ref_in_data[356],23.6,24.0,8.59,6.75
ref_in_data[357],32.0,33.5,11.88,11.04
ref_in_data[358],33.5,39.1,12.18,13.16
ref_in_data[359],21.4,23.4,12.29,11.51
ref_in_data[360],31.5,26.8,11.61,7.70
ref_in_data[361],32.0,27.1,11.70,7.50
ref_in_data[362],29.0,34.6,10.79,11.54
ref_in_data[363],24.4,30.6,8.46,9.09
ref_in_data[364],25.0,26.2,9.60,7.56
ref_in_data[365],29.9,36.5,11.09,12.70
ref_in_data[366],30.5,33.9,11.19,11.11
ref_in_data[367],21.4,23.2,11.93,10.91
ref_in_data[368],28.1,26.0,9.97,7.82
ref_in_data[369],30.7,30.0,9.61,7.60
ref_in_data[370],26.3,29.2,9.87,8.76
ref_in_data[371],31.4,35.8,11.26,11.79
ref_in_data[372],26.3,26.3,9.56,7.95
ref_in_data[373],24.9,34.4,9.76,12.45
ref_in_data[374],29.4,32.2,11.11,10.17
ref_in_data[375],17.2,16.6,11.05,8.51
ref_in_data[376],28.5,38.7,10.50,13.64
ref_in_data[377],28.2,30.7,11.09,10.34
ref_in_data[378],23.1,29.8,9.18,9.91
ref_in_data[379],26.8,38.2,10.19,13.33
ref_in_data[380],26.0,33.6,9.27,10.67
ref_in_data[381],28.6,26.7,10.40,8.32
ref_in_data[382],26.2,31.1,10.43,10.68
ref_in_data[383],28.9,38.5,10.02,12.83
ref_in_data[384],28.9,36.9,10.71,13.92
ref_in_data[385],14.7,23.2,9.77,11.32
ref_in_data[386],32.6,38.5,11.98,13.12
ref_in_data[387],23.4,30.6,9.33,10.26
ref_in_data[388],25.9,32.7,10.03,11.15
ref_in_data[389],29.5,25.9,11.33,7.87
ref_in_data[390],24.4,21.5,10.24,6.87
ref_in_data[391],27.6,25.3,10.26,7.54
ref_in_data[392],31.2,27.5,11.81,8.38
ref_in_data[393],28.1,23.4,10.11,6.88
ref_in_data[394],26.1,31.7,9.84,10.17
ref_in_data[395],31.6,34.8,11.79,11.46
ref_in_data[396],25.7,24.2,9.72,6.66
ref_in_data[397],34.0,40.0,11.93,13.16
ref_in_data[398],32.1,36.1,11.91,12.24
ref_in_data[399],31.2,25.6,11.42,7.64
ref_in_data[400],27.3,28.0,10.21,7.76
ref_in_data[401],31.8,35.1,11.95,12.12
ref_in_data[402],26.0,31.0,9.53,9.17
ref_in_data[403],18.9,25.0,11.47,12.67
ref_in_data[404],26.7,36.6,10.13,12.53
ref_in_data[405],18.3,14.7,11.28,8.21
ref_in_data[406],22.4,25.9,8.63,7.77
ref_in_data[407],18.4,17.1,10.98,8.48
ref_in_data[408],25.8,33.9,9.66,10.95
ref_in_data[409],30.8,29.1,11.43,8.93
ref_in_data[410],30.7,28.7,10.69,8.16
ref_in_data[411],29.1,25.4,10.48,7.72
ref_in_data[412],21.6,31.0,8.93,10.84
ref_in_data[413],23.3,35.6,9.60,13.66
ref_in_data[414],28.5,26.4,10.58,8.19
ref_in_data[415],29.6,33.2,10.22,10.74
ref_in_data[416],24.4,26.1,9.25,7.42
ref_in_data[417],23.2,30.4,8.90,10.30
ref_in_data[418],28.3,28.0,9.48,7.70
ref_in_data[419],26.2,31.0,9.87,10.25
ref_in_data[420],27.8,32.9,9.99,10.38
ref_in_data[421],22.2,25.3,8.56,7.50
ref_in_data[422],29.6,38.4,10.85,13.55
ref_in_data[423],25.2,23.8,9.43,6.82
ref_in_data[424],23.0,31.1,9.16,10.39
ref_in_data[425],22.4,23.5,8.93,7.40
ref_in_data[426],23.0,28.9,8.76,8.79
ref_in_data[427],28.8,29.0,10.32,8.33
ref_in_data[428],27.3,29.5,10.55,9.01
ref_in_data[429],24.0,22.3,9.95,7.00
ref_in_data[430],28.4,33.1,10.36,10.90
ref_in_data[431],25.2,27.3,9.98,8.91
ref_in_data[432],29.5,27.8,10.84,9.09
ref_in_data[433],26.7,29.1,10.12,8.63
ref_in_data[434],25.8,28.9,9.77,8.71
ref_in_data[435],27.4,31.8,10.04,10.69
ref_in_data[436],24.7,30.1,9.37,10.09
ref_in_data[437],25.1,28.5,9.79,10.13
ref_in_data[438],27.7,27.3,9.69,7.27
ref_in_data[439],26.4,34.9,10.13,11.78
ref_in_data[440],25.6,26.2,9.96,8.44
ref_in_data[441],26.7,23.2,10.26,6.82
ref_in_data[442],23.6,29.0,10.22,10.30
ref_in_data[443],28.7,41.1,10.77,14.58
ref_in_data[444],24.7,28.7,9.58,9.41
ref_in_data[445],25.8,28.4,9.14,7.77
ref_in_data[446],29.3,39.8,10.88,14.29
ref_in_data[447],23.4,31.4,10.16,11.51
ref_in_data[448],28.5,31.9,10.99,10.81
ref_in_data[449],25.5,25.5,10.09,7.74
ref_in_data[450],27.8,22.6,11.16,7.44
ref_in_data[451],26.2,34.5,10.47,11.81
ref_in_data[452],23.5,25.0,9.35,7.79
ref_in_data[453],24.2,21.6,9.85,7.11
ref_in_data[454],25.4,25.0,9.94,7.42
ref_in_data[455],24.9,25.2,9.53,7.84
ref_in_data[456],23.2,21.9,9.16,6.50
ref_in_data[457],31.5,29.3,12.06,9.18
ref_in_data[458],27.2,25.3,10.65,7.80
ref_in_data[459],24.9,21.8,9.50,6.56
ref_in_data[460],30.1,27.3,11.62,8.56
ref_in_data[461],30.4,26.9,10.36,8.02
ref_in_data[462],26.0,25.0,9.86,7.24
ref_in_data[463],29.8,32.7,11.59,11.53
ref_in_data[464],20.0,28.2,11.95,14.43
ref_in_data[465],30.2,24.7,10.75,6.84
ref_in_data[466],23.2,36.0,8.92,12.72
ref_in_data[467],27.1,25.4,10.19,7.59
ref_in_data[468],22.9,26.2,9.02,8.00
ref_in_data[469],26.4,33.1,10.32,10.86
ref_in_data[470],25.0,26.9,9.59,8.06
ref_in_data[471],28.8,27.8,10.62,8.32
ref_in_data[472],27.7,28.7,10.52,8.61
ref_in_data[473],26.1,23.9,9.88,7.22
ref_in_data[474],27.5,26.0,10.93,8.85
ref_in_data[475],22.4,34.9,9.30,12.86
ref_in_data[476],26.9,30.3,10.89,10.75
ref_in_data[477],22.8,28.8,9.06,9.49
ref_in_data[478],31.6,30.7,10.91,8.34
ref_in_data[479],26.5,25.3,10.30,7.78
ref_in_data[480],25.2,26.1,9.46,8.01
ref_in_data[481],29.5,33.9,10.48,11.04
ref_in_data[482],28.8,27.9,10.22,7.98
ref_in_data[483],28.3,31.5,10.14,9.98
ref_in_data[484],27.1,33.5,9.82,10.45
ref_in_data[485],27.5,28.7,11.03,9.57
ref_in_data[486],25.6,23.2,10.19,7.44
ref_in_data[487],23.8,22.8,9.50,7.08
ref_in_data[488],25.6,28.9,9.47,8.61
ref_in_data[489],22.6,21.6,9.63,6.95
ref_in_data[490],27.7,28.4,10.32,9.43
ref_in_data[491],28.9,35.2,10.61,12.09
ref_in_data[492],30.2,23.9,11.08,6.95
ref_in_data[493],30.7,28.7,11.47,8.43
ref_in_data[494],26.9,28.0,10.10,8.52
ref_in_data[495],25.6,33.6,9.29,11.79
ref_in_data[496],25.1,28.0,9.23,9.66
ref_in_data[497],24.0,27.4,10.10,8.76
ref_in_data[498],28.7,27.7,10.69,9.21
ref_in_data[499],31.8,31.3,11.33,9.15
ref_in_data[500],26.5,28.6,10.20,8.65
ref_in_data[501],27.5,28.6,10.59,8.82
ref_in_data[502],25.9,29.1,9.77,8.62
ref_in_data[503],28.3,29.8,8.42,8.81
ref_in_data[504],26.6,21.6,10.59,6.89
ref_in_data[505],28.6,26.8,8.60,7.49
ref_in_data[506],28.8,29.4,10.61,8.64
ref_in_data[507],25.9,29.1,10.15,9.14
ref_in_data[508],30.2,28.9,11.23,8.38
ref_in_data[509],25.0,29.9,9.06,9.59
ref_in_data[510],20.1,29.7,8.19,9.71
ref_in_data[511],18.8,24.4,7.96,8.27
ref_in_valid,25.6,28.9,5.14,4.24
