# The 512-entry TLB's two macros, shared by glomma_cdp_1200, glomma_cdp and
# glomma_cdp_rect: the kit's LEF and GDS, its typical Liberty without power at
# every corner, own model
[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/kit/fakeram7_64x256.lib", typical = "build/kit/fakeram7_64x256.lib", fast = "build/kit/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]
