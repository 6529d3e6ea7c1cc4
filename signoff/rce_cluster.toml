include = "signoff/rce_cluster.limits.toml"
design = "designs/rce_cluster.json"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["tb/models/fakeregfile_32x46.v"]

# Layout results, as the views target copies them from the routed layout
[files]
synth = "build/views/rce_cluster/synth.v"
def = "build/views/rce_cluster/6_final.def"
gds = "build/views/rce_cluster/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rce_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_cluster.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan, and every clock gate's test enable is tied to test_mode there"

# Port budgets from the probe schedule and the floorplan
[[timing.port]]
name = ["probe_req_*", "probe_rsp_*", "probe_credit"]
modes = ["func"]
input_ns = [0.025, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["cfg_*", "ray_*", "result_*", "fetch_*", "fill_*", "perf_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.025, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.025, 0.30]
output_ns = [0.0, 0.30]
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Power and drop at the typical corner, from the top's workload where
# u_cluster0 stands, in the same window as the top's. The partition is fed
# over its M6 supply pins, which the top's M7 straps cross every 10.8 um.
[power]
mode = "func"
corner = "TT"
workload = "+test=workload +case=workload +seed=1"
from_ns = 1000
