# Retirement top-level sign-off
include = "signoff/rob_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rob_top/synth.v"
odb = "build/rob_top/final.odb"
gds = "build/rob_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rob_top.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rob_top.bist.sdc"]

# PC table
[[macro]]
name = "fakeregfile_64x64"
# The kit view without its placeholder power tables (flow/common/strip_macro_power.py, timing arcs unchanged),
# so that power.macro_mw is the whole of the macro's power
lib = { typical = "build/kit/macro/fakeregfile_64x64.lib" }
model = ["tb/models/rob_macro_fault_pkg.sv", "tb/models/fakeregfile_64x64.v"]

# Entry banks inside the partitions
[[macro]]
name = "fakeregfile_32x46"
# The kit view without its placeholder power tables (flow/common/strip_macro_power.py, timing arcs unchanged),
# so that power.macro_mw is the whole of the macro's power
lib = { typical = "build/kit/macro/fakeregfile_32x46.lib" }
model = ["tb/models/rob_macro_fault_pkg.sv", "tb/models/fakeregfile_32x46.v"]

# Hardened partition
[[macro]]
name = "rob_cluster"
lef = "build/rob_cluster/views/rob_cluster.lef"
gds = "build/rob_cluster/final.gds"
lib = { slow = "build/rob_cluster/views/rob_cluster_SS.lib", typical = "build/rob_cluster/views/rob_cluster_TT.lib", fast = "build/rob_cluster/views/rob_cluster_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_cluster*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; each partition's scan inputs, tied low in the RTL, are driven by the chains' lockup latches"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain holds the last top flop's bit for half a cycle ahead of the partition's chain"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage[*]_reg"]
modes = ["func", "bist"]
reason = "the core reset asserts at once and is released through u_reset_sync's two clk flops"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_test_reset_sync.stage[*]_reg"]
modes = ["func", "bist"]
reason = "the TAP reset reaches the core clock's BIST collection through u_test_reset_sync's two clk flops"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*", "start_level_reg", "tdo_reg"]
reason = "IEEE 1149.1 resets the TAP asynchronously from TRST*; the test protocol holds TMS high while TRST* is released, so the controller stays in Test-Logic-Reset whatever the first tck edges after it sample"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizer is bypassed and the tester drives the core reset from rst_n; the test protocol sets rst_n while clk is stopped and holds it through both capture pulses, so the capture SDC leaves its paths untimed, and the scan simulation stops on any change of rst_n during the pulses"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["result_done_reg", "result_fail[*]_reg", "u_test_reset_sync.stage[*]_reg"]
modes = ["capture"]
reason = "in test mode u_test_reset_sync hands trst_n to the tester unsynchronized, so that scan controls the reset; the tester holds it through the capture pulses"

[[crossing]]
scheme = "synchroniser"
from = ["result_done_reg", "start_level_reg"]
reason = "BIST done into tck (u_tap.u_done_sync) and BIST start into clk (u_start_sync), each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["result_fail[*]_reg"]
to = ["u_tap.result_fail[*]_reg"]
reason = "the fail bits are stable once done is set, and the TAP loads them on the rising edge of its synchronized done"

[[crossing]]
scheme = "static"
from = ["u_cluster*.flush_freed"]
to = ["u_credit.freed[*][*]_reg"]
reason = "the top bit of each partition's flush count is constant 0 at ENTRIES = 96, so its timing view has no arc for that pin"

# TAP and mode pins, against tck
[[timing.port]]
name = ["tms", "tdi", "test_mode", "scan_en"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 5.0]

# Scan chain ends, against tck in shift and clk otherwise
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.590]

# Reset driven by the tester in the test modes
[[timing.port]]
name = ["rst_n"]
modes = ["capture", "shift"]
input_ns = [0.0, 0.470]

