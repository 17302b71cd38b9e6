# ==============================================================================
# pge_top.limits.toml    Top level sign-off limits
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned 17,000 own cells, bound at twice that
cells = 34000

# Top share of the 3% static drop
[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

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

# West edge, point ingest
[[timing.port]]
name      = "ingest_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# North edge, queries from the sampler
[[timing.port]]
name      = "query_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

# East edge, grouped output
[[timing.port]]
name      = "group_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Sustained lane throughput, within 5% of 240/MACs cycles per neighbor
[[goal]]
figure = "lane_throughput_ratio"
value  = "bench_lane_cycles_per_neighbor * bench_macs_per_lane / 240.0"
max    = 1.05

# Outline at RTL freeze: four partitions and three 10 um channels wide, two
# partitions and the spine high, at about 1.6:1
[[goal]]
figure = "die_area_um2"
max    = 280000
