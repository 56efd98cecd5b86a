# glomma_cdp at the 1,060 MHz speed grade: sign-off of the same layout,
# hardened at the 1,200 MHz grade, at this grade's 943 ps
include = ["signoff/glomma_cdp.limits.toml", "signoff/glomma_cdp.bumps.toml", "signoff/glomma_cdp.common.toml", "signoff/glomma_cdp.tlb512.toml"]
design = "design_1060.json"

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
sdc = ["constraints/clock_1060.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
