# ==========================================================================
# patch_route.tcl
# Detailed route of the nets that the ECO left without wires
# ==========================================================================

# ROUTE_STEP check: the router's check of the routed database about the
# new cells, since the route step checks new wires against held ones by
# special-net rules alone (run r41). ROUTE_STEP access: nets of pins that an earlier attempt could not reach
# lose their wires, and every pin gets its access points, the new cells'
# among them. ROUTE_STEP route: global and detailed route of the nets
# without wires, on a database whose routed nets are held as fixed shapes
# (route_freeze.py), with the access points of the access step.
set stage_input  $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set clock_tree_built 1
source flow/lib/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(ROUTE_THREADS)

if {$::env(ROUTE_STEP) eq "check"} {
    # The router's own check on the released database, over the new
    # cells and every pin of the nets routed, with a margin, and the new
    # cells' names for the script
    set xs {}
    set ys {}
    set channel [open $build/13_patch_route_new_cells.txt w]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
            puts $channel [$inst getName]
        }
    }
    close $channel
    foreach list [list $build/13_patch_route_nets.txt $::env(ROUTE_OPEN_NETS)] {
        set channel [open $list]
        foreach name [split [string trim [read $channel]] \n] {
            set net [$block findNet $name]
            if {$name eq "" || $net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
        close $channel
    }
    set margin [ord::microns_to_dbu 5]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    drt::check_drc -output_file $build/13_patch_route_check.rpt \
        -box [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
                   [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
} elseif {$::env(ROUTE_STEP) eq "access"} {
    set channel [open $::env(ROUTE_OPEN)]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    foreach pin $pins {
        set name [string map {\\ {}} $pin]
        set split [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        }
        if {$inst eq "NULL"} {
            error "ECO: no cell for pin $pin"
        }
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO: [$net getName] opened for $pin"
    }

    # Held nets that an earlier attempt's new wires shorted or crowded
    set channel [open $::env(ROUTE_OPEN_NETS)]
    set nets [split [string trim [read $channel]] \n]
    close $channel
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO: $name opened after a violation with a new wire"
    }

    set unrouted {}
    foreach net [$block getNets] {
        set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {![$net isSpecial] && $pin_count > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    puts "ECO: [llength $unrouted] nets to route, [llength $pins] pins' nets opened after DRT-1231, [llength $nets] held nets after violations"
    set channel [open $build/13_patch_route_nets.txt w]
    puts $channel [join $unrouted \n]
    close $channel

    pin_access
    write_db $stage_output
} else {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -congestion_report_file $build/13_patch_route_congestion.rpt
    detailed_route -no_pin_access -output_drc $build/13_patch_route_drc.rpt -verbose 1
    write_db $stage_output
}
