# ==============================================================================
# pge_top.toml    Top level sign-off configuration
# ==============================================================================

include = "signoff/pge_top.limits.toml"
design  = "designs/pge_top.json"

# Partition views; CI points this at the views of the placed partition
[vars]
bank_views = "build/flow/pge_bank/views"

[files]
synth = "build/flow/pge_top/1_synth.v"
odb   = "build/flow/pge_top/6_final.odb"
gds   = "build/flow/pge_top/6_final.gds"

# Hardened partition
[[macro]]
name = "pge_bank"
lef  = "$bank_views/pge_bank.lef"
gds  = "build/flow/pge_bank/6_final.gds"
lib  = { slow = "$bank_views/pge_bank_slow.lib", typical = "$bank_views/pge_bank_typical.lib", fast = "$bank_views/pge_bank_fast.lib" }

# Clock port driver
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

# Reset input, registered at the south edge
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.5]

# Scan ports carry no functional data
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Scan ports while shifting, a third of the 10 ns period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Stream ports in shift mode keep the tightest functional budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Drivers and loads of every other port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 2

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pge_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pge_top.shift.sdc"]

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties the top's own scan_out bits low"
