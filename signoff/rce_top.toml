include = "signoff/rce_top.limits.toml"
design = "designs/rce_top.json"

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

# Hardened partitions
[[macro]]
name = "rce_cluster"
lef = "build/rce_cluster/abstract/rce_cluster.lef"
lib = { slow = "build/rce_cluster/abstract/rce_cluster_slow.lib", typical = "build/rce_cluster/abstract/rce_cluster_typical.lib", fast = "build/rce_cluster/abstract/rce_cluster_fast.lib" }
gds = "build/rce_cluster/results/asap7/rce_cluster/base/6_final.gds"

[[macro]]
name = "rce_hash"
lef = "build/rce_hash/abstract/rce_hash.lef"
lib = { slow = "build/rce_hash/abstract/rce_hash_slow.lib", typical = "build/rce_hash/abstract/rce_hash_typical.lib", fast = "build/rce_hash/abstract/rce_hash_fast.lib" }
gds = "build/rce_hash/results/asap7/rce_hash/base/6_final.gds"

# Layout results
[files]
synth = "build/rce_top/synth.v"
def = "build/rce_top/results/asap7/rce_top/base/6_final.def"
gds = "build/rce_top/results/asap7/rce_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_top.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
