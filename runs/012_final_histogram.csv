slack_from_ps,endpoints
10,6
20,161
30,161
40,216
50,325
60,497
70,490
80,495
90,543
100,395
110,383
120,307
130,212
140,226
150,180
160,137
170,178
180,139
190,237
200,179
210,211
220,337
230,404
240,705
250,589
260,275
270,136
280,90
290,166
300,83
310,159
320,116
330,75
340,27
350,22
360,49
370,56
380,57
390,26
400,12
410,18
420,14
430,44
440,68
450,34
460,51
470,104
480,241
490,407
500,408
510,366
520,313
530,289
540,247
550,234
560,211
570,251
580,277
590,392
600,482
610,404
620,293
630,257
640,253
650,338
660,406
670,705
680,1487
690,3255
700,4278
710,1793
720,4
730,27
740,3
980,1
1040,1
1060,1
1090,2
1100,1
1120,3
1130,1
1140,1
1150,12
1160,7
1170,2
1180,4
1190,4
1200,3
1210,7
1220,4
1250,1
1290,2
1300,2
1310,2
1340,1
1450,1
1470,1
1480,2
1500,3
1510,5
1520,25
1530,22
1540,63
