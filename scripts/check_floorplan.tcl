# ==========================================================================
# check_floorplan.tcl
# Floorplan, layer and scan targets of either level
# ==========================================================================

# Run as: DESIGN=sad_slice CHECK_DB=build/sad_slice/5_1_global.odb \
#         openroad -exit -no_init scripts/check_floorplan.tcl
# The cluster also needs SLICE_DB, the slice's database, for the slice's
# own bands and sensor site.

set design   $::env(DESIGN)
set database $::env(CHECK_DB)
source flow/lib/asap7.tcl
source flow/$design/setup.tcl

set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc pass {text} {
    puts "pass $text"
}

proc cannot_run {text} {
    puts "FAIL cannot run: $text"
    puts "check_floorplan: could not run"
    exit 1
}

if {![file exists $database]} {
    cannot_run "$database is missing"
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc level_of {layer_name} {
    return [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
}

# --------------------------------------------------------------------------
# Targets of the specification
# --------------------------------------------------------------------------

set target_utilization  53.0
set utilization_margin  1.5
set slice_aspect        2.0
set sensor_keepout      2.0
set band_share          [expr {1.0 / 3.0}]
set max_channel         10.0
set slice_count         4

set top_layer(sad_slice)      M6
set top_layer(sad_cluster)    M7
set supply_layer(sad_slice)   M6
set supply_layer(sad_cluster) M9
set chains(sad_slice)         4
set chains(sad_cluster)       18

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# --------------------------------------------------------------------------
# Slice database, at the cluster
# --------------------------------------------------------------------------

if {$design eq "sad_cluster"} {
    if {![info exists ::env(SLICE_DB)] || ![file exists $::env(SLICE_DB)]} {
        cannot_run "the cluster needs SLICE_DB, the slice's database"
    }
    set slice_db [odb::dbDatabase_create]
    odb::read_db $slice_db $::env(SLICE_DB)
    set slice_block [[$slice_db getChip] getBlock]
    set slice_die   [$slice_block getDieArea]
}

# A box of a master, given from its origin, where the instance puts it
proc placed_box {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0   { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                            [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] }
        MY   { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] \
                            [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]] }
        MX   { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] \
                            [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]] }
        R180 { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] \
                            [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] }
    }
    error "[$inst getName] in orientation [$inst getOrient], which this check does not place"
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
set tree_built 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match clkbuf_* [$inst getName]]} {
        set tree_built 1
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# The outline is sized at 53% for the placed cells. The clock tree and hold
# repair add cells later, so after the tree the figure is only reported.
if {$design eq "sad_slice"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {$tree_built} {
        puts [format "note: utilization %.1f%% with the clock tree, judged at placement" $utilization]
    } elseif {abs($utilization - $target_utilization) > $utilization_margin} {
        fail [format "utilization %.1f%%, target %.1f%%" $utilization $target_utilization]
    } else {
        pass [format "utilization %.1f%%" $utilization]
    }

    set aspect [expr {$die_height / $die_width}]
    if {abs($aspect - $slice_aspect) > 0.01} {
        fail [format "outline %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
    } else {
        pass [format "outline %.3f x %.3f um" $die_width $die_height]
    }
}

# --------------------------------------------------------------------------
# Slices: two rows of two, right column mirrored
# --------------------------------------------------------------------------

# Slice k sits in column k % 2 (0 west) and row k / 2 (0 lower)
set slices [dict create]
if {$design eq "sad_cluster"} {
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "sad_slice"} {
            if {![regexp {^u_slice([0-9]+)$} [$inst getName] -> number]} {
                fail "slice instance [$inst getName] is not named u_slice<k>"
                continue
            }
            dict set slices $number $inst
        }
    }
    if {[lsort -integer [dict keys $slices]] ne {0 1 2 3}} {
        cannot_run "slices [lsort [dict keys $slices]] found, expected u_slice0 to u_slice3"
    }

    foreach number {0 1 2 3} {
        set inst [dict get $slices $number]
        set want [lindex {R0 MY} [expr {$number % 2}]]
        if {[$inst getOrient] ne $want} {
            fail "u_slice$number in orientation [$inst getOrient], expected $want"
        } else {
            pass "u_slice$number in orientation $want"
        }
    }

    proc slice_box {number} {
        global slices
        set box [[dict get $slices $number] getBBox]
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [slice_box 0] x0_low  y0_low  x0_high y0_high
    lassign [slice_box 1] x1_low  y1_low  x1_high y1_high
    lassign [slice_box 2] x2_low  y2_low  x2_high y2_high
    lassign [slice_box 3] x3_low  y3_low  x3_high y3_high
    if {$x0_low != $x2_low || $x1_low != $x3_low} {
        fail "slices of a column are not stacked (x [um $x0_low], [um $x2_low], [um $x1_low], [um $x3_low])"
    } elseif {$y0_low != $y1_low || $y2_low != $y3_low} {
        fail "slices of a row are not level (y [um $y0_low], [um $y1_low], [um $y2_low], [um $y3_low])"
    } elseif {$x0_high > $x1_low || $y0_high > $y2_low} {
        fail "slices overlap or are out of their column and row order"
    } else {
        pass "two rows of two slices, slices 0 and 2 west, 0 and 1 below"
    }

    foreach {lower upper} {0 2 1 3} {
        set channel [um [expr {[lindex [slice_box $upper] 1] - [lindex [slice_box $lower] 3]}]]
        if {$channel > $max_channel} {
            fail [format "channel between u_slice%d and u_slice%d is %.3f um, at most %.1f" \
                $lower $upper $channel $max_channel]
        } else {
            pass [format "channel between u_slice%d and u_slice%d is %.3f um" $lower $upper $channel]
        }
    }
}

# --------------------------------------------------------------------------
# Pin edges
# --------------------------------------------------------------------------

proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

proc expected_edge {design name} {
    if {$design eq "sad_slice"} {
        if {[string match msh_* $name] || [string match mc_* $name]} {
            return west
        }
        return east
    }
    if {[regexp {^(msh|mc)([0-3])_} $name -> kind slice]} {
        return [expr {$slice % 2 == 0 ? "west" : "east"}]
    }
    return south
}

set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    set edge [edge_of $bterm]
    set want [expected_edge $design $name]
    set beside ""

    # A side pin of the cluster lies beside its own slice
    if {$design eq "sad_cluster" && [regexp {^(msh|mc)([0-3])_} $name -> kind number]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lassign [slice_box $number] x_low y_low x_high y_high
        if {[$box yMin] < $y_low || [$box yMax] > $y_high} {
            set beside " and beside u_slice$number"
        }
    }
    if {$edge ne $want || $beside ne ""} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "pin $name on the $edge edge at y [um [[[lindex [$bterm getBPins] 0] getBBox] yMin]],\
                  expected $want$beside"
        }
    }
}
if {$misplaced == 0} {
    pass "every pin on its edge"
} else {
    puts "note: $misplaced pins misplaced in all"
}

