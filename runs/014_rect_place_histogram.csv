slack_from_ps,endpoints
30,5
40,24
50,48
60,59
70,113
80,139
90,218
100,446
110,377
120,495
130,593
140,538
150,520
160,413
170,185
180,250
190,237
200,218
210,193
220,432
230,492
240,243
250,305
260,169
270,293
280,253
290,343
300,263
310,163
320,164
330,125
340,223
350,91
360,94
370,102
380,56
390,76
400,54
410,15
420,14
430,15
440,31
450,23
460,24
470,62
480,111
490,146
500,186
510,206
520,337
530,262
540,266
550,223
560,251
570,309
580,306
590,398
600,405
610,392
620,457
630,447
640,261
650,266
660,400
670,520
680,776
690,2028
700,4066
710,4765
720,4
730,14
740,9
780,1
1010,1
1020,1
1120,6
1130,4
1140,5
1150,3
1160,8
1170,2
1180,6
1190,1
1200,1
1220,1
1230,2
1240,4
1250,1
1260,2
1270,1
1280,1
1290,1
1330,3
1350,9
1360,1
1370,2
1380,1
1390,1
1400,2
1440,3
1450,2
1480,6
1490,8
1500,7
1510,3
1520,14
1530,18
1540,61
