# ==========================================================================
# global_route_repaired.tcl
# Cluster edits after repair: the divider's scan hop
# ==========================================================================

# The divider's flop is clocked from the port about 250 ps ahead of the
# tree's leaves, so its scan hop carries about 250 ps of delay cells and
# wire up the spine. Routed and extracted, that hop read 13.4 ps less hold
# slack at FF than on global routes in run r28 (+14.7 ps to +1.3 ps), while
# the level's other paths kept their margin. The hop therefore gets delay
# cells at its scan input until it holds 30 ps on global routes.
set hop_target 30
set hop_cell   HB1xp67_ASAP7_75t_L
set hop_launch [get_pins u_clock_divider.u_sns_div/CLK]
for {set cells 0} {1} {incr cells} {
    set path     [find_timing_paths -path_delay min -corner fast -from $hop_launch]
    set slack    [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slack >= $hop_target || $cells == 4 || ![string match */SI $endpoint]} {
        break
    }
    insert_buffer -buffer_cell $hop_cell -load_pins [get_pins $endpoint] \
        -buffer_name divider_hop -net_name divider_hop
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
puts "Divider scan hop to $endpoint: $cells delay cells, hold slack [format %.1f $slack] ps at FF"
