# ==========================================================================
# patch_procs.tcl
# Commands of the functional ECO patch
# ==========================================================================

# The patch that eco_patch.py writes is a list of these commands. Cells and
# nets are found by name. Connections to base nets, clock pins and tie
# cells wait until the new cells have places, since each takes the base
# net or tie nearest to its cell.

set eco_cells    {}
set eco_pending  {}
set eco_removed  {}
set eco_dead     {}
set eco_tie_count 0

# The database keeps brackets inside a name escaped, as its Verilog reader
# stores them, and bus bits plain
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [eco_db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $inst
}

proc eco_find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [eco_db_name $name]]
    }
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "ECO: no cell master $name"
    }
    return $master
}

proc eco_new_inst {name master} {
    set block [ord::get_db_block]
    set name [eco_db_name $name]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "ECO: the name $name is taken"
    }
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    lappend ::eco_cells $inst
    return $inst
}

# Registers take the scan twin of their flop, as the scan stage swaps
proc eco_register {name master} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} $master -> drive flavour]} {
        error "ECO: register $name is a $master, which has no scan twin"
    }
    eco_new_inst $name SDFHx${drive}_ASAP7_75t_${flavour}
}

proc eco_cell {name master} {
    eco_new_inst $name $master
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "ECO: the name $name is taken"
    }
    odb::dbNet_create $block $name
}

proc eco_connect {cell pin net} {
    set iterm [[eco_inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $cell/$pin"
    }
    $iterm connect [eco_find_net $net]
}

proc eco_rewire {cell pin net} {
    set iterm [[eco_inst $cell] findITerm $pin]
    $iterm disconnect
    $iterm connect [eco_find_net $net]
}

proc eco_connect_nearest {cell pin candidates} {
    lappend ::eco_pending [list connect $cell $pin $candidates]
}

proc eco_rewire_nearest {cell pin candidates} {
    lappend ::eco_pending [list rewire $cell $pin $candidates]
}

proc eco_clock {cell pin candidates} {
    lappend ::eco_pending [list clock $cell $pin $candidates]
}

proc eco_tie {cell pin value} {
    lappend ::eco_pending [list tie $cell $pin $value]
}

# Base cells that the new cones leave without loads. They go once every
# connection is made, since a new gate may take its input from one of them
# instead, and each goes only while none of its outputs has a load.
proc eco_remove {cell} {
    lappend ::eco_dead $cell
}

proc eco_remove_dead {} {
    set left $::eco_dead
    set removed 1
    while {$removed} {
        set removed 0
        set kept {}
        foreach cell $left {
            set inst [eco_inst $cell]
            set loaded 0
            set outputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                lappend outputs $net
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set loaded 1
                }
            }
            if {$loaded} {
                lappend kept $cell
                continue
            }
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            lappend ::eco_removed $cell
            set removed 1
        }
        set left $kept
    }
    puts "ECO: [llength $::eco_removed] base cells removed, [llength $left] kept since new gates read them"
}

# --------------------------------------------------------------------------
# Places
# --------------------------------------------------------------------------

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_net_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# Start places: each new cell at the mean of the base cells and base nets
# that it connects to and of the other new cells, repeated until the new
# cells settle. A cell with nothing placed around it starts at the anchor.
proc eco_spread {anchor} {
    set fixed [dict create]
    set links [dict create]
    foreach inst $::eco_cells {
        dict set fixed [$inst getName] {}
        dict set links [$inst getName] {}
    }
    set new_names [dict keys $fixed]
    foreach inst $::eco_cells {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $fixed $other_name]} {
                    dict lappend links $name $other_name
                } elseif {[$other_inst isPlaced]} {
                    dict lappend fixed $name [eco_center $other_inst]
                }
            }
        }
    }
    foreach item $::eco_pending {
        lassign $item kind cell pin candidates
        if {$kind in {connect rewire}} {
            set point [eco_net_driver_point [eco_find_net [lindex $candidates 0]]]
            if {$point ne "" && [dict exists $fixed $cell]} {
                dict lappend fixed $cell $point
            }
        }
    }
    set place [dict create]
    foreach name $new_names {
        dict set place $name $anchor
    }
    for {set pass 0} {$pass < 50} {incr pass} {
        foreach name $new_names {
            set points [dict get $fixed $name]
            foreach other [dict get $links $name] {
                lappend points [dict get $place $other]
            }
            if {[llength $points] == 0} {
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
    foreach inst $::eco_cells {
        lassign [dict get $place [$inst getName]] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# --------------------------------------------------------------------------
# Connections that wait for places
# --------------------------------------------------------------------------

# Base nets: the candidate whose driver is nearest. Clock pins: the net of
# the nearest base register clocked by one of the candidates, a leaf of
# the existing tree. Scan enable the same way, from the scan-enable tree.
proc eco_nearest_leaf {point candidates master_pattern pin} {
    set names [dict create]
    foreach candidate $candidates {
        dict set names $candidate 1
    }
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]] || [lsearch -exact $::eco_cells $inst] >= 0} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![dict exists $names [$net getName]]} {
            continue
        }
        set distance [eco_distance $point [eco_center $inst]]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no register near [join $point ,] is clocked by one of $candidates"
    }
    return $best
}

