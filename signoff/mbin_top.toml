include = "signoff/mbin_top.limits.toml"
design = "design.json"
patience = 3                   # the testbench runs the four slices as RTL inside the top

[files]
synth = "build/mbin_top/synth.v"
odb = "build/mbin_top/final.odb"
gds = "build/mbin_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mbin_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbin_top.sdc"]

# Port budgets in shift mode, as in functional mode
[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Hardened slice
[[macro]]
name = "mbin_slice"
lef = "build/mbin_slice/mbin_slice.lef"
gds = "build/mbin_slice/final.gds"
lib = { slow = "build/mbin_slice/mbin_slice_SS.lib", typical = "build/mbin_slice/mbin_slice_TT.lib", fast = "build/mbin_slice/mbin_slice_FF.lib" }

# Memories, in the slices and in the top
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/lef/fakeram_256x64.lef"
lib = "build/platform/lib/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "build/platform/lef/fakeram7_64x28.lef"
lib = "build/platform/lib/fakeram7_64x28.lib"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["*bridge_req*", "*bridge_ack*"]
reason = "the four-phase request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["*hold_we*", "*hold_addr*", "*hold_wdata*", "*access_rdata*"]
reason = "held stable by the handshake and sampled only after the synchronized request or acknowledge has risen"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement, so the RTL ties scan_out low"

# Fixed AXI4 attributes
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst is INCR with 16-byte beats and full strobes"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every burst starts on a 16-byte beat and holds at most 16 beats"

# Register write data above the widest field
[[allow]]
what = "unread_input"
names = ["csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register field reaches above bit 27, so writes ignore these bits"

# Power on the workload window, fed from bump sites on M9
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
