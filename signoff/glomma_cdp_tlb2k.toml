# glomma_cdp_tlb2k: the derivative with a 2,048-entry TLB (256 sets in two
# 256x256 macros), its own netlist and layout at 833 ps. Its ports, clocks,
# modes and budgets are those of glomma_cdp_rect.
include = ["signoff/glomma_cdp_tlb2k.limits.toml", "signoff/glomma_cdp_tlb2k.bumps.toml", "signoff/glomma_cdp.common.toml"]
design = "design_tlb2k.json"

# Layout variant of the flow
[vars]
variant = "tlb2k"

[files]
synth = "build/synth_tlb2k/glomma_cdp_tlb2k.v"
def = "build/flow/results/asap7/glomma_cdp/$variant/6_final.def"
gds = "build/flow/results/asap7/glomma_cdp/$variant/6_final.gds"

# The TLB's two 256x256 macros: the kit's LEF and GDS, its typical Liberty
# without power at every corner, and the bench's own model, which takes the
# memory test's planted faults
[[macro]]
name = "fakeram7_256x256"
lib = { slow = "build/kit/fakeram7_256x256.lib", typical = "build/kit/fakeram7_256x256.lib", fast = "build/kit/fakeram7_256x256.lib" }
model = ["tb/macros/fakeram7_256x256.sv"]

# The grade's clock file first: the functional constraints count from it
[[mode]]
name = "func"
sdc = ["constraints/clock_1200.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
