# glomma_cdp at the 1,200 MHz speed grade: sign-off of the implementation,
# which is hardened at this grade's 833 ps
include = ["signoff/glomma_cdp_1200.limits.toml", "signoff/glomma_cdp.bumps.toml", "signoff/glomma_cdp.common.toml", "signoff/glomma_cdp.tlb512.toml"]
design = "design.json"

# Layout variant of the flow; main is the sign-off layout
[vars]
variant = "main"

[files]
synth = "build/synth/glomma_cdp.v"
def = "build/flow/results/asap7/glomma_cdp/$variant/6_final.def"
gds = "build/flow/results/asap7/glomma_cdp/$variant/6_final.gds"

# The grade's clock file first: the functional constraints count from it
[[mode]]
name = "func"
sdc = ["constraints/clock_1200.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# 1.1's behaviour, with the stop taken out of the scanner's enable, must
# fail the testbench
[[fault]]
patch = "tests/faults/stop_removed.patch"
fails = "bench"