# Functional ports in shift, against tck
[[timing.port]]
name = ["disp_*", "cmap_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["wb*", "flush_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["ret_*", "commit_*"]
modes = ["shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["free_*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

# Bump feed points on M9, written by flow/top/bumps.tcl
[power]
sources.VDD = [
  ["M9", 47.280, 28.160],
  ["M9", 47.280, 35.160],
  ["M9", 47.280, 42.160],
  ["M9", 42.080, 28.160],
  ["M9", 42.080, 35.160],
  ["M9", 42.080, 42.160],
  ["M9", 36.880, 28.160],
  ["M9", 36.880, 35.160],
  ["M9", 36.880, 42.160],
  ["M9", 47.280, 128.160],
  ["M9", 47.280, 135.160],
  ["M9", 47.280, 142.160],
  ["M9", 42.080, 128.160],
  ["M9", 42.080, 135.160],
  ["M9", 42.080, 142.160],
  ["M9", 36.880, 128.160],
  ["M9", 36.880, 135.160],
  ["M9", 36.880, 142.160],
  ["M9", 94.080, 78.160],
  ["M9", 94.080, 85.160],
  ["M9", 94.080, 92.160],
  ["M9", 88.880, 78.160],
  ["M9", 88.880, 85.160],
  ["M9", 88.880, 92.160],
  ["M9", 83.680, 78.160],
  ["M9", 83.680, 85.160],
  ["M9", 83.680, 92.160],
  ["M9", 94.080, 178.160],
  ["M9", 94.080, 185.160],
  ["M9", 94.080, 192.160],
  ["M9", 88.880, 178.160],
  ["M9", 88.880, 185.160],
  ["M9", 88.880, 192.160],
  ["M9", 83.680, 178.160],
  ["M9", 83.680, 185.160],
  ["M9", 83.680, 192.160],
  ["M9", 146.080, 28.160],
  ["M9", 146.080, 35.160],
  ["M9", 146.080, 42.160],
  ["M9", 140.880, 28.160],
  ["M9", 140.880, 35.160],
  ["M9", 140.880, 42.160],
  ["M9", 135.680, 28.160],
  ["M9", 135.680, 35.160],
  ["M9", 135.680, 42.160],
  ["M9", 146.080, 128.160],
  ["M9", 146.080, 135.160],
  ["M9", 146.080, 142.160],
  ["M9", 140.880, 128.160],
  ["M9", 140.880, 135.160],
  ["M9", 140.880, 142.160],
  ["M9", 135.680, 128.160],
  ["M9", 135.680, 135.160],
  ["M9", 135.680, 142.160],
  ["M9", 198.080, 78.160],
  ["M9", 198.080, 85.160],
  ["M9", 198.080, 92.160],
  ["M9", 192.880, 78.160],
  ["M9", 192.880, 85.160],
  ["M9", 192.880, 92.160],
  ["M9", 187.680, 78.160],
  ["M9", 187.680, 85.160],
  ["M9", 187.680, 92.160],
  ["M9", 198.080, 178.160],
  ["M9", 198.080, 185.160],
  ["M9", 198.080, 192.160],
  ["M9", 192.880, 178.160],
  ["M9", 192.880, 185.160],
  ["M9", 192.880, 192.160],
  ["M9", 187.680, 178.160],
  ["M9", 187.680, 185.160],
  ["M9", 187.680, 192.160]
]
sources.VSS = [
  ["M9", 44.680, 78.160],
  ["M9", 44.680, 85.160],
  ["M9", 44.680, 92.160],
  ["M9", 39.480, 78.160],
  ["M9", 39.480, 85.160],
  ["M9", 39.480, 92.160],
  ["M9", 34.280, 78.160],
  ["M9", 34.280, 85.160],
  ["M9", 34.280, 92.160],
  ["M9", 44.680, 178.160],
  ["M9", 44.680, 185.160],
  ["M9", 44.680, 192.160],
  ["M9", 39.480, 178.160],
  ["M9", 39.480, 185.160],
  ["M9", 39.480, 192.160],
  ["M9", 34.280, 178.160],
  ["M9", 34.280, 185.160],
  ["M9", 34.280, 192.160],
  ["M9", 96.680, 28.160],
  ["M9", 96.680, 35.160],
  ["M9", 96.680, 42.160],
  ["M9", 91.480, 28.160],
  ["M9", 91.480, 35.160],
  ["M9", 91.480, 42.160],
  ["M9", 86.280, 28.160],
  ["M9", 86.280, 35.160],
  ["M9", 86.280, 42.160],
  ["M9", 96.680, 128.160],
  ["M9", 96.680, 135.160],
  ["M9", 96.680, 142.160],
  ["M9", 91.480, 128.160],
  ["M9", 91.480, 135.160],
  ["M9", 91.480, 142.160],
  ["M9", 86.280, 128.160],
  ["M9", 86.280, 135.160],
  ["M9", 86.280, 142.160],
  ["M9", 148.680, 78.160],
  ["M9", 148.680, 85.160],
  ["M9", 148.680, 92.160],
  ["M9", 143.480, 78.160],
  ["M9", 143.480, 85.160],
  ["M9", 143.480, 92.160],
  ["M9", 138.280, 78.160],
  ["M9", 138.280, 85.160],
  ["M9", 138.280, 92.160],
  ["M9", 148.680, 178.160],
  ["M9", 148.680, 185.160],
  ["M9", 148.680, 192.160],
  ["M9", 143.480, 178.160],
  ["M9", 143.480, 185.160],
  ["M9", 143.480, 192.160],
  ["M9", 138.280, 178.160],
  ["M9", 138.280, 185.160],
  ["M9", 138.280, 192.160],
  ["M9", 195.480, 28.160],
  ["M9", 195.480, 35.160],
  ["M9", 195.480, 42.160],
  ["M9", 190.280, 28.160],
  ["M9", 190.280, 35.160],
  ["M9", 190.280, 42.160],
  ["M9", 185.080, 28.160],
  ["M9", 185.080, 35.160],
  ["M9", 185.080, 42.160],
  ["M9", 195.480, 128.160],
  ["M9", 195.480, 135.160],
  ["M9", 195.480, 142.160],
  ["M9", 190.280, 128.160],
  ["M9", 190.280, 135.160],
  ["M9", 190.280, 142.160],
  ["M9", 185.080, 128.160],
  ["M9", 185.080, 135.160],
  ["M9", 185.080, 142.160]
]
