# ==========================================================================
# vt_swap.tcl
# Setup mended by Vt swaps on the routed ECO database
# ==========================================================================

set stage_input  build/$::env(DESIGN)/9_eco.odb
set stage_output build/$::env(DESIGN)/10_vt.odb
set clock_tree_built 1
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/eco_edits.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_eco.spef
}
report_stage vt_before $build/10_vt_before.rpt

# --------------------------------------------------------------------------
# Swaps
# --------------------------------------------------------------------------

# Sign-off reads input port paths about 4 ps worse than this session, since
# it refers their budgets to another register's clock latency (run r43:
# -5.5 ps there, -1.6 ps here), so setup is mended to 10 ps.
set vt_setup_margin 10

# A swap that leaves any path through the cell under the ECO stage's hold
# margin at either corner is taken back.
set vt_hold_margin 10

proc worst_hold_through {inst_name} {
    set outputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
    if {![llength $ends]} {
        return 1e9
    }
    return [get_property [lindex $ends 0] slack]
}

# LVT cells of a path in path order, by name, since a swap leaves the
# path's own objects stale
proc path_lvt_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]] && [lsearch -exact $cells [$inst getName]] < 0} {
            lappend cells [$inst getName]
        }
    }
    return $cells
}

proc setup_slack_at {pin_name} {
    set ends [find_timing_paths -path_delay max -scenes slow -to [get_pins $pin_name]]
    return [get_property [lindex $ends 0] slack]
}

# Each endpoint under the margin takes swaps along its worst path, from
# its start, until it meets the margin
set db [ord::get_db]
set swapped 0
set kept_back 0
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    set cell_lists {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $vt_setup_margin -sort_by_slack] {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
        lappend cell_lists [path_lvt_cells $path_end]
    }
    puts "VT: round $round, [llength $endpoints] endpoints under $vt_setup_margin ps"
    set changed 0
    foreach endpoint $endpoints cells $cell_lists {
        foreach name $cells {
            if {[setup_slack_at $endpoint] >= $vt_setup_margin} {
                break
            }
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} fast_master
            $inst swapMaster [$db findMaster $fast_master]
            set hold [worst_hold_through $name]
            if {$hold < $vt_hold_margin} {
                $inst swapMaster [$db findMaster $master]
                puts [format "VT: %s %s kept, hold %.1f ps" $name $master $hold]
                incr kept_back
            } else {
                puts [format "VT: %s %s to %s, hold %.1f ps" $name $master $fast_master $hold]
                incr swapped
                incr changed
            }
        }
        puts [format "VT: %s %.1f ps" $endpoint [setup_slack_at $endpoint]]
    }
    if {!$changed} {
        break
    }
}
puts "VT: $swapped cells swapped, $kept_back kept for hold"
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
                      -slack_max $vt_setup_margin] {
    puts [format "VT: left %s %.1f ps" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

# --------------------------------------------------------------------------
# Database and extracted timing
# --------------------------------------------------------------------------

# The flavours share their footprint and pins, so every wire stays
check_placement
write_db $stage_output
write_def [file rootname $stage_output].def
write_verilog [file rootname $stage_output].v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_vt.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_vt.spef
}
report_stage vt $build/10_vt.rpt
report_clock_skew > $build/10_vt.rpt.skew
report_clock_latency > $build/10_vt.rpt.latency