proc eco_connect_pending {} {
    global tie_high tie_low
    set block [ord::get_db_block]
    foreach item $::eco_pending {
        lassign $item kind cell pin candidates
        set inst [eco_inst $cell]
        set iterm [$inst findITerm $pin]
        set point [eco_center $inst]
        switch $kind {
            connect - rewire {
                set best ""
                set best_distance 1e18
                foreach candidate $candidates {
                    set net [eco_find_net $candidate]
                    set driver [eco_net_driver_point $net]
                    set distance [expr {$driver eq "" ? 1e17 : [eco_distance $point $driver]}]
                    if {$distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
                if {$kind eq "rewire"} {
                    $iterm disconnect
                }
                $iterm connect $best
            }
            clock {
                $iterm connect [eco_nearest_leaf $point $candidates SDFH* CLK]
            }
            tie {
                lassign [expr {$candidates ? $tie_high : $tie_low}] master output
                set tie [eco_new_inst eco11_tie_[incr ::eco_tie_count] $master]
                set net [odb::dbNet_create $block [$tie getName]_net]
                [$tie findITerm $output] connect $net
                $iterm connect $net
                $tie setLocation {*}$point
                $tie setPlacementStatus PLACED
            }
        }
    }
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

proc eco_nearest_flop {point test} {
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::eco_cells $inst] >= 0} {
            continue
        }
        if {![apply $test $inst]} {
            continue
        }
        set distance [eco_distance $point [eco_center $inst]]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc eco_scan_input_on {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [lsearch -exact $::eco_cells [$iterm getInst]] < 0} {
            return $iterm
        }
    }
    return ""
}

# New registers take the scan enable of the nearest base register and join
# the nearest chain: after the nearest base register whose QN drives the
# next scan input directly, in nearest-next order, ahead of that input
proc eco_scan {registers} {
    set block [ord::get_db_block]
    if {[llength $registers] == 0} {
        return
    }
    foreach register $registers {
        set near [eco_nearest_flop [eco_center $register] {inst {
            expr {[lsearch -exact $::scan_enable_test_mode [$inst getName]] < 0}
        }}]
        [$register findITerm SE] connect [[$near findITerm SE] getNet]
    }

    set x 0
    set y 0
    foreach register $registers {
        lassign [eco_center $register] register_x register_y
        set x [expr {$x + $register_x}]
        set y [expr {$y + $register_y}]
    }
    set center [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
    set start [eco_nearest_flop $center {inst {
        set net [[$inst findITerm QN] getNet]
        expr {$net ne "NULL" && [eco_scan_input_on $net] ne ""}
    }}]
    set previous [[$start findITerm QN] getNet]
    set next_input [eco_scan_input_on $previous]
    puts "ECO: scan hop [$start getName] to [[$next_input getInst] getName] takes [llength $registers] registers"

    set left $registers
    set point [eco_center $start]
    while {[llength $left]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach register $left {
            set distance [eco_distance $point [eco_center $register]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set register [lindex $left $best]
        set left [lreplace $left $best $best]
        [$register findITerm SI] connect $previous
        set output [$register findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block eco11_[regsub -all {[^A-Za-z0-9_]} [$register getName] _]_scan]
            $output connect $previous
        }
        set point [eco_center $register]
    }
    $next_input disconnect
    $next_input connect $previous
}

# Every input of a new cell is on a net with a driver
proc eco_check_inputs {} {
    set open 0
    foreach inst $::eco_cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set driven 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driven 1
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set driven 1
                    }
                }
            }
            if {!$driven} {
                puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
                incr open
            }
        }
    }
    if {$open} {
        error "ECO: $open inputs of new cells have no driver"
    }
}
