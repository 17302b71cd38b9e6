# ==============================================================================
# pge_bank.limits.toml    Bank partition sign-off limits
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned 26,000 cells, bound at twice that
cells = 52000

# Partition share of the 3% static drop
[limits]
ir_drop_pct = 0.5

# Partition owns M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# SRAM power for IR, read every cycle
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 1.8

# Core clock, 1.0 GHz at SS
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline: 54% +-2 points of the routed cells, taps and SRAMs, with the
# 1.08 um core margin. The upper bound is that of the cell area at RTL freeze
# (13,620 um2); the lower bound admits the outline of a partition whose cell
# area falls by the 9,786 hold buffers on its scan inputs (about 12,760 um2)
[[goal]]
figure = "die_area_um2"
min    = 23400
max    = 26900
