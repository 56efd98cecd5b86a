# glomma_cdp: sign-off of the implementation
include = ["signoff/glomma_cdp.limits.toml", "signoff/glomma_cdp.bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/glomma_cdp.v"
def = "build/flow/results/asap7/glomma_cdp/main/6_final.def"
gds = "build/flow/results/asap7/glomma_cdp/main/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/kit/fakeram7_64x256.lib", typical = "build/kit/fakeram7_64x256.lib", fast = "build/kit/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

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
