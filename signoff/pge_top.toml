# ==============================================================================
# pge_top.toml    Top level sign-off configuration
# ==============================================================================

include = "signoff/pge_top.limits.toml"
design  = "designs/pge_top.json"

[files]
synth = "build/flow/pge_top/1_synth.v"
odb   = "build/flow/pge_top/6_final.odb"
gds   = "build/flow/pge_top/6_final.gds"

# Hardened partition
[[macro]]
name = "pge_bank"
lef  = "build/flow/pge_bank/views/pge_bank.lef"
gds  = "build/flow/pge_bank/6_final.gds"
lib  = { slow = "build/flow/pge_bank/views/pge_bank_slow.lib", typical = "build/flow/pge_bank/views/pge_bank_typical.lib", fast = "build/flow/pge_bank/views/pge_bank_fast.lib" }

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
