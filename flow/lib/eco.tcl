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
# Incremental detailed route
# --------------------------------------------------------------------------

# The router works over the whole die even when every net keeps its wires
# (the slice's ran over 15 minutes with none to route), so it runs only
# when a net has lost them
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "ECO: $unrouted nets without wires"
set_thread_count $::env(ROUTE_THREADS)

# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch (runs r16 and r25). That net loses its wires too, and the route
# runs again, at most three times. A pin that fails again stops the stage:
# in r25 the same flop's pin failed with its net unrouted.
set block [ord::get_db_block]
set failed_pins {}
for {set round 1} {$unrouted > 0} {incr round} {
    set route_log $build/9_eco_route_$round.log
    set route [list detailed_route -output_drc $build/9_eco_drc.rpt -verbose 1]
    if {![catch {tee -file $route_log $route} message]} {
        break
    }
    set channel [open $route_log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$round == 3 || [llength $pins] == 0} {
        error $message
    }
    foreach {line pin} $pins {
        if {$pin in $failed_pins} {
            error "$pin has no access point again"
        }
        lappend failed_pins $pin
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net   [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO: [$net getName] routed again for $pin"
    }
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
