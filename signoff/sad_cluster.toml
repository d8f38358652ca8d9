# ==========================================================================
# sad_cluster.toml
# Sign-off configuration of the cluster top level
# ==========================================================================

include = ["signoff/sad_cluster.limits.toml", "signoff/sad_cluster_bumps.toml"]
design  = "design.json"
patience = 4

# The stage that the cluster hands on (sad_cluster_LAYOUT in mk/flow.mk),
# which make passes with -D layout=
[vars]
layout = "10_vt"

[files]
synth = "build/sad_cluster/1_synth.v"
odb   = "build/sad_cluster/$layout.odb"
gds   = "build/sad_cluster/$layout.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sad_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sad_cluster_shift.sdc"]

# Macros
[[macro]]
name  = "sad_slice"
lef   = "build/sad_slice/sad_slice.lef"
gds   = "build/sad_slice/9_eco.gds"
lib   = { slow = "build/sad_slice/sad_slice_ss.lib", typical = "build/sad_slice/sad_slice_tt.lib", fast = "build/sad_slice/sad_slice_ff.lib" }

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

# Scan ports in func mode, where scan_en holds the scan path off
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

# Reset from the pin
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset, synchronized into clk by sad_reset_sync"

# Ports that the specification fixes
[[allow]]
what   = "constant_output"
names  = ["spn_rs_req_flit[79]"]
reason = "only telemetry packets, which go to the XC agent, set the telemetry bit"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis, and the clock divider's flop takes its scan enable from test_mode, so both test controls are held at their functional values"

# Power
# The slices count at their own run's power, which holds their SRAMs at
# 3 mW each
[power]
mode     = "func"
workload = "test=workload"
