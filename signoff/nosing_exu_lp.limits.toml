# ============================================================================
# nosing_exu_lp.limits.toml: sign-off limits of the low-power revision
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000          # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0       # static drop per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.176  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5    # 400 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# ============================================================================
# Port budgets
# ============================================================================

# decoded ops in, credits out
[[timing.port]]
name      = ["fe*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["redirect*", "complete*"]
modes     = ["func"]
output_ns = [0.0, 0.590]

# LSU requests and load returns
[[timing.port]]
name      = ["lsu*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# AHB-Lite and status, half the hclk period
[[timing.port]]
name       = ["h*", "status_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Throughput and latency of the workload run
# ============================================================================

[[goal]]
figure = "bench_int_ops_per_cycle"
min    = 1.98

[[goal]]
figure = "bench_fp_adds_per_cycle"
min    = 0.98

[[goal]]
figure = "fp_mul_rate_per_pass"
value  = "bench_fp_muls_per_cycle * bench_multiply_passes"
min    = 0.98

[[goal]]
figure = "bench_fp_muls_per_cycle"
min    = 0.32           # 18 columns, three passes

[[goal]]
figure = "bench_branch_redirect_cycles"
max    = 6

# load data on the port to the E cycle of a dependent address op, with
# EARLY_DIS clear and set
[[goal]]
figure = "bench_load_to_address_cycles"
max    = 2

[[goal]]
figure = "bench_load_to_address_disabled_cycles"
min    = 3
max    = 3

# ============================================================================
# Outline of the 850 MHz block, for a drop-in
# ============================================================================

# die of 174.474 x 134.730 um, from 52% starting utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max    = 23507.0

# ============================================================================
# Power at TT on the workload run
# ============================================================================

# the metal-only revision drew 136.2 mW with every macro clock ungated
[[goal]]
figure = "power_mw"
max    = 80.0
