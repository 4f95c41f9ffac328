include = "signoff/mbin_slice.limits.toml"
design = "designs/mbin_slice.json"

# Power window of the workload run; the idle-power script takes -D power_window=idle
[vars]
power_window = "workload"

[files]
synth = "build/mbin_slice/synth.v"
odb = "build/mbin_slice/final.odb"
gds = "build/mbin_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mbin_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbin_slice.sdc"]

# Port budgets, from the top's flop-to-pin paths
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/lef/fakeram_256x64.lef"
lib = "build/platform/lib/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.sv"]

# The batch table lives in the top, which the testbench around this slice simulates
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement, so the RTL ties scan_out low"

# Power on the top's workload, fed at the slice's own M6 supply pins
[power]
workload = "test=workload"
from_ns = "${power_window}_start_ns"
to_ns = "${power_window}_end_ns"
