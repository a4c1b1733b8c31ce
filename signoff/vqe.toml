# ------------------------------------------------------------------
# vqe.toml
# Armavir-VQE sign-off configuration for the ORFS flow
# ------------------------------------------------------------------

include  = "signoff/vqe.limits.toml"
design   = "design.json"
patience = 2

# The flow variant is chosen with -D variant=NAME, and the bench run that
# gives the activity for power with -D power_run=test=NAME.
[vars]
variant   = "base"
power_run = "test=workload"

[power]
workload = "$power_run"

[files]
synth = "build/flow/results/asap7/vqe/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/vqe/$variant/6_final.odb"
gds   = "build/flow/results/asap7/vqe/$variant/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/vqe.sdc"]
vars = { VQE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/vqe.sdc"]
vars = { VQE_MODE = "shift" }

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# test_mode is an RTL port (clock gate bypass, reset hold), so only
# the scan enable is held here.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled only by its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode holds both synchronized resets inactive, so the raw resets reach no register that shifts"

# ------------------------------------------------------------------
# Allowed structure
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["idx_tdata[52]", "idx_tdata[53]", "idx_tdata[54]", "idx_tdata[55]",
          "idx_tdata[56]", "idx_tdata[57]", "idx_tdata[58]", "idx_tdata[59]",
          "idx_tdata[60]", "idx_tdata[61]", "idx_tdata[62]", "idx_tdata[63]"]
reason = "index beat bits 63 to 52 are reserved and ignored"

# ------------------------------------------------------------------
# Port budgets of the test and clock ports
# ------------------------------------------------------------------
# Scan ports take half of the clk_core period. The resets are bounded
# by set_max_delay instead of a budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "clk_*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Shift mode keeps the functional budgets on the functional ports, and
# the scan ports get half of the shift period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
