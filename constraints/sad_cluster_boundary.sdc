# ==========================================================================
# sad_cluster_boundary.sdc
# Cluster port drivers, loads and derates
# ==========================================================================

source constraints/derate.sdc

# Drivers and loads, clock included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Constant slice outputs. The slice ties the telemetry and slice fields of
# its MC request flit and the slice field of its mesh response flit low, so
# its timing model has no arcs to them.
set_case_analysis 0 [get_pins {u_slice*/mc_req_flit[79] u_slice*/mc_req_flit[80] u_slice*/mc_req_flit[81]}]
set_case_analysis 0 [get_pins {u_slice*/msh_rsp_flit[16] u_slice*/msh_rsp_flit[17]}]
