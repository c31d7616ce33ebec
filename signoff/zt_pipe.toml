# ============================================================================
# zt_pipe.toml  Sign-off configuration of the depth pipe partition
# ============================================================================
include = "signoff/zt_pipe.limits.toml"
design = "designs/zt_pipe.json"

[files]
synth = "build/zt_pipe/synth/zt_pipe.v"
def   = "build/zt_pipe/final/zt_pipe.def"
gds   = "build/zt_pipe/final/zt_pipe.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["sdc/zt_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/zt_pipe.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Port budgets
# Every pipe port goes straight to or from a register, and the other end is a
# hub register across up to 600 um of the north or south strip, so the bus
# flight takes 600 ps of the cycle outside the pipe. The reset keeps 600 ps
# inside the pipe, because it fans out from the pipe's own reset register.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.02, 0.4]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["dist_*", "dec_*", "rob_*", "cmt_*", "pm_*", "l2q_*", "wb_*", "fill_*", "early_enable", "flush_*"]
modes     = ["func"]
input_ns  = [0.02, 0.6]
output_ns = [0.0, 0.6]

# Shift: scan data takes half of the 10 ns period outside the pipe, and the
# functional ports keep their own paths short of the capture edge.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Structure
[[allow]]
what   = "unread_input"
names  = ["cmt_data[132]"]
reason = "top bit of the 5-bit tile slot on the commit bus, which is zero with 16 tiles per pipe"
