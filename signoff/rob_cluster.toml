# Completion-queue partition sign-off
include = "signoff/rob_cluster.limits.toml"
design = "designs/rob_cluster.json"

[files]
synth = "build/rob_cluster/synth.v"
odb = "build/rob_cluster/final.odb"
gds = "build/rob_cluster/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rob_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_cluster.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rob_cluster.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rob_cluster.bist.sdc"]

# Entry banks
[[macro]]
name = "fakeregfile_32x46"
# The kit view without its placeholder power tables (flow/common/strip_macro_power.py, timing arcs unchanged),
# so that power.macro_mw is the whole of the macro's power
lib = { typical = "build/kit/macro/fakeregfile_32x46.lib" }
model = ["tb/models/rob_macro_fault_pkg.sv", "tb/models/fakeregfile_32x46.v"]

# Flush count
[[allow]]
what = "constant_output"
names = ["flush_freed[7]"]
reason = "a flush clears at most the 96 entries of a cluster, so the count's top bit stays 0 at ENTRIES = 96; the port keeps 8 bits for ENTRIES up to 128"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# The heads carry larger loads, one a port, which the SDC sets from a routed top (doc/plan.rst)

# Port budgets, derived in doc/plan.rst from the retire loop and the top's floorplan; the minimum
# delays from flat timing of run T18
[[timing.port]]
name = ["head_*", "flush_done", "flush_freed*", "bist_done", "bist_fail*", "scan_out*"]
output_ns = [0.0, 0.940]

# Each retire-count bit has a budget of its own in the SDC (865, 850, 875 and 860 ps); this is the
# lowest of them
[[timing.port]]
name = ["ret_heads*"]
input_ns = [0.050, 0.850]

[[timing.port]]
name = ["disp_*"]
input_ns = [0.030, 0.905]

[[timing.port]]
name = ["flush_valid", "flush_seq*"]
modes = ["func", "capture", "bist"]
input_ns = [0.030, 0.430]

[[timing.port]]
name = ["flush_valid", "flush_seq*"]
modes = ["shift"]
input_ns = [0.025, 0.430]

[[timing.port]]
name = ["bist_start", "scan_en", "scan_in*"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.035, 0.430]

[[timing.port]]
name = ["rst_n"]
modes = ["capture", "shift"]
input_ns = [0.045, 0.790]

[[timing.port]]
name = ["wb_*"]
input_ns = [0.0, 0.645]
