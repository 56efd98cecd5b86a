# glomma_cdp 1.2: sign-off of the metal-only change on the 1.1 layout
include = ["signoff/glomma_cdp.limits.toml", "signoff/glomma_cdp.bumps.toml", "signoff/glomma_cdp.common.toml"]
name = "glomma_cdp-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/glomma_cdp.v"
def = "build/flow/results/asap7/glomma_cdp/eco/6_final.def"
gds = "build/flow/results/asap7/glomma_cdp/eco/6_final.gds"

# The change's exception, a two-cycle path from the memory test's result
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The change connects spare cells and routes their nets on the lower
# metals. Every other mask of the 1.1 layout stays as it is.
[frozen]
start = "build/flow/results/asap7/glomma_cdp/main/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change: the 1.1 cells, tree, pins and upper masks are kept"

# no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# 1.1's behaviour, with the stop taken out of the scanner's enable, must
# fail the patched testbench
[[fault]]
patch = "tests/faults/stop_removed.patch"
fails = "bench"