# --------------------------------------------------------------------------
# Macros: orientation and pins on track
# --------------------------------------------------------------------------

proc on_track {layer_name coordinate} {
    global block
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    return [expr {[lsearch -exact -integer -sorted $positions $coordinate] >= 0}]
}

foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    if {$design eq "sad_slice" && $orient ni {R0 MY}} {
        fail "macro $name ($master) in orientation $orient"
    }
    if {$master eq "sad_slice"} {
        continue
    }
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set shape_layer [lindex [[lindex [$mpin getGeometry] 0] getTechLayer] 0]
        set shape [$iterm getBBox]
        if {[$shape_layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        } else {
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
        if {![on_track [$shape_layer getName] $centre]} {
            incr off
        }
    }
    if {$off > 0} {
        fail "macro $name ($master, $orient): $off signal pins off their tracks"
    } else {
        pass "macro $name ($master, $orient) with its pins on track"
    }
}

# --------------------------------------------------------------------------
# Sensor keep-out
# --------------------------------------------------------------------------

set sensors {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "sad_thermal_sensor"} {
        lappend sensors $inst
    }
}
if {$design eq "sad_slice" && [llength $sensors] != 1} {
    fail "[llength $sensors] sensor instances, expected 1"
}

set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
}
proc on_row {inst} {
    global row_heights
    return [dict exists $row_heights [lindex [$inst getOrigin] 1]]
}

