# ==========================================================================
# sad_slice.toml
# Sign-off configuration of the slice partition
# ==========================================================================

include = "signoff/sad_slice.limits.toml"
design  = "designs/sad_slice.json"

# clk_sns is clk divided by 8 at the top, with a fixed phase
related_clocks = [["clk", "clk_sns"]]

[files]
synth = "build/sad_slice/1_synth.v"
odb   = "build/sad_slice/9_eco.odb"
gds   = "build/sad_slice/9_eco.gds"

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
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name      = ["mc*"]
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

# The least of the spine request's budgets. In the SDC the valid and the
# route bit have 745 and 765 ps, and the other bits a minimum of -70 ps.
[[timing.port]]
name      = ["spn_req_vld", "spn_req_flit*"]
modes     = ["func"]
output_ns = [-0.025, 0.550]

[[timing.port]]
name      = ["spn_req_xc_crd", "spn_req_rs_crd"]
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = ["spn_rsp_vld", "spn_rsp_flit*", "cfg*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]

[[timing.port]]
name      = ["spn_rsp_crd"]
modes     = ["func"]
output_ns = [-0.025, 0.450]

[[timing.port]]
name      = ["sns_code*", "sns_valid"]
modes     = ["func"]
output_ns = [-0.010, 0.450]

[[timing.port]]
name      = ["sns_start", "sns_trim*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["rst_n"]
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
output_ns = [0.0, 0.755]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Crossings from the sensor's own oscillator
[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor.done"]
reason = "the sensor's done flag, asynchronous to clk, through sad_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor.code"]
to     = ["sns_code[*]_reg"]
reason = "the code is held 50 ns after done and captured on the synchronized rising edge of done"

# Ports that the specification fixes
[[allow]]
what   = "constant_output"
names  = ["spn_req_flit[79]", "spn_req_flit[80]", "spn_req_flit[81]", "mc_req_flit[79]", "mc_req_flit[80]", "mc_req_flit[81]", "msh_rsp_flit[16]", "msh_rsp_flit[17]"]
reason = "the telemetry and slice-number fields are zero out of a slice, and the slice field is zero on the mesh response link"

[[allow]]
what   = "unread_input"
names  = ["msh_req_flit[64]", "msh_req_flit[65]", "msh_req_flit[66]", "msh_req_flit[67]", "msh_req_flit[68]", "msh_req_flit[69]", "msh_req_flit[70]", "msh_req_flit[71]", "msh_req_flit[72]", "msh_req_flit[73]", "msh_req_flit[74]", "msh_req_flit[75]", "msh_req_flit[76]", "msh_req_flit[77]", "msh_req_flit[78]", "msh_req_flit[79]", "msh_req_flit[80]", "msh_req_flit[81]", "mc_rsp_flit[16]", "mc_rsp_flit[17]", "spn_rsp_flit[16]", "spn_rsp_flit[17]", "test_mode"]
reason = "the fields set by the slice are ignored on the mesh request link, the slice field of a response is not used in a slice, and test_mode acts only at the top's clock mux"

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
