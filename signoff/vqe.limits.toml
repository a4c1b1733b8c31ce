# ------------------------------------------------------------------
# vqe.limits.toml
# Armavir-VQE limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# The planned size is about 50,000 instances. The size check is held
# to twice that, because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power corner and SRAM power for the drop analysis
[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# ------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------
# Clocks, scan shift mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.010, 0.030]
# The register file may shift on clk_core, leaving clk_cfg undefined here
optional       = true

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------
[[timing.port]]
name      = "idx_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ld_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Sustained throughput on uniformly random indices, percent of peak
# ------------------------------------------------------------------
[[goal]]
figure = "bench_sustained_pct"
min    = 75.0

# ------------------------------------------------------------------
# Outline fixed at RTL freeze by the row pitch: die 183.3 by 122.9 um,
# 1.5:1 at 54% starting utilization
# ------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 22520.0
