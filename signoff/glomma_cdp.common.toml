# glomma_cdp: the parts of sign-off that every level shares: the three
# macro kinds outside the TLB, resets, scan, power workload and unread inputs.
# The TLB's macros are in each level's own files.

# SRAM macros: the kit's LEF and GDS, its typical Liberty without power at
# every corner, own models
[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/kit/fakeram7_256x32.lib", typical = "build/kit/fakeram7_256x32.lib", fast = "build/kit/fakeram7_256x32.lib" }
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { slow = "build/kit/fakeram7_256x34.lib", typical = "build/kit/fakeram7_256x34.lib", fast = "build/kit/fakeram7_256x34.lib" }
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/kit/fakeram7_128x64.lib", typical = "build/kit/fakeram7_128x64.lib", fast = "build/kit/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv"]

# Resets: asynchronous pins, each into a two-flop synchronizer of its own
# domain. In the shift mode they are ordinary inputs with a port budget.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to both clocks"

# Scan chains are stitched in the layout, on ports that the RTL declares
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains stitched after placement; scan_en low is the functional mode"

[power]
workload = "test=workload"

# Input bits that the function does not need
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are words, so the byte address bits within a word are not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
         "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
         "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
         "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register has a writable bit above bit 15"

[[allow]]
what = "unread_input"
names = ["fill_paddr[0]", "fill_paddr[1]", "fill_paddr[2]", "fill_paddr[3]", "fill_paddr[4]",
         "fill_paddr[5]"]
reason = "bits 5:0 of the fill's physical address are zero in a 64-byte line"

[[allow]]
what = "unread_input"
names = ["fill_data[0]", "fill_data[1]", "fill_data[2]", "fill_data[3]", "fill_data[4]",
         "fill_data[5]", "fill_data[64]", "fill_data[65]", "fill_data[66]", "fill_data[67]",
         "fill_data[68]", "fill_data[69]", "fill_data[128]", "fill_data[129]", "fill_data[130]",
         "fill_data[131]", "fill_data[132]", "fill_data[133]", "fill_data[192]", "fill_data[193]",
         "fill_data[194]", "fill_data[195]", "fill_data[196]", "fill_data[197]", "fill_data[256]",
         "fill_data[257]", "fill_data[258]", "fill_data[259]", "fill_data[260]", "fill_data[261]",
         "fill_data[320]", "fill_data[321]", "fill_data[322]", "fill_data[323]", "fill_data[324]",
         "fill_data[325]", "fill_data[384]", "fill_data[385]", "fill_data[386]", "fill_data[387]",
         "fill_data[388]", "fill_data[389]", "fill_data[448]", "fill_data[449]", "fill_data[450]",
         "fill_data[451]", "fill_data[452]", "fill_data[453]"]
reason = "a pointer word's bits 5:0 are the byte within the target line, which a line prefetch does not need"

[[allow]]
what = "unread_input"
names = ["fill_vpage[0]", "fill_vpage[1]", "fill_vpage[2]", "fill_vpage[3]", "fill_vpage[4]",
         "fill_vpage[5]", "fill_vpage[6]", "fill_vpage[7]", "fill_vpage[8]", "fill_vpage[9]",
         "fill_vpage[10]", "fill_vpage[11]", "fill_vpage[12]", "fill_vpage[13]", "fill_vpage[14]",
         "fill_vpage[15]", "fill_vpage[16]", "fill_vpage[17]", "fill_vpage[18]", "fill_vpage[19]",
         "fill_vpage[20]", "fill_vpage[21]", "fill_vpage[22]", "fill_vpage[23]"]
reason = "the scanner compares only bits 47:36 of the line's virtual address, which are fill_vpage[35:24]"

[[allow]]
what = "unread_input"
names = ["dmd_line[29]", "dmd_line[30]", "dmd_line[31]", "dmd_line[32]", "dmd_line[33]"]
reason = "the recent-prefetch table keeps a 20-bit partial tag, line bits 28:9"
