include = "signoff/rce_hash.limits.toml"
design = "designs/rce_hash_eco.json"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.v"]

# Layout results of the ECO, as the views target copies them. The
# synthesized netlist is that of the patched RTL.
[files]
synth = "build/views/rce_hash_eco/synth.v"
def = "build/views/rce_hash_eco/6_final.def"
gds = "build/views/rce_hash_eco/6_final.gds"

# The signed-off layout that the ECO starts from, as make rebuilds it
[frozen]
start = "build/rce_hash/results/asap7/rce_hash/base/6_final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the ECO wires spare XOR2 cells into the five index paths and removes their tie cells; every other cell keeps its place"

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

# Port budgets, as for the frozen hash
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

# Power and drop at the typical corner, on the bench's sustained run
[power]
mode = "func"
corner = "TT"
workload = "+test=sustained +seed=3"
from_ns = 200

# New, resized, moved and removed cells stay under 3% of the frozen
# layout's placed cells (28,183)
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 28183"
max = 2.99

# Nets that the ECO routed again, recorded
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
