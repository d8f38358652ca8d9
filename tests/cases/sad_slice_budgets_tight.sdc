# ==========================================================================
# sad_slice_budgets_tight.sdc
# Slice budgets with two entries tightened
# ==========================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Mesh links, outer edge
set msh_inputs  [get_ports {msh_req_vld msh_req_flit[*] msh_rsp_crd}]
set msh_outputs [get_ports {msh_req_crd msh_rsp_vld msh_rsp_flit[*]}]
set_input_delay  {*}$outside -max 475 $msh_inputs
set_input_delay  {*}$outside -min 0   $msh_inputs
set_output_delay {*}$outside -max 475 $msh_outputs
set_output_delay {*}$outside -min 0   $msh_outputs

# Memory controller links, outer edge
set mc_inputs  [get_ports {mc_req_crd mc_rsp_vld mc_rsp_flit[*]}]
set mc_outputs [get_ports {mc_req_vld mc_req_flit[*] mc_rsp_crd}]
set_input_delay  {*}$outside -max 430 $mc_inputs
set_input_delay  {*}$outside -min 0   $mc_inputs
set_output_delay {*}$outside -max 430 $mc_outputs
set_output_delay {*}$outside -min 0   $mc_outputs

# Spine request out and its credits from the bottom station. The valid
# and the route bit (bit 78) steer the station's grant and take the top up
# to 755 ps (run r28), so each has a budget of its own. The lower slices'
# short paths reach the top's later-clocked station registers early, so
# the other bits must not change before 78 ps after the slice's mean clock
# arrival, and their maximum leaves room for the delay cells that this
# takes.
set spine_data [get_ports {spn_req_flit[*]}]
set_output_delay {*}$outside -max 550 $spine_data
set_output_delay {*}$outside -min -70 $spine_data
set_output_delay {*}$outside -max 745 [get_ports spn_req_vld]
set_output_delay {*}$outside -min -25 [get_ports spn_req_vld]
# Tightened from 765 ps, below the top's part of the route bit
set_output_delay {*}$outside -max 700 [get_ports {spn_req_flit[78]}]
set_output_delay {*}$outside -min -25 [get_ports {spn_req_flit[78]}]
set_input_delay  {*}$outside -max 450 [get_ports {spn_req_xc_crd spn_req_rs_crd}]
set_input_delay  {*}$outside -min 0   [get_ports {spn_req_xc_crd spn_req_rs_crd}]

# Spine response in from the response station, its credit held as the
# spine request
set_input_delay  {*}$outside -max 350 [get_ports {spn_rsp_vld spn_rsp_flit[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {spn_rsp_vld spn_rsp_flit[*]}]
set_output_delay {*}$outside -max 450 [get_ports spn_rsp_crd]
set_output_delay {*}$outside -min -25 [get_ports spn_rsp_crd]

# Configuration broadcast
set cfg_inputs [get_ports {cfg_vld cfg_commit cfg_addr[*] cfg_data[*]}]
# Tightened from 350 ps, below the top's part of cfg_vld
set_input_delay {*}$outside -max 150 $cfg_inputs
set_input_delay {*}$outside -min 0   $cfg_inputs

# Sensor readout. The start and trim inputs take delay cells for their
# minimum at the sensor clock's phase (sad_slice_sensor.sdc), so their
# maximum leaves the slice 100 ps more than the other spine inputs.
set_input_delay  {*}$outside -max 300 [get_ports {sns_start sns_trim[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {sns_start sns_trim[*]}]
set_output_delay {*}$outside -max 450 [get_ports {sns_code[*] sns_valid}]
set_output_delay {*}$outside -min -10 [get_ports {sns_code[*] sns_valid}]

# Reset and scan, from registers and buffers in the spine
set_input_delay  {*}$outside -max 400 [get_ports {rst_n scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max 755 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
