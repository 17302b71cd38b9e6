# ==============================================================================
# pge_bank.toml    Bank partition sign-off configuration
# ==============================================================================

include = "signoff/pge_bank.limits.toml"
design  = "designs/pge_bank.json"

[files]
synth = "build/flow/pge_bank/1_synth.v"
odb   = "build/flow/pge_bank/6_final.odb"
gds   = "build/flow/pge_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pge_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pge_bank.shift.sdc"]

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

# Port budgets, first figures until they are derived from the placed top
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4
