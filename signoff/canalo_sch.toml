# -----------------------------------------------------------------------------
# canalo_sch.toml  Sign-off configuration of the flat block
# -----------------------------------------------------------------------------
include = "signoff/canalo_sch.limits.toml"
design = "design.json"

[files]
synth = "build/canalo_sch/1_synth.v"
odb   = "build/canalo_sch/7_final.odb"
gds   = "build/canalo_sch/7_final.gds"

# Macro models
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/canalo_sch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/canalo_sch_shift.sdc"]

# Clock-domain crossings
# The flat netlist names each register after the top-level net it drives.
[[crossing]]
scheme = "synchroniser"
from   = ["ring_req"]
reason = "Four-phase register request from the ring node into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ack", "core_busy"]
reason = "Acknowledge and core in-reset indication into the ring node's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["ring_addr", "ring_write", "ring_wr_data"]
reason = "Held stable while the request is high, captured in the core under an enable from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["core_rd_data", "core_rd_ok"]
reason = "Held while the acknowledge is high, captured in the ring node when the synchronized acknowledge is seen"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops and chains are stitched by the flow after placement; the RTL ties scan_out low"

# Constant registers
[[retimed]]
registers = ["u_summary_sel.due_mask[0]", "u_summary_sel.upper_mask[31]"]
reason = "Each loads 1 on every enable (slot 0 is never after now, group 31 is never below the window base), so synthesis ties it to a constant and names the remaining flop after another net"
