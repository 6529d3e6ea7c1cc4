include = "signoff/rce_hash.limits.toml"
design = "designs/rce_hash.json"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.v"]

# Layout results, as the views target copies them from the routed layout
[files]
synth = "build/views/rce_hash/synth.v"
def = "build/views/rce_hash/6_final.def"
gds = "build/views/rce_hash/6_final.gds"

# Reserved bits of the insert word, which the interface says are ignored
[[allow]]
what = "unread_input"
names = ["insert_data[62]", "insert_data[63]"]
reason = "bits 63:62 of an insert word are reserved and ignored; an entry holds 62 bits"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rce_hash.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_hash.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan, and every clock gate's test enable is tied to test_mode there"

# Port budgets from the probe schedule and the floorplan
[[timing.port]]
name = "probe*"
modes = ["func"]
input_ns = [0.025, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "insert_*"
modes = ["func"]
input_ns = [0.025, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.025, 0.47]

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

# Power and drop at the typical corner. The hash has a bench of its own,
# whose sustained run probes every port once a cycle, the highest rate
# that the hash accepts. The window starts after the bucket clear, which
# ends about 190 ns into the run. The partition is fed over its M6 supply pins, which the
# top's M7 straps cross every 10.8 um.
[power]
mode = "func"
corner = "TT"
workload = "+test=sustained +seed=3"
from_ns = 200
