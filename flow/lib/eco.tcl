# ==========================================================================
# eco.tcl
# ECO stage on a routed database, functional mode
# ==========================================================================

set stage_input  build/$::env(DESIGN)/9_eco_shift.odb
set stage_output build/$::env(DESIGN)/9_eco.odb
set clock_tree_built 1
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/eco_edits.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Legalizer and global routes
set snapshot [layout_snapshot]
place_changed $snapshot
start_global_routes $build/9_eco_congestion.rpt

# --------------------------------------------------------------------------
# Functional mode after the shift repair
# --------------------------------------------------------------------------

# The final stage's extraction, with estimates on the nets that the shift
# repair changed. The SPEF names pins that those nets no longer have, and
# the reader warns once for each.
suppress_message STA 1651
read_layout_parasitics $build/6_final.spef
report_stage eco_func_before $build/9_eco_func_before.rpt

# Edits of the level, ending in setup and hold repair. Edits made outside
# the resizer's commands (odb edits, placement, tie cells) mark nets for a
# new estimate that only a full estimate_parasitics clears; the next repair
# command stops with EST-0104 if one is left, so each such edit is followed
# by read_layout_parasitics.
source flow/$design/eco.tcl

place_changed $snapshot
check_placement
report_stage eco_repaired $build/9_eco_repaired.rpt
unroute_changed $snapshot

global_route -end_incremental

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The route runs only when a net has lost its wires
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "ECO: $unrouted nets without wires"
set_thread_count $::env(ROUTE_THREADS)

# Every signal net is routed again from the global routes. On the routed
# slice the router's first pass found violations across the die with no
# edit at all (347 at 30% of the pass, run r32), and with edits it stopped
# with DRT-1231 on pins of untouched flops, on other pins each time their
# nets lost their wires (runs r16, r25 and r32). A route from global
# routes alone is the route stage's, which runs clean.
if {$unrouted > 0} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/9_eco_drc.rpt -verbose 1
}

# --------------------------------------------------------------------------
# Fill, database and extracted timing
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# Database and DEF go out before extraction, which drops the router's patches
write_db $stage_output
write_def [file rootname $stage_output].def
write_verilog [file rootname $stage_output].v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_eco.spef
}
report_stage eco $build/9_eco.rpt
report_clock_skew > $build/9_eco.rpt.skew
report_clock_latency > $build/9_eco.rpt.latency
