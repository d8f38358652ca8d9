# ==========================================================================
# patch.tcl
# Functional ECO patch on the base layout
# ==========================================================================

set stage_input  $::env(BASE_DB)
set stage_output build/$::env(DESIGN)/10_patch.odb
set clock_tree_built 1
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/eco_edits.tcl
source flow/lib/patch_procs.tcl
set block [ord::get_db_block]

# Base cells keep their places and, once the patch is in, their sizes
# through every ECO stage. Fill goes until the final stage puts it back
# around the new cells.
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend base_cells $inst
    }
}
puts "ECO: [llength $base_cells] base cells locked"
set snapshot [layout_snapshot]

# The readout's registers anchor new cells with no placed neighbour
set anchor_x 0
set anchor_y 0
set anchor_count 0
foreach inst [$block getInsts] {
    if {[string match u_sensor_readout.*_reg [$inst getName]]} {
        lassign [eco_center $inst] x y
        set anchor_x [expr {$anchor_x + $x}]
        set anchor_y [expr {$anchor_y + $y}]
        incr anchor_count
    }
}
set anchor [list [expr {$anchor_x / $anchor_count}] [expr {$anchor_y / $anchor_count}]]

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

source $::env(PATCH)
eco_spread $anchor
eco_connect_pending
eco_remove_dead

set registers {}
foreach inst $eco_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
eco_scan $registers
eco_check_inputs

# Removed base cells, for the sign-off configuration's frozen exceptions
set channel [open $build/10_patch_removed.txt w]
puts $channel [join [lsort $eco_removed] \n]
close $channel
puts "ECO: [llength $eco_cells] cells added, [llength $registers] of them registers, [llength $eco_removed] removed"
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setDoNotTouch 1
    }
}

# --------------------------------------------------------------------------
# Legal places
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

# Nets whose pins changed lose their wires, every other net keeps its own
unroute_changed $snapshot

report_stage patch $build/10_patch.rpt
write_db $stage_output
write_verilog [file rootname $stage_output].v
