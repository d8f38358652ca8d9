# ==========================================================================
# floorplan_procs.tcl
# Pin, macro and band placement by query
# ==========================================================================

# Track grids of the horizontal pin layers (offset, pitch in um)
set track_grid(M4) {0.012 0.048}
set track_grid(M6) {0.016 0.064}

# Die-mesh reservation on M6: bands of 30 tracks in every 90
set band_offset 3.84
set band_height 1.92
set band_pitch  5.76

proc in_m6_band {y {margin 0.0}} {
    global band_offset band_height band_pitch
    set phase [expr {fmod($y - $band_offset + 100 * $band_pitch, $band_pitch)}]
    return [expr {$phase < $band_height + $margin || $phase > $band_pitch - $margin}]
}

# Ports of the design whose names match any of the patterns, in bus order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spread the ports over [y_low, y_high] on the west or east edge, on the
# tracks of the given layers in turn. M6 pins keep out of the bands.
proc place_edge_pins {edge patterns y_low y_high layers} {
    global track_grid
    set names [ports_matching $patterns]
    set count [llength $names]
    if {$count == 0} {
        error "no port matches $patterns"
    }
    set die [ord::get_die_area]
    set x [expr {$edge eq "west" ? [lindex $die 0] : [lindex $die 2]}]
    set step [expr {($y_high - $y_low) / $count}]
    set used {}
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign $track_grid($layer) offset pitch
        set track [expr {round(($y_low + ($index + 0.5) * $step - $offset) / $pitch)}]
        while {[dict exists $used $layer,$track]
               || ($layer eq "M6" && [in_m6_band [expr {$offset + $track * $pitch}] 0.1])} {
            incr track
        }
        dict set used $layer,$track 1
        set y [expr {$offset + $track * $pitch}]
        set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
        place_pin -pin_name [lindex $names $index] -layer $layer \
            -location [list $x $y] -pin_size [list 0.240 $width] -force_to_die_boundary
    }
}

# Spread the ports over [x_low, x_high] on the south edge, on M5 tracks
proc place_south_pins {patterns x_low x_high} {
    set names [ports_matching $patterns]
    set count [llength $names]
    if {$count == 0} {
        error "no port matches $patterns"
    }
    set step [expr {($x_high - $x_low) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set track [expr {round(($x_low + ($index + 0.5) * $step - 0.012) / 0.048)}]
        set x [expr {0.012 + $track * 0.048}]
        place_pin -pin_name [lindex $names $index] -layer M5 \
            -location [list $x 0] -pin_size [list 0.024 0.240] -force_to_die_boundary
    }
}

# The instances of a master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "no instance of $master_name"
    }
    return [lsort -dictionary $found]
}

# Horizontal M6 blockages over the die-mesh bands between y_low and y_high
proc block_m6_bands {x_low x_high y_low y_high} {
    global band_offset band_height band_pitch
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M6]
    set y [expr {$band_offset + ceil(($y_low - $band_offset) / $band_pitch) * $band_pitch}]
    while {$y + $band_height <= $y_high + 1e-6} {
        odb::dbObstruction_create $block $layer \
            [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y] \
            [ord::microns_to_dbu $x_high] [ord::microns_to_dbu [expr {$y + $band_height}]]
        set y [expr {$y + $band_pitch}]
    }
}
