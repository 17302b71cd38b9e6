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

# Port budgets, the envelope of the groups derived from the placed top
[[timing.port]]
name      = "*"
input_ns  = [0.075, 0.400]
output_ns = [0.075, 0.290]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Request bits 30:25 are sent as 0 (Interface, section 8)
[[allow]]
what   = "constant_output"
names  = ["lane_req_data[25]", "lane_req_data[26]", "lane_req_data[27]",
          "lane_req_data[28]", "lane_req_data[29]", "lane_req_data[30]"]
reason = "the zero field of a crossbar request is a constant of the interface"
