slack_from_ps,endpoints
-30,1
-20,6
-10,73
0,224
10,431
20,316
30,207
40,286
50,289
60,311
70,217
80,204
90,128
100,295
110,318
120,387
130,214
140,258
150,206
160,212
170,153
180,198
190,163
200,151
210,95
220,149
230,113
240,191
250,184
260,149
270,224
280,257
290,248
300,263
310,334
320,465
330,147
340,212
350,125
360,65
370,84
380,141
390,71
400,120
410,78
420,28
430,19
440,22
450,43
460,31
470,50
480,122
490,128
500,196
510,267
520,479
530,397
540,189
550,272
560,222
570,245
580,351
590,239
600,230
610,211
620,708
630,618
640,218
650,219
660,366
670,478
680,907
690,2258
700,4574
710,3921
720,10
730,10
740,16
780,1
880,1
1020,2
1030,1
1040,1
1050,2
1070,1
1080,2
1090,3
1100,4
1110,2
1120,3
1130,6
1140,4
1150,14
1160,1
1170,1
1180,2
1200,3
1210,1
1230,2
1240,1
1250,1
1260,1
1340,2
1350,1
1380,2
1400,1
1410,2
1420,3
1430,1
1450,3
1460,3
1470,3
1480,1
1490,1
1500,3
1510,4
1520,13
1530,32
1540,57
