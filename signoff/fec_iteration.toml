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

# ---- Ports ---------------------------------------------------------

# Spine budget: 460 ps of each port cycle lies outside the partition
[[timing.port]]
name     = ["core_rst_n", "in_*", "cfg_*"]
modes    = ["func"]
input_ns = [0.0, 0.46]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name      = ["out_*", "cnt_*"]
modes     = ["func"]
output_ns = [0.0, 0.46]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Test ports, and every port in scan shift: half the period each way
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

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

# ---- Allowed structure ---------------------------------------------

# The partition counts the beats of each row itself; in_sor, start of
# row, is only checked against that count by an assertion in the RTL.
# scan_mode is declared on the partition as at the top, for the top's
# reset bypass, and has no use inside the partition.
[[allow]]
what   = "unread_input"
names  = ["in_sor", "scan_mode"]
reason = "in_sor is checked against the partition's own beat count by an RTL assertion only; scan_mode is a scan port with no use inside the partition"