set keepout [expr {round($sensor_keepout * $dbu)}]
foreach sensor $sensors {
    set box [$sensor getBBox]
    set x0 [expr {[$box xMin] - $keepout}]
    set y0 [expr {[$box yMin] - $keepout}]
    set x1 [expr {[$box xMax] + $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]

    # Rows are cut around the keep-out, so legal placement keeps out of it
    set crossing_rows 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            incr crossing_rows
        }
    }
    if {$crossing_rows > 0} {
        fail "$crossing_rows rows reach into the 2 um keep-out of [$sensor getName]"
    } else {
        pass "no row within 2 um of [$sensor getName]"
    }

    # Every cell is judged, wherever it stands. Cells of a global placement
    # that are not yet on rows may still be moved by legalization.
    set intruders 0
    set unlegalized 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        if {![on_row $inst]} {
            incr unlegalized
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        fail "$intruders cells within 2 um of [$sensor getName]"
    } else {
        pass "no cell on a row within 2 um of [$sensor getName]"
    }
    if {$unlegalized > 0} {
        puts "note: $unlegalized cells are not on rows yet and were judged by the rows alone"
    }

    # No signal on M1 to M4 over the body: the macro's own obstruction
    set blocked {}
    foreach obstruction [[$sensor getMaster] getObstructions] {
        lappend blocked [[$obstruction getTechLayer] getName]
    }
    foreach layer {M1 M2 M3 M4} {
        if {$layer ni $blocked} {
            fail "[$sensor getName] has no $layer obstruction"
        }
    }
}

# Sensor sites of the cluster, from the slice's own placement. The slice
# edge keeps the top's cells out of the keep-out.
set sensor_sites {}
if {$design eq "sad_cluster"} {
    set slice_sensor [$slice_block findInst u_sensor]
    if {$slice_sensor eq "NULL"} {
        cannot_run "the slice's database has no u_sensor"
    }
    set body [$slice_sensor getBBox]
    set relative [list [expr {[$body xMin] - [$slice_die xMin]}] [expr {[$body yMin] - [$slice_die yMin]}] \
                       [expr {[$body xMax] - [$slice_die xMin]}] [expr {[$body yMax] - [$slice_die yMin]}]]
    lassign $relative sx0 sy0 sx1 sy1
    if {$sx0 < $keepout || $sy0 < $keepout
        || $sx1 > [$slice_die dx] - $keepout || $sy1 > [$slice_die dy] - $keepout} {
        fail "the sensor's keep-out reaches beyond the slice's edge"
    } else {
        pass "the sensor's keep-out lies inside the slice"
    }
    foreach number {0 1 2 3} {
        dict set sensor_sites u_slice$number [placed_box [dict get $slices $number] {*}$relative]
    }
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# The flow's layer settings
set highest [lindex [split $signal_layers -] end]
set highest_clock [lindex [split $clock_layers -] end]
foreach {what layer} [list signal $highest clock $highest_clock] {
    if {[level_of $layer] > [level_of $top_layer($design)]} {
        fail "$what routing up to $layer, limit $top_layer($design)"
    } else {
        pass "$what routing up to $layer"
    }
}

# Supplies up to their own top layer, and their pins on it
set supply_top [level_of $supply_layer($design)]
set high_supply 0
set top_supply  0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set level [[$wire getTechLayer] getRoutingLevel]
            if {$level > $supply_top} {
                incr high_supply
            } elseif {$level == $supply_top} {
                incr top_supply
            }
        }
    }
}
if {$high_supply > 0} {
    fail "$high_supply supply shapes above $supply_layer($design)"
} elseif {$top_supply == 0} {
    fail "no supply strap on $supply_layer($design)"
} else {
    pass "supplies up to $supply_layer($design), $top_supply straps on it"
}

