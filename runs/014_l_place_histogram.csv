slack_from_ps,endpoints
10,1
20,4
30,39
40,184
50,452
60,521
70,506
80,502
90,365
100,453
110,405
120,314
130,206
140,196
150,202
160,149
170,164
180,182
190,148
200,109
210,119
220,246
230,233
240,334
250,420
260,699
270,380
280,159
290,92
300,108
310,89
320,248
330,105
340,126
350,139
360,106
370,56
380,54
390,41
400,38
410,59
420,19
430,43
440,72
450,37
460,46
470,75
480,52
490,69
500,176
510,331
520,356
530,274
540,273
550,263
560,397
570,243
580,212
590,312
600,274
610,244
620,748
630,455
640,208
650,274
660,418
670,468
680,829
690,2024
700,4033
710,4792
720,5
730,29
740,3
780,1
940,1
970,1
1110,1
1120,2
1130,1
1140,9
1150,6
1160,6
1170,4
1180,3
1190,2
1200,2
1210,9
1220,5
1230,2
1240,1
1290,1
1300,2
1310,1
1320,2
1350,1
1360,1
1370,1
1380,1
1410,1
1420,2
1430,3
1440,2
1450,2
1470,2
1480,1
1490,5
1500,2
1510,3
1520,18
1530,20
1540,66
