# ==========================================================================
# setup.tcl
# Cluster sizes, layers and libraries
# ==========================================================================

set design   sad_cluster
set flow_sdc constraints/sad_cluster.sdc

# --------------------------------------------------------------------------
# RTL and macros
# --------------------------------------------------------------------------

set rtl_files [lsort [glob rtl/*.sv]]
set synth_blackboxes   {sad_slice}
set synth_keep_modules {sad_bottom_station$*}
set synth_period       909

# The slice's views come from its database, one corner a session
set macro_lefs         [list build/sad_slice/sad_slice.lef]
set macro_libs_slow    [list build/sad_slice/sad_slice_ss.lib]
set macro_libs_typical [list build/sad_slice/sad_slice_tt.lib]
set macro_libs_fast    [list build/sad_slice/sad_slice_ff.lib]

# The slice's RTL is parsed too, so its macros need their Liberty
set synth_macro_libs [list \
    $lib_dir/fakeregfile_128x64.lib \
    $lib_dir/fakeregfile_32x46.lib \
    views/sad_thermal_sensor_ss.lib]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Slice outline, as placed at its own level
set slice_width   71.136
set slice_height  142.272

# Side bands for the port buffers, the spine between the columns, the
# bottom strip for the bottom stations, and the channel between the rows
# that brings the upper row onto the same M6 band heights. The strip was
# 28.8 um (five band pitches) until its global route overflowed where the
# four slices' request buses turn out of the spine (run r12); at eight band
# pitches it has about 1,700 horizontal tracks for about 1,200 nets.
set side_band     6.912
set spine_width   40.320
set bottom_strip  46.080
set station_floor 4.320
set row_channel   1.728
set core_margin   1.080
set macro_halo    1.0

set die_width  [expr {2 * $side_band + 2 * $slice_width + $spine_width}]
set die_height [expr {$bottom_strip + 2 * $slice_height + $row_channel + 3.840}]

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

# The sensor clock reaches the slices' registers this much before the core
# clock, so that the same-edge hold check of the readout's sns_start and
# sns_trim holds at both corners on short paths (ps at SS)
set sns_early 60

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_ports {
    {scan_in[16] scan_out[16]}
    {scan_in[17] scan_out[17]}
}
set scan_stripe 4.32

# The divider's flop is clocked from the port, ahead of the tree. With its
# scan enable on scan_en it was a port register in shift, 352 ps from the
# registers' mean (run r18). Its scan enable is test_mode instead, which
# both sign-off modes hold constant, so the flop shifts in capture too.
set scan_enable_test_mode {u_clock_divider.u_sns_div}

# The same flop stays away from the chains' ends
set scan_port_exclude {u_clock_divider.*}

# --------------------------------------------------------------------------
# Routing and supplies
# --------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7

# Global routing capacity held back per layer, for pin access on M2
set route_adjustments {M2 0.40 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# M8 and M9 carry only power and have no resistance in the platform's
# settings, which stops the flow's drop analysis
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

# --------------------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------------------

# Test control trees, built before placement repair. A leaf buffer drives
# up to 16 loads within a few um, and each branch up to 6 buffers.
set tree_ports         {scan_en test_mode}
set tree_leaf_fanout   16
set tree_branch_fanout 6
set tree_leaf_cell     BUFx4_ASAP7_75t_L
set tree_branch_cell   BUFx12f_ASAP7_75t_L

# Spine request controls, split by station before placement repair. The
# valid and the route bit of each slice reach about 95 loads in the two
# bottom stations: each station's grant and queue controls, and its eight
# grant copies of the output select. Repair gave slice 1's valid one
# buffer across both stations, 133 ps at SS with 37 loads, on its way to
# the XC queues' clock gates (run r37).
set split_pins {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend split_pins $slice/spn_req_vld $slice/spn_req_flit\[78\]
}
set split_own_cell BUFx6f_ASAP7_75t_L

set place_density   0.60
# Global route's estimate read the spine route about 40 ps better than
# sign-off's extraction of the routed cluster (run r14), so repair works to
# a margin
set setup_margin    30

# Hold at FF on slice 0's spine requests read 9 ps worse after routing than
# at global route (run r18)
set hold_margin     15

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

set image_groups {
    u_xc_station/*
    u_rs_station/*
    u_spine_response.*
    u_cfg_decode.*
    u_sensor_readout.*
    u_reset_sync.*
    u_clock_divider.*
}