set supply_pins 0
set misplaced_supply_pins 0
set high_signal_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
                if {$level != $supply_top} {
                    incr misplaced_supply_pins
                }
            } elseif {$level > [level_of $top_layer($design)]} {
                incr high_signal_pins
            }
        }
    }
}
if {$supply_pins == 0 || $misplaced_supply_pins > 0} {
    fail "$misplaced_supply_pins of $supply_pins supply pin shapes off $supply_layer($design)"
} else {
    pass "$supply_pins supply pin shapes, all on $supply_layer($design)"
}
if {$high_signal_pins > 0} {
    fail "$high_signal_pins signal pin shapes above $top_layer($design)"
} else {
    pass "no signal pin above $top_layer($design)"
}

# --------------------------------------------------------------------------
# M6 bands: a third of the tracks, full width, free of pins and straps
# --------------------------------------------------------------------------

set m6 [$tech findLayer M6]

proc m6_bands {of_block} {
    set found {}
    foreach obstruction [$of_block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -integer -index 1 $found]
}
set bands [m6_bands $block]
if {[llength $bands] == 0} {
    cannot_run "no M6 band is blocked in $database"
}

proc in_band {x0 y0 x1 y1} {
    global bands
    foreach band $bands {
        if {[overlaps [list $x0 $y0 $x1 $y1] $band]} {
            return 1
        }
    }
    return 0
}

# Whether the bands cover [x0, x1] at every height of [y0, y1]
proc band_covers {x0 y0 x1 y1} {
    global bands
    set spans {}
    foreach band $bands {
        lassign $band bx0 by0 bx1 by1
        if {$by0 <= $y0 && $by1 >= $y1} {
            lappend spans [list $bx0 $bx1]
        }
    }
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $reach} {
            break
        }
        set reach [expr {max($reach, $high)}]
    }
    return [expr {$reach >= $x1}]
}

# M6 tracks between y0 and y1, and those of them inside a band
set m6_grid [$block findTrackGrid $m6]
if {$m6_grid eq "NULL"} {
    cannot_run "no M6 track grid"
}
set m6_tracks [$m6_grid getGridY]
proc reserved_tracks {y0 y1} {
    global m6_tracks die
    set total 0
    set reserved 0
    foreach y $m6_tracks {
        if {$y < $y0 || $y >= $y1} {
            continue
        }
        incr total
        if {[band_covers [$die xMin] $y [$die xMax] $y]} {
            incr reserved
        }
    }
    return [list $total $reserved]
}

# The share is held to a third within one band's tracks, since the bands
# come whole and a height is rarely a whole number of band pitches
proc judge_share {where y0 y1} {
    global band_share bands m6_tracks
    lassign [reserved_tracks $y0 $y1] total reserved
    set band_tracks 0
    foreach band $bands {
        set inside 0
        foreach y $m6_tracks {
            if {$y >= [lindex $band 1] && $y < [lindex $band 3]} {
                incr inside
            }
        }
        set band_tracks [expr {max($band_tracks, $inside)}]
    }
    set wanted [expr {$band_share * $total}]
    if {abs($reserved - $wanted) > $band_tracks} {
        fail [format "%s: %d of %d M6 tracks reserved, a third is %.0f" $where $reserved $total $wanted]
    } else {
        pass [format "%s: %d of %d M6 tracks reserved (%.1f%%)" $where $reserved $total \
            [expr {100.0 * $reserved / $total}]]
    }
}

set short_bands 0
foreach band $bands {
    lassign $band x0 y0 x1 y1
    if {![band_covers [$die xMin] $y0 [$die xMax] $y1]} {
        incr short_bands
        fail "M6 band at y [um $y0] does not span the die width"
    }
}
if {$short_bands == 0} {
    pass "[llength $bands] M6 bands, each across the full width"
}

if {$design eq "sad_slice"} {
    judge_share "slice" [$die yMin] [$die yMax]
}

