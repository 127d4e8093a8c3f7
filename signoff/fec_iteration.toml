# ------------------------------------------------------------------
# fec_iteration.toml  iteration partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/fec_iteration.limits.toml"
design  = "designs/fec_iteration.json"

[files]
synth = "build/fec_iteration/1_synth.v"
odb   = "build/fec_iteration/6_final.odb"
gds   = "build/fec_iteration/6_final.gds"

# ---- Modes --------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fec_iteration.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_iteration.shift.sdc"]

# ---- Macros -------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ---- Scan ---------------------------------------------------------

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
