# ==========================================================================
# eco_edits.tcl
# Layout parasitics and rerouting of nets an ECO touched
# ==========================================================================

# Repair margins on the extracted layout. The final stage's extraction read
# hold as sign-off did and setup 5 ps worse (run r24), so the ECO repairs
# only what misses.
set eco_setup_margin 0
set eco_hold_margin  0

# Extracted parasitics over placement estimates. Every net is read from the
# layout, and the resizer estimates the nets that it adds or changes again.
proc read_layout_parasitics {spef} {
    estimate_parasitics -placement
    set corners {slow fast}
    if {[info exists ::mode_corners]} {
        set corners $::mode_corners
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Each cell's place and master, and each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

# Legal places for the cells that the ECO added or resized. Every other
# cell is locked where the snapshot found it while the legalizer runs, and
# placed again after it. A free legalizer may shift a cell that the ECO did
# not touch under other nets' wires, whose pins the router then cannot
# reach (DRT-1231 on untouched flops in runs r16 and r25). The first call,
# before any edit, moves nothing and sets the legalizer up for
# insert_buffer.
proc place_changed {snapshot} {
    lassign $snapshot cells nets
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
            && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "ECO: [llength $locked] cells kept in place"
}

# Nets whose pins changed, and nets of new, moved or resized cells, lose
# their wires, so that the detailed router routes them again
proc unroute_changed {snapshot} {
    lassign $snapshot cells nets
    set block [ord::get_db_block]
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]} {
            lassign [dict get $cells $name] location master
            if {$location eq [$inst getLocation] && [vt_twin $master] eq [vt_twin [[$inst getMaster] getName]]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets to route again"
    return [dict size $touched]
}

# Fresh global routes of every net, kept up to date while the ECO edits.
# On a routed database repair_timing estimates the nets it changes from
# global routes, and the routes restored from the database's guides miss
# pins of nets repaired after global routing (GRT-0304).
proc start_global_routes {congestion_report} {
    global route_adjustments
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -congestion_report_file $congestion_report
    global_route -start_incremental
}

# ==========================================================================
# Vt swaps on routed paths
# ==========================================================================

# A kit cell's name without its Vt flavour. The flavours of one cell differ
# only in their implant layers, so a swap in place keeps every wire.
proc vt_twin {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} twin
    return $twin
}

# Every LVT cell on the worst path to each endpoint that misses setup takes
# its SLVT twin. repair_timing's Vt swap passes over registers, and a scan
# chain can end on a port register whose own clock-to-output is most of the
# miss. Returns the number of cells swapped.
proc swap_path_vt {margin} {
    set db [ord::get_db]
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [[$inst getMaster] getName]
                if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} fast_master]} {
                    puts "ECO: [$inst getName] $master to $fast_master"
                    $inst swapMaster [$db findMaster $fast_master]
                    incr swapped
                }
            }
        }
    }
    return $swapped
}
