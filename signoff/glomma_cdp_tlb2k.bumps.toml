# Written by make bump-map LEVEL=glomma_cdp_tlb2k from the flow's bump map of the tlb2k layout
# Bump map of the 239.22 x 159.30 um outline
[power]
sources.VDD = [["M9", 20.375, 20.375], ["M9", 20.375, 26.625], ["M9", 20.375, 32.875], ["M9", 26.625, 20.375], ["M9", 26.625, 26.625], ["M9", 26.625, 32.875], ["M9", 32.875, 20.375], ["M9", 32.875, 26.625], ["M9", 32.875, 32.875], ["M9", 20.375, 120.375], ["M9", 20.375, 126.625], ["M9", 20.375, 132.875], ["M9", 26.625, 120.375], ["M9", 26.625, 126.625], ["M9", 26.625, 132.875], ["M9", 32.875, 120.375], ["M9", 32.875, 126.625], ["M9", 32.875, 132.875], ["M9", 70.375, 70.375], ["M9", 70.375, 76.625], ["M9", 70.375, 82.875], ["M9", 76.625, 70.375], ["M9", 76.625, 76.625], ["M9", 76.625, 82.875], ["M9", 82.875, 70.375], ["M9", 82.875, 76.625], ["M9", 82.875, 82.875], ["M9", 120.375, 20.375], ["M9", 120.375, 26.625], ["M9", 120.375, 32.875], ["M9", 126.625, 20.375], ["M9", 126.625, 26.625], ["M9", 126.625, 32.875], ["M9", 132.875, 20.375], ["M9", 132.875, 26.625], ["M9", 132.875, 32.875], ["M9", 120.375, 120.375], ["M9", 120.375, 126.625], ["M9", 120.375, 132.875], ["M9", 126.625, 120.375], ["M9", 126.625, 126.625], ["M9", 126.625, 132.875], ["M9", 132.875, 120.375], ["M9", 132.875, 126.625], ["M9", 132.875, 132.875], ["M9", 170.375, 70.375], ["M9", 170.375, 76.625], ["M9", 170.375, 82.875], ["M9", 176.625, 70.375], ["M9", 176.625, 76.625], ["M9", 176.625, 82.875], ["M9", 182.875, 70.375], ["M9", 182.875, 76.625], ["M9", 182.875, 82.875], ["M9", 220.375, 20.375], ["M9", 220.375, 26.625], ["M9", 220.375, 32.875], ["M9", 226.625, 20.375], ["M9", 226.625, 26.625], ["M9", 226.625, 32.875], ["M9", 232.875, 20.375], ["M9", 232.875, 26.625], ["M9", 232.875, 32.875], ["M9", 220.375, 120.375], ["M9", 220.375, 126.625], ["M9", 220.375, 132.875], ["M9", 226.625, 120.375], ["M9", 226.625, 126.625], ["M9", 226.625, 132.875], ["M9", 232.875, 120.375], ["M9", 232.875, 126.625], ["M9", 232.875, 132.875]]
sources.VSS = [["M9", 17.250, 67.250], ["M9", 17.250, 73.500], ["M9", 17.250, 79.750], ["M9", 23.500, 67.250], ["M9", 23.500, 73.500], ["M9", 23.500, 79.750], ["M9", 29.750, 67.250], ["M9", 29.750, 73.500], ["M9", 29.750, 79.750], ["M9", 67.250, 17.250], ["M9", 67.250, 23.500], ["M9", 67.250, 29.750], ["M9", 73.500, 17.250], ["M9", 73.500, 23.500], ["M9", 73.500, 29.750], ["M9", 79.750, 17.250], ["M9", 79.750, 23.500], ["M9", 79.750, 29.750], ["M9", 67.250, 117.250], ["M9", 67.250, 123.500], ["M9", 67.250, 129.750], ["M9", 73.500, 117.250], ["M9", 73.500, 123.500], ["M9", 73.500, 129.750], ["M9", 79.750, 117.250], ["M9", 79.750, 123.500], ["M9", 79.750, 129.750], ["M9", 117.250, 67.250], ["M9", 117.250, 73.500], ["M9", 117.250, 79.750], ["M9", 123.500, 67.250], ["M9", 123.500, 73.500], ["M9", 123.500, 79.750], ["M9", 129.750, 67.250], ["M9", 129.750, 73.500], ["M9", 129.750, 79.750], ["M9", 167.250, 17.250], ["M9", 167.250, 23.500], ["M9", 167.250, 29.750], ["M9", 173.500, 17.250], ["M9", 173.500, 23.500], ["M9", 173.500, 29.750], ["M9", 179.750, 17.250], ["M9", 179.750, 23.500], ["M9", 179.750, 29.750], ["M9", 167.250, 117.250], ["M9", 167.250, 123.500], ["M9", 167.250, 129.750], ["M9", 173.500, 117.250], ["M9", 173.500, 123.500], ["M9", 173.500, 129.750], ["M9", 179.750, 117.250], ["M9", 179.750, 123.500], ["M9", 179.750, 129.750], ["M9", 217.250, 67.250], ["M9", 217.250, 73.500], ["M9", 217.250, 79.750], ["M9", 223.500, 67.250], ["M9", 223.500, 73.500], ["M9", 223.500, 79.750], ["M9", 229.750, 67.250], ["M9", 229.750, 73.500], ["M9", 229.750, 79.750]]