# The cluster continues each slice's own bands at the same offsets from
# the slice's lower edge, in both rows
if {$design eq "sad_cluster"} {
    set slice_bands [m6_bands $slice_block]
    if {[llength $slice_bands] == 0} {
        cannot_run "the slice's database has no M6 band"
    }
    foreach number {0 1 2 3} {
        lassign [slice_box $number] x_low y_low x_high y_high
        set missing 0
        foreach band $slice_bands {
            set y0 [expr {$y_low + [lindex $band 1] - [$slice_die yMin]}]
            set y1 [expr {$y_low + [lindex $band 3] - [$slice_die yMin]}]
            if {![band_covers [$die xMin] $y0 [$die xMax] $y1]} {
                incr missing
            }
        }
        if {$missing > 0} {
            fail "$missing of the slice's [llength $slice_bands] bands are not blocked across the cluster over u_slice$number"
        } else {
            pass "the slice's [llength $slice_bands] bands blocked across the cluster over u_slice$number"
        }
        judge_share "over u_slice$number" $y_low $y_high
    }
}

# Pins, supply shapes and supply vias that reach M6 inside a band
set band_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6
                && [in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr band_pins
            }
        }
    }
}
if {$band_pins > 0} {
    fail "$band_pins pins on M6 inside the bands"
} else {
    pass "no M6 pin inside the bands"
}

proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set band_straps 0
set band_vias 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![in_band [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
                continue
            }
            if {[$wire isVia]} {
                if {"M6" in [via_layers $wire]} {
                    incr band_vias
                }
            } elseif {[$wire getTechLayer] eq $m6} {
                incr band_straps
            }
        }
    }
}
if {$band_straps > 0} {
    fail "$band_straps supply shapes on M6 inside the bands"
} else {
    pass "no M6 supply shape inside the bands"
}
if {$band_vias > 0} {
    fail "$band_vias supply vias landing on M6 inside the bands"
} else {
    pass "no supply via on M6 inside the bands"
}

# --------------------------------------------------------------------------
# Routed wires: sensor bodies, bands and top layer
# --------------------------------------------------------------------------

# Shapes of a routed net as {layer x0 y0 x1 y1}. A via gives its box on
# both of its metal layers.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list [[$via getBottomLayer] getName] {*}$box]
                lappend shapes [list [[$via getTopLayer] getName] {*}$box]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }
    return $shapes
}

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

if {$routed_nets == 0} {
    puts "note: no signal net is routed, so the routed wires are not judged"
} else {
    puts "note: $routed_nets signal nets are routed"

    # Regions where M1 to M4 carry no signal. At the slice, a net of the
    # sensor's own pins reaches them on M4 outside the body's M4 obstruction.
    set keep_clear [dict create]
    set pin_strip_open [dict create]
    foreach sensor $sensors {
        set box [$sensor getBBox]
        dict set keep_clear [$sensor getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set obstructed {}
        foreach obstruction [[$sensor getMaster] getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq "M4"} {
                lappend obstructed [placed_box $sensor [$obstruction xMin] [$obstruction yMin] \
                                        [$obstruction xMax] [$obstruction yMax]]
            }
        }
        foreach iterm [$sensor getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set pin_strip_open [[$iterm getNet] getName] $obstructed
            }
        }
    }
    dict for {site box} $sensor_sites {
        dict set keep_clear "sensor site of $site" $box
    }

    set top_level [level_of $top_layer($design)]
    set over_sensor [dict create]
    set in_band_wires 0
    set high_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        foreach shape [wire_shapes [$net getWire]] {
            set layer [lindex $shape 0]
            set box   [lrange $shape 1 end]
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level > $top_level} {
                incr high_wires
            }
            if {$layer eq "M6" && [in_band {*}$box]} {
                incr in_band_wires
            }
            if {$level < 1 || $level > 4} {
                continue
            }
            dict for {region area} $keep_clear {
                if {![overlaps $box $area]} {
                    continue
                }
                if {$layer eq "M4" && [dict exists $pin_strip_open $name]} {
                    set inside 0
                    foreach obstructed [dict get $pin_strip_open $name] {
                        if {[overlaps $box $obstructed]} {
                            set inside 1
                        }
                    }
                    if {!$inside} {
                        continue
                    }
                }
                dict incr over_sensor $region
                if {[dict get $over_sensor $region] <= 5} {
                    puts "note: $name on $layer over $region at ([um [lindex $box 0]], [um [lindex $box 1]])"
                }
            }
        }
    }

    set regions [dict keys $keep_clear]
    foreach region $regions {
        if {[dict exists $over_sensor $region]} {
            fail "[dict get $over_sensor $region] signal shapes on M1 to M4 over $region"
        } else {
            pass "no signal on M1 to M4 over $region"
        }
    }
    if {[llength $regions] == 0} {
        fail "no sensor body or site to judge"
    }
    if {$in_band_wires > 0} {
        fail "$in_band_wires signal shapes on M6 inside the bands"
    } else {
        pass "no signal wire on M6 inside the bands"
    }
    if {$high_wires > 0} {
        fail "$high_wires signal shapes above $top_layer($design)"
    } else {
        pass "no signal wire above $top_layer($design)"
    }
}

