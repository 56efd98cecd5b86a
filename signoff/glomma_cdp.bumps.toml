# Bump map of the 200 x 200 um outline
[power]
sources.VDD = [["M9", 29.000, 25.000], ["M9", 29.000, 125.000], ["M9", 79.000, 75.000], ["M9", 79.000, 175.000], ["M9", 129.000, 25.000], ["M9", 179.000, 75.000]]
sources.VSS = [["M9", 21.000, 75.000], ["M9", 21.000, 175.000], ["M9", 71.000, 25.000], ["M9", 71.000, 125.000], ["M9", 121.000, 75.000], ["M9", 171.000, 25.000]]
