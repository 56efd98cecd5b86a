# glomma_cdp_rect: the derivative with the rectangular outline, the same
# netlist as glomma_cdp_1200 laid out in a rectangle, at 833 ps
include = ["signoff/glomma_cdp_rect.limits.toml", "signoff/glomma_cdp_rect.bumps.toml", "signoff/glomma_cdp.common.toml", "signoff/glomma_cdp.tlb512.toml"]
design = "design.json"

# Layout variant of the flow; rect is the derivative's sign-off layout
[vars]
variant = "rect"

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
