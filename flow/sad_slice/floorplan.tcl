# ==========================================================================
# floorplan.tcl
# Slice outline, pins, macros and M6 bands
# ==========================================================================

# --------------------------------------------------------------------------
# Outline and tracks
# --------------------------------------------------------------------------

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set H $die_height

# Outer edge (west): mesh request at the ingress, MC request at the egress,
# responses in the lower quarter
place_edge_pins west {msh_req_*}            [expr {0.70 * $H}] [expr {0.98 * $H}] {M4}
place_edge_pins west {mc_req_*}             [expr {0.30 * $H}] [expr {0.58 * $H}] {M4}
place_edge_pins west {mc_rsp_*}             [expr {0.14 * $H}] [expr {0.24 * $H}] {M4}
place_edge_pins west {msh_rsp_*}            [expr {0.02 * $H}] [expr {0.13 * $H}] {M4}

# Inner edge (east): configuration beside the rule bank, sensor readout
# beside the sensor, clock and test in the middle, spine links below
place_edge_pins east {cfg_*}                [expr {0.80 * $H}] [expr {0.98 * $H}] {M4}
place_edge_pins east {sns_*}                [expr {0.70 * $H}] [expr {0.78 * $H}] {M4}
place_edge_pins east {clk clk_sns rst_n test_mode scan_en scan_in* scan_out*} \
                                            [expr {0.49 * $H}] [expr {0.55 * $H}] {M4}
place_edge_pins east {spn_req_*}            [expr {0.27 * $H}] [expr {0.47 * $H}] {M4}
place_edge_pins east {spn_rsp_*}            [expr {0.04 * $H}] [expr {0.22 * $H}] {M4}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Target-list SRAM beside the rule bank, its pin edge (west) towards P2
# and its origin on the M4 and M5 grids
set target_ram [lindex [instances_of fakeregfile_128x64] 0]
set target_x   [expr {$die_width - 30.048}]
set target_y   [expr {round((0.625 * $H - 16.8) / 0.192) * 0.192}]
place_macro -macro_name $target_ram -location [list $target_x $target_y] -orientation R0

# Sensor east of the SRAM, at the side away from its pins, with its own pins
# turned east towards the readout pins. The gap of 2.032 um puts the
# mirrored M5 supply stripes on their tracks.
set sensor   [lindex [instances_of sad_thermal_sensor] 0]
set sensor_x [expr {$target_x + 8.36 + 2.032}]
set sensor_y [expr {$target_y + 33.6 - 8.064}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation MY

# Parking SRAM in the response quarter, between the MC and spine response
# pins, pins towards the tracker logic west of it
set park_ram [lindex [instances_of fakeregfile_32x46] 0]
set park_x   [expr {round(0.55 * $die_width / 0.192) * 0.192}]
set park_y   [expr {round((0.125 * $H - 8.4) / 0.192) * 0.192}]
place_macro -macro_name $park_ram -location [list $park_x $park_y] -orientation R0

# --------------------------------------------------------------------------
# Die-mesh reservation
# --------------------------------------------------------------------------

block_m6_bands 0 $die_width 0 $die_height
