# ==========================================================================
# sad_slice.toml
# Sign-off configuration of the slice partition
# ==========================================================================

include = "signoff/sad_slice.limits.toml"
design  = "designs/sad_slice.json"

[files]
synth = "build/sad_slice/1_synth.v"
odb   = "build/sad_slice/6_final.odb"
gds   = "build/sad_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sad_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sad_slice_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "sad_thermal_sensor"
lef   = "views/sad_thermal_sensor.lef"
lib   = { slow = "views/sad_thermal_sensor_ss.lib", typical = "views/sad_thermal_sensor_tt.lib", fast = "views/sad_thermal_sensor_ff.lib" }
model = ["tb/models/sad_sensor_env_pkg.sv", "tb/models/sad_thermal_sensor.sv"]

# Slice port budgets, derived in the specification's section 11
[[timing.port]]
name      = ["msh*"]
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name      = ["mc*"]
modes     = ["func"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name      = ["spn_req_vld", "spn_req_flit*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["spn_req_xc_crd", "spn_req_rs_crd"]
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = ["spn_rsp_vld", "spn_rsp_flit*", "cfg*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]

[[timing.port]]
name      = ["spn_rsp_crd", "sns_code*", "sns_valid"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["sns_start", "sns_trim*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.400]

# Scan ports in func mode, where scan_en holds the scan path off
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# Power
[power]
mode     = "func"
workload = "test=workload"
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_32x46 = 3.0 }
