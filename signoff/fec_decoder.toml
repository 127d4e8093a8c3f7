# ------------------------------------------------------------------
# fec_decoder.toml  top-level sign-off configuration
# ------------------------------------------------------------------

# The limits, and the feed points that make decoder-bumps writes
include = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.bumps.toml"]
design  = "design.json"

# The top is 18,000 cells and four partitions: its tools get four times
# the usual time-outs
patience = 4

[files]
synth = "build/fec_decoder/1_synth.v"
odb   = "build/fec_decoder/6_final.odb"
gds   = "build/fec_decoder/6_final.gds"

# ---- Modes --------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fec_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_decoder.shift.sdc"]

# ---- Macros -------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Hardened partition, four instances
[[macro]]
name = "fec_iteration"
lef  = "build/views/fec_iteration.lef"
gds  = "build/fec_iteration/6_final.gds"
lib  = { slow = "build/views/fec_iteration_SS.lib", typical = "build/views/fec_iteration_TT.lib", fast = "build/views/fec_iteration_FF.lib" }

# ---- Scan ---------------------------------------------------------

# Scan flops and the top's own chains are added by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---- Clock-domain crossings ---------------------------------------
# Specification, sections 3.3 (Resets) and 4.2 (Receive FIFO). The
# top bit of the binary write pointer is the Gray count's top bit, and
# synthesis keeps one register for both.

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.write_gray", "u_rx_fifo.write_binary[7]", "u_rx_fifo.write_state[2]", "u_rx_fifo.read_state"]
reason = "The FIFO's Gray write pointer and the reset handshake's flags, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.flag_store"]
to     = ["u_rx_fifo.read_sor", "u_rx_fifo.read_type"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_reset.stages"]
modes  = ["func"]
reason = "Asynchronous assertion, release through the receive domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stages", "u_core_reset_east.stages"]
modes  = ["func"]
reason = "Asynchronous assertion, release through the core domain's two-stage synchronizers"
