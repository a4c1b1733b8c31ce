# ------------------------------------------------------------------
# vqe.toml
# Armavir-VQE sign-off configuration for the ORFS flow
# ------------------------------------------------------------------

include  = "signoff/vqe.limits.toml"
design   = "design.json"
patience = 2

# clk_cfg is clk_core divided by two outside the block, with rising edges
# aligned, so the register file and the core are one synchronous system.
related_clocks = [["clk_cfg", "clk_core"]]

# The flow variant is chosen with -D variant=NAME, and the bench run that
# gives the activity for power with -D power_run=test=NAME, its window
# with -D power_from=FIGURE and -D power_to=FIGURE.
[vars]
variant    = "base"
power_run  = "test=workload"
power_from = "workload_start_ns"
power_to   = "workload_end_ns"

# Power is measured over the run's steady window, which each power run
# marks with FIGURE lines: the codebook and activation loads before it are
# not part of the condition that the run stands for.
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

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
# test_mode is an RTL port that only selects the bypass of the two
# reset synchronizers, so only the scan enable is held here. scan_en
# also drives every clock gate's test enable in the RTL, and at 0
# leaves each gate on its functional enable.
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
reason = "with test_mode high each synchronized reset follows its reset input, which the test procedure changes only in shift cycles away from capture, and the shift mode times both inputs as scan inputs of their own clocks"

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

[[allow]]
what   = "constant_output"
names  = ["res_tdata[34]", "res_tdata[35]", "res_tdata[36]", "res_tdata[37]", "res_tdata[38]", "res_tdata[39]", "res_tdata[40]", "res_tdata[41]", "res_tdata[42]", "res_tdata[43]", "res_tdata[44]", "res_tdata[45]", "res_tdata[46]", "res_tdata[47]"]
reason = "result beat bits 47 to 34 are reserved and always zero"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
          "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "CTRL is the only writable register and holds bits 5 to 0, so the upper write data bytes and their strobes are not read"

# ------------------------------------------------------------------
# Port budgets of the test and clock ports
# ------------------------------------------------------------------
# Scan ports take half of the clk_core period. In the functional mode
# the resets are bounded by set_max_delay instead of a budget.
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
# the scan ports and the resets get half of the shift period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Faults in the own checks
# ------------------------------------------------------------------
# Each fault damages one built file with a short script or patches the
# RTL, so no flow stage runs again. The power fault repeats the three
# power runs on its copy and takes about 15 minutes.
[[fault]]
name    = "scan_link_cut"
build   = "openroad -python -exit tests/faults/scan_cut_link.py build/flow/results/asap7/vqe/base/6_final.odb"
command = "make scan-check-final NUM_CORES=2"
says    = "FAIL scan_shift: chain trace found errors"
needs   = ["build/flow/results/asap7/vqe/base/6_final.odb"]
release = true

[[fault]]
name    = "reset_result_count"
patch   = "tests/faults/reset_result_count.patch"
command = "make xcheck NUM_CORES=2"
says    = "ERROR res_tvalid: expected 0 or 1 after reset"
release = true

[[fault]]
name    = "index_late_head"
patch   = "tests/faults/index_late_head.patch"
command = "make latency-check NUM_CORES=2"
says    = "FAIL latency_check: latency not met"
release = true

[[fault]]
name    = "power_gate_open"
build   = "openroad -python -exit tests/faults/power_gate_open.py build/flow/results/asap7/vqe/base/6_final.odb"
command = "make power-ratio NUM_CORES=2"
says    = "FAIL idle:"
needs   = ["build/flow/results/asap7/vqe/base/6_final.odb"]
release = true

[[fault]]
name    = "slvt_swap"
build   = "openroad -python -exit tests/faults/slvt_swap.py build/flow/results/asap7/vqe/base/6_final.odb"
command = "make slvt-share"
says    = "FAIL slvt_share: SLVT share"
needs   = ["build/flow/results/asap7/vqe/base/6_final.odb"]
release = true

[[fault]]
name    = "clock_cfg_delay"
build   = "openroad -python -exit tests/faults/clock_cfg_delay.py build/flow/results/asap7/vqe/base/6_final.odb"
command = "make clock-report NUM_CORES=2"
says    = "clock_report: FAIL clk_cfg - clk_core at the register file"
needs   = ["build/flow/results/asap7/vqe/base/6_final.odb",
           "build/flow/results/asap7/vqe/base/6_final.spef"]
release = true

[[fault]]
name    = "macro_turned"
build   = "openroad -python -exit tests/faults/macro_turned.py build/flow/results/asap7/vqe/base/3_place.odb"
command = "openroad -python -exit scripts/check_floorplan.py --floorplan build/flow/results/asap7/vqe/base/2_floorplan.odb --placed build/flow/results/asap7/vqe/base/3_place.odb --config flow/config.mk"
says    = "FAIL macro orientation"
needs   = ["build/flow/results/asap7/vqe/base/2_floorplan.odb",
           "build/flow/results/asap7/vqe/base/3_place.odb"]
release = true

[[fault]]
name    = "views_pin_shift"
build   = "bash tests/faults/views_pin_shift.sh"
command = "make views-check NUM_CORES=2"
says    = "ring bits do not meet at the shared edge"
needs   = ["build/views/*", "build/signoff/base/report.json"]
release = true
