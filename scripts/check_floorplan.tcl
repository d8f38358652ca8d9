# ==========================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
# ==========================================================================

# Run as: DESIGN=sad_slice CHECK_DB=build/sad_slice/5_1_global.odb \
#         openroad -exit -no_init scripts/check_floorplan.tcl

set design $::env(DESIGN)
set database $::env(CHECK_DB)
source flow/lib/asap7.tcl
source flow/$design/setup.tcl
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc pass {text} {
    puts "pass $text"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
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
set top_layer(sad_slice)   M6
set top_layer(sad_cluster) M7
set chains(sad_slice)      4
set chains(sad_cluster)    18

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

if {$design eq "sad_slice"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {abs($utilization - $target_utilization) > $utilization_margin} {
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
    if {$edge ne $want} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "pin $name on the $edge edge, expected $want"
        }
    }
}
if {$misplaced == 0} {
    pass "every pin on its edge"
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
    if {$design eq "sad_cluster" && [string match sad_slice $master]} {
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

# --------------------------------------------------------------------------
# Routing layers of the flow
# --------------------------------------------------------------------------

set highest [lindex [split $signal_layers -] end]
set highest_clock [lindex [split $clock_layers -] end]
set limit [string range $top_layer($design) 1 end]
foreach {what layer} [list signal $highest clock $highest_clock] {
    if {[string range $layer 1 end] > $limit} {
        fail "$what routing up to $layer, limit $top_layer($design)"
    } else {
        pass "$what routing up to $layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && $design eq "sad_slice"
                && [string range [$layer getName] 1 end] > $limit} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# --------------------------------------------------------------------------
# M6 bands: a third of the tracks, full width, free of pins and straps
# --------------------------------------------------------------------------

set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set band_total 0
foreach band $bands {
    lassign $band x0 y0 x1 y1
    set band_total [expr {$band_total + $y1 - $y0}]
    if {$x0 > [$die xMin] || $x1 < [$die xMax]} {
        fail "M6 band at y [um $y0] does not span the die width"
    }
}
set share [expr {double($band_total) / [$die dy]}]
if {abs($share - $band_share) > 0.02} {
    fail [format "M6 bands cover %.1f%% of the height, target 33.3%%" [expr {100 * $share}]]
} else {
    pass [format "M6 bands cover %.1f%% of the height in %d bands" [expr {100 * $share}] [llength $bands]]
}

proc in_band {y0 y1} {
    global bands
    foreach band $bands {
        lassign $band bx0 by0 bx1 by1
        if {$y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

set band_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6 && [in_band [$box yMin] [$box yMax]]} {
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

set band_straps 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m6 && [in_band [$wire yMin] [$wire yMax]]} {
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

# Follow each chain from its scan_in port through SI pins to a scan_out port
proc next_in_chain {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set chain_count 0
set chained 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        set outputs [$net getBTerms]
        foreach out $outputs {
            if {[string match scan_out* [$out getName]]} {
                set ended [$out getName]
            }
        }
        if {$ended ne ""} {
            break
        }
        set follow "NULL"
        foreach iterm [next_in_chain $net] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI"} {
                incr length
                set follow [[$inst findITerm QN] getNet]
                break
            }
            if {[[$inst getMaster] getName] ne "" && [llength [$inst getITerms]] <= 4} {
                # buffer, inverter or lockup element on the chain
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set follow [$out getNet]
                    }
                }
                break
            }
        }
        set net $follow
    }
    if {$ended eq ""} {
        fail "chain from [$bterm getName] reaches no scan_out after $length flops"
    } else {
        incr chain_count
        set chained [expr {$chained + $length}]
        pass "chain [$bterm getName] to $ended: $length flops"
    }
}
if {$chain_count != $chains($design)} {
    fail "$chain_count chains, expected $chains($design)"
}
if {$chained != [llength $scan_flops]} {
    fail "$chained of [llength $scan_flops] scan flops are on a chain"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan $design: $failures failed"
    exit 1
}
puts "check_floorplan $design: passed"
