# ----------------------------------------------------------------------
# pennar_jma_1600.limits.toml   Limits of the 1.6 GHz grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# 1.6 GHz grade, with every other limit as at 1.41 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.625
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "reg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.150]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Functional ports keep their budgets in both modes, since the tester
# holds them while the chains shift. The outside delays stay as at
# 1.41 GHz, since the neighbours' places set them.

# Tap stream, equalizer array abutting on the west
[[timing.port]]
name      = "tap_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

# Result stream, performance monitor across the die
[[timing.port]]
name      = "res_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Register port on the port clock
[[timing.port]]
name     = "reg_req"
modes    = ["func", "shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name     = "reg_we"
modes    = ["func", "shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name     = "reg_addr*"
modes    = ["func", "shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name     = "reg_wdata*"
modes    = ["func", "shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name      = "reg_ack"
modes     = ["func", "shift"]
output_ns = [0.0, 2.25]

[[timing.port]]
name      = "reg_rdata*"
modes     = ["func", "shift"]
output_ns = [0.0, 2.25]

# Scan ports at the 100 MHz shift clock
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# SRAM power at full access, for static IR analysis
[power.macro_mw]
fakeram7_64x21  = 2.0
fakeram7_64x28  = 2.0
fakeram7_128x64 = 3.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained throughput, cycles per snapshot at four FFT pipelines
[[goal]]
figure = "bench_snapshot_cycles"
max    = 64

# The outline of releases 1.0 and 1.1, so that the grade drops into the
# same place at the top (core 222.480 x 139.050 um, die 224.640 x 141.210 um)
[[goal]]
figure = "die_area_um2"
max    = 31721.5