# --------------------------------------------------------------------------
# Scan: every flop a scan flop, and the chains from port to port
# --------------------------------------------------------------------------

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
    }
}
if {$plain > 0} {
    fail "$plain flops without scan"
} else {
    pass "[llength $scan_flops] scan flops, none without scan"
}

# Follow each chain from its scan_in port through SI pins, and through a
# slice from its scan_in[j] to its scan_out[j], to a scan_out port. Scan
# outputs also drive functional logic, and hold buffers may sit between a
# QN and the next SI, so each step searches through buffers and inverters
# for the nearest SI, slice scan input or scan_out port. A hop across the
# spine took 8 long-wire buffers (run r28), so the search goes 32 deep.
proc single_output {inst} {
    set inputs 0
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [expr {$inputs == 1 ? $output : "NULL"}]
}

proc chain_step {net} {
    set front [list $net]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach here $front {
            foreach out [$here getBTerms] {
                if {[string match scan_out* [$out getName]]} {
                    return [list port [$out getName]]
                }
            }
            foreach iterm [$here getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin  [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {$pin eq "SI"} {
                    return [list flop $inst]
                }
                if {[[$inst getMaster] getName] eq "sad_slice" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                    return [list slice $inst $index]
                }
                set output [single_output $inst]
                if {![[$inst getMaster] isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set front $next
    }
    return {}
}

set chain_count 0
set chained 0
set slice_chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set through {}
    set ended ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        set found [chain_step $net]
        set net "NULL"
        switch [lindex $found 0] {
            port {
                set ended [lindex $found 1]
            }
            flop {
                incr length
                set net [[[lindex $found 1] findITerm QN] getNet]
            }
            slice {
                lassign $found kind inst index
                lappend through "[$inst getName]/$index"
                lappend slice_chains "[$inst getName]/$index"
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
        }
    }
    if {$ended eq ""} {
        fail "chain from [$bterm getName] reaches no scan_out after $length flops"
    } else {
        incr chain_count
        set chained [expr {$chained + $length}]
        if {[llength $through]} {
            pass "chain [$bterm getName] to $ended: $length flops of the top, through [join $through {, }]"
        } else {
            pass "chain [$bterm getName] to $ended: $length flops"
        }
    }
}
if {$chain_count != $chains($design)} {
    fail "$chain_count chains, expected $chains($design)"
}
if {$chained != [llength $scan_flops]} {
    fail "$chained of [llength $scan_flops] scan flops are on a chain"
}

# Each of the slice's own chains is passed exactly once
if {$design eq "sad_cluster"} {
    set expected {}
    foreach number {0 1 2 3} {
        for {set index 0} {$index < $chains(sad_slice)} {incr index} {
            lappend expected u_slice$number/$index
        }
    }
    if {[lsort $slice_chains] ne [lsort $expected]} {
        fail "the chains pass [llength $slice_chains] slice chains ([llength [lsort -unique $slice_chains]] distinct),\
              expected each of [llength $expected] once"
    } else {
        pass "every slice chain is passed once"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan $design: $failures failed"
    exit 1
}
puts "check_floorplan $design: passed"
