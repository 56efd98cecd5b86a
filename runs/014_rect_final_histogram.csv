slack_from_ps,endpoints
10,102
20,253
30,203
40,312
50,559
60,481
70,505
80,377
90,352
100,291
110,235
120,263
130,291
140,212
150,241
160,212
170,158
180,105
190,75
200,104
210,158
220,437
230,541
240,172
250,126
260,137
270,174
280,199
290,133
300,306
310,238
320,248
330,193
340,187
350,87
360,131
370,115
380,55
390,43
400,32
410,22
420,32
430,23
440,83
450,145
460,152
470,162
480,233
490,275
500,234
510,236
520,209
530,350
540,326
550,325
560,360
570,321
580,341
590,451
600,408
610,223
620,220
630,223
640,243
650,422
660,502
670,638
680,1285
690,2960
700,4596
710,1943
720,6
730,19
740,1
900,1
1010,1
1020,2
1030,1
1090,2
1100,1
1110,4
1120,2
1130,4
1140,5
1150,8
1160,4
1170,3
1190,3
1230,4
1240,2
1250,1
1260,1
1270,1
1320,3
1340,7
1350,1
1360,1
1370,1
1410,1
1460,2
1470,2
1480,4
1490,2
1500,13
1510,1
1520,22
1530,24
1540,54
