rail,x_um,y_um,drop_mv
VDD,37.31,49.41,3.76
VDD,10.42,78.03,3.23
VDD,5.67,85.05,3.11
VDD,7.40,70.47,3.07
VDD,25.89,58.59,2.98
VSS,26.56,11.52,4.84
VSS,26.56,39.12,4.25
VSS,37.31,49.68,3.98
VSS,67.04,198.72,3.82
VSS,18.12,24.84,3.80
