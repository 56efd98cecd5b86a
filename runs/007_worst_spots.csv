rail,x_um,y_um,drop_mv
VDD,6.4,79.7,3.95
VDD,37.7,41.3,3.83
VDD,149.1,44.6,3.74
VDD,6.8,69.4,3.56
VDD,11.2,86.1,3.28
VSS,26.6,11.5,4.97
VSS,37.7,41.6,4.49
VSS,26.6,39.1,4.34
VSS,15.8,22.7,4.17
VSS,67.1,198.7,3.99
