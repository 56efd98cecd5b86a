# glomma_cdp_tlb2k: the specification's limits for the derivative with a
# 2,048-entry TLB (256 sets in two 256x256 macros), at the 1,200 MHz speed
# grade. Its clocks, modes and port budgets are those of glomma_cdp_rect, and
# its pins sit on the same edges. The outline is added at RTL freeze.
kind = "block"
kit = "asap7"

# planned size: a ceiling at twice the estimate of about 57,000 cells
cells = 114000

[limits]
# static IR drop of 3% per rail at 1.25 times the power-virus power,
# judged at the virus power itself: 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# macro power for IR analysis, in mW for each instance: the 1,060 MHz
# grade's figures scaled by 943 / 833 and rounded up; the 256x256 is
# counted at 2.5 mW at 1,060 MHz, the 64x256's 2.0 mW with a quarter
# added for its longer bitlines
macro_mw.fakeram7_256x256 = 2.84
macro_mw.fakeram7_128x64 = 1.70
macro_mw.fakeram7_256x32 = 1.14
macro_mw.fakeram7_256x34 = 1.14

# clocks: the divided control clock first, so that its own entry binds
[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# west edge: fill observation
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# north edge, east half: demand monitor and prefetch requests
[[timing.port]]
name = "dmd_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# south edge: TLB request and response, control port, clock phase, test
[[timing.port]]
name = "tlb_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.755]

[[timing.port]]
name = "ctrl_phase"
modes = ["func"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# nine macros at the specification's sizes: 3 x 256x32, 2 x 128x64, 2 x 256x256, 2 x 256x34
[[goal]]
figure = "macro_area_um2"
min = 8111.7

# throughput: one fill scanned and one prefetch issued per cycle, from the sustained workload
[[goal]]
figure = "bench_fills_per_kcycle"
min = 1000

[[goal]]
figure = "bench_prefetches_per_kcycle"
min = 1000

# fill-to-request latency without contention, in cycles as for the 1,060 MHz grade
[[goal]]
figure = "bench_fill_to_request_cycles"
max = 11
