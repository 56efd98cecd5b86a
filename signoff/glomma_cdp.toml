# glomma_cdp: sign-off of the implementation
include = ["signoff/glomma_cdp.limits.toml", "signoff/glomma_cdp.bumps.toml", "signoff/glomma_cdp.common.toml"]
design = "design.json"

# Layout variant of the flow; main is the sign-off layout
[vars]
variant = "main"

[files]
synth = "build/synth/glomma_cdp.v"
def = "build/flow/results/asap7/glomma_cdp/$variant/6_final.def"
gds = "build/flow/results/asap7/glomma_cdp/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
