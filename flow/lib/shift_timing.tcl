# ==========================================================================
# shift_timing.tcl
# Scan shift mode report of a stage's database
# ==========================================================================

# OpenSTA does not switch modes cleanly within one session, so the stage's
# saved database is timed again here with the shift mode's sign-off SDC.
# Each corner is timed in a session of its own (MODE_CORNER), as sign-off
# does: with both loaded, the shift mode's clk_sns, which the test mux
# builds from the core clock, gets the slow corner's latency at the fast
# one too and shows hold misses at FF that are not there (run r32).
set stage     $::env(STAGE)
set stage_input  build/$::env(DESIGN)/$stage.odb
set clock_tree_built 1
set mode shift
set mode_corners [list $::env(MODE_CORNER)]
source flow/lib/load_mode.tcl
source flow/lib/report.tcl
source flow/lib/report_mode.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Placement estimates before routing; extraction on a routed database that
# has no SPEF of its own yet
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    extract {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/${stage}_shift.spef
        read_spef -corner $::env(MODE_CORNER) $build/${stage}_shift.spef
    }
    default {
        read_spef -corner $::env(MODE_CORNER) $::env(PARASITICS)
    }
}

report_mode shift $stage $build/${stage}_shift_$::env(MODE_CORNER).rpt
