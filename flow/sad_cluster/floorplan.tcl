# ==========================================================================
# floorplan.tcl
# Cluster outline, slices, pins and M6 bands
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
# Slices
# --------------------------------------------------------------------------

# Slices 0 and 2 in the left column (R0), 1 and 3 in the right column
# (mirrored), 0 and 1 in the lower row. The upper row sits a multiple of
# the 5.76 um band pitch above the lower one.
set column_x [list $side_band [expr {$side_band + $slice_width + $spine_width}]]
set row_y    [list $bottom_strip [expr {$bottom_strip + $slice_height + $row_channel}]]
set slice_y  [dict create]
foreach slice [instances_of sad_slice] {
    regexp {([0-9]+)$} $slice -> number
    set column [expr {$number % 2}]
    set row    [expr {$number / 2}]
    dict set slice_y $number [lindex $row_y $row]
    place_macro -macro_name $slice \
        -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation [lindex {R0 MY} $column]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Side pins beside their slice, at the heights of the slice's own pins
foreach number {0 1 2 3} {
    set edge [lindex {west east} [expr {$number % 2}]]
    set y    [dict get $slice_y $number]
    set H    $slice_height
    place_edge_pins $edge "msh${number}_req_*" [expr {$y + 0.70 * $H}] [expr {$y + 0.98 * $H}] {M4}
    place_edge_pins $edge "mc${number}_req_*"  [expr {$y + 0.30 * $H}] [expr {$y + 0.58 * $H}] {M4}
    place_edge_pins $edge "mc${number}_rsp_*"  [expr {$y + 0.14 * $H}] [expr {$y + 0.24 * $H}] {M4}
    place_edge_pins $edge "msh${number}_rsp_*" [expr {$y + 0.02 * $H}] [expr {$y + 0.13 * $H}] {M4}
}

# Bottom pins spread across the width: XC links on the left, RS links on
# the right, clock at the centre with reset, test and scan beside it
set middle [expr {$die_width / 2}]
place_south_pins {spn_xc_req_*}                    5.0                    [expr {$middle - 42}]
place_south_pins {spn_xc_rsp_*}                    [expr {$middle - 40}] [expr {$middle - 16}]
place_south_pins {rst_n test_mode scan_en throttle} [expr {$middle - 14}] [expr {$middle - 1}]
place_south_pins {clk}                             [expr {$middle - 0.2}] [expr {$middle + 0.2}]
place_south_pins {scan_in* scan_out*}              [expr {$middle + 1}]  [expr {$middle + 16}]
place_south_pins {spn_rs_rsp_*}                    [expr {$middle + 18}] [expr {$middle + 40}]
place_south_pins {spn_rs_req_*}                    [expr {$middle + 42}] [expr {$die_width - 5.0}]

# --------------------------------------------------------------------------
# Bottom stations
# --------------------------------------------------------------------------

# The first placement pulled the stations up the spine towards the slices'
# request pins and left the bottom strip empty, so a fence holds them to the
# strip and the spine keeps its tracks for the links. The fence leaves the
# rows along the bottom edge to the port buffers.
set block [ord::get_db_block]
set strip [odb::dbRegion_create $block bottom_strip]
odb::dbBox_create $strip \
    [ord::microns_to_dbu $core_margin] [ord::microns_to_dbu $station_floor] \
    [ord::microns_to_dbu [expr {$die_width - $core_margin}]] \
    [ord::microns_to_dbu [expr {$bottom_strip - $macro_halo}]]
set stations [odb::dbGroup_create $strip bottom_stations]
foreach inst [$block getInsts] {
    if {[string match u_xc_station/* [$inst getName]] || [string match u_rs_station/* [$inst getName]]} {
        $stations addInst $inst
    }
}

# --------------------------------------------------------------------------
# Die-mesh reservation
# --------------------------------------------------------------------------

# The bands continue the slices' bands across the sides, the spine and the
# channel, at the same heights in both rows
set band_offset [expr {fmod($bottom_strip + $band_offset, $band_pitch)}]
block_m6_bands 0 $die_width 0 $die_height
